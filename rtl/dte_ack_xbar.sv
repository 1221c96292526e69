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
  output logic [7:0][1:0][14:0] landed_data,

  output logic idle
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

  // lowest set bit
  function automatic logic [NUM_BANKS-1:0] lowest(input logic [NUM_BANKS-1:0] vector);
    return vector & (~vector + NUM_BANKS'(1));
  endfunction

  function automatic logic [2:0] body_step(input logic [2:0] position);
    return position == 3'(DEPTH - 2) ? 3'd0 : position + 3'd1;
  endfunction

  logic [NUM_BANKS-1:0] head_valid;
  logic [NUM_BANKS-1:0][7:0] head_port;
  logic [NUM_BANKS-1:0][14:0] head_data;
  logic [7:0][1:0][NUM_BANKS-1:0] request;
  logic [7:0][1:0][NUM_BANKS-1:0] grant;
  logic [NUM_BANKS-1:0] pop;
  logic [NUM_BANKS-1:0] slice_idle;

  // Landing FIFOs. The head entry is a register of its own with the port decoded, so that the port arbiters
  // start from flops; the other five entries sit behind it.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : slice
    logic slice_clk;
    logic slice_enable;
    logic [PORT_W-1:0] body_port [DEPTH - 1];
    logic [14:0] body_data [DEPTH - 1];
    logic [2:0] write_index;
    logic [2:0] read_index;
    logic [2:0] body_count;
    logic [14:0] arriving;
    logic head_free;
    logic to_head;
    logic refill;
    logic entry_valid;
    logic [7:0] entry_port;
    logic [14:0] entry_data;

    assign head_valid[bank] = entry_valid;
    assign slice_idle[bank] = !entry_valid && body_count == 3'd0;
    assign head_port[bank] = entry_port;
    assign head_data[bank] = entry_data;

    // The slice clock runs for an arriving acknowledge and while one waits. Reset opens it too.
    assign slice_enable = !rst_n || bank_valid[bank] || entry_valid;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    assign arriving = {bank_ack[bank].data[15:4], bank_ack[bank].data[2:0]};
    assign head_free = !entry_valid || pop[bank];
    assign refill = head_free && body_count != 3'd0;
    assign to_head = head_free && body_count == 3'd0 && bank_valid[bank];

    always_ff @(posedge slice_clk) begin
      if (refill) begin
        entry_port <= 8'd1 << body_port[read_index];
        entry_data <= body_data[read_index];
      end else if (to_head) begin
        entry_port <= 8'd1 << bank_ack[bank].port;
        entry_data <= arriving;
      end
      if (bank_valid[bank] && !to_head) begin
        body_port[write_index] <= bank_ack[bank].port;
        body_data[write_index] <= arriving;
      end
    end

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
        write_index <= '0;
        read_index <= '0;
        body_count <= '0;
      end else begin
        entry_valid <= !head_free || refill || to_head;
        if (bank_valid[bank] && !to_head) begin
          write_index <= body_step(write_index);
        end
        if (refill) begin
          read_index <= body_step(read_index);
        end
        body_count <= body_count + 3'(bank_valid[bank] && !to_head) - 3'(refill);
      end
    end
  end

  // port arbiters, one over the even banks and one over the odd banks
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      for (int half = 0; half < 2; half++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          request[port][half][bank] = bank % 2 == half && head_valid[bank] && head_port[bank][port];
        end
      end
    end
  end

  for (genvar port = 0; port < 8; port++) begin : arbiter
    for (genvar half = 0; half < 2; half++) begin : side
      logic [NUM_BANKS-1:0] above;
      logic [NUM_BANKS-1:0] masked;

      // banks above the last grant go first
      assign masked = request[port][half] & above;
      assign grant[port][half] = masked != '0 ? lowest(masked) : lowest(request[port][half]);
      assign landed_valid[port][half] = |request[port][half];

      always_comb begin
        landed_data[port][half] = '0;
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          landed_data[port][half] = landed_data[port][half] | ({15{grant[port][half][bank]}} & head_data[bank]);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          above <= '0;
        end else if (landed_valid[port][half]) begin
          above <= ~(grant[port][half] | (grant[port][half] - NUM_BANKS'(1)));
        end
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int port = 0; port < 8; port++) begin
      pop = pop | grant[port][0] | grant[port][1];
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

  assign idle = &slice_idle && bank_credit == '0;

endmodule
