// Single-port 1024x64 SRAM with registered read data

module sram_1024x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [9:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic [63:0] macro_data;
    logic        read_pending;
    logic        data_clk;

    // A_DLY is tied high and BIST is unused, as the datasheet asks
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= enable & ~write;
        end
    end

    // read data register at the pin edge, loaded only after a read
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= macro_data;
        end
    end

endmodule
