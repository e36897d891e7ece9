// Flattener: scales each outline word into row-local coordinates and splits every quadratic that
// reaches the row into eight segments, one a cycle. Moves and quadratics wholly above or below the row
// only update the current point, also while a split is in progress. The split runs forward differences
// on 64 times the coordinates plus 32, so each segment end is exactly the rounded formula value.

module scan_flattener #(
    parameter int PASS_COLUMNS = 32,
    parameter int PASSES       = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        begin_tile,
    input  logic [7:0]  size,
    input  logic [1:0]  phase,
    input  logic [2:0]  trow,
    input  logic [2:0]  tcol,
    input  logic        fifo_valid,
    input  logic        fifo_marker,
    input  logic        fifo_move,
    input  logic [11:0] fifo_control_x,
    input  logic [11:0] fifo_control_y,
    input  logic [11:0] fifo_end_x,
    input  logic [11:0] fifo_end_y,
    output logic        fifo_pop,
    output logic        segment_valid,
    output logic        segment_marker,
    output logic [15:0] segment_start_x,
    output logic [15:0] segment_start_y,
    output logic [15:0] segment_end_x,
    output logic [15:0] segment_end_y,
    input  logic        segment_ready
);

    // Local coordinates stay within -16,320 to 16,364 (size 255, tile offsets up to 7 and row 31),
    // so 64 times a coordinate plus 32 fits 21 bits and a step of the split fits 19 bits.

    logic [4:0]  row;
    logic        pass;
    logic [7:0]  column_base;
    logic [15:0] offset_x;
    logic [15:0] offset_y;
    logic [15:0] origin_x;
    logic [15:0] origin_y;

    logic        word_valid;
    logic        word_marker;
    logic        word_move;
    logic [15:0] control_x;
    logic [15:0] control_y;
    logic [15:0] end_x;
    logic [15:0] end_y;
    logic        word_clk;

    logic [15:0] point_x;
    logic [15:0] point_y;
    logic        point_enable;
    logic        point_clk;

    logic        reaches;
    logic        absorb;
    logic        load_curve;
    logic        load_marker;
    logic        word_accept;

    logic        busy;
    logic        marker_pending;
    logic [2:0]  step;
    logic        segment_space;
    logic        emitting;
    logic        finishing;
    logic        free;

    logic [15:0] rise_x;
    logic [15:0] rise_y;
    logic [16:0] turn_x;
    logic [16:0] turn_y;
    logic [20:0] position_x;
    logic [20:0] position_y;
    logic [18:0] slope_x;
    logic [18:0] slope_y;
    logic [17:0] bend_x;
    logic [17:0] bend_y;
    logic [20:0] next_position_x;
    logic [20:0] next_position_y;
    logic        walk_clk;
    logic        bend_clk;
    logic        segment_clk;

    function automatic logic [15:0] scale(input logic [11:0] unit, input logic [7:0] factor,
                                          input logic [15:0] offset);
        logic [19:0] product;
        product = unit * factor;
        return {2'b00, product[19:6]} + offset;
    endfunction

    function automatic logic above(input logic [15:0] y);
        return y[15];
    endfunction

    function automatic logic below(input logic [15:0] y);
        return ~y[15] & (|y[14:6]);
    endfunction

    // row and pass of the word leaving the FIFO
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row  <= '0;
            pass <= 1'b0;
        end else if (fifo_pop & fifo_marker) begin
            if (pass == 1'(PASSES - 1)) begin
                pass <= 1'b0;
                row  <= row + 5'd1;
            end else begin
                pass <= 1'b1;
            end
        end
    end

    assign column_base = {tcol, 5'd0} + (pass ? 8'(PASS_COLUMNS) : 8'd0);
    assign offset_x    = {10'd0 - {2'b00, column_base}, phase, 4'd0};
    assign offset_y    = {10'd0 - {2'b00, trow, row}, 6'd0};
    assign origin_x    = {10'd0 - (pass ? 10'(PASS_COLUMNS) : 10'd0), 6'd0};
    assign origin_y    = {10'd0 - {5'd0, row}, 6'd0};

    // scaled word
    assign fifo_pop = fifo_valid & (~word_valid | word_accept);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (fifo_pop) begin
            word_valid <= 1'b1;
        end else if (word_accept) begin
            word_valid <= 1'b0;
        end
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (fifo_pop),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_marker <= fifo_marker;
        word_move   <= fifo_move;
        control_x   <= scale(fifo_control_x, size, offset_x);
        control_y   <= scale(fifo_control_y, size, offset_y);
        end_x       <= scale(fifo_end_x, size, offset_x);
        end_y       <= scale(fifo_end_y, size, offset_y);
    end

    // word decision
    assign reaches = ~(above(point_y) & above(control_y) & above(end_y))
                   & ~(below(point_y) & below(control_y) & below(end_y));

    assign absorb      = word_valid & ~word_marker & (word_move | ~reaches);
    assign load_curve  = word_valid & ~word_marker & ~word_move & reaches & free;
    assign load_marker = word_valid & word_marker & free;
    assign word_accept = absorb | load_curve | load_marker;

    // current point, back at the tile's corner (0, 0) at the start of every pass
    assign point_enable = begin_tile | load_marker | (word_accept & ~word_marker);

    clock_gate u_point_gate (
        .clk         (clk),
        .enable      (point_enable),
        .test_enable (test_mode),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
        if (begin_tile | load_marker) begin
            point_x <= origin_x;
            point_y <= origin_y;
        end else begin
            point_x <= end_x;
            point_y <= end_y;
        end
    end

    // split control
    assign segment_space = ~segment_valid | segment_ready;
    assign emitting      = (busy | marker_pending) & segment_space;
    assign finishing     = emitting & (marker_pending | (step == 3'd7));
    assign free          = ~(busy | marker_pending) | finishing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy           <= 1'b0;
            marker_pending <= 1'b0;
            step           <= '0;
        end else begin
            if (load_curve) begin
                busy <= 1'b1;
                step <= '0;
            end else if (busy & segment_space) begin
                step <= step + 3'd1;
                if (step == 3'd7) begin
                    busy <= 1'b0;
                end
            end
            if (load_marker) begin
                marker_pending <= 1'b1;
            end else if (segment_space) begin
                marker_pending <= 1'b0;
            end
        end
    end

    // forward differences: slope starts at 15 * (P1 - P0) + (P2 - P1), bend is 2 * (P0 - 2 * P1 + P2)
    assign rise_x = control_x - point_x;
    assign rise_y = control_y - point_y;
    assign turn_x = 17'($signed(end_x) - $signed(control_x)) - 17'($signed(rise_x));
    assign turn_y = 17'($signed(end_y) - $signed(control_y)) - 17'($signed(rise_y));

    assign next_position_x = position_x + 21'($signed(slope_x));
    assign next_position_y = position_y + 21'($signed(slope_y));

    clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (load_curve | (busy & segment_space)),
        .test_enable (test_mode),
        .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
        if (load_curve) begin
            position_x <= {point_x[14:0], 6'd32};
            position_y <= {point_y[14:0], 6'd32};
            slope_x    <= 19'({rise_x, 4'd0}) + 19'($signed(turn_x));
            slope_y    <= 19'({rise_y, 4'd0}) + 19'($signed(turn_y));
        end else begin
            position_x <= next_position_x;
            position_y <= next_position_y;
            slope_x    <= slope_x + 19'($signed(bend_x));
            slope_y    <= slope_y + 19'($signed(bend_y));
        end
    end

    clock_gate u_bend_gate (
        .clk         (clk),
        .enable      (load_curve),
        .test_enable (test_mode),
        .gated_clk   (bend_clk)
    );

    always_ff @(posedge bend_clk) begin
        bend_x <= {turn_x, 1'b0};
        bend_y <= {turn_y, 1'b0};
    end

    // segment register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_valid <= 1'b0;
        end else if (emitting) begin
            segment_valid <= 1'b1;
        end else if (segment_ready) begin
            segment_valid <= 1'b0;
        end
    end

    clock_gate u_segment_gate (
        .clk         (clk),
        .enable      (emitting),
        .test_enable (test_mode),
        .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
        segment_marker  <= marker_pending;
        segment_start_x <= 16'($signed(position_x[20:6]));
        segment_start_y <= 16'($signed(position_y[20:6]));
        segment_end_x   <= 16'($signed(next_position_x[20:6]));
        segment_end_y   <= 16'($signed(next_position_y[20:6]));
    end

endmodule
