// Asynchronous FIFO with Gray-coded pointers and flop storage

module async_fifo #(
    parameter int WIDTH     = 16,
    parameter int ADDR_BITS = 3
) (
    input  logic                 wr_clk,
    input  logic                 wr_rst_n,
    input  logic                 wr_en,
    input  logic [WIDTH-1:0]     wr_data,
    output logic                 wr_full,
    output logic [ADDR_BITS:0]   wr_free,

    input  logic                 rd_clk,
    input  logic                 rd_rst_n,
    input  logic                 rd_en,
    output logic [WIDTH-1:0]     rd_data,
    output logic                 rd_empty
);

    localparam int DEPTH = 1 << ADDR_BITS;

    logic [WIDTH-1:0]   storage [DEPTH];
    logic [ADDR_BITS:0] wr_binary;
    logic [ADDR_BITS:0] wr_gray;
    logic [ADDR_BITS:0] rd_binary;
    logic [ADDR_BITS:0] rd_gray;
    logic [ADDR_BITS:0] rd_gray_at_wr;
    logic [ADDR_BITS:0] wr_gray_at_rd;
    logic [ADDR_BITS:0] rd_binary_at_wr;
    logic [ADDR_BITS:0] wr_binary_next;
    logic [ADDR_BITS:0] rd_binary_next;
    logic               write_accept;
    logic               read_accept;

    function automatic logic [ADDR_BITS:0] gray_to_binary(input logic [ADDR_BITS:0] gray);
        logic [ADDR_BITS:0] binary;
        binary[ADDR_BITS] = gray[ADDR_BITS];
        for (int i = ADDR_BITS - 1; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    // write side
    assign write_accept   = wr_en & ~wr_full;
    assign wr_binary_next = wr_binary + (ADDR_BITS + 1)'(write_accept);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // storage holds no reset; an entry is read only after it was written
    always_ff @(posedge wr_clk) begin
        if (write_accept) begin
            storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
        end
    end

    // Pointers take three stages against the link reset's two, so that a
    // pointer that jumps in a reset is never seen before the reset itself.
    synchronizer #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) u_rd_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_at_wr)
    );

    assign rd_binary_at_wr = gray_to_binary(rd_gray_at_wr);
    assign wr_free         = (ADDR_BITS + 1)'(DEPTH) - (wr_binary - rd_binary_at_wr);
    assign wr_full         = (wr_free == '0);

    // read side
    assign read_accept    = rd_en & ~rd_empty;
    assign rd_binary_next = rd_binary + (ADDR_BITS + 1)'(read_accept);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    synchronizer #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) u_wr_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_at_rd)
    );

    assign rd_empty = (wr_gray_at_rd == rd_gray);
    assign rd_data  = storage[rd_binary[ADDR_BITS-1:0]];

endmodule
