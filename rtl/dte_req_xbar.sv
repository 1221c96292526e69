// Request crossbar: one slot register for each port and bank, and a round-robin arbiter for each bank.
// An ingress writes a slot only while it holds that slot's credit. Each cycle a bank's arbiter moves one eligible
// slot into the bank's input FIFO when the bank has a FIFO credit, and returns the slot's credit to its port.
// A slot whose lookup belongs to a same-cycle group is eligible only once every member waits in its slot; the
// arbiter then grants the members one after another and nothing else until the last, so that they reach the
// bank back to back.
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
  input  logic [7:0][7:0] send_mask,
  output logic [7:0][NUM_BANKS-1:0] slot_credit,

  // bank input FIFOs
  output logic [NUM_BANKS-1:0] bank_valid,
  output dte_pkg::lookup_t [NUM_BANKS-1:0] bank_lookup,
  input  logic [NUM_BANKS-1:0] bank_credit,
  output logic [NUM_BANKS-1:0] bank_pending,

  output logic idle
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
  logic [NUM_BANKS-1:0] slice_idle;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : slice
    logic slice_clk;
    logic slice_enable;
    logic [7:0] incoming;
    logic [7:0] slot_valid;
    logic [BODY_W-1:0] slot [8];
    logic [7:0] slot_mask [8];
    logic [7:0] marked;
    logic [7:0] group_ready;
    logic [7:0] group_ready_next;
    logic [7:0] eligible;
    logic [7:0] remaining;
    logic [7:0] candidates;
    logic [7:0] kept;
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

    // A marked slot holds a group member; its own bit of the mask is set exactly then.
    always_comb begin
      for (int port = 0; port < 8; port++) begin
        marked[port] = slot_mask[port][port];
      end
    end

    // While a group is being granted only its remaining members compete.
    assign eligible = slot_valid & (~marked | group_ready);
    assign candidates = |remaining ? remaining : eligible;
    assign chosen = round_robin(candidates, pointer);
    assign move = |candidates && fifo_credit != 2'd0;
    assign moved[bank] = move ? 8'd1 << chosen : 8'd0;
    assign kept = slot_valid & ~moved[bank];

    // A member is ready when every port of its mask holds a member that names it. Only slots that stay
    // through this edge count, so the register is exact for the next cycle: a slot filled at this edge was
    // empty before, and is judged one edge later.
    always_comb begin
      for (int port = 0; port < 8; port++) begin
        group_ready_next[port] = kept[port];
        for (int other = 0; other < 8; other++) begin
          if (other != port && slot_mask[port][other] && !(kept[other] && slot_mask[other][port])) begin
            group_ready_next[port] = 1'b0;
          end
        end
      end
    end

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
      for (int port = 0; port < 8; port++) begin
        if (incoming[port]) begin
          slot_mask[port] <= send_mask[port];
        end
      end
    end

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        pointer <= '0;
        group_ready <= '0;
        remaining <= '0;
      end else begin
        slot_valid <= kept | incoming;
        group_ready <= group_ready_next;
        if (move) begin
          pointer <= chosen + 3'd1;
          remaining <= (|remaining ? remaining : slot_mask[chosen]) & ~moved[bank];
        end
      end
    end

    assign slice_idle[bank] = slot_valid == '0 && group_ready == '0 && remaining == '0 && fifo_credit == 2'd3
                              && !bank_pending[bank];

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

  // every slot empty, every FIFO credit home and no slot credit on its way
  assign idle = &slice_idle && slot_credit == '0;

endmodule
