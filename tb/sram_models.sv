// Simulation models of the SRAM cells, with the select check

`timescale 1ns / 1ps

// Every model counts itself, so that the bench can fail a run in which the kit's own
// model took the place of one of these.
package sram_select;
    int srams = 0;
    int errors = 0;
    bit judging = 1'b0;
endpackage

// A selected SRAM must read or write, and a read must find a word written earlier in the
// run. The wrappers derive A_REN from the select, so a select in an idle cycle shows as a
// read. No unit reads a word it has not stored, so an idle select after power-up fails the
// second rule as long as its address has not been written.
module sram_single_port #(
    parameter int ADDRESS_BITS = 9
) (
    input  logic                    A_CLK,
    input  logic                    A_MEN,
    input  logic                    A_WEN,
    input  logic                    A_REN,
    input  logic [ADDRESS_BITS-1:0] A_ADDR,
    input  logic [63:0]             A_DIN,
    input  logic                    A_DLY,
    output logic [63:0]             A_DOUT,
    input  logic [63:0]             A_BM,
    input  logic                    A_BIST_CLK,
    input  logic                    A_BIST_EN,
    input  logic                    A_BIST_MEN,
    input  logic                    A_BIST_WEN,
    input  logic                    A_BIST_REN,
    input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  logic [63:0]             A_BIST_DIN,
    input  logic [63:0]             A_BIST_BM
);

    localparam int WORDS = 1 << ADDRESS_BITS;

    logic [63:0]             memory[WORDS];
    logic                    clk;
    logic                    select;
    logic                    write;
    logic                    read;
    logic [ADDRESS_BITS-1:0] address;
    logic [63:0]             data;
    logic [63:0]             mask;
    logic [63:0]             merged;

    // BIST port
    assign clk     = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign select  = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign read    = A_BIST_EN ? A_BIST_REN : A_REN;
    assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;
    assign merged  = (memory[address] & ~mask) | (data & mask);

    // A read in a write cycle returns the word as written.
    always @(posedge clk) begin
        if (select && write) begin
            memory[address] <= merged;
            if (read)
                A_DOUT <= merged;
        end else if (select && read) begin
            A_DOUT <= memory[address];
        end
    end

    // select check
    bit    written[WORDS];
    int    shown;
    string name;

    initial begin
        for (int i = 0; i < WORDS; i++)
            written[i] = 1'b0;
        shown = 0;
        name = $sformatf("%m");
        for (int i = name.len() - 1; i > 0; i--)
            if (name[i] == ".") begin
                name = name.substr(0, i - 1);
                break;
            end
        sram_select::srams++;
    end

    task automatic report(input string message);
        sram_select::errors++;
        if (shown < 4) begin
            $display("BENCH FAIL %s %s (at %0.1f ns)", name, message, $realtime);
            $error("%s %s", name, message);
        end
        shown++;
    endtask

    always @(posedge clk) begin
        if (sram_select::judging && select) begin
            if (!read && !write)
                report("selected with neither A_REN nor A_WEN");
            else if (!write && !written[address])
                report($sformatf("selected to read word %0d, which was never written", address));
        end
        if (select && write)
            written[address] = 1'b1;
    end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    sram_single_port #(.ADDRESS_BITS(9)) u_model (.*);

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [9:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [9:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    sram_single_port #(.ADDRESS_BITS(10)) u_model (.*);

endmodule
