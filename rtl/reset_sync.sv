// Reset synchronizer: asynchronous or synchronous assertion, synchronous release

module reset_sync #(
    parameter bit SYNC_ASSERT = 1'b0
) (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic stage_1;
    logic stage_2;

    if (SYNC_ASSERT) begin : g_sync_assert
        // Assertion is sampled too, so that a reset clearing only part of a
        // running domain never changes its registers inside a setup window.
        always_ff @(posedge clk) begin
            stage_1 <= async_rst_n;
            stage_2 <= stage_1;
        end
    end else begin : g_async_assert
        always_ff @(posedge clk or negedge async_rst_n) begin
            if (!async_rst_n) begin
                stage_1 <= 1'b0;
                stage_2 <= 1'b0;
            end else begin
                stage_1 <= 1'b1;
                stage_2 <= stage_1;
            end
        end
    end

    // Scan shift drives the reset pads directly. The bypass is one mux cell, because
    // synthesis otherwise adds a consensus term that lets the raw pad reach the
    // registers in functional mode too.
    sg13g2_mux2_1 u_cell (
        .X  (rst_n),
        .A0 (stage_2),
        .A1 (async_rst_n),
        .S  (test_mode)
    );

endmodule
