// Two stitched chains with a port buffer, an inverter and a gated clock, which the scan check must pass
module dte (core_clk, core_rst_n, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire scan_in0_buffered;
  wire q0;
  wire q1;
  wire q1_inverted;
  wire q3;
  wire q4;
  wire q5;
  wire gated_clk;
  wire enable_low;
  BUFx2_ASAP7_75t_R u_scan_in0 (.A(scan_in[0]), .Y(scan_in0_buffered));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in0_buffered), .QN(q0));
  SDFHx2_ASAP7_75t_L u_flop1 (.CLK(core_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R u_inverter (.A(q1), .Y(q1_inverted));
  TIELOx1_ASAP7_75t_R u_tie (.L(enable_low));
  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(enable_low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_SL u_flop2 (.CLK(gated_clk), .D(q1), .SE(scan_en), .SI(q1_inverted), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_flop3 (.CLK(core_clk), .D(q0), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_R u_flop4 (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  SDFHx1_ASAP7_75t_R u_flop5 (.CLK(core_clk), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
  BUFx2_ASAP7_75t_R u_scan_out1 (.A(q5), .Y(scan_out[1]));
endmodule
