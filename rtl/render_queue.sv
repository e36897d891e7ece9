// Render request FIFO with flop storage

module render_queue #(
    parameter int WIDTH     = 31,
    parameter int ADDR_BITS = 3
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               push,
    input  logic [WIDTH-1:0]   push_data,
    input  logic               pop,
    output logic               head_valid,
    output logic [WIDTH-1:0]   head_data,
    output logic [ADDR_BITS:0] count
);

    localparam int DEPTH = 1 << ADDR_BITS;

    logic [WIDTH-1:0]     storage [DEPTH];
    logic [ADDR_BITS-1:0] write_pointer;
    logic [ADDR_BITS-1:0] read_pointer;
    logic                 read_accept;

    assign read_accept = pop & head_valid;
    assign head_valid  = (count != '0);
    assign head_data   = storage[read_pointer];

    // pointers and count
    // The cache never pushes into a full queue, because it counts the
    // request on its way in as occupied before it allocates.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (read_accept) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + (ADDR_BITS + 1)'(push) - (ADDR_BITS + 1)'(read_accept);
        end
    end

    // storage holds no reset; an entry is read only after it was written
    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= push_data;
        end
    end

endmodule
