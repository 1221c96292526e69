// Testbench wrapper that dumps the activity of the design between two times, for power analysis
// The bench itself writes no file. Its run prints the window, and a first run finds it, so the
// second run dumps only that window and ends there.
`timescale 1ns / 1ps
module activity_top;

  dte_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", dump_file)) dump_file = "activity.vcd";
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY dumped %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
