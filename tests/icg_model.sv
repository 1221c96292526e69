// Integrated clock gate of the kit, for simulation
// The kit's Liberty gives this cell as a state table, which has no model in the Liberty reader, and
// its Verilog model needs primitives that Verilator lacks. The checks copy this module under the
// name of every size and flavour.
`timescale 1ns / 1ps
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
