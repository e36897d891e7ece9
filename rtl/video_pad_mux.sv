// Scan output mux before a video pad

module video_pad_mux (
    input  logic functional,
    input  logic scan,
    input  logic scan_en,
    output logic pad
);

    sg13g2_mux2_2 u_cell (
        .X  (pad),
        .A0 (functional),
        .A1 (scan),
        .S  (scan_en)
    );

endmodule
