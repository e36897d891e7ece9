// Layer registers and string tables, shadow and active copies, one gated row each

module blit_settings (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        cfg_wr_valid,
    input  logic [1:0]  cfg_wr_target,
    input  logic [6:0]  cfg_wr_index,
    input  logic [47:0] cfg_wr_data,
    input  logic        commit_apply,
    output logic [10:0] y_top [4],
    output logic [7:0]  size [4],
    output logic [7:0]  alpha [4],
    output logic [3:0]  fill [4],
    output logic        enable [4],
    output logic [5:0]  count [4],
    input  logic [4:0]  entry_index [4],
    output logic [5:0]  entry_code [4],
    output logic [12:0] entry_x_q [4]
);

    localparam logic [1:0] TARGET_LAYER  = 2'd0;
    localparam logic [1:0] TARGET_STRING = 2'd1;

    logic [37:0] layer_write;
    logic [18:0] entry_write;
    logic [18:0] string_active [4][32];

    // row formats: {count, enable, fill, alpha, size, y_top} and {x_q, code}
    assign layer_write = {cfg_wr_data[45:40], cfg_wr_data[36], cfg_wr_data[35:32],
                          cfg_wr_data[31:24], cfg_wr_data[23:16], cfg_wr_data[10:0]};
    assign entry_write = {cfg_wr_data[28:16], cfg_wr_data[5:0]};

    for (genvar layer = 0; layer < 4; layer++) begin : g_layer
        logic        layer_shadow_clk;
        logic        layer_active_clk;
        logic [37:0] layer_shadow;
        logic [37:0] layer_active;

        // layer registers
        clock_gate u_layer_shadow_gate (
            .clk         (clk),
            .enable      (cfg_wr_valid && cfg_wr_target == TARGET_LAYER && cfg_wr_index[1:0] == 2'(layer)),
            .test_enable (test_mode),
            .gated_clk   (layer_shadow_clk)
        );

        always_ff @(posedge layer_shadow_clk or negedge rst_n) begin
            if (!rst_n) begin
                layer_shadow <= '0;
            end else begin
                layer_shadow <= layer_write;
            end
        end

        clock_gate u_layer_active_gate (
            .clk         (clk),
            .enable      (commit_apply),
            .test_enable (test_mode),
            .gated_clk   (layer_active_clk)
        );

        always_ff @(posedge layer_active_clk or negedge rst_n) begin
            if (!rst_n) begin
                layer_active <= '0;
            end else begin
                layer_active <= layer_shadow;
            end
        end

        assign y_top[layer]  = layer_active[10:0];
        assign size[layer]   = layer_active[18:11];
        assign alpha[layer]  = layer_active[26:19];
        assign fill[layer]   = layer_active[30:27];
        assign enable[layer] = layer_active[31];
        assign count[layer]  = layer_active[37:32];

        // string table
        for (genvar entry = 0; entry < 32; entry++) begin : g_entry
            logic        entry_shadow_clk;
            logic        entry_active_clk;
            logic [18:0] entry_shadow;
            logic [18:0] entry_active;

            clock_gate u_entry_shadow_gate (
                .clk         (clk),
                .enable      (cfg_wr_valid && cfg_wr_target == TARGET_STRING && cfg_wr_index == 7'(layer * 32 + entry)),
                .test_enable (test_mode),
                .gated_clk   (entry_shadow_clk)
            );

            always_ff @(posedge entry_shadow_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_shadow <= '0;
                end else begin
                    entry_shadow <= entry_write;
                end
            end

            clock_gate u_entry_active_gate (
                .clk         (clk),
                .enable      (commit_apply),
                .test_enable (test_mode),
                .gated_clk   (entry_active_clk)
            );

            always_ff @(posedge entry_active_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_active <= '0;
                end else begin
                    entry_active <= entry_shadow;
                end
            end

            assign string_active[layer][entry] = entry_active;
        end

        // walker read port
        assign entry_code[layer] = string_active[layer][entry_index[layer]][5:0];
        assign entry_x_q[layer]  = string_active[layer][entry_index[layer]][18:6];
    end

endmodule
