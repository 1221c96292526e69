// Testbench wrapper that records the switching activity of the design between two times
// The bench itself writes no file. A first run prints the window, so this run records only that
// window and then ends.
`timescale 1ns / 1ps
module activity_top;

  dte_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", dump_file)) dump_file = "activity.saif";
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;

      // The bench counts its mismatches as it goes, so a netlist that misbehaves in the window shows here.
      $display("ACTIVITY dumped %0.1f to %0.1f ns, %0d bench errors", from_ns, to_ns,
               bench.errors + bench.model.errors);
      $finish;
    end
  end

endmodule
