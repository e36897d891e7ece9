// Crossing stage: finds the sample lines (local y = 8, 24, 40, 56) that a segment crosses and sends one
// crossing a cycle, the upper line first, with t * |dx| for the divider. A segment is first turned to run
// downwards, so h, |dx| and t of the first line are known before its crossings leave. Segments without a
// crossing are dropped here; end markers pass in one cycle.

module scan_crossing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        run,
    input  logic        segment_valid,
    input  logic        segment_marker,
    input  logic [15:0] segment_start_x,
    input  logic [15:0] segment_start_y,
    input  logic [15:0] segment_end_x,
    input  logic [15:0] segment_end_y,
    output logic        segment_ready,
    output logic        product_valid,
    output logic        product_marker,
    output logic [23:0] product,
    output logic [11:0] product_height,
    output logic [15:0] product_x,
    output logic        product_negative,
    output logic        product_down
);

    // A segment of a split spans at most 3,825 in either axis (15/64 of the 16,316 that a glyph can
    // span, plus rounding), so h, |dx|, t and the quotient fit 12 bits.

    logic        down;
    logic [15:0] top_x;
    logic [15:0] top_y;
    logic [15:0] bottom_x;
    logic [15:0] bottom_y;
    logic [3:0]  lines;
    logic [11:0] height;
    logic [12:0] run_x;
    logic [11:0] width;
    logic [11:0] offset;
    logic        take;

    logic        held_valid;
    logic        held_marker;
    logic [3:0]  held_lines;
    logic [15:0] held_x;
    logic [11:0] held_width;
    logic        held_negative;
    logic [11:0] held_height;
    logic [11:0] held_offset;
    logic        held_down;
    logic        held_last;
    logic        held_done;
    logic        emit;
    logic [3:0]  lowest;
    logic [1:0]  line_index;
    logic        held_clk;

    logic        cut_marker;
    logic [11:0] cut_t;
    logic [11:0] cut_width;
    logic [11:0] cut_height;
    logic [15:0] cut_x;
    logic        cut_negative;
    logic        cut_down;
    logic        cut_valid;
    logic        cut_clk;
    logic        product_clk;

    // segment turned downwards
    assign down     = $signed(segment_end_y) > $signed(segment_start_y);
    assign top_x    = down ? segment_start_x : segment_end_x;
    assign top_y    = down ? segment_start_y : segment_end_y;
    assign bottom_x = down ? segment_end_x : segment_start_x;
    assign bottom_y = down ? segment_end_y : segment_start_y;

    for (genvar j = 0; j < 4; j++) begin : g_line
        assign lines[j] = ($signed(top_y) <= $signed(16'(16 * j + 8)))
                        & ($signed(bottom_y) > $signed(16'(16 * j + 8)));
    end

    assign height = bottom_y[11:0] - top_y[11:0];
    assign run_x  = bottom_x[12:0] - top_x[12:0];
    assign width  = run_x[12] ? 12'd0 - run_x[11:0] : run_x[11:0];
    assign offset = 12'd8 - top_y[11:0];

    // segment being cut
    assign held_last     = held_marker | ((held_lines & (held_lines - 4'd1)) == 4'd0);
    assign emit          = held_valid & run;
    assign held_done     = emit & held_last;
    assign segment_ready = ~held_valid | held_done;
    assign take          = segment_valid & segment_ready & (segment_marker | (|lines));
    assign lowest        = held_lines & (4'd0 - held_lines);

    always_comb begin
        if (held_lines[0]) begin
            line_index = 2'd0;
        end else if (held_lines[1]) begin
            line_index = 2'd1;
        end else if (held_lines[2]) begin
            line_index = 2'd2;
        end else begin
            line_index = 2'd3;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_lines <= '0;
        end else begin
            if (take) begin
                held_valid <= 1'b1;
                held_lines <= lines;
            end else begin
                if (held_done) begin
                    held_valid <= 1'b0;
                end
                if (emit) begin
                    held_lines <= held_lines & ~lowest;
                end
            end
        end
    end

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_mode),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_marker   <= segment_marker;
        held_x        <= top_x;
        held_width    <= width;
        held_negative <= run_x[12];
        held_height   <= height;
        held_offset   <= offset;
        held_down     <= down;
    end

    // crossing: t = 16 * line + 8 - y0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_valid     <= 1'b0;
            product_valid <= 1'b0;
        end else if (run) begin
            cut_valid     <= held_valid;
            product_valid <= cut_valid;
        end
    end

    clock_gate u_cut_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (test_mode),
        .gated_clk   (cut_clk)
    );

    always_ff @(posedge cut_clk) begin
        cut_marker   <= held_marker;
        cut_t        <= held_offset + {6'd0, line_index, 4'd0};
        cut_width    <= held_width;
        cut_height   <= held_height;
        cut_x        <= held_x;
        cut_negative <= held_negative;
        cut_down     <= held_down;
    end

    // t * |dx|
    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (run & cut_valid),
        .test_enable (test_mode),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_marker   <= cut_marker;
        product          <= cut_t * cut_width;
        product_height   <= cut_height;
        product_x        <= cut_x;
        product_negative <= cut_negative;
        product_down     <= cut_down;
    end

endmodule
