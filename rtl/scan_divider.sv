// Pipelined restoring divider for floor(t * |dx| / h), one division a cycle. Because t < h and
// |dx| < 4096, the dividend is below h * 4096, so twelve steps give the exact quotient; each pipeline
// stage does STAGE_BITS of them and carries the divisor and the side fields along.

module scan_divider #(
    parameter int STAGE_BITS = 3,
    parameter int SIDE_BITS  = 19
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 advance,
    input  logic                 in_valid,
    input  logic [23:0]          in_dividend,
    input  logic [11:0]          in_divisor,
    input  logic [SIDE_BITS-1:0] in_side,
    output logic                 out_valid,
    output logic [11:0]          out_quotient,
    output logic [SIDE_BITS-1:0] out_side
);

    localparam int STAGES = 12 / STAGE_BITS;

    // work holds {remainder, dividend bits not yet used, quotient bits so far}
    logic [STAGES:0]      valid;
    logic [23:0]          work    [STAGES];
    logic [11:0]          divisor [STAGES];
    logic [SIDE_BITS-1:0] side    [STAGES];

    // The remainder stays below the divisor, so bit 12 of the difference is the borrow.
    function automatic logic [23:0] divide_step(input logic [23:0] value, input logic [11:0] by);
        logic [12:0] difference;
        difference = value[23:11] - {1'b0, by};
        if (difference[12]) begin
            return {value[22:0], 1'b0};
        end else begin
            return {difference[11:0], value[10:0], 1'b1};
        end
    endfunction

    assign valid[0]   = in_valid;
    assign work[0]    = in_dividend;
    assign divisor[0] = in_divisor;
    assign side[0]    = in_side;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid[STAGES:1] <= '0;
        end else if (advance) begin
            valid[STAGES:1] <= valid[STAGES-1:0];
        end
    end

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        logic [23:0] result;
        logic        stage_clk;

        always_comb begin
            result = work[s];
            for (int b = 0; b < STAGE_BITS; b++) begin
                result = divide_step(result, divisor[s]);
            end
        end

        clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (advance & valid[s]),
            .test_enable (test_mode),
            .gated_clk   (stage_clk)
        );

        if (s == STAGES - 1) begin : g_out
            always_ff @(posedge stage_clk) begin
                out_quotient <= result[11:0];
                out_side     <= side[s];
            end
        end else begin : g_inner
            logic [23:0]          next_work;
            logic [11:0]          next_divisor;
            logic [SIDE_BITS-1:0] next_side;

            always_ff @(posedge stage_clk) begin
                next_work    <= result;
                next_divisor <= divisor[s];
                next_side    <= side[s];
            end

            assign work[s + 1]    = next_work;
            assign divisor[s + 1] = next_divisor;
            assign side[s + 1]    = next_side;
        end
    end

    assign out_valid = valid[STAGES];

endmodule
