// Accumulator columns and row writer. Each column keeps the running sum s of its pixel directly: a
// crossing at column c adds (64 - f) * d to column c and 64 * d to every column right of it, and a
// crossing left of the pass adds 64 * d to all of them, which is the carry into the pass. At a pass's
// end marker the pipeline stops while the pass's words are clamped to coverage and loaded into the bank
// write register; the columns are cleared with the last word.

module scan_accumulator #(
    parameter int PASS_COLUMNS = 32,
    parameter int PASSES       = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        begin_tile,
    output logic        run,
    input  logic        crossing_valid,
    input  logic        crossing_marker,
    input  logic [11:0] crossing_quotient,
    input  logic [15:0] crossing_x,
    input  logic        crossing_negative,
    input  logic        crossing_down,
    output logic        bank_wr_valid,
    output logic [6:0]  bank_wr_position,
    output logic [63:0] bank_wr_data,
    input  logic        bank_wr_ready,
    output logic        finish
);

    localparam int PASS_WORDS = PASS_COLUMNS / 8;
    localparam int LAST_WORDS = 4 - (PASSES - 1) * PASS_WORDS;

    logic [15:0] crossing_at;
    logic [9:0]  column;
    logic [5:0]  first_column;
    logic [6:0]  share;
    logic [7:0]  partial;

    logic        cell_valid;
    logic        cell_marker;
    logic [5:0]  cell_first;
    logic [7:0]  cell_partial;
    logic        cell_down;
    logic        cell_clk;
    logic        update;
    logic [7:0]  whole;

    logic [15:0] sum [PASS_COLUMNS];

    logic        writing;
    logic [1:0]  word;
    logic [4:0]  write_row;
    logic        write_pass;
    logic        last_word;
    logic        out_free;
    logic        load_word;
    logic        pass_end;
    logic        clear;
    logic        final_loaded;
    logic [1:0]  bank_word;
    logic [15:0] group [8];
    logic [63:0] coverage_word;
    logic        out_clk;

    function automatic logic [7:0] coverage(input logic [15:0] s);
        if (!s[15]) begin
            return (|s[14:8]) ? 8'hff : s[7:0];
        end else if ((s[14:8] == 7'h7f) && (s[7:0] != 8'h00)) begin
            return 8'h00 - s[7:0];
        end else begin
            return 8'hff;
        end
    endfunction

    // crossing column in the pass, as c + 1 clamped to 0 (all columns) and PASS_COLUMNS + 1 (none)
    assign crossing_at = crossing_negative ? crossing_x - 16'(crossing_quotient)
                                           : crossing_x + 16'(crossing_quotient);
    assign column      = crossing_at[15:6];
    assign share       = 7'd64 - {1'b0, crossing_at[5:0]};
    assign partial     = crossing_down ? {1'b0, share} : 8'd0 - {1'b0, share};

    always_comb begin
        if (column[9]) begin
            first_column = 6'd0;
        end else if (column >= 10'(PASS_COLUMNS)) begin
            first_column = 6'(PASS_COLUMNS + 1);
        end else begin
            first_column = column[5:0] + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid <= 1'b0;
        end else if (run) begin
            cell_valid <= crossing_valid;
        end
    end

    clock_gate u_cell_gate (
        .clk         (clk),
        .enable      (run & crossing_valid),
        .test_enable (test_mode),
        .gated_clk   (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
        cell_marker  <= crossing_marker;
        cell_first   <= first_column;
        cell_partial <= partial;
        cell_down    <= crossing_down;
    end

    // columns
    assign update = cell_valid & ~cell_marker & run;
    assign whole  = cell_down ? 8'd64 : 8'hc0;

    for (genvar i = 0; i < PASS_COLUMNS; i++) begin : g_column
        logic        hit;
        logic [7:0]  addend;
        logic        column_clk;
        logic [15:0] running;

        assign hit    = update & (cell_first <= 6'(i + 1));
        assign addend = (cell_first == 6'(i + 1)) ? cell_partial : whole;

        clock_gate u_column_gate (
            .clk         (clk),
            .enable      (clear | hit),
            .test_enable (test_mode),
            .gated_clk   (column_clk)
        );

        always_ff @(posedge column_clk) begin
            if (clear) begin
                running <= '0;
            end else begin
                running <= running + 16'($signed(addend));
            end
        end

        assign sum[i] = running;
    end

    // writer
    assign run       = ~writing;
    assign last_word = (write_pass == 1'(PASSES - 1)) ? (word == 2'(LAST_WORDS - 1))
                                                      : (word == 2'(PASS_WORDS - 1));
    assign out_free  = ~bank_wr_valid | bank_wr_ready;
    assign load_word = writing & out_free;
    assign pass_end  = load_word & last_word;
    assign clear     = begin_tile | pass_end;
    assign finish    = final_loaded & bank_wr_valid & bank_wr_ready;
    assign bank_word = 2'(write_pass * PASS_WORDS) + word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing       <= 1'b0;
            word          <= '0;
            write_row     <= '0;
            write_pass    <= 1'b0;
            final_loaded  <= 1'b0;
            bank_wr_valid <= 1'b0;
        end else begin
            if (cell_valid & cell_marker & run) begin
                writing <= 1'b1;
                word    <= '0;
            end else if (load_word) begin
                word <= word + 2'd1;
                if (last_word) begin
                    writing <= 1'b0;
                end
            end
            if (pass_end) begin
                if (write_pass == 1'(PASSES - 1)) begin
                    write_pass <= 1'b0;
                    write_row  <= write_row + 5'd1;
                end else begin
                    write_pass <= 1'b1;
                end
            end
            if (pass_end & (write_row == 5'd31) & (write_pass == 1'(PASSES - 1))) begin
                final_loaded <= 1'b1;
            end else if (finish) begin
                final_loaded <= 1'b0;
            end
            if (load_word) begin
                bank_wr_valid <= 1'b1;
            end else if (bank_wr_ready) begin
                bank_wr_valid <= 1'b0;
            end
        end
    end

    // coverage of columns 8 * word to 8 * word + 7
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            group[i] = '0;
            for (int g = 0; g < PASS_WORDS; g++) begin
                if (word == 2'(g)) begin
                    group[i] = sum[8 * g + i];
                end
            end
            coverage_word[8 * i +: 8] = coverage(group[i]);
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load_word),
        .test_enable (test_mode),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        bank_wr_data     <= coverage_word;
        bank_wr_position <= {write_row, bank_word};
    end

endmodule
