// Acknowledge crossbar: a 6-entry landing FIFO for each bank and two round-robin arbiters for each port.
// A bank writes its landing FIFO only while it holds a credit. Each cycle a port's two arbiters take one landing
// FIFO head addressed to it from an even bank and one from an odd bank into that port's acknowledge buffer, and
// each FIFO that was popped gets its credit back.
module dte_ack_xbar #(
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // banks
  input  logic [NUM_BANKS-1:0] bank_valid,
  input  dte_pkg::bank_ack_t [NUM_BANKS-1:0] bank_ack,
  output logic [NUM_BANKS-1:0] bank_credit,

  // ingress acknowledge buffers, from even and odd banks, source tag and status [2:0]
  output logic [7:0][1:0] landed_valid,
  output logic [7:0][1:0][14:0] landed_data
);

  import dte_pkg::*;

  localparam int DEPTH = 6;

  // status bit 3 is reserved and always 0
  logic [NUM_BANKS-1:0] unused_reserved_status;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      unused_reserved_status[bank] = bank_ack[bank].data[3];
    end
  end

  // first requesting bank at or after the pointer
  function automatic logic [3:0] round_robin(input logic [NUM_BANKS-1:0] request, input logic [3:0] pointer);
    logic [NUM_BANKS-1:0] masked;
    logic [NUM_BANKS-1:0] choice;
    masked = request & ~((NUM_BANKS'(1) << pointer) - NUM_BANKS'(1));
    choice = masked != '0 ? masked : request;
    for (int index = 0; index < NUM_BANKS; index++) begin
      if (choice[index]) begin
        return 4'(index);
      end
    end
    return 4'd0;
  endfunction

  function automatic logic [2:0] fifo_step(input logic [2:0] position);
    return position == 3'(DEPTH - 1) ? 3'd0 : position + 3'd1;
  endfunction

  logic [NUM_BANKS-1:0] head_valid;
  logic [NUM_BANKS-1:0][PORT_W-1:0] head_port;
  logic [NUM_BANKS-1:0][14:0] head_data;
  logic [7:0][1:0][NUM_BANKS-1:0] request;
  logic [7:0][1:0][3:0] chosen;
  logic [NUM_BANKS-1:0] pop;

  // landing FIFOs
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : slice
    logic slice_clk;
    logic slice_enable;
    logic [PORT_W-1:0] entry_port [DEPTH];
    logic [14:0] entry_data [DEPTH];
    logic [2:0] write_index;
    logic [2:0] read_index;
    logic [2:0] count;

    // The slice clock runs for an arriving acknowledge and while one waits. Reset opens it too.
    assign slice_enable = !rst_n || bank_valid[bank] || count != 3'd0;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    assign head_valid[bank] = count != 3'd0;
    assign head_port[bank] = entry_port[read_index];
    assign head_data[bank] = entry_data[read_index];

    always_ff @(posedge slice_clk) begin
      if (bank_valid[bank]) begin
        entry_port[write_index] <= bank_ack[bank].port;
        entry_data[write_index] <= {bank_ack[bank].data[15:4], bank_ack[bank].data[2:0]};
      end
    end

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index <= '0;
        count <= '0;
      end else begin
        if (bank_valid[bank]) begin
          write_index <= fifo_step(write_index);
        end
        if (pop[bank]) begin
          read_index <= fifo_step(read_index);
        end
        count <= count + 3'(bank_valid[bank]) - 3'(pop[bank]);
      end
    end
  end

  // port arbiters, one over the even banks and one over the odd banks
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      for (int half = 0; half < 2; half++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          request[port][half][bank] = bank % 2 == half && head_valid[bank] && head_port[bank] == PORT_W'(port);
        end
      end
    end
  end

  for (genvar port = 0; port < 8; port++) begin : arbiter
    for (genvar half = 0; half < 2; half++) begin : side
      logic [3:0] pointer;

      assign chosen[port][half] = round_robin(request[port][half], pointer);
      assign landed_valid[port][half] = |request[port][half];
      assign landed_data[port][half] = head_data[chosen[port][half]];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pointer <= '0;
        end else if (landed_valid[port][half]) begin
          pointer <= chosen[port][half] == 4'(NUM_BANKS - 1) ? 4'd0 : chosen[port][half] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pop[bank] = head_valid[bank] && chosen[head_port[bank]][bank % 2] == 4'(bank);
    end
  end

  // landing credits back to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= '0;
    end else begin
      bank_credit <= pop;
    end
  end

endmodule
