// Testbench top for the branch clock gates: the bench with a forced-open copy of the design
// BRANCH_BENCH names the bench module (dte_tb by default), whose design instance must be `dut`. The copy
// takes the inputs of bench.dut, has every branch enable forced to 1, and is compared with it.
`ifndef BRANCH_BENCH
`define BRANCH_BENCH dte_tb
`endif

package branch_pins;

  localparam int PRINTED = 20;

  longint cycles = 0;
  longint differences = 0;
  longint quiet_differences = 0;
  int printed = 0;

endpackage

module branch_pin #(
  parameter string NAME = "",
  parameter string VALID = ""
) (
  input logic clock,
  input logic [127:0] gated,
  input logic [127:0] shadow,
  input logic gated_valid,
  input logic shadow_valid
);

  longint differences = 0;
  longint quiet = 0;
  bit judging = 0;
  longint edge_number = 0;

  always @(posedge clock) begin
    judging = branch_watch::judging;
    edge_number = branch_watch::cycle + 1;
  end

  // the outputs of the edge just taken
  always @(negedge clock) begin
    if (judging && gated != shadow) begin
      differences++;
      branch_pins::differences++;
      if (VALID != "" && !gated_valid && !shadow_valid) begin
        quiet++;
        branch_pins::quiet_differences++;
      end
      if (branch_pins::printed < branch_pins::PRINTED) begin
        $display("ERROR cycle %0d: pin %s is %0h behind the gates and %0h forced open%s", edge_number,
                 NAME, gated, shadow, (VALID != "" && !gated_valid && !shadow_valid) ? $sformatf(", %s low", VALID) : "");
      end
      branch_pins::printed++;
    end
  end

  final begin
    if (differences != 0 && VALID != "") begin
      $display("PINS %s differs in %0d cycles, %0d of them with %s low", NAME, differences, quiet, VALID);
    end else if (differences != 0) begin
      $display("PINS %s differs in %0d cycles", NAME, differences);
    end
  end

endmodule

`define PIN(name) \
  branch_pin #(.NAME(`"name`")) pin_``name ( \
    .clock(bench.dut.core_clk), .gated(bench.dut.name), .shadow(shadow.name), \
    .gated_valid(1'b1), .shadow_valid(1'b1));
`define DATA_PIN(name, valid) \
  branch_pin #(.NAME(`"name`"), .VALID(`"valid`")) pin_``name ( \
    .clock(bench.dut.core_clk), .gated(bench.dut.name), .shadow(shadow.name), \
    .gated_valid(bench.dut.valid), .shadow_valid(shadow.valid));
`define PORT_PINS(port) \
  `PIN(port``_req_ready) \
  `PIN(port``_ack_valid) \
  `DATA_PIN(port``_ack_data, port``_ack_valid)
`define PORT_INPUTS(port) \
    .port``_req_valid (bench.dut.port``_req_valid), \
    .port``_req_ready (), \
    .port``_req_desc (bench.dut.port``_req_desc), \
    .port``_ack_valid (), \
    .port``_ack_ready (bench.dut.port``_ack_ready), \
    .port``_ack_data (),

module branch_top;

  import branch_watch::BRANCHES;

  `BRANCH_BENCH bench ();

  // forced-open copy on the bench's inputs
  dte shadow (
    .core_clk   (bench.dut.core_clk),
    .core_rst_n (bench.dut.core_rst_n),
    .scan_en    (bench.dut.scan_en),
    .scan_in    (bench.dut.scan_in),
    .scan_out   (),
    `PORT_INPUTS(dma0)
    `PORT_INPUTS(dma1)
    `PORT_INPUTS(dma2)
    `PORT_INPUTS(dma3)
    `PORT_INPUTS(mesh0)
    `PORT_INPUTS(mesh1)
    `PORT_INPUTS(mesh2)
    `PORT_INPUTS(mesh3)
    .log_valid  (),
    .log_ready  (bench.dut.log_ready),
    .log_record (),
    .evt_valid  (),
    .evt_ready  (bench.dut.evt_ready),
    .evt_record ()
  );

  initial begin
    force shadow.group_open = '1;
    force shadow.crossbar_open = 1'b1;
    force shadow.south_open = 1'b1;
  end

  // branches closed at the coming edge: group 0 to 3, crossbar, south
  logic [BRANCHES-1:0] closed;

  assign closed = {!bench.dut.south_open, !bench.dut.crossbar_open, ~bench.dut.group_open}
                  & {BRANCHES{!bench.dut.scan_en}};

  branch_judge u_judge (
    .clock        (bench.dut.core_clk),
    .reset_n      (bench.dut.core_rst_n),
    .closed       (closed),
    .gated_clocks ({bench.dut.south_clk, bench.dut.crossbar_clk, bench.dut.group_clk})
  );

  branch_watch_units u_units (
    .clock  (bench.dut.core_clk),
    .closed (closed)
  );

  // forced-open comparison, every output pin
  `PORT_PINS(dma0)
  `PORT_PINS(dma1)
  `PORT_PINS(dma2)
  `PORT_PINS(dma3)
  `PORT_PINS(mesh0)
  `PORT_PINS(mesh1)
  `PORT_PINS(mesh2)
  `PORT_PINS(mesh3)
  `PIN(log_valid)
  `DATA_PIN(log_record, log_valid)
  `PIN(evt_valid)
  `DATA_PIN(evt_record, evt_valid)
  `PIN(scan_out)

  bit judging = 0;

  always @(posedge bench.dut.core_clk) begin
    judging = branch_watch::judging;
  end

  always @(negedge bench.dut.core_clk) begin
    if (judging) branch_pins::cycles++;
  end

  final begin
    $display("PINS %0d cycles, %0d pin differences, %0d of them on data while its valid is low", branch_pins::cycles,
             branch_pins::differences, branch_pins::quiet_differences);
    if (branch_pins::cycles == 0) $display("PINS FAIL (no cycle compared)");
    else if (branch_pins::differences != 0) $display("PINS FAIL (%0d differences)", branch_pins::differences);
    else $display("PINS PASS");
  end

endmodule
