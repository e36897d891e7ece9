// Registered read-data bus of one channel of coverage banks

module channel_mux #(
    parameter int BANKS = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [BANKS-1:0] in_valid,
    input  logic [63:0]      in_data [BANKS],
    output logic             out_valid,
    output logic [63:0]      out_data
);

    logic [63:0] selected;

    // at most one bank of a channel returns data in a cycle
    always_comb begin
        selected = '0;
        for (int i = 0; i < BANKS; i++) begin
            selected = selected | (in_data[i] & {64{in_valid[i]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= '0;
        end else begin
            out_valid <= |in_valid;
            out_data  <= selected;
        end
    end

endmodule
