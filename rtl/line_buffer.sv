// Line buffer: one 512x64 SRAM behind an input register

module line_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        wr_valid,
    input  logic [8:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic        rd_valid,
    input  logic [8:0]  rd_addr,
    output logic        data_valid,
    output logic [63:0] rd_data
);

    logic        read_take;
    logic        sram_enable;
    logic        sram_write;
    logic [8:0]  sram_address;
    logic [63:0] sram_data;
    logic        address_clk;
    logic        data_clk;
    logic        read_1;
    logic        read_2;

    // a write in the same cycle wins and the read returns nothing
    assign read_take = rd_valid & ~wr_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
            read_1      <= 1'b0;
            read_2      <= 1'b0;
            data_valid  <= 1'b0;
        end else begin
            sram_enable <= wr_valid | rd_valid;
            sram_write  <= wr_valid;
            read_1      <= read_take;
            read_2      <= read_1;
            data_valid  <= read_2;
        end
    end

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (wr_valid | rd_valid),
        .test_enable (test_mode),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        sram_address <= wr_valid ? wr_addr : rd_addr;
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (wr_valid),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        sram_data <= wr_data;
    end

    sram_512x64 u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_data),
        .read_data  (rd_data)
    );

endmodule
