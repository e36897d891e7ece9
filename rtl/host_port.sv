// Host port: input registers, write side of the host FIFO, host_ready and irq

module host_port (
    input  logic        host_clk,
    input  logic        rst_n,
    input  logic [15:0] host_data,
    input  logic        host_valid,
    output logic        host_ready,
    input  logic        irq_level,
    output logic        irq,
    output logic        fifo_wr_en,
    output logic [15:0] fifo_wr_data,
    input  logic [3:0]  fifo_wr_free
);

    // Free entries needed for ready to stay high: the word in the input
    // register, the word taken at this edge and the word the host may still
    // offer at the next edge, before it sees ready low.
    localparam logic [3:0] READY_FREE = 4'd3;

    logic irq_level_at_host;

    // input registers
    always_ff @(posedge host_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_wr_en <= 1'b0;
        end else begin
            fifo_wr_en <= host_valid & host_ready;
        end
    end

    // sampled at every edge, written only with fifo_wr_en
    always_ff @(posedge host_clk) begin
        fifo_wr_data <= host_data;
    end

    // ready
    always_ff @(posedge host_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_ready <= 1'b0;
        end else begin
            host_ready <= (fifo_wr_free >= READY_FREE);
        end
    end

    // interrupt
    synchronizer u_irq_sync (
        .clk   (host_clk),
        .rst_n (rst_n),
        .d     (irq_level),
        .q     (irq_level_at_host)
    );

    always_ff @(posedge host_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_level_at_host;
        end
    end

endmodule
