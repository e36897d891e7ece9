// Compositor: scales each pass's coverage by its layer's alpha and lays it over
// the key of the layers below. Passes come in blocks of two groups per layer,
// so the key of a group returns from the last stage one cycle before the next
// layer of that group needs it. Each 8x8 product has its own stage.

module blit_compositor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        flush,
    input  logic        pass_valid,
    input  logic        pass_final,
    input  logic [63:0] pass_coverage,
    input  logic [1:0]  pass_layer,
    input  logic        pass_first,
    input  logic        pass_last,
    input  logic [8:0]  pass_group,
    input  logic [7:0]  alpha [4],
    input  logic [3:0]  fill [4],
    output logic        lb_wr_valid,
    output logic [8:0]  lb_wr_addr,
    output logic [63:0] lb_wr_data
);

    // stage meta: {group, last, first, layer}
    localparam int META_BITS = 13;

    logic [META_BITS-1:0] pass_meta;

    // stage 1: the two lanes of a layer add up, and so do the passes of a
    // group that takes two
    logic                 carry_valid;
    logic [31:0]          carry;
    logic [31:0]          total;
    logic                 carry_clk;
    logic                 scale_valid;
    logic [31:0]          scale_coverage;
    logic [META_BITS-1:0] scale_meta;
    logic                 scale_clk;

    // stage 2: coverage times alpha
    logic                 round_valid;
    logic [15:0]          round_product [4];
    logic [META_BITS-1:0] round_meta;
    logic                 round_clk;

    // stage 3: a = mul255(coverage, alpha)
    logic                 blend_valid;
    logic [7:0]           blend_alpha [4];
    logic [META_BITS-1:0] blend_meta;
    logic                 blend_clk;

    // stage 4: key below times 255 - a
    logic [7:0]           below_key [4];
    logic [3:0]           below_fill [4];
    logic [7:0]           inverse_alpha [4];
    logic                 merge_valid;
    logic [15:0]          merge_product [4];
    logic [7:0]           merge_alpha [4];
    logic [3:0]           merge_fill [4];
    logic [8:0]           merge_group;
    logic                 merge_last;
    logic                 merge_clk;

    // stage 5: key store of the two groups of a block
    logic [7:0]           key [4];
    logic [7:0]           stored_key [2][4];
    logic [3:0]           stored_fill [2][4];
    logic                 write_valid;
    logic                 write_clk;

    // mul255 from the plain product p: t = p + 128, then (t + (t >> 8)) >> 8
    function automatic logic [7:0] mul255_round(input logic [15:0] product);
        logic [16:0] rounded;
        rounded = {1'b0, product} + 17'd128;
        return 8'((rounded + {8'b0, rounded[16:8]}) >> 8);
    endfunction

    assign pass_meta = {pass_group, pass_last, pass_first, pass_layer};

    // stage 1
    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_total
        logic [9:0] sum;

        assign sum = {2'b0, pass_coverage[8*pixel +: 8]} + {2'b0, pass_coverage[32 + 8*pixel +: 8]}
                   + {2'b0, carry_valid ? carry[8*pixel +: 8] : 8'd0};
        assign total[8*pixel +: 8] = (sum[9:8] != 2'b00) ? 8'd255 : sum[7:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_valid <= 1'b0;
            scale_valid <= 1'b0;
        end else if (flush) begin
            carry_valid <= 1'b0;
            scale_valid <= 1'b0;
        end else begin
            if (pass_valid) begin
                carry_valid <= !pass_final;
            end
            scale_valid <= pass_valid && pass_final;
        end
    end

    clock_gate u_carry_gate (
        .clk         (clk),
        .enable      (pass_valid && !pass_final),
        .test_enable (test_mode),
        .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
        carry <= total;
    end

    clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (pass_valid && pass_final),
        .test_enable (test_mode),
        .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
        scale_coverage <= total;
        scale_meta     <= pass_meta;
    end

    // stage 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
        end else if (flush) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= scale_valid;
        end
    end

    clock_gate u_round_gate (
        .clk         (clk),
        .enable      (scale_valid),
        .test_enable (test_mode),
        .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            round_product[pixel] <= scale_coverage[8*pixel +: 8] * alpha[scale_meta[1:0]];
        end
        round_meta <= scale_meta;
    end

    // stage 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blend_valid <= 1'b0;
        end else if (flush) begin
            blend_valid <= 1'b0;
        end else begin
            blend_valid <= round_valid;
        end
    end

    clock_gate u_blend_gate (
        .clk         (clk),
        .enable      (round_valid),
        .test_enable (test_mode),
        .gated_clk   (blend_clk)
    );

    always_ff @(posedge blend_clk) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            blend_alpha[pixel] <= mul255_round(round_product[pixel]);
        end
        blend_meta <= round_meta;
    end

    // stage 4: the first layer of a group starts from key 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else if (flush) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= blend_valid;
        end
    end

    clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (blend_valid),
        .test_enable (test_mode),
        .gated_clk   (merge_clk)
    );

    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            below_key[pixel]  = blend_meta[2] ? 8'd0 : stored_key[blend_meta[4]][pixel];
            below_fill[pixel] = blend_meta[2] ? 4'd0 : stored_fill[blend_meta[4]][pixel];
            inverse_alpha[pixel] = 8'd255 - blend_alpha[pixel];
        end
    end

    always_ff @(posedge merge_clk) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            merge_product[pixel] <= below_key[pixel] * inverse_alpha[pixel];
            merge_alpha[pixel]   <= blend_alpha[pixel];
            merge_fill[pixel]    <= (blend_alpha[pixel] != 8'd0) ? fill[blend_meta[1:0]] : below_fill[pixel];
        end
        merge_group <= blend_meta[12:4];
        merge_last  <= blend_meta[3];
    end

    // stage 5
    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_key
        assign key[pixel] = merge_alpha[pixel] + mul255_round(merge_product[pixel]);
    end

    assign write_valid = merge_valid && merge_last;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic       slot_clk;
        logic [7:0] slot_key [4];
        logic [3:0] slot_fill [4];

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (merge_valid && !merge_last && merge_group[0] == 1'(slot)),
            .test_enable (test_mode),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            for (int pixel = 0; pixel < 4; pixel++) begin
                slot_key[pixel]  <= key[pixel];
                slot_fill[pixel] <= merge_fill[pixel];
            end
        end

        assign stored_key[slot]  = slot_key;
        assign stored_fill[slot] = slot_fill;
    end

    // line buffer write register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lb_wr_valid <= 1'b0;
        end else if (flush) begin
            lb_wr_valid <= 1'b0;
        end else begin
            lb_wr_valid <= write_valid;
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        lb_wr_addr <= merge_group;
        lb_wr_data <= {16'd0,
                       merge_fill[3], merge_fill[2], merge_fill[1], merge_fill[0],
                       key[3], key[2], key[1], key[0]};
    end

endmodule
