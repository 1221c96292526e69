// Scan shift through every chain of the stitched netlist
// The chain lengths and polarities come from scan_chains.svh, which the scan check writes from the
// netlist's connections. A bit that enters a chain of L flops at edge n is seen at scan_out after
// edge n + L - 1. Functional inputs stay unconnected, since shifting must not depend on them.
`timescale 1ns / 1ps
module scan_shift_tb;

`include "scan_chains.svh"

  localparam int SPARE_CYCLES = 100;

  function automatic int longest_chain();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + SPARE_CYCLES;

  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  dte dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5 core_clk = ~core_clk;

  logic [CHAINS-1:0] sent [SHIFT_CYCLES];
  longint unsigned pattern = 64'h5851_f42d_4c95_7f2d;
  int compared [CHAINS];
  int mismatches [CHAINS];

  // Inputs change at the falling edge, and outputs are read there, after the rising edge before it.
  initial begin
    int total_compared;
    int total_mismatches;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle > 0)
        for (int chain = 0; chain < CHAINS; chain++) begin
          int entered;
          logic expected;
          entered = cycle - CHAIN_LENGTH[chain];
          if (entered >= 0) begin
            expected = sent[entered][chain] ^ CHAIN_INVERTED[chain];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 2)
                $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      if (cycle < SHIFT_CYCLES) begin
        pattern ^= pattern << 13;
        pattern ^= pattern >> 7;
        pattern ^= pattern << 17;
        sent[cycle] = CHAINS'(pattern);
        scan_in = sent[cycle];
      end
    end
    total_compared = 0;
    total_mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d", chain, CHAIN_LENGTH[chain],
               compared[chain], mismatches[chain]);
      total_compared += compared[chain];
      total_mismatches += mismatches[chain];
    end
    $display("SCAN compared %0d mismatches %0d", total_compared, total_mismatches);
    if (total_mismatches != 0) $error("SCAN %0d mismatches", total_mismatches);
    $display("SCAN END");
    $finish;
  end

endmodule
