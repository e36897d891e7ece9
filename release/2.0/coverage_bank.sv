// Coverage bank: one 512x64 SRAM shared by blit reads and render writes.
// Blit reads go first. A render write waits in its own holding register, goes
// in the first cycle without a read, and after 4 blocked cycles takes the next
// cycle, in which rd_ready is low.

module coverage_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        rd_valid,
    input  logic [8:0]  rd_addr,
    output logic        rd_ready,
    output logic        data_valid,
    output logic [63:0] rd_data,
    input  logic        wr_valid,
    input  logic [8:0]  wr_addr,
    input  logic [63:0] wr_data,
    output logic        wr_ready
);

    logic        read_take;
    logic        write_load;
    logic        write_full;
    logic        write_take;
    logic [1:0]  write_wait;
    logic [8:0]  write_addr;
    logic [63:0] write_data;
    logic        hold_clk;

    logic        sram_enable;
    logic        sram_write;
    logic [8:0]  sram_address;
    logic [63:0] sram_data;
    logic        address_clk;
    logic        data_clk;
    logic        read_1;
    logic        read_2;

    assign read_take  = rd_valid & rd_ready;
    assign write_load = wr_valid & ~write_full;
    assign write_take = write_full & ~read_take;
    assign wr_ready   = ~write_full;

    // write holding register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_full <= 1'b0;
            write_wait <= '0;
            rd_ready   <= 1'b1;
        end else begin
            if (write_load) begin
                write_full <= 1'b1;
            end else if (write_take) begin
                write_full <= 1'b0;
            end

            if (write_load) begin
                write_wait <= '0;
            end else if (write_full && read_take) begin
                write_wait <= write_wait + 2'd1;
            end

            // the fourth blocked cycle closes the read port for the next one
            rd_ready <= ~(write_full && read_take && write_wait == 2'd3);
        end
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (write_load),
        .test_enable (test_mode),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        write_addr <= wr_addr;
        write_data <= wr_data;
    end

    // SRAM input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
            read_1      <= 1'b0;
            read_2      <= 1'b0;
            data_valid  <= 1'b0;
        end else begin
            sram_enable <= read_take | write_take;
            sram_write  <= write_take;
            read_1      <= read_take;
            read_2      <= read_1;
            data_valid  <= read_2;
        end
    end

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (read_take | write_take),
        .test_enable (test_mode),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        sram_address <= read_take ? rd_addr : write_addr;
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write_take),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        sram_data <= write_data;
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
