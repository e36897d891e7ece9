// Packet parser: framing, checks, outline and shadow writes, commit, status
//
// The parser takes one host FIFO word per cycle, checks each header's type
// and length and each packet's word 0 before any payload is used, and drops a
// bad packet by counting off its payload. Payload words are gathered into one
// 64-bit register, which feeds both the outline store write and the 48-bit
// shadow write. Framing and gathering are cleared by the host link reset, while
// status, counter, interrupt select and a pending commit belong to the core.

module packet_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_rst_n,
    input  logic        pix_link_rst_n,
    input  logic        test_mode,
    input  logic [15:0] fifo_rd_data,
    input  logic        fifo_rd_empty,
    output logic        fifo_rd_en,
    output logic        outline_wr_valid,
    output logic [8:0]  outline_wr_addr,
    output logic [63:0] outline_wr_data,
    input  logic        outline_wr_ready,
    output logic        inval_valid,
    output logic [5:0]  inval_code,
    output logic        cache_flush,
    output logic        cfg_wr_valid,
    output logic [1:0]  cfg_wr_target,
    output logic [6:0]  cfg_wr_index,
    output logic [47:0] cfg_wr_data,
    input  logic        ev_field_start,
    output logic        commit_apply,
    input  logic        alloc_fail,
    input  logic        blit_underrun,
    input  logic        fifo_underrun,
    input  logic [11:0] compose_cycles,
    output logic        irq_level
);

    // packet types
    localparam logic [3:0] TYPE_OUTLINE      = 4'd1;
    localparam logic [3:0] TYPE_DESCRIPTOR   = 4'd2;
    localparam logic [3:0] TYPE_LAYER        = 4'd3;
    localparam logic [3:0] TYPE_STRING       = 4'd4;
    localparam logic [3:0] TYPE_PALETTE      = 4'd5;
    localparam logic [3:0] TYPE_COMMIT       = 4'd6;
    localparam logic [3:0] TYPE_FLUSH        = 4'd7;
    localparam logic [3:0] TYPE_CONTROL      = 4'd8;
    localparam logic [3:0] TYPE_IRQ_SELECT   = 4'd9;
    localparam logic [3:0] TYPE_STATUS_CLEAR = 4'd10;

    // shadow write targets
    localparam logic [1:0] TARGET_LAYER   = 2'd0;
    localparam logic [1:0] TARGET_STRING  = 2'd1;
    localparam logic [1:0] TARGET_PALETTE = 2'd2;
    localparam logic [1:0] TARGET_CONTROL = 2'd3;

    typedef enum logic [1:0] {
        HEADER,
        FIRST,
        DATA,
        SKIP
    } frame_t;

    frame_t      frame;
    logic [3:0]  packet_type;
    logic [11:0] remaining;
    logic [1:0]  slot;
    logic [8:0]  index;
    logic [63:0] gather;
    logic        commit_pending;
    logic [3:0]  status;
    logic [7:0]  alloc_count;
    logic [4:0]  irq_select;

    logic        pop;
    logic [3:0]  header_type;
    logic [11:0] header_length;
    logic        header_good;
    logic        header_first;
    logic [1:0]  header_target;
    logic        first_good;
    logic [8:0]  first_index;
    logic [1:0]  item_last_slot;
    logic        item_done;
    logic        layer_good;
    logic        last_word;
    logic        outline_accept;
    logic        bad_packet;
    logic [3:0]  clear_bits;
    logic        clear_count;
    logic        irq_next;

    function automatic logic palette_length_fits(input logic [11:0] length);
        logic fits;
        fits = 1'b0;
        for (int n = 1; n <= 16; n++) begin
            fits = fits | (length == 12'(3 * n + 1));
        end
        return fits;
    endfunction

    // Stop reading while an outline write waits, so that the gather register
    // and the address stay put until the store takes them. The link reset
    // stops reading at once: it clears the FIFO's read side through clear pins,
    // and the empty flag and read data that follow would otherwise reach the
    // commit and status registers, which it does not clear, within that cycle.
    assign pop        = ~fifo_rd_empty & ~commit_pending & ~outline_wr_valid & link_rst_n;
    assign fifo_rd_en = pop;

    // header checks
    assign header_type   = fifo_rd_data[15:12];
    assign header_length = fifo_rd_data[11:0];

    always_comb begin
        header_good   = 1'b0;
        header_first  = 1'b0;
        header_target = TARGET_LAYER;
        case (header_type)
            TYPE_OUTLINE: begin
                header_good  = (header_length[1:0] == 2'd1) & (header_length >= 12'd5);
                header_first = 1'b1;
            end
            TYPE_DESCRIPTOR: begin
                header_good  = (header_length == 12'd5);
                header_first = 1'b1;
            end
            TYPE_LAYER: begin
                header_good   = (header_length == 12'd4);
                header_first  = 1'b1;
                header_target = TARGET_LAYER;
            end
            TYPE_STRING: begin
                header_good   = header_length[0] & (header_length >= 12'd3);
                header_first  = 1'b1;
                header_target = TARGET_STRING;
            end
            TYPE_PALETTE: begin
                header_good   = palette_length_fits(header_length);
                header_first  = 1'b1;
                header_target = TARGET_PALETTE;
            end
            TYPE_COMMIT,
            TYPE_FLUSH: begin
                header_good = (header_length == 12'd0);
            end
            TYPE_CONTROL: begin
                header_good   = (header_length == 12'd1);
                header_target = TARGET_CONTROL;
            end
            TYPE_IRQ_SELECT,
            TYPE_STATUS_CLEAR: begin
                header_good = (header_length == 12'd1);
            end
            default: begin
                header_good = 1'b0;
            end
        endcase
    end

    // Word 0 checks. At word 0 the remaining count is the header length, so
    // N is remaining / 4 for outlines and remaining / 2 for strings. For a
    // palette, P + N <= 16 is 3P + remaining <= 49 with remaining = 3N + 1.
    always_comb begin
        first_good  = 1'b1;
        first_index = '0;
        case (packet_type)
            TYPE_OUTLINE: begin
                first_good  = (fifo_rd_data[8:6] != 3'd0)
                            & ((11'(fifo_rd_data[8:0]) + 11'(remaining[11:2])) <= 11'd512);
                first_index = fifo_rd_data[8:0];
            end
            TYPE_DESCRIPTOR: begin
                first_index = 9'(fifo_rd_data[5:0]);
            end
            TYPE_LAYER: begin
                first_index = 9'(fifo_rd_data[1:0]);
            end
            TYPE_STRING: begin
                first_good  = (12'(fifo_rd_data[12:8]) + 12'(remaining[11:1])) <= 12'd32;
                first_index = {2'b00, fifo_rd_data[1:0], fifo_rd_data[12:8]};
            end
            TYPE_PALETTE: begin
                first_good  = (13'(fifo_rd_data[3:0]) * 13'd3 + 13'(remaining)) <= 13'd49;
                first_index = 9'(fifo_rd_data[3:0]);
            end
            default: begin
                first_good  = 1'b1;
                first_index = '0;
            end
        endcase
    end

    // payload items
    always_comb begin
        case (packet_type)
            TYPE_OUTLINE,
            TYPE_DESCRIPTOR: item_last_slot = 2'd3;
            TYPE_LAYER,
            TYPE_PALETTE:    item_last_slot = 2'd2;
            TYPE_STRING:     item_last_slot = 2'd1;
            default:         item_last_slot = 2'd0;
        endcase
    end

    assign item_done      = (frame == DATA) & (slot == item_last_slot);
    assign layer_good     = (fifo_rd_data[13:8] <= 6'd32);
    assign last_word      = (remaining == 12'd1);
    assign outline_accept = outline_wr_valid & outline_wr_ready;

    // framing
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            frame       <= HEADER;
            packet_type <= '0;
            remaining   <= '0;
            slot        <= '0;
        end else if (pop) begin
            case (frame)
                HEADER: begin
                    packet_type <= header_type;
                    remaining   <= header_length;
                    slot        <= '0;
                    if (header_length == 12'd0) begin
                        frame <= HEADER;
                    end else if (!header_good) begin
                        frame <= SKIP;
                    end else if (header_first) begin
                        frame <= FIRST;
                    end else begin
                        frame <= DATA;
                    end
                end
                FIRST: begin
                    remaining <= remaining - 12'd1;
                    frame     <= first_good ? DATA : SKIP;
                end
                default: begin
                    remaining <= remaining - 12'd1;
                    slot      <= item_done ? 2'd0 : slot + 2'd1;
                    if (last_word) begin
                        frame <= HEADER;
                    end
                end
            endcase
        end
    end

    // The index names the item being gathered: outline address, glyph code,
    // layer, {layer, entry} or palette entry. It steps after each item's
    // write has left, and E + N <= 32 keeps a string step inside the entry.
    // A descriptor's code must stay for the invalidation after its write.
    always_ff @(posedge clk) begin
        if (pop && frame == HEADER) begin
            index <= '0;
        end else if (pop && frame == FIRST) begin
            index <= first_index;
        end else if ((outline_accept && packet_type == TYPE_OUTLINE) || cfg_wr_valid) begin
            index <= index + 9'd1;
        end
    end

    // Word k of an item goes to bits [16k+15:16k].
    for (genvar k = 0; k < 4; k++) begin : g_gather
        logic word_clk;

        clock_gate u_word_gate (
            .clk         (clk),
            .enable      (pop && frame == DATA && slot == 2'(k)),
            .test_enable (test_mode),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            gather[16 * k +: 16] <= fifo_rd_data;
        end
    end

    assign outline_wr_addr = index;
    assign outline_wr_data = gather;
    assign cfg_wr_index    = index[6:0];
    assign cfg_wr_data     = gather[47:0];
    assign inval_code      = index[5:0];

    // writes and pulses
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            outline_wr_valid <= 1'b0;
            cfg_wr_valid     <= 1'b0;
            cfg_wr_target    <= TARGET_LAYER;
        end else begin
            if (outline_accept) begin
                outline_wr_valid <= 1'b0;
            end else if (pop && item_done && (packet_type == TYPE_OUTLINE || packet_type == TYPE_DESCRIPTOR)) begin
                outline_wr_valid <= 1'b1;
            end

            cfg_wr_valid <= pop & item_done
                          & (packet_type == TYPE_STRING
                          || packet_type == TYPE_PALETTE
                          || packet_type == TYPE_CONTROL
                          || (packet_type == TYPE_LAYER && layer_good));

            if (pop && frame == HEADER) begin
                cfg_wr_target <= header_target;
            end
        end
    end

    // The cache's pulses clear on a clock edge. A pulse under way when the link reset
    // asserts then lasts its whole cycle, and the tag update behind it, which runs
    // through the lookup, never sees it end inside the cycle.
    always_ff @(posedge clk) begin
        if (!link_rst_n) begin
            inval_valid <= 1'b0;
            cache_flush <= 1'b0;
        end else begin
            inval_valid <= outline_accept & (packet_type == TYPE_DESCRIPTOR);
            cache_flush <= pop & (frame == HEADER) & (header_type == TYPE_FLUSH) & header_good;
        end
    end

    // commit
    assign commit_apply = commit_pending & (ev_field_start | ~pix_link_rst_n);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
        end else if (commit_apply) begin
            commit_pending <= 1'b0;
        end else if (pop && frame == HEADER && header_type == TYPE_COMMIT && header_good) begin
            commit_pending <= 1'b1;
        end
    end

    // status and counter
    assign bad_packet = pop & ((frame == HEADER && !header_good)
                             | (frame == FIRST && !first_good)
                             | (item_done && packet_type == TYPE_LAYER && !layer_good));

    assign clear_bits  = (pop && item_done && packet_type == TYPE_STATUS_CLEAR) ? fifo_rd_data[3:0] : 4'd0;
    assign clear_count = pop & item_done & (packet_type == TYPE_STATUS_CLEAR) & fifo_rd_data[4];

    // an event in the cycle of a clear stays set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status      <= '0;
            alloc_count <= '0;
        end else begin
            status <= (status & ~clear_bits) | {fifo_underrun, blit_underrun, alloc_fail, bad_packet};
            if (clear_count) begin
                alloc_count <= {7'd0, alloc_fail};
            end else if (alloc_fail && alloc_count != 8'd255) begin
                alloc_count <= alloc_count + 8'd1;
            end
        end
    end

    // interrupt
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_select <= '0;
        end else if (pop && item_done && packet_type == TYPE_IRQ_SELECT) begin
            irq_select <= fifo_rd_data[4:0];
        end
    end

    always_comb begin
        irq_next = 1'b0;
        if (irq_select == 5'd0) begin
            irq_next = |status;
        end else if (irq_select <= 5'd4) begin
            irq_next = status[2'(irq_select - 5'd1)];
        end else if (irq_select == 5'd5) begin
            irq_next = commit_pending;
        end else if (irq_select == 5'd6) begin
            irq_next = ~pix_link_rst_n;
        end else if (irq_select >= 5'd8 && irq_select <= 5'd15) begin
            irq_next = alloc_count[irq_select[2:0]];
        end else if (irq_select >= 5'd16 && irq_select <= 5'd27) begin
            irq_next = compose_cycles[4'(irq_select - 5'd16)];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_level <= 1'b0;
        end else begin
            irq_level <= irq_next;
        end
    end

endmodule
