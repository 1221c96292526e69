// Observation port: takes descriptors at the pins, decodes them into bank lookups and returns their acknowledges.
// A 2-entry input FIFO behind a registered req_ready feeds the decoder, which maps the line address to a bank,
// set, tag and bit and checks the four protected windows. Lookups wait in a 2-entry send buffer for the credit
// of their crossbar slot; errors and disarmed writes are acknowledged here. Every accepted descriptor holds one
// of 16 acknowledge places from acceptance until the consumer takes its acknowledge. Each descriptor also takes
// one of four group mask indices at acceptance, and the group detector at the centre reads the accepted
// descriptor from the input FIFO one cycle later.
module dte_ingress #(
  parameter int NUM_BANKS = 16,
  parameter int PORT_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_pin_n,
  input  logic scan_en,

  // observation port
  input  logic req_valid,
  output logic req_ready,
  input  logic [63:0] req_desc,
  output logic ack_valid,
  input  logic ack_ready,
  output logic [15:0] ack_data,

  // configuration state
  input  logic accept_enable,
  input  logic armed,
  input  logic [2:0] granularity,
  input  logic [3:0] window_enable,
  input  logic [3:0][39:0] window_base,
  input  logic [3:0][39:0] window_limit,
  output logic quiet,

  // request crossbar
  output logic send_valid,
  output logic [3:0] send_bank,
  output dte_pkg::lookup_t send_lookup,
  output logic [1:0] send_index,
  input  logic [NUM_BANKS-1:0] slot_credit,
  output logic lookup_held,

  // group detector, for the descriptor taken at the last edge
  output logic accepted,
  output logic accepted_member,
  output logic [1:0] accepted_index,
  output logic [dte_pkg::LINE_ADDR_W-1:0] accepted_line,

  // acknowledge crossbar, from even and odd banks
  input  logic [1:0] landed_valid,
  input  logic [1:0][14:0] landed_data,

  // configuration unit, used on mesh port 0 only
  output logic cfg_valid,
  output logic cfg_write,
  output logic [7:0] cfg_register,
  output logic [31:0] cfg_data,
  output logic [11:0] cfg_source_tag,
  input  logic cfg_ack_valid,
  input  logic [14:0] cfg_ack_data
);

  import dte_pkg::*;

  localparam bit CONFIG_PORT = (PORT_INDEX == 4);
  localparam int SET_SHIFT = bank_shift(NUM_BANKS);
  localparam int STORE_DEPTH = 14;

  // Region number modulo NUM_BANKS. The odd factor of the bank count is taken by a tree of residue adders
  // over the region's digits, so that the depth grows with the log of the width, and the power-of-two factor
  // is the region's low bits. The two residues then give the bank.
  localparam int ODD_FACTOR = NUM_BANKS >> SET_SHIFT;
  localparam int DIGIT_W = (ODD_FACTOR == 3) ? 2 : 4;
  localparam int DIGITS = (REGION_W + DIGIT_W - 1) / DIGIT_W;

  function automatic logic [3:0] residue_add(input logic [3:0] first, input logic [3:0] second);
    logic [4:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    if (sum >= 5'(ODD_FACTOR)) begin
      sum = sum - 5'(ODD_FACTOR);
    end
    return sum[3:0];
  endfunction

  function automatic logic [3:0] bank_of_region(input logic [REGION_W-1:0] region);
    logic [3:0] node [DIGITS];
    logic [DIGITS*DIGIT_W-1:0] padded;
    logic [3:0] odd_residue;
    logic [3:0] bank;
    int weight;
    int count;
    if (ODD_FACTOR == 1) begin
      return region[3:0] & 4'(NUM_BANKS - 1);
    end
    padded = (DIGITS*DIGIT_W)'(region);
    weight = 1;
    for (int index = 0; index < DIGITS; index++) begin
      node[index] = 4'((int'(padded[index*DIGIT_W +: DIGIT_W]) * weight) % ODD_FACTOR);
      weight = (weight << DIGIT_W) % ODD_FACTOR;
    end
    count = DIGITS;
    while (count > 1) begin
      for (int index = 0; index < count / 2; index++) begin
        node[index] = residue_add(node[2*index], node[2*index+1]);
      end
      if (count % 2 == 1) begin
        node[count/2] = node[count-1];
      end
      count = (count + 1) / 2;
    end
    odd_residue = node[0];
    bank = '0;
    for (int multiple = 0; multiple < (1 << SET_SHIFT); multiple++) begin
      if (4'((int'(odd_residue) + ODD_FACTOR * multiple) % (1 << SET_SHIFT)) == 4'(region & REGION_W'((1 << SET_SHIFT) - 1))) begin
        bank = 4'(int'(odd_residue) + ODD_FACTOR * multiple);
      end
    end
    return bank;
  endfunction

  // gated clock of the decode, send and acknowledge store
  logic work_clk;
  logic work_enable;
  logic cfg_pending;

  dte_clock_gate u_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // input FIFO
  logic [1:0] input_valid;
  logic [1:0][63:0] input_desc;
  logic input_write_index;
  logic input_read_index;
  logic accept;
  logic pop;
  logic [1:0] input_config;
  logic [1:0] input_remains;
  logic [1:0][1:0] input_mask_index;
  logic [1:0] free_index;

  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (accept && input_write_index == 1'(index)) begin
        input_desc[index] <= req_desc;
        input_mask_index[index] <= free_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
      input_write_index <= 1'b0;
      input_read_index <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (accept && input_write_index == 1'(index)) begin
          input_valid[index] <= 1'b1;
        end else if (pop && input_read_index == 1'(index)) begin
          input_valid[index] <= 1'b0;
        end
      end
      if (accept) begin
        input_write_index <= ~input_write_index;
      end
      if (pop) begin
        input_read_index <= ~input_read_index;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      input_config[index] = CONFIG_PORT && (input_desc[index][59:58] == DESC_CFG_WRITE || input_desc[index][59:58] == DESC_CFG_READ);
      input_remains[index] = input_valid[index] && !(pop && input_read_index == 1'(index));
    end
  end

  // decode
  logic [63:0] head;
  logic head_valid;
  logic [1:0] head_type;
  logic head_error;
  logic head_config;
  logic head_lookup;
  logic [LINE_ADDR_W-1:0] line;
  logic [LINE_ADDR_W-3:0] granule;
  logic [REGION_W-1:0] region;
  logic [PAGE_W-1:0] page;
  logic [3:0] in_window;
  lookup_t decoded;
  logic [3:0] decoded_bank;

  assign head = input_desc[input_read_index];
  assign head_valid = input_valid[input_read_index];
  assign head_type = head[59:58];
  assign head_error = head[63:60] != 4'd0 || head_type == 2'd3 || (!CONFIG_PORT && head_type != DESC_WRITE);
  assign head_config = !head_error && head_type != DESC_WRITE;
  assign head_lookup = !head_error && head_type == DESC_WRITE && armed;

  assign line = head[LINE_ADDR_W-1:0];
  assign granule = (LINE_ADDR_W-2)'(line >> (3'd2 + granularity));
  assign region = granule[BIT_W +: REGION_W];
  assign page = line[LINE_ADDR_W-1:6];

  always_comb begin
    for (int window = 0; window < 4; window++) begin
      in_window[window] = window_enable[window] && page >= window_base[window] && page <= window_limit[window];
    end
  end

  always_comb begin
    decoded.port = PORT_W'(PORT_INDEX);
    decoded.source_tag = head[57:46];
    decoded.gran = granularity;
    decoded.protected_window = |in_window;
    decoded.tag = LINE_TAG_W'(region >> (SET_SHIFT + SET_W));
    decoded.set = region[SET_SHIFT +: SET_W];
    decoded.bit_index = granule[BIT_W-1:0];
  end

  assign decoded_bank = bank_of_region(region);

  // send buffer, entry 0 is the older
  logic [1:0] send_entry_valid;
  lookup_t send_entry [2];
  logic [1:0][3:0] send_entry_bank;
  logic [1:0][1:0] send_entry_index;
  logic [NUM_BANKS-1:0] credit;
  logic send_first;
  logic send_second;
  logic [1:0] send_kept;
  logic send_room;
  logic load_lookup;

  assign send_first = send_entry_valid[0] && credit[send_entry_bank[0]];
  assign send_second = !send_first && send_entry_valid[1] && send_entry_bank[1] != send_entry_bank[0] && credit[send_entry_bank[1]];
  assign send_valid = send_first || send_second;
  assign send_bank = send_second ? send_entry_bank[1] : send_entry_bank[0];
  assign send_lookup = send_second ? send_entry[1] : send_entry[0];
  assign send_index = send_second ? send_entry_index[1] : send_entry_index[0];

  // entries left after the send, packed towards entry 0
  assign send_kept = send_first ? {1'b0, send_entry_valid[1]} : send_second ? 2'b01 : send_entry_valid;
  assign send_room = !send_kept[1];

  assign pop = head_valid && (head_lookup ? send_room : head_config ? !cfg_pending : 1'b1);
  assign load_lookup = pop && head_lookup;

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      send_entry_valid <= '0;
    end else begin
      send_entry_valid[0] <= send_kept[0] || load_lookup;
      send_entry_valid[1] <= send_kept[1] || (load_lookup && send_kept[0]);
    end
  end

  always_ff @(posedge work_clk) begin
    if (send_first) begin
      send_entry[0] <= send_entry[1];
      send_entry_bank[0] <= send_entry_bank[1];
      send_entry_index[0] <= send_entry_index[1];
    end
    if (load_lookup && !send_kept[0]) begin
      send_entry[0] <= decoded;
      send_entry_bank[0] <= decoded_bank;
      send_entry_index[0] <= input_mask_index[input_read_index];
    end
    if (load_lookup && send_kept[0]) begin
      send_entry[1] <= decoded;
      send_entry_bank[1] <= decoded_bank;
      send_entry_index[1] <= input_mask_index[input_read_index];
    end
  end

  // Group mask indices. An index is held from acceptance until the lookup enters its crossbar slot, or
  // until the descriptor leaves decode without becoming a lookup. One freed at an edge may be taken again
  // at that edge.
  logic [3:0] index_busy;
  logic [3:0] index_release;
  logic [3:0] index_free;

  always_comb begin
    index_release = '0;
    if (send_valid) begin
      index_release[send_index] = 1'b1;
    end
    if (pop && !head_lookup) begin
      index_release[input_mask_index[input_read_index]] = 1'b1;
    end
  end

  assign index_free = ~index_busy | index_release;
  assign free_index = index_free[0] ? 2'd0 : index_free[1] ? 2'd1 : index_free[2] ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_busy <= '0;
    end else begin
      index_busy <= (index_busy & ~index_release) | (accept ? 4'd1 << free_index : 4'd0);
    end
  end

  // The detector reads the descriptor just taken from its FIFO entry. A write joins a group only if it
  // will go to a bank, under the arming that its decode will see.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      accepted_member <= 1'b0;
    end else begin
      accepted <= accept;
      accepted_member <= accept && req_desc[63:58] == 6'd0 && armed;
    end
  end

  assign accepted_index = input_mask_index[~input_write_index];
  assign accepted_line = input_desc[~input_write_index][LINE_ADDR_W-1:0];

  // slot credits, one for each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '1;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (slot_credit[bank]) begin
          credit[bank] <= 1'b1;
        end else if (send_valid && send_bank == 4'(bank)) begin
          credit[bank] <= 1'b0;
        end
      end
    end
  end

  // lookups without a landed acknowledge
  logic [4:0] lookup_count;

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      lookup_count <= '0;
    end else begin
      lookup_count <= lookup_count + 5'(load_lookup) - 5'(landed_valid[0]) - 5'(landed_valid[1]);
    end
  end

  // configuration packet to the configuration unit
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      cfg_valid <= CONFIG_PORT && pop && head_config;
      if (CONFIG_PORT && pop && head_config) begin
        cfg_pending <= 1'b1;
      end else if (cfg_ack_valid) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (pop && head_config) begin
      cfg_write <= head_type == DESC_CFG_WRITE;
      cfg_register <= head[7:0];
      cfg_data <= head[39:8];
      cfg_source_tag <= head[57:46];
    end
  end

  // acknowledge places: decoded and not yet taken by the consumer
  logic [4:0] outstanding;
  logic taken;
  logic [4:0] outstanding_next;

  assign outstanding_next = outstanding + 5'(pop) - 5'(taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      taken <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      taken <= ack_valid && ack_ready;
    end
  end

  // req_ready for the next cycle, with and without a transfer at this edge
  logic [1:0] fifo_left;
  logic config_blocks;
  logic ready_common;
  logic ready_if_idle;
  logic ready_if_accept;

  assign fifo_left = 2'(input_remains[0]) + 2'(input_remains[1]);
  assign config_blocks = CONFIG_PORT && (|(input_remains & input_config) || (cfg_pending && !cfg_ack_valid) || (pop && head_config));
  assign ready_common = accept_enable && !config_blocks;
  assign ready_if_idle = ready_common && fifo_left <= 2'd1 && 6'(fifo_left) + 6'(outstanding_next) <= 6'd15;
  assign ready_if_accept = ready_common && fifo_left == 2'd0 && 6'(outstanding_next) <= 6'd14;

  // The first reset stage also clears req_ready, one edge before rst_n reaches the port, so that no
  // descriptor is taken at the edge at which the input FIFO is reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= reset_pin_n && (accept ? ready_if_accept : ready_if_idle);
    end
  end

  // quiet: no write waits for its acknowledge to land
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= (input_valid & ~input_config) == 2'b00 && lookup_count == 5'd0 && send_entry_valid == 2'b00;
    end
  end

  // acknowledge arrivals: two landed, local, configuration
  logic [3:0] arrive_valid;
  logic [3:0][14:0] arrive_data;
  logic [2:0] local_status;

  assign local_status = head_error ? 3'(1 << ST_ERROR) : 3'b000;
  assign arrive_valid[1:0] = landed_valid;
  assign arrive_data[1:0] = landed_data;
  assign arrive_valid[2] = pop && !head_lookup && !head_config;
  assign arrive_data[2] = {head[57:46], local_status};
  assign arrive_valid[3] = CONFIG_PORT && cfg_ack_valid;
  assign arrive_data[3] = cfg_ack_data;

  // acknowledge store, a FIFO behind the output pair
  logic [14:0] store [STORE_DEPTH];
  logic [3:0] store_write;
  logic [3:0] store_read;
  logic [3:0] store_count;
  logic skid_valid;
  logic [14:0] skid;
  logic [14:0] head_ack;
  logic direct;
  logic [1:0] first_arrival;
  logic [3:0] to_store;
  logic [3:0][3:0] store_slot;
  logic [2:0] store_added;
  logic store_pop;
  logic in_valid;
  logic [14:0] in_data;

  function automatic logic [3:0] store_step(input logic [3:0] position, input logic [2:0] amount);
    logic [4:0] sum;
    sum = 5'(position) + 5'(amount);
    return sum >= 5'(STORE_DEPTH) ? 4'(sum - 5'(STORE_DEPTH)) : sum[3:0];
  endfunction

  assign direct = !skid_valid && store_count == 4'd0;
  assign first_arrival = arrive_valid[0] ? 2'd0 : arrive_valid[1] ? 2'd1 : arrive_valid[2] ? 2'd2 : 2'd3;

  always_comb begin
    store_added = '0;
    for (int source = 0; source < 4; source++) begin
      to_store[source] = arrive_valid[source] && !(direct && first_arrival == 2'(source));
      store_slot[source] = store_step(store_write, store_added);
      store_added = store_added + 3'(to_store[source]);
    end
  end

  assign store_pop = !skid_valid && store_count != 4'd0;
  assign in_valid = !skid_valid && (store_count != 4'd0 || |arrive_valid);
  assign in_data = store_count != 4'd0 ? store[store_read] : arrive_data[first_arrival];

  always_ff @(posedge work_clk) begin
    for (int source = 0; source < 4; source++) begin
      if (to_store[source]) begin
        store[store_slot[source]] <= arrive_data[source];
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
    end else begin
      store_write <= store_step(store_write, store_added);
      store_read <= store_step(store_read, 3'(store_pop));
      store_count <= store_count + 4'(store_added) - 4'(store_pop);
    end
  end

  // output pair at the pins: ack_ready only steers these two registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!ack_valid || ack_ready) begin
      ack_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ack_valid || ack_ready) begin
      head_ack <= skid_valid ? skid : in_data;
    end else if (in_valid) begin
      skid <= in_data;
    end
  end

  assign ack_data = {head_ack[14:3], 1'b0, head_ack[2:0]};

  // The gate opens for a waiting descriptor, a buffered lookup, an acknowledge in flight or a stored one. It is
  // also open in reset, so that the synchronous reset reaches the gated registers.
  // a descriptor in the input FIFO or a lookup in the send buffer, either of which can reach a slot
  assign lookup_held = |input_valid || |send_entry_valid;

  assign work_enable = !rst_n || |input_valid || |send_entry_valid || lookup_count != 5'd0 || cfg_pending || cfg_valid || store_count != 4'd0;

endmodule
