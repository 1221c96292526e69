// Clock-gate check built around the testbench
// A watcher is bound to every clock-gate cell of the kit, so it follows the cell into netlists at any size
// and threshold voltage. It reads only the cell's pins and the bench's scan_en, and counts the gated clock
// edges at which its own copy of the cell's latch, with scan_en in place of the SE pin, is closed. Such an
// edge costs power that the idle budget does not allow for, and changes nothing at the block's pins.
package gate_watch;
  bit scan_enable = 0;
  bit judging = 0;
  int gates = 0;
  longint edges = 0;
  int leaks = 0;
  string first_leak = "";
endpackage

module gate_watcher (
  input logic clock,
  input logic enable,
  input logic gated
);

  logic open;
  bit counted;

  always_latch begin
    if (!clock) open = enable | gate_watch::scan_enable;
  end

  always @(posedge clock) begin
    if (!gate_watch::judging) begin
      counted = 0;
    end else if (!counted) begin
      counted = 1;
      gate_watch::gates++;
    end
  end

  always @(posedge gated) begin
    if (gate_watch::judging) begin
      gate_watch::edges++;
      if (!open) begin
        if (gate_watch::leaks == 0) $sformat(gate_watch::first_leak, "%m");
        gate_watch::leaks++;
      end
    end
  end

endmodule

// Judges from the third reset edge on, as the bench judges the outputs, so that a netlist may start
// from any state.
module gate_judge (
  input logic clock,
  input logic reset_n,
  input logic scan_en
);

  int reset_edges = 0;
  longint cycle = 0;
  bit reported = 0;

  always_comb gate_watch::scan_enable = scan_en;

  always @(posedge clock) begin
    cycle++;
    reset_edges = reset_n ? 0 : reset_edges + 1;
    if (reset_edges >= 3) gate_watch::judging = 1;
    if (gate_watch::leaks != 0 && !reported) begin
      $display("ERROR cycle %0d: %s: gated clock ran with its enable and scan_en low", cycle,
               gate_watch::first_leak);
      reported = 1;
    end
  end

  final begin
    $display("GATES %0d clock gates, %0d gated edges, %0d with enable and scan_en low", gate_watch::gates,
             gate_watch::edges, gate_watch::leaks);
  end

endmodule

bind dte_tb gate_judge u_gate_judge (.clock(core_clk), .reset_n(core_rst_n), .scan_en(scan_en));

`define WATCH_GATES(vt) \
  bind ICGx1_ASAP7_75t_``vt gate_watcher u_gate_watcher (.clock(CLK), .enable(ENA), .gated(GCLK)); \
  bind ICGx2_ASAP7_75t_``vt gate_watcher u_gate_watcher (.clock(CLK), .enable(ENA), .gated(GCLK)); \
  bind ICGx2p67DC_ASAP7_75t_``vt gate_watcher u_gate_watcher (.clock(CLK), .enable(ENA), .gated(GCLK)); \
  bind ICGx3_ASAP7_75t_``vt gate_watcher u_gate_watcher (.clock(CLK), .enable(ENA), .gated(GCLK)); \
  bind ICGx4_ASAP7_75t_``vt gate_watcher u_gate_watcher (.clock(CLK), .enable(ENA), .gated(GCLK)); \
  bind ICGx4DC_ASAP7_75t_``vt gate_watcher u_gate_watcher (.clock(CLK), .enable(ENA), .gated(GCLK)); \
  bind ICGx5_ASAP7_75t_``vt gate_watcher u_gate_watcher (.clock(CLK), .enable(ENA), .gated(GCLK)); \
  bind ICGx5p33DC_ASAP7_75t_``vt gate_watcher u_gate_watcher (.clock(CLK), .enable(ENA), .gated(GCLK)); \
  bind ICGx6p67DC_ASAP7_75t_``vt gate_watcher u_gate_watcher (.clock(CLK), .enable(ENA), .gated(GCLK)); \
  bind ICGx8DC_ASAP7_75t_``vt gate_watcher u_gate_watcher (.clock(CLK), .enable(ENA), .gated(GCLK));

`WATCH_GATES(R)
`WATCH_GATES(L)
`WATCH_GATES(SL)
`WATCH_GATES(SRAM)
