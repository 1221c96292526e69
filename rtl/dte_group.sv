// Same-cycle group detector at the centre. One edge after an acceptance it compares the granules of the
// bank-bound writes that the ports took at that edge, and writes each port's group mask (the ports with a
// write to the same granule, its own included, or zero for a write without partner) into that port's
// mask table, at the index that the descriptor carries. A lookup reads its mask as it enters its crossbar
// slot, where the bank's arbiter uses it to grant the group's members back to back.
module dte_group (
  input  logic clk,

  // current granularity code, changed only after a drain
  input  logic [2:0] granularity,

  // descriptors taken at the last edge, from the ports' input FIFOs
  input  logic [7:0] accepted,
  input  logic [7:0] accepted_member,
  input  logic [7:0][1:0] accepted_index,
  input  logic [7:0][dte_pkg::LINE_ADDR_W-1:0] accepted_line,

  // masks of the lookups entering their slots
  input  logic [7:0][1:0] send_index,
  output logic [7:0][7:0] send_mask
);

  import dte_pkg::*;

  // Only the granule number is compared: line bits [1:0] never count, and bits [5:2] count from bit
  // 2 + granularity upwards.
  logic [3:0] offset_care;

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      offset_care[bit_index] = 3'(bit_index) >= granularity;
    end
  end

  function automatic logic same_granule(input logic [LINE_ADDR_W-1:0] first, input logic [LINE_ADDR_W-1:0] second,
                                        input logic [3:0] care);
    logic upper_equal;
    logic [3:0] offset_differs;
    upper_equal = first[LINE_ADDR_W-1:6] == second[LINE_ADDR_W-1:6];
    offset_differs = (first[5:2] ^ second[5:2]) & care;
    return upper_equal && offset_differs == 4'd0;
  endfunction

  // pair compare
  logic [7:0][7:0] partner;
  logic [7:0][7:0] mask;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      for (int other = 0; other < 8; other++) begin
        partner[port][other] = 1'b0;
      end
    end
    for (int port = 0; port < 8; port++) begin
      for (int other = port + 1; other < 8; other++) begin
        partner[port][other] = accepted_member[port] && accepted_member[other] &&
                               same_granule(accepted_line[port], accepted_line[other], offset_care);
        partner[other][port] = partner[port][other];
      end
    end
    for (int port = 0; port < 8; port++) begin
      mask[port] = partner[port];
      mask[port][port] = |partner[port];
    end
  end

  // mask tables, four entries a port
  logic [7:0] table_mask [8][4];

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      for (int index = 0; index < 4; index++) begin
        if (accepted[port] && accepted_index[port] == 2'(index)) begin
          table_mask[port][index] <= mask[port];
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      send_mask[port] = table_mask[port][send_index[port]];
    end
  end

endmodule
