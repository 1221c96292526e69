// Request crossbar: one slot register for each port and bank, and a round-robin arbiter for each bank.
// An ingress writes a slot only while it holds that slot's credit. Each cycle a bank's arbiter moves one occupied
// slot into the bank's input FIFO when the bank has a FIFO credit, and returns the slot's credit to its port.
module dte_req_xbar #(
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ingress send buffers
  input  logic [7:0] send_valid,
  input  logic [7:0][3:0] send_bank,
  input  dte_pkg::lookup_t [7:0] send_lookup,
  output logic [7:0][NUM_BANKS-1:0] slot_credit,

  // bank input FIFOs
  output logic [NUM_BANKS-1:0] bank_valid,
  output dte_pkg::lookup_t [NUM_BANKS-1:0] bank_lookup,
  input  logic [NUM_BANKS-1:0] bank_credit,
  output logic [NUM_BANKS-1:0] bank_pending
);

  import dte_pkg::*;

  localparam int BODY_W = $bits(lookup_t) - PORT_W;

  // the port field is implied by the slot
  logic [7:0][PORT_W-1:0] unused_send_port;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      unused_send_port[port] = send_lookup[port].port;
    end
  end

  // first requesting port at or after the pointer
  function automatic logic [2:0] round_robin(input logic [7:0] request, input logic [2:0] pointer);
    logic [7:0] masked;
    logic [7:0] choice;
    masked = request & ~((8'd1 << pointer) - 8'd1);
    choice = masked != 8'd0 ? masked : request;
    for (int index = 0; index < 8; index++) begin
      if (choice[index]) begin
        return 3'(index);
      end
    end
    return 3'd0;
  endfunction

  logic [NUM_BANKS-1:0][7:0] moved;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : slice
    logic slice_clk;
    logic slice_enable;
    logic [7:0] incoming;
    logic [7:0] slot_valid;
    logic [BODY_W-1:0] slot [8];
    logic [2:0] pointer;
    logic [2:0] chosen;
    logic [1:0] fifo_credit;
    logic move;

    always_comb begin
      for (int port = 0; port < 8; port++) begin
        incoming[port] = send_valid[port] && send_bank[port] == 4'(bank);
      end
    end

    // The slice clock runs for a send into it and while a slot is occupied. Reset opens it too.
    assign slice_enable = !rst_n || |incoming || |slot_valid;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    assign chosen = round_robin(slot_valid, pointer);
    assign move = |slot_valid && fifo_credit != 2'd0;
    assign moved[bank] = move ? 8'd1 << chosen : 8'd0;

    assign bank_valid[bank] = move;
    assign bank_lookup[bank] = {chosen, slot[chosen]};

    // slots
    always_ff @(posedge slice_clk) begin
      for (int port = 0; port < 8; port++) begin
        if (incoming[port]) begin
          slot[port] <= send_lookup[port][BODY_W-1:0];
        end
      end
    end

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        pointer <= '0;
      end else begin
        slot_valid <= (slot_valid & ~moved[bank]) | incoming;
        if (move) begin
          pointer <= chosen + 3'd1;
        end
      end
    end

    // bank FIFO credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_credit <= 2'd3;
        bank_pending[bank] <= 1'b0;
      end else begin
        fifo_credit <= fifo_credit - 2'(move) + 2'(bank_credit[bank]);
        bank_pending[bank] <= |((slot_valid & ~moved[bank]) | incoming);
      end
    end
  end

  // slot credits back to the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_credit <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          slot_credit[port][bank] <= moved[bank][port];
        end
      end
    end
  end

endmodule
