// Four-state run of the DTE: no control output may be unknown once reset has been applied
`timescale 1ns / 1ps
module xcheck_tb;

  localparam int PORTS = 8;
  localparam int MESH0 = 4;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int INIT_CEILING = 2000;
  localparam int RUN_CEILING = 5000;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [PORTS-1:0] req_valid = '0;
  wire [PORTS-1:0] req_ready;
  logic [63:0] req_desc [PORTS];
  wire [PORTS-1:0] ack_valid;
  logic [PORTS-1:0] ack_ready = '1;
  wire [15:0] ack_data [PORTS];
  wire log_valid;
  logic log_ready = 1'b1;
  wire [127:0] log_record;
  wire evt_valid;
  logic evt_ready = 1'b1;
  wire [45:0] evt_record;

  dte dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .dma0_req_valid(req_valid[0]),
    .dma0_req_ready(req_ready[0]),
    .dma0_req_desc(req_desc[0]),
    .dma0_ack_valid(ack_valid[0]),
    .dma0_ack_ready(ack_ready[0]),
    .dma0_ack_data(ack_data[0]),
    .dma1_req_valid(req_valid[1]),
    .dma1_req_ready(req_ready[1]),
    .dma1_req_desc(req_desc[1]),
    .dma1_ack_valid(ack_valid[1]),
    .dma1_ack_ready(ack_ready[1]),
    .dma1_ack_data(ack_data[1]),
    .dma2_req_valid(req_valid[2]),
    .dma2_req_ready(req_ready[2]),
    .dma2_req_desc(req_desc[2]),
    .dma2_ack_valid(ack_valid[2]),
    .dma2_ack_ready(ack_ready[2]),
    .dma2_ack_data(ack_data[2]),
    .dma3_req_valid(req_valid[3]),
    .dma3_req_ready(req_ready[3]),
    .dma3_req_desc(req_desc[3]),
    .dma3_ack_valid(ack_valid[3]),
    .dma3_ack_ready(ack_ready[3]),
    .dma3_ack_data(ack_data[3]),
    .mesh0_req_valid(req_valid[4]),
    .mesh0_req_ready(req_ready[4]),
    .mesh0_req_desc(req_desc[4]),
    .mesh0_ack_valid(ack_valid[4]),
    .mesh0_ack_ready(ack_ready[4]),
    .mesh0_ack_data(ack_data[4]),
    .mesh1_req_valid(req_valid[5]),
    .mesh1_req_ready(req_ready[5]),
    .mesh1_req_desc(req_desc[5]),
    .mesh1_ack_valid(ack_valid[5]),
    .mesh1_ack_ready(ack_ready[5]),
    .mesh1_ack_data(ack_data[5]),
    .mesh2_req_valid(req_valid[6]),
    .mesh2_req_ready(req_ready[6]),
    .mesh2_req_desc(req_desc[6]),
    .mesh2_ack_valid(ack_valid[6]),
    .mesh2_ack_ready(ack_ready[6]),
    .mesh2_ack_data(ack_data[6]),
    .mesh3_req_valid(req_valid[7]),
    .mesh3_req_ready(req_ready[7]),
    .mesh3_req_desc(req_desc[7]),
    .mesh3_ack_valid(ack_valid[7]),
    .mesh3_ack_ready(ack_ready[7]),
    .mesh3_ack_data(ack_data[7]),
    .log_valid(log_valid),
    .log_ready(log_ready),
    .log_record(log_record),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_record(evt_record)
  );

  always #0.4545 core_clk = ~core_clk;

  // control outputs
  wire [2*PORTS+1:0] control = {evt_valid, log_valid, ack_valid, req_ready};

  function automatic string control_name(int index);
    string port;
    port = (index % PORTS < MESH0) ? $sformatf("dma%0d", index % PORTS) : $sformatf("mesh%0d", index % PORTS - MESH0);
    if (index < PORTS) return {port, "_req_ready"};
    if (index < 2 * PORTS) return {port, "_ack_valid"};
    return (index == 2 * PORTS) ? "log_valid" : "evt_valid";
  endfunction

  // Outputs are sampled at the falling edge, where they hold what the next rising edge takes,
  // from the fourth cycle of reset on.
  int cycle = 0;
  int samples = 0;
  int unknown = 0;
  int acks = 0;
  int logs = 0;
  int events = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(negedge core_clk) begin
    if (cycle >= SETTLE_CYCLES) begin
      samples++;
      for (int index = 0; index < 2 * PORTS + 2; index++)
        if ($isunknown(control[index])) begin
          unknown++;
          if (unknown <= 20) $display("XCHECK unknown %s at cycle %0d", control_name(index), cycle);
        end
      for (int port = 0; port < PORTS; port++)
        if (ack_valid[port] === 1'b1) acks++;
      if (log_valid === 1'b1) logs++;
      if (evt_valid === 1'b1) events++;
    end
  end

  // descriptors
  function automatic logic [63:0] config_desc(logic [1:0] kind, logic [7:0] register, logic [31:0] data);
    return {4'b0, kind, 12'h0c5, 6'b0, data, register};
  endfunction

  function automatic logic [63:0] write_desc(int port, int bank, int set, int bit_index);
    logic [37:0] region;
    region = 38'(set * 16 + bank);
    return {4'b0, 2'b00, 12'(port * 16 + bank), region, 6'(bit_index), 2'b00};
  endfunction

  // Inputs change at the falling edge; ready seen there is what the next rising edge takes.
  task automatic send(int port, logic [63:0] desc);
    int waited;
    waited = 0;
    req_desc[port] = desc;
    req_valid[port] = 1'b1;
    while (req_ready[port] !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > INIT_CEILING) begin
        $error("XCHECK port %0d never ready", port);
        finish_run();
      end
    end
    @(negedge core_clk);
    req_valid[port] = 1'b0;
  endtask

  task automatic finish_run();
    $display("XCHECK samples %0d unknown %0d acks %0d logs %0d events %0d", samples, unknown, acks, logs, events);
    if (unknown != 0) $error("XCHECK %0d unknown control outputs", unknown);
    $display("XCHECK END");
    $finish;
  endtask

  initial begin
    for (int port = 0; port < PORTS; port++) req_desc[port] = '0;

`ifdef XCHECK_EARLY_RELEASE
    // bad case: reset leaves before the first rising edge
    #0.1 core_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
`else
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
`endif

    // arm, then writes from every port, a register read and an epoch close
    send(MESH0, config_desc(2'b01, 8'h00, 32'h1));
    repeat (20) @(negedge core_clk);
    for (int round = 0; round < 3; round++)
      for (int port = 0; port < PORTS; port++)
        send(port, write_desc(port, (port * 5 + round * 3) % 16, round, port + round));
    repeat (20) @(negedge core_clk);
    send(MESH0, config_desc(2'b10, 8'h06, 32'h0));
    send(MESH0, config_desc(2'b01, 8'h02, 32'h0));
    repeat (400) @(negedge core_clk);
    if (acks < 3 * PORTS + 3) $error("XCHECK %0d acknowledges, expected %0d", acks, 3 * PORTS + 3);
    if (logs == 0) $error("XCHECK no log record after the close");
    finish_run();
  end

  initial begin
    #(RUN_CEILING * 0.909);
    $error("XCHECK watchdog");
    finish_run();
  end

endmodule
