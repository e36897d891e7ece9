// Clock gates of the kit, which cell models made from Liberty leave out

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);
    reg enabled;
    always_latch begin
        if (!CLK) enabled = GATE | SCE;
    end
    assign GCLK = CLK & enabled;
endmodule

module sg13g2_lgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK
);
    reg enabled;
    always_latch begin
        if (!CLK) enabled = GATE;
    end
    assign GCLK = CLK & enabled;
endmodule
