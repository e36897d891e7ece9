// Palette and output enable, shadow and active copies

module output_palette (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        cfg_wr_valid,
    input  logic [1:0]  cfg_wr_target,
    input  logic [3:0]  cfg_wr_index,
    input  logic [9:0]  cfg_wr_y,
    input  logic [9:0]  cfg_wr_cb,
    input  logic [9:0]  cfg_wr_cr,
    input  logic        cfg_wr_enable,
    input  logic        commit_apply,
    output logic [9:0]  active_y [16],
    output logic [9:0]  active_cb [16],
    output logic [9:0]  active_cr [16],
    output logic        active_enable
);

    localparam logic [1:0] TARGET_PALETTE = 2'd2;
    localparam logic [1:0] TARGET_CONTROL = 2'd3;
    localparam logic [9:0] BLACK_Y        = 10'd64;
    localparam logic [9:0] BLACK_CHROMA   = 10'd512;

    logic palette_write;
    logic control_write;
    logic shadow_enable;

    assign palette_write = cfg_wr_valid & (cfg_wr_target == TARGET_PALETTE);
    assign control_write = cfg_wr_valid & (cfg_wr_target == TARGET_CONTROL);

    for (genvar e = 0; e < 16; e++) begin : g_entry
        logic       shadow_clk;
        logic       active_clk;
        logic [9:0] shadow_y;
        logic [9:0] shadow_cb;
        logic [9:0] shadow_cr;
        logic [9:0] row_y;
        logic [9:0] row_cb;
        logic [9:0] row_cr;

        // shadow row
        clock_gate u_shadow_gate (
            .clk         (clk),
            .enable      (palette_write && cfg_wr_index == 4'(e)),
            .test_enable (test_mode),
            .gated_clk   (shadow_clk)
        );

        always_ff @(posedge shadow_clk or negedge rst_n) begin
            if (!rst_n) begin
                shadow_y  <= BLACK_Y;
                shadow_cb <= BLACK_CHROMA;
                shadow_cr <= BLACK_CHROMA;
            end else begin
                shadow_y  <= cfg_wr_y;
                shadow_cb <= cfg_wr_cb;
                shadow_cr <= cfg_wr_cr;
            end
        end

        // active row
        clock_gate u_active_gate (
            .clk         (clk),
            .enable      (commit_apply),
            .test_enable (test_mode),
            .gated_clk   (active_clk)
        );

        always_ff @(posedge active_clk or negedge rst_n) begin
            if (!rst_n) begin
                row_y  <= BLACK_Y;
                row_cb <= BLACK_CHROMA;
                row_cr <= BLACK_CHROMA;
            end else begin
                row_y  <= shadow_y;
                row_cb <= shadow_cb;
                row_cr <= shadow_cr;
            end
        end

        assign active_y[e]  = row_y;
        assign active_cb[e] = row_cb;
        assign active_cr[e] = row_cr;
    end

    // output enable
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_enable <= 1'b0;
            active_enable <= 1'b0;
        end else begin
            if (control_write) begin
                shadow_enable <= cfg_wr_enable;
            end
            if (commit_apply) begin
                active_enable <= shadow_enable;
            end
        end
    end

endmodule
