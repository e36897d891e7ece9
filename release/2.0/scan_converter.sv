// Scan converter: renders one 32x32 tile of 8-bit coverage for each render request.
// After the descriptor, the glyph's outline words are read again for every row and pass of ACC_COLUMNS
// columns, each pass followed by an end marker that travels down the pipeline behind its words.
// Reads are issued against credits of the point FIFO, so data returning three cycles later always has a
// place. The flattener, crossing stage, divider and accumulator columns turn the words into coverage rows.

module scan_converter #(
    parameter int ACC_COLUMNS = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        render_valid,
    output logic        render_ready,
    input  logic [21:0] render_key,
    input  logic [4:0]  render_slot,
    input  logic [3:0]  render_tag,
    output logic        point_rd_valid,
    output logic [8:0]  point_rd_addr,
    input  logic        point_rd_ready,
    input  logic        point_data_valid,
    input  logic [63:0] outline_rd_data,
    output logic        bank_wr_valid,
    output logic [2:0]  bank_wr_bank,
    output logic [8:0]  bank_wr_addr,
    output logic [63:0] bank_wr_data,
    input  logic        bank_wr_ready,
    output logic        done_valid,
    output logic [4:0]  done_slot,
    output logic [3:0]  done_tag
);

    // ACC_COLUMNS may be 16 to 32. Columns beyond a multiple of 8 would split a bank word between
    // passes, so they are not built.
    localparam int PASS_COLUMNS = (ACC_COLUMNS / 8) * 8;
    localparam int PASSES       = (32 + PASS_COLUMNS - 1) / PASS_COLUMNS;
    localparam int FIFO_DEPTH   = 5;
    localparam int ENTRY_BITS   = 50;

    localparam int IDLE       = 0;
    localparam int DESCRIPTOR = 1;
    localparam int ROWS       = 2;
    localparam int DRAIN      = 3;

    logic [3:0]  state;
    logic        accept;
    logic        begin_tile;
    logic        finish;

    logic [7:0]  size;
    logic [1:0]  phase;
    logic [2:0]  trow;
    logic [2:0]  tcol;
    logic [4:0]  slot;
    logic [3:0]  tag;
    logic        request_clk;

    logic        descriptor_return;
    logic [8:0]  first_word;
    logic [8:0]  word_count;
    logic        descriptor_clk;

    logic        request_marker;
    logic        request_free;
    logic        credit_ok;
    logic        load_item;
    logic        load_read;
    logic        load_marker;
    logic        address_clk;
    logic [8:0]  issue_addr;
    logic [8:0]  issue_left;
    logic [4:0]  issue_row;
    logic        issue_pass;
    logic        issue_last;
    logic [2:0]  credits_used;
    logic [2:0]  marker_delay;

    logic                  fifo_push;
    logic                  fifo_pop;
    logic                  fifo_valid;
    logic [2:0]            fifo_count;
    logic [2:0]            write_index;
    logic [ENTRY_BITS-1:0] push_entry;
    logic [ENTRY_BITS-1:0] fifo_entry [FIFO_DEPTH];

    logic        segment_valid;
    logic        segment_marker;
    logic [15:0] segment_start_x;
    logic [15:0] segment_start_y;
    logic [15:0] segment_end_x;
    logic [15:0] segment_end_y;
    logic        segment_ready;
    logic        run;

    logic        product_valid;
    logic        product_marker;
    logic [23:0] product;
    logic [11:0] product_height;
    logic [15:0] product_x;
    logic        product_negative;
    logic        product_down;

    logic        quotient_valid;
    logic [11:0] quotient;
    logic        quotient_marker;
    logic [15:0] quotient_x;
    logic        quotient_negative;
    logic        quotient_down;
    logic [6:0]  write_position;
    logic [2:0]  settle;

    // control
    assign render_ready = state[IDLE];
    assign accept       = render_valid & state[IDLE];

    assign descriptor_return = state[DESCRIPTOR] & point_data_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= 4'(1 << IDLE);
            begin_tile <= 1'b0;
        end else begin
            begin_tile <= accept;
            if (accept) begin
                state <= 4'(1 << DESCRIPTOR);
            end else if (descriptor_return) begin
                state <= 4'(1 << ROWS);
            end else if (load_marker & issue_last) begin
                state <= 4'(1 << DRAIN);
            end else if (settle == 3'd1) begin
                state <= 4'(1 << IDLE);
            end
        end
    end

    // The bank may hold the last word for up to five cycles after taking
    // it, so completion waits six, or a hit could read the tile before it lands.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle     <= '0;
            done_valid <= 1'b0;
        end else begin
            done_valid <= (settle == 3'd1);
            if (finish) begin
                settle <= 3'd6;
            end else if (settle != 3'd0) begin
                settle <= settle - 3'd1;
            end
        end
    end

    // request
    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        size  <= render_key[15:8];
        phase <= render_key[7:6];
        trow  <= render_key[5:3];
        tcol  <= render_key[2:0];
        slot  <= render_slot;
        tag   <= render_tag;
    end

    assign done_slot    = slot;
    assign done_tag     = tag;
    assign bank_wr_bank = slot[2:0];
    assign bank_wr_addr = {slot[4:3], write_position};

    // descriptor
    clock_gate u_descriptor_gate (
        .clk         (clk),
        .enable      (descriptor_return),
        .test_enable (test_mode),
        .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
        first_word <= outline_rd_data[8:0];
        word_count <= outline_rd_data[17:9];
    end

    // read issue
    assign request_free = ~point_rd_valid | point_rd_ready;
    assign credit_ok    = (credits_used != 3'(FIFO_DEPTH)) | fifo_pop;
    assign load_item    = state[ROWS] & request_free & credit_ok;
    assign load_read    = load_item & (issue_left != 9'd0);
    assign load_marker  = load_item & (issue_left == 9'd0);
    assign issue_last   = (issue_row == 5'd31) & (issue_pass == 1'(PASSES - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_rd_valid <= 1'b0;
            request_marker <= 1'b0;
            issue_addr     <= '0;
            issue_left     <= '0;
            issue_row      <= '0;
            issue_pass     <= 1'b0;
            credits_used   <= '0;
            marker_delay   <= '0;
        end else begin
            point_rd_valid <= accept | load_read | (point_rd_valid & ~point_rd_ready);
            request_marker <= load_marker;
            marker_delay   <= {marker_delay[1:0], request_marker};
            credits_used   <= credits_used + 3'(load_item) - 3'(fifo_pop);
            if (descriptor_return) begin
                issue_addr <= outline_rd_data[8:0];
                issue_left <= outline_rd_data[17:9];
            end else if (load_read) begin
                issue_addr <= issue_addr + 9'd1;
                issue_left <= issue_left - 9'd1;
            end else if (load_marker) begin
                issue_addr <= first_word;
                issue_left <= word_count;
            end
            if (load_marker) begin
                if (issue_pass == 1'(PASSES - 1)) begin
                    issue_pass <= 1'b0;
                    issue_row  <= issue_row + 5'd1;
                end else begin
                    issue_pass <= 1'b1;
                end
            end
        end
    end

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (accept | load_read),
        .test_enable (test_mode),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        if (accept) begin
            point_rd_addr <= {3'b000, render_key[21:16]};
        end else begin
            point_rd_addr <= issue_addr;
        end
    end

    // point FIFO, shifting towards entry 0
    // The end marker skips the SRAM and takes the same three cycles, so it lands behind its row's words.
    assign fifo_push   = (point_data_valid & ~state[DESCRIPTOR]) | marker_delay[2];
    assign fifo_valid  = fifo_count != 3'd0;
    assign write_index = fifo_count - 3'(fifo_pop);
    assign push_entry  = {marker_delay[2], outline_rd_data[28], outline_rd_data[43:32],
                          outline_rd_data[59:48], outline_rd_data[11:0], outline_rd_data[27:16]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count <= '0;
        end else begin
            fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
        end
    end

    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
        logic                  shift_in;
        logic                  take_push;
        logic                  entry_clk;
        logic [ENTRY_BITS-1:0] entry;

        assign shift_in  = fifo_pop & (3'(i + 1) < fifo_count);
        assign take_push = fifo_push & (write_index == 3'(i));

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (shift_in | take_push),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        if (i == FIFO_DEPTH - 1) begin : g_last
            always_ff @(posedge entry_clk) begin
                entry <= push_entry;
            end
        end else begin : g_inner
            always_ff @(posedge entry_clk) begin
                if (take_push) begin
                    entry <= push_entry;
                end else begin
                    entry <= fifo_entry[i + 1];
                end
            end
        end

        assign fifo_entry[i] = entry;
    end

    // pipeline
    scan_flattener #(
        .PASS_COLUMNS (PASS_COLUMNS),
        .PASSES       (PASSES)
    ) u_flattener (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .begin_tile      (begin_tile),
        .size            (size),
        .phase           (phase),
        .trow            (trow),
        .tcol            (tcol),
        .fifo_valid      (fifo_valid),
        .fifo_marker     (fifo_entry[0][49]),
        .fifo_move       (fifo_entry[0][48]),
        .fifo_control_x  (fifo_entry[0][47:36]),
        .fifo_control_y  (fifo_entry[0][35:24]),
        .fifo_end_x      (fifo_entry[0][23:12]),
        .fifo_end_y      (fifo_entry[0][11:0]),
        .fifo_pop        (fifo_pop),
        .segment_valid   (segment_valid),
        .segment_marker  (segment_marker),
        .segment_start_x (segment_start_x),
        .segment_start_y (segment_start_y),
        .segment_end_x   (segment_end_x),
        .segment_end_y   (segment_end_y),
        .segment_ready   (segment_ready)
    );

    scan_crossing u_crossing (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .run              (run),
        .segment_valid    (segment_valid),
        .segment_marker   (segment_marker),
        .segment_start_x  (segment_start_x),
        .segment_start_y  (segment_start_y),
        .segment_end_x    (segment_end_x),
        .segment_end_y    (segment_end_y),
        .segment_ready    (segment_ready),
        .product_valid    (product_valid),
        .product_marker   (product_marker),
        .product          (product),
        .product_height   (product_height),
        .product_x        (product_x),
        .product_negative (product_negative),
        .product_down     (product_down)
    );

    scan_divider #(
        .SIDE_BITS (19)
    ) u_divider (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .advance      (run),
        .in_valid     (product_valid),
        .in_dividend  (product),
        .in_divisor   (product_height),
        .in_side      ({product_marker, product_x, product_negative, product_down}),
        .out_valid    (quotient_valid),
        .out_quotient (quotient),
        .out_side     ({quotient_marker, quotient_x, quotient_negative, quotient_down})
    );

    scan_accumulator #(
        .PASS_COLUMNS (PASS_COLUMNS),
        .PASSES       (PASSES)
    ) u_accumulator (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .begin_tile        (begin_tile),
        .run               (run),
        .crossing_valid    (quotient_valid),
        .crossing_marker   (quotient_marker),
        .crossing_quotient (quotient),
        .crossing_x        (quotient_x),
        .crossing_negative (quotient_negative),
        .crossing_down     (quotient_down),
        .bank_wr_valid     (bank_wr_valid),
        .bank_wr_position  (write_position),
        .bank_wr_data      (bank_wr_data),
        .bank_wr_ready     (bank_wr_ready),
        .finish            (finish)
    );

endmodule
