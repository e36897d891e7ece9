// Toggle receiver: one core pulse for each flip of a pixel-domain toggle

module output_event_receiver (
    input  logic clk,
    input  logic rst_n,
    input  logic toggle,
    output logic pulse
);

    logic toggle_now;
    logic toggle_last;

    synchronizer u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle),
        .q     (toggle_now)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_last <= 1'b0;
            pulse       <= 1'b0;
        end else begin
            toggle_last <= toggle_now;
            pulse       <= toggle_now ^ toggle_last;
        end
    end

endmodule
