// Release 1.3 patch: the line reader's stand-in first group and the blitter's second
// handover, on release 1.2's nets

module eco_metal_patch (
    input  logic clk,
    input  logic rst_n,
    input  logic show_valid,
    input  logic slot_free,
    input  logic first_pending,
    input  logic group_valid,
    input  logic group_first,
    input  logic group_line0,
    input  logic line_is_0,
    input  logic started,
    input  logic auto_show,
    input  logic line_end_pulse,
    input  logic field_start_pulse,
    input  logic not_handover,
    output logic issue,
    output logic write_valid,
    output logic push_first,
    output logic push_line0,
    output logic push_line0_n,
    output logic not_handover_again
);

    logic cut_first;
    logic cut_line0;
    logic stand_in;
    logic first_unpushed;
    logic show_again;

    assign first_unpushed = first_pending | (group_valid & group_first);
    assign stand_in       = cut_first & slot_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_first <= 1'b0;
            cut_line0 <= 1'b0;
        end else if (show_valid) begin
            cut_first <= first_unpushed;
            cut_line0 <= line_is_0;
        end else if (stand_in) begin
            cut_first <= 1'b0;
        end
    end

    // The released write enable is group_valid, gated by show_valid and a full FIFO, and
    // the stand-in joins it there.
    assign issue       = slot_free & ~cut_first;
    assign write_valid = group_valid | cut_first;
    assign push_first  = group_first | cut_first;
    assign push_line0  = cut_first ? cut_line0 : group_line0;

    // one FIFO entry reads the flag through an inverter that also feeds group_line0's hold
    assign push_line0_n = ~push_line0;

    // blitter: not_handover is the released ~handover, which every use of the handover
    // reads, and the second handover after a line end that finds line 0 unfinished joins it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            show_again <= 1'b0;
        end else begin
            show_again <= started & line_end_pulse & ~field_start_pulse & auto_show;
        end
    end

    assign not_handover_again = not_handover & ~(show_again & ~field_start_pulse);

endmodule
