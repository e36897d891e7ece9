// Outline store: descriptors and outline words in one SRAM, shared by three ports

module outline_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        wr_valid,
    input  logic [8:0]  wr_addr,
    input  logic [63:0] wr_data,
    output logic        wr_ready,
    input  logic        desc_rd_valid,
    input  logic [5:0]  desc_rd_addr,
    output logic        desc_rd_ready,
    output logic        desc_data_valid,
    input  logic        point_rd_valid,
    input  logic [8:0]  point_rd_addr,
    output logic        point_rd_ready,
    output logic        point_data_valid,
    output logic [63:0] rd_data
);

    logic        request;
    logic        desc_accept;
    logic        point_accept;
    logic [8:0]  request_addr;
    logic        sram_enable;
    logic        sram_write;
    logic [8:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [1:0]  desc_pending;
    logic [1:0]  point_pending;
    logic        address_clk;
    logic        write_data_clk;

    // fixed priority: host write, descriptor read, outline read
    assign wr_ready       = 1'b1;
    assign desc_rd_ready  = ~wr_valid;
    assign point_rd_ready = ~wr_valid & ~desc_rd_valid;

    assign desc_accept  = desc_rd_valid & desc_rd_ready;
    assign point_accept = point_rd_valid & point_rd_ready;
    assign request      = wr_valid | desc_rd_valid | point_rd_valid;

    always_comb begin
        if (wr_valid) begin
            request_addr = wr_addr;
        end else if (desc_rd_valid) begin
            request_addr = {3'b000, desc_rd_addr};
        end else begin
            request_addr = point_rd_addr;
        end
    end

    // SRAM input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
        end else begin
            sram_enable <= request;
            sram_write  <= wr_valid;
        end
    end

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (request),
        .test_enable (test_mode),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        sram_address <= request_addr;
    end

    clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (wr_valid),
        .test_enable (test_mode),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        sram_write_data <= wr_data;
    end

    // read flags, three cycles to the data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_pending     <= '0;
            point_pending    <= '0;
            desc_data_valid  <= 1'b0;
            point_data_valid <= 1'b0;
        end else begin
            desc_pending     <= {desc_pending[0], desc_accept};
            point_pending    <= {point_pending[0], point_accept};
            desc_data_valid  <= desc_pending[1];
            point_data_valid <= point_pending[1];
        end
    end

    sram_512x64 u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (rd_data)
    );

endmodule
