// Top of the dirty-tracking engine: eight observation ports, the request crossbar, the bitmap banks, the
// acknowledge crossbar, and the configuration, counter, flush and event units around them.
module dte #(
  parameter int NUM_BANKS = dte_pkg::DEFAULT_NUM_BANKS
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic [dte_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [dte_pkg::SCAN_CHAINS-1:0] scan_out,

  input  logic dma0_req_valid,
  output logic dma0_req_ready,
  input  logic [63:0] dma0_req_desc,
  output logic dma0_ack_valid,
  input  logic dma0_ack_ready,
  output logic [15:0] dma0_ack_data,

  input  logic dma1_req_valid,
  output logic dma1_req_ready,
  input  logic [63:0] dma1_req_desc,
  output logic dma1_ack_valid,
  input  logic dma1_ack_ready,
  output logic [15:0] dma1_ack_data,

  input  logic dma2_req_valid,
  output logic dma2_req_ready,
  input  logic [63:0] dma2_req_desc,
  output logic dma2_ack_valid,
  input  logic dma2_ack_ready,
  output logic [15:0] dma2_ack_data,

  input  logic dma3_req_valid,
  output logic dma3_req_ready,
  input  logic [63:0] dma3_req_desc,
  output logic dma3_ack_valid,
  input  logic dma3_ack_ready,
  output logic [15:0] dma3_ack_data,

  input  logic mesh0_req_valid,
  output logic mesh0_req_ready,
  input  logic [63:0] mesh0_req_desc,
  output logic mesh0_ack_valid,
  input  logic mesh0_ack_ready,
  output logic [15:0] mesh0_ack_data,

  input  logic mesh1_req_valid,
  output logic mesh1_req_ready,
  input  logic [63:0] mesh1_req_desc,
  output logic mesh1_ack_valid,
  input  logic mesh1_ack_ready,
  output logic [15:0] mesh1_ack_data,

  input  logic mesh2_req_valid,
  output logic mesh2_req_ready,
  input  logic [63:0] mesh2_req_desc,
  output logic mesh2_ack_valid,
  input  logic mesh2_ack_ready,
  output logic [15:0] mesh2_ack_data,

  input  logic mesh3_req_valid,
  output logic mesh3_req_ready,
  input  logic [63:0] mesh3_req_desc,
  output logic mesh3_ack_valid,
  input  logic mesh3_ack_ready,
  output logic [15:0] mesh3_ack_data,

  output logic log_valid,
  input  logic log_ready,
  output logic [127:0] log_record,

  output logic evt_valid,
  input  logic evt_ready,
  output logic [45:0] evt_record
);

  import dte_pkg::*;

  // The chains are stitched after placement, which connects scan_in and scan_out.
  logic [SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Reset distribution
  // The reset pin is registered at the north edge and again next to each unit, so that no path runs from
  // the pin to the 24,000 registers in one cycle. Reset therefore acts two edges after the pin.
  typedef struct packed {
    logic ingress_dma0;
    logic ingress_dma1;
    logic ingress_dma2;
    logic ingress_dma3;
    logic ingress_mesh0;
    logic ingress_mesh1;
    logic ingress_mesh2;
    logic ingress_mesh3;
    logic req_xbar;
    logic ack_xbar;
    logic configuration;
    logic counter;
    logic flush;
    logic events;
  } unit_reset_t;

  logic reset_pin_n;
  unit_reset_t unit_rst_n;
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic settings_rst_n;

  always_ff @(posedge core_clk) begin
    reset_pin_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    unit_rst_n <= {$bits(unit_reset_t){reset_pin_n}};
    bank_rst_n <= {NUM_BANKS{reset_pin_n}};
    settings_rst_n <= reset_pin_n;
  end

  // configuration state
  logic accept_enable;
  logic armed;
  logic [2:0] granularity;
  logic [3:0] window_enable;
  logic [3:0][39:0] window_base;
  logic [3:0][39:0] window_limit;
  logic settings_write;
  logic [NUM_PORTS-1:0] port_quiet;
  logic [11:0] epoch;
  logic sweep_start;
  logic [31:0] threshold;

  // Settings copied next to each edge's ports. The window bounds fan out to four comparators in every
  // port, and from the centre that wire alone took a fifth of the cycle. The copies load one cycle after a
  // configuration write, before its acknowledge can reach the consumer.
  typedef struct packed {
    logic armed;
    logic [2:0] granularity;
    logic [3:0] window_enable;
    logic [3:0][39:0] window_base;
    logic [3:0][39:0] window_limit;
  } settings_t;

  settings_t settings_centre;
  settings_t settings_west;
  settings_t settings_east;

  assign settings_centre = {armed, granularity, window_enable, window_base, window_limit};

  always_ff @(posedge core_clk) begin
    if (!settings_rst_n) begin
      settings_west <= '0;
      settings_east <= '0;
    end else if (settings_write) begin
      settings_west <= settings_centre;
      settings_east <= settings_centre;
    end
  end

  // configuration packets, mesh port 0 only
  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_register;
  logic [31:0] cfg_data;
  logic [11:0] cfg_source_tag;
  logic cfg_ack_valid;
  logic [14:0] cfg_ack_data;
  logic [7:0] unused_cfg_valid;
  logic [7:0] unused_cfg_write;
  logic [7:0][7:0] unused_cfg_register;
  logic [7:0][31:0] unused_cfg_data;
  logic [7:0][11:0] unused_cfg_source_tag;

  // ingress to the request crossbar
  logic [7:0] send_valid;
  logic [7:0][3:0] send_bank;
  lookup_t [7:0] send_lookup;
  logic [7:0][1:0] send_index;
  logic [7:0][7:0] send_mask;
  logic [7:0][NUM_BANKS-1:0] slot_credit;
  logic [7:0] lookup_held;

  // ingress to the group detector
  logic [7:0] accepted;
  logic [7:0] accepted_member;
  logic [7:0][1:0] accepted_index;
  logic [7:0][LINE_ADDR_W-1:0] accepted_line;

  // acknowledge crossbar to the ingress
  logic [7:0][1:0] landed_valid;
  logic [7:0][1:0][14:0] landed_data;

  // banks
  logic [NUM_BANKS-1:0] bank_req_valid;
  lookup_t [NUM_BANKS-1:0] bank_req_lookup;
  logic [NUM_BANKS-1:0] bank_req_credit;
  logic [NUM_BANKS-1:0] bank_req_pending;
  logic [NUM_BANKS-1:0] bank_ack_valid;
  bank_ack_t [NUM_BANKS-1:0] bank_ack;
  logic [NUM_BANKS-1:0] bank_ack_credit;
  logic [NUM_BANKS-1:0] newly_dirty;
  logic [NUM_BANKS-1:0] rec_valid;
  logic [NUM_BANKS-1:0] rec_urgent;
  log_record_t [NUM_BANKS-1:0] rec;
  logic [NUM_BANKS-1:0] rec_ready;
  logic [NUM_BANKS-1:0] dg_valid;
  logic [NUM_BANKS-1:0][39:0] dg_page;
  logic [NUM_BANKS-1:0] dg_ready;
  logic [NUM_BANKS-1:0] init_done;
  logic [NUM_BANKS-1:0] sweep_busy;
  logic [NUM_BANKS-1:0] bank_idle;

  // counter, flush and events
  logic [31:0] count;
  logic [31:0] final_count;
  logic threshold_valid;
  logic [43:0] threshold_event;
  logic threshold_ready;
  logic old_records_sent;
  logic read_event_valid;
  logic [43:0] read_event;
  logic read_event_ready;
  logic close_event_valid;
  logic [43:0] close_event;
  logic close_event_ready;
  logic sweep_load;
  logic read_load;
  logic closing;
  logic threshold_load;
  logic req_xbar_idle;
  logic ack_xbar_idle;
  logic flush_idle;
  logic events_idle;

  // Branch clock gates near the clock root
  // Each bank group, the two crossbars and the south spine (flush and event units) run on a branch of the
  // tree that is stopped while nothing below it is busy. The ports, the configuration, the counter and the
  // group detector stay on the free-running clock. Every wake term is true at least two edges before the
  // first edge that the branch must pass, because the enable is registered and the gate's latch adds the
  // second. Reset and bank initialization hold every branch open.
  localparam int BANKS_PER_GROUP = (NUM_BANKS + 3) / 4;

  logic starting;
  logic [NUM_BANKS-1:0] bank_sent;
  logic [NUM_BANKS-1:0] bank_wake;
  logic [3:0] group_wake;
  logic crossbar_wake;
  logic south_wake;
  logic [3:0] group_open;
  logic crossbar_open;
  logic south_open;
  logic [3:0] group_clk;
  logic crossbar_clk;
  logic south_clk;

  assign starting = !reset_pin_n || !(&init_done);

  // a lookup that enters a slot for the bank at the next edge
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_sent[bank] = 1'b0;
      for (int port = 0; port < 8; port++) begin
        if (send_valid[port] && send_bank[port] == 4'(bank)) begin
          bank_sent[bank] = 1'b1;
        end
      end
    end
  end

  assign bank_wake = ~bank_idle | bank_req_pending | bank_sent;

  always_comb begin
    group_wake = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank_wake[bank]) begin
        group_wake[bank / BANKS_PER_GROUP] = 1'b1;
      end
    end
    for (int group = 0; group < 4; group++) begin
      group_wake[group] = group_wake[group] || starting || sweep_load || sweep_start;
    end
  end

  assign crossbar_wake = starting
                         || !req_xbar_idle
                         || !ack_xbar_idle
                         || |lookup_held
                         || !(&bank_idle);

  assign south_wake = starting
                      || !flush_idle
                      || !events_idle
                      || !(&bank_idle)
                      || sweep_load
                      || sweep_start
                      || closing
                      || read_load
                      || read_event_valid
                      || threshold_load
                      || threshold_valid;

  always_ff @(posedge core_clk) begin
    group_open <= group_wake;
    crossbar_open <= crossbar_wake;
    south_open <= south_wake;
  end

  for (genvar group = 0; group < 4; group++) begin : u_branch_group
    dte_clock_gate gate (
      .clk         (core_clk),
      .enable      (group_open[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );
  end

  dte_clock_gate u_branch_crossbar (
    .clk         (core_clk),
    .enable      (crossbar_open),
    .test_enable (scan_en),
    .gated_clk   (crossbar_clk)
  );

  dte_clock_gate u_branch_south (
    .clk         (core_clk),
    .enable      (south_open),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  // observation ports, DMA on the west edge and mesh on the east edge
  dte_ingress #(
    .NUM_BANKS  (NUM_BANKS),
    .PORT_INDEX (0)
  ) u_ingress_dma0 (
    .clk            (core_clk),
    .rst_n          (unit_rst_n.ingress_dma0),
    .reset_pin_n    (reset_pin_n),
    .scan_en        (scan_en),
    .req_valid      (dma0_req_valid),
    .req_ready      (dma0_req_ready),
    .req_desc       (dma0_req_desc),
    .ack_valid      (dma0_ack_valid),
    .ack_ready      (dma0_ack_ready),
    .ack_data       (dma0_ack_data),
    .accept_enable  (accept_enable),
    .armed          (settings_west.armed),
    .granularity    (settings_west.granularity),
    .window_enable  (settings_west.window_enable),
    .window_base    (settings_west.window_base),
    .window_limit   (settings_west.window_limit),
    .quiet          (port_quiet[0]),
    .send_valid     (send_valid[0]),
    .send_bank      (send_bank[0]),
    .send_lookup    (send_lookup[0]),
    .send_index     (send_index[0]),
    .slot_credit    (slot_credit[0]),
    .lookup_held    (lookup_held[0]),
    .accepted        (accepted[0]),
    .accepted_member (accepted_member[0]),
    .accepted_index  (accepted_index[0]),
    .accepted_line   (accepted_line[0]),
    .landed_valid   (landed_valid[0]),
    .landed_data    (landed_data[0]),
    .cfg_valid      (unused_cfg_valid[0]),
    .cfg_write      (unused_cfg_write[0]),
    .cfg_register   (unused_cfg_register[0]),
    .cfg_data       (unused_cfg_data[0]),
    .cfg_source_tag (unused_cfg_source_tag[0]),
    .cfg_ack_valid  (1'b0),
    .cfg_ack_data   (15'd0)
  );

  dte_ingress #(
    .NUM_BANKS  (NUM_BANKS),
    .PORT_INDEX (1)
  ) u_ingress_dma1 (
    .clk            (core_clk),
    .rst_n          (unit_rst_n.ingress_dma1),
    .reset_pin_n    (reset_pin_n),
    .scan_en        (scan_en),
    .req_valid      (dma1_req_valid),
    .req_ready      (dma1_req_ready),
    .req_desc       (dma1_req_desc),
    .ack_valid      (dma1_ack_valid),
    .ack_ready      (dma1_ack_ready),
    .ack_data       (dma1_ack_data),
    .accept_enable  (accept_enable),
    .armed          (settings_west.armed),
    .granularity    (settings_west.granularity),
    .window_enable  (settings_west.window_enable),
    .window_base    (settings_west.window_base),
    .window_limit   (settings_west.window_limit),
    .quiet          (port_quiet[1]),
    .send_valid     (send_valid[1]),
    .send_bank      (send_bank[1]),
    .send_lookup    (send_lookup[1]),
    .send_index     (send_index[1]),
    .slot_credit    (slot_credit[1]),
    .lookup_held    (lookup_held[1]),
    .accepted        (accepted[1]),
    .accepted_member (accepted_member[1]),
    .accepted_index  (accepted_index[1]),
    .accepted_line   (accepted_line[1]),
    .landed_valid   (landed_valid[1]),
    .landed_data    (landed_data[1]),
    .cfg_valid      (unused_cfg_valid[1]),
    .cfg_write      (unused_cfg_write[1]),
    .cfg_register   (unused_cfg_register[1]),
    .cfg_data       (unused_cfg_data[1]),
    .cfg_source_tag (unused_cfg_source_tag[1]),
    .cfg_ack_valid  (1'b0),
    .cfg_ack_data   (15'd0)
  );

  dte_ingress #(
    .NUM_BANKS  (NUM_BANKS),
    .PORT_INDEX (2)
  ) u_ingress_dma2 (
    .clk            (core_clk),
    .rst_n          (unit_rst_n.ingress_dma2),
    .reset_pin_n    (reset_pin_n),
    .scan_en        (scan_en),
    .req_valid      (dma2_req_valid),
    .req_ready      (dma2_req_ready),
    .req_desc       (dma2_req_desc),
    .ack_valid      (dma2_ack_valid),
    .ack_ready      (dma2_ack_ready),
    .ack_data       (dma2_ack_data),
    .accept_enable  (accept_enable),
    .armed          (settings_west.armed),
    .granularity    (settings_west.granularity),
    .window_enable  (settings_west.window_enable),
    .window_base    (settings_west.window_base),
    .window_limit   (settings_west.window_limit),
    .quiet          (port_quiet[2]),
    .send_valid     (send_valid[2]),
    .send_bank      (send_bank[2]),
    .send_lookup    (send_lookup[2]),
    .send_index     (send_index[2]),
    .slot_credit    (slot_credit[2]),
    .lookup_held    (lookup_held[2]),
    .accepted        (accepted[2]),
    .accepted_member (accepted_member[2]),
    .accepted_index  (accepted_index[2]),
    .accepted_line   (accepted_line[2]),
    .landed_valid   (landed_valid[2]),
    .landed_data    (landed_data[2]),
    .cfg_valid      (unused_cfg_valid[2]),
    .cfg_write      (unused_cfg_write[2]),
    .cfg_register   (unused_cfg_register[2]),
    .cfg_data       (unused_cfg_data[2]),
    .cfg_source_tag (unused_cfg_source_tag[2]),
    .cfg_ack_valid  (1'b0),
    .cfg_ack_data   (15'd0)
  );

  dte_ingress #(
    .NUM_BANKS  (NUM_BANKS),
    .PORT_INDEX (3)
  ) u_ingress_dma3 (
    .clk            (core_clk),
    .rst_n          (unit_rst_n.ingress_dma3),
    .reset_pin_n    (reset_pin_n),
    .scan_en        (scan_en),
    .req_valid      (dma3_req_valid),
    .req_ready      (dma3_req_ready),
    .req_desc       (dma3_req_desc),
    .ack_valid      (dma3_ack_valid),
    .ack_ready      (dma3_ack_ready),
    .ack_data       (dma3_ack_data),
    .accept_enable  (accept_enable),
    .armed          (settings_west.armed),
    .granularity    (settings_west.granularity),
    .window_enable  (settings_west.window_enable),
    .window_base    (settings_west.window_base),
    .window_limit   (settings_west.window_limit),
    .quiet          (port_quiet[3]),
    .send_valid     (send_valid[3]),
    .send_bank      (send_bank[3]),
    .send_lookup    (send_lookup[3]),
    .send_index     (send_index[3]),
    .slot_credit    (slot_credit[3]),
    .lookup_held    (lookup_held[3]),
    .accepted        (accepted[3]),
    .accepted_member (accepted_member[3]),
    .accepted_index  (accepted_index[3]),
    .accepted_line   (accepted_line[3]),
    .landed_valid   (landed_valid[3]),
    .landed_data    (landed_data[3]),
    .cfg_valid      (unused_cfg_valid[3]),
    .cfg_write      (unused_cfg_write[3]),
    .cfg_register   (unused_cfg_register[3]),
    .cfg_data       (unused_cfg_data[3]),
    .cfg_source_tag (unused_cfg_source_tag[3]),
    .cfg_ack_valid  (1'b0),
    .cfg_ack_data   (15'd0)
  );

  dte_ingress #(
    .NUM_BANKS  (NUM_BANKS),
    .PORT_INDEX (4)
  ) u_ingress_mesh0 (
    .clk            (core_clk),
    .rst_n          (unit_rst_n.ingress_mesh0),
    .reset_pin_n    (reset_pin_n),
    .scan_en        (scan_en),
    .req_valid      (mesh0_req_valid),
    .req_ready      (mesh0_req_ready),
    .req_desc       (mesh0_req_desc),
    .ack_valid      (mesh0_ack_valid),
    .ack_ready      (mesh0_ack_ready),
    .ack_data       (mesh0_ack_data),
    .accept_enable  (accept_enable),
    .armed          (settings_east.armed),
    .granularity    (settings_east.granularity),
    .window_enable  (settings_east.window_enable),
    .window_base    (settings_east.window_base),
    .window_limit   (settings_east.window_limit),
    .quiet          (port_quiet[4]),
    .send_valid     (send_valid[4]),
    .send_bank      (send_bank[4]),
    .send_lookup    (send_lookup[4]),
    .send_index     (send_index[4]),
    .slot_credit    (slot_credit[4]),
    .lookup_held    (lookup_held[4]),
    .accepted        (accepted[4]),
    .accepted_member (accepted_member[4]),
    .accepted_index  (accepted_index[4]),
    .accepted_line   (accepted_line[4]),
    .landed_valid   (landed_valid[4]),
    .landed_data    (landed_data[4]),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_register   (cfg_register),
    .cfg_data       (cfg_data),
    .cfg_source_tag (cfg_source_tag),
    .cfg_ack_valid  (cfg_ack_valid),
    .cfg_ack_data   (cfg_ack_data)
  );

  dte_ingress #(
    .NUM_BANKS  (NUM_BANKS),
    .PORT_INDEX (5)
  ) u_ingress_mesh1 (
    .clk            (core_clk),
    .rst_n          (unit_rst_n.ingress_mesh1),
    .reset_pin_n    (reset_pin_n),
    .scan_en        (scan_en),
    .req_valid      (mesh1_req_valid),
    .req_ready      (mesh1_req_ready),
    .req_desc       (mesh1_req_desc),
    .ack_valid      (mesh1_ack_valid),
    .ack_ready      (mesh1_ack_ready),
    .ack_data       (mesh1_ack_data),
    .accept_enable  (accept_enable),
    .armed          (settings_east.armed),
    .granularity    (settings_east.granularity),
    .window_enable  (settings_east.window_enable),
    .window_base    (settings_east.window_base),
    .window_limit   (settings_east.window_limit),
    .quiet          (port_quiet[5]),
    .send_valid     (send_valid[5]),
    .send_bank      (send_bank[5]),
    .send_lookup    (send_lookup[5]),
    .send_index     (send_index[5]),
    .slot_credit    (slot_credit[5]),
    .lookup_held    (lookup_held[5]),
    .accepted        (accepted[5]),
    .accepted_member (accepted_member[5]),
    .accepted_index  (accepted_index[5]),
    .accepted_line   (accepted_line[5]),
    .landed_valid   (landed_valid[5]),
    .landed_data    (landed_data[5]),
    .cfg_valid      (unused_cfg_valid[5]),
    .cfg_write      (unused_cfg_write[5]),
    .cfg_register   (unused_cfg_register[5]),
    .cfg_data       (unused_cfg_data[5]),
    .cfg_source_tag (unused_cfg_source_tag[5]),
    .cfg_ack_valid  (1'b0),
    .cfg_ack_data   (15'd0)
  );

  dte_ingress #(
    .NUM_BANKS  (NUM_BANKS),
    .PORT_INDEX (6)
  ) u_ingress_mesh2 (
    .clk            (core_clk),
    .rst_n          (unit_rst_n.ingress_mesh2),
    .reset_pin_n    (reset_pin_n),
    .scan_en        (scan_en),
    .req_valid      (mesh2_req_valid),
    .req_ready      (mesh2_req_ready),
    .req_desc       (mesh2_req_desc),
    .ack_valid      (mesh2_ack_valid),
    .ack_ready      (mesh2_ack_ready),
    .ack_data       (mesh2_ack_data),
    .accept_enable  (accept_enable),
    .armed          (settings_east.armed),
    .granularity    (settings_east.granularity),
    .window_enable  (settings_east.window_enable),
    .window_base    (settings_east.window_base),
    .window_limit   (settings_east.window_limit),
    .quiet          (port_quiet[6]),
    .send_valid     (send_valid[6]),
    .send_bank      (send_bank[6]),
    .send_lookup    (send_lookup[6]),
    .send_index     (send_index[6]),
    .slot_credit    (slot_credit[6]),
    .lookup_held    (lookup_held[6]),
    .accepted        (accepted[6]),
    .accepted_member (accepted_member[6]),
    .accepted_index  (accepted_index[6]),
    .accepted_line   (accepted_line[6]),
    .landed_valid   (landed_valid[6]),
    .landed_data    (landed_data[6]),
    .cfg_valid      (unused_cfg_valid[6]),
    .cfg_write      (unused_cfg_write[6]),
    .cfg_register   (unused_cfg_register[6]),
    .cfg_data       (unused_cfg_data[6]),
    .cfg_source_tag (unused_cfg_source_tag[6]),
    .cfg_ack_valid  (1'b0),
    .cfg_ack_data   (15'd0)
  );

  dte_ingress #(
    .NUM_BANKS  (NUM_BANKS),
    .PORT_INDEX (7)
  ) u_ingress_mesh3 (
    .clk            (core_clk),
    .rst_n          (unit_rst_n.ingress_mesh3),
    .reset_pin_n    (reset_pin_n),
    .scan_en        (scan_en),
    .req_valid      (mesh3_req_valid),
    .req_ready      (mesh3_req_ready),
    .req_desc       (mesh3_req_desc),
    .ack_valid      (mesh3_ack_valid),
    .ack_ready      (mesh3_ack_ready),
    .ack_data       (mesh3_ack_data),
    .accept_enable  (accept_enable),
    .armed          (settings_east.armed),
    .granularity    (settings_east.granularity),
    .window_enable  (settings_east.window_enable),
    .window_base    (settings_east.window_base),
    .window_limit   (settings_east.window_limit),
    .quiet          (port_quiet[7]),
    .send_valid     (send_valid[7]),
    .send_bank      (send_bank[7]),
    .send_lookup    (send_lookup[7]),
    .send_index     (send_index[7]),
    .slot_credit    (slot_credit[7]),
    .lookup_held    (lookup_held[7]),
    .accepted        (accepted[7]),
    .accepted_member (accepted_member[7]),
    .accepted_index  (accepted_index[7]),
    .accepted_line   (accepted_line[7]),
    .landed_valid   (landed_valid[7]),
    .landed_data    (landed_data[7]),
    .cfg_valid      (unused_cfg_valid[7]),
    .cfg_write      (unused_cfg_write[7]),
    .cfg_register   (unused_cfg_register[7]),
    .cfg_data       (unused_cfg_data[7]),
    .cfg_source_tag (unused_cfg_source_tag[7]),
    .cfg_ack_valid  (1'b0),
    .cfg_ack_data   (15'd0)
  );

  // centre
  dte_group u_group (
    .clk             (core_clk),
    .granularity     (granularity),
    .accepted        (accepted),
    .accepted_member (accepted_member),
    .accepted_index  (accepted_index),
    .accepted_line   (accepted_line),
    .send_index      (send_index),
    .send_mask       (send_mask)
  );

  dte_req_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_req_xbar (
    .clk          (crossbar_clk),
    .rst_n        (unit_rst_n.req_xbar),
    .scan_en      (scan_en),
    .send_valid   (send_valid),
    .send_bank    (send_bank),
    .send_lookup  (send_lookup),
    .send_mask    (send_mask),
    .slot_credit  (slot_credit),
    .bank_valid   (bank_req_valid),
    .bank_lookup  (bank_req_lookup),
    .bank_credit  (bank_req_credit),
    .bank_pending (bank_req_pending),
    .idle         (req_xbar_idle)
  );

  dte_ack_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ack_xbar (
    .clk          (crossbar_clk),
    .rst_n        (unit_rst_n.ack_xbar),
    .scan_en      (scan_en),
    .bank_valid   (bank_ack_valid),
    .bank_ack     (bank_ack),
    .bank_credit  (bank_ack_credit),
    .landed_valid (landed_valid),
    .landed_data  (landed_data),
    .idle         (ack_xbar_idle)
  );

  dte_config #(
    .NUM_BANKS (NUM_BANKS)
  ) u_config (
    .clk               (core_clk),
    .rst_n             (unit_rst_n.configuration),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_register      (cfg_register),
    .cfg_data          (cfg_data),
    .cfg_source_tag    (cfg_source_tag),
    .cfg_ack_valid     (cfg_ack_valid),
    .cfg_ack_data      (cfg_ack_data),
    .accept_enable     (accept_enable),
    .settings_write    (settings_write),
    .armed             (armed),
    .granularity       (granularity),
    .window_enable     (window_enable),
    .window_base       (window_base),
    .window_limit      (window_limit),
    .port_quiet        (port_quiet),
    .epoch             (epoch),
    .sweep_start       (sweep_start),
    .sweep_load        (sweep_load),
    .read_load         (read_load),
    .closing           (closing),
    .init_done         (init_done),
    .sweep_busy        (sweep_busy),
    .threshold         (threshold),
    .count             (count),
    .final_count       (final_count),
    .threshold_waiting (threshold_valid),
    .old_records_sent  (old_records_sent),
    .read_event_valid  (read_event_valid),
    .read_event        (read_event),
    .read_event_ready  (read_event_ready),
    .close_event_valid (close_event_valid),
    .close_event       (close_event),
    .close_event_ready (close_event_ready)
  );

  dte_counter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_counter (
    .clk             (core_clk),
    .rst_n           (unit_rst_n.counter),
    .newly_dirty     (newly_dirty),
    .sweep_start     (sweep_start),
    .epoch           (epoch),
    .threshold       (threshold),
    .count           (count),
    .final_count     (final_count),
    .threshold_valid (threshold_valid),
    .threshold_load  (threshold_load),
    .threshold_event (threshold_event),
    .threshold_ready (threshold_ready)
  );

  // bitmap banks, four groups in the corners
  for (genvar index = 0; index < NUM_BANKS; index++) begin : u_bank
    dte_bank #(
      .NUM_BANKS  (NUM_BANKS),
      .BANK_INDEX (index)
    ) bank (
      .clk         (group_clk[index / BANKS_PER_GROUP]),
      .rst_n       (bank_rst_n[index]),
      .scan_en     (scan_en),
      .req_valid   (bank_req_valid[index]),
      .req_lookup  (bank_req_lookup[index]),
      .req_credit  (bank_req_credit[index]),
      .req_pending (bank_req_pending[index]),
      .ack_valid   (bank_ack_valid[index]),
      .ack         (bank_ack[index]),
      .ack_credit  (bank_ack_credit[index]),
      .newly_dirty (newly_dirty[index]),
      .rec_valid   (rec_valid[index]),
      .rec_urgent  (rec_urgent[index]),
      .rec         (rec[index]),
      .rec_ready   (rec_ready[index]),
      .dg_valid    (dg_valid[index]),
      .dg_page     (dg_page[index]),
      .dg_ready    (dg_ready[index]),
      .epoch       (epoch),
      .sweep_start (sweep_start),
      .init_done   (init_done[index]),
      .sweep_busy  (sweep_busy[index]),
      .idle        (bank_idle[index])
    );
  end

  // south spine
  dte_flush #(
    .NUM_BANKS (NUM_BANKS)
  ) u_flush (
    .clk              (south_clk),
    .rst_n            (unit_rst_n.flush),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_urgent       (rec_urgent),
    .rec              (rec),
    .rec_ready        (rec_ready),
    .sweep_start      (sweep_start),
    .sweep_busy       (sweep_busy),
    .old_records_sent (old_records_sent),
    .log_valid        (log_valid),
    .log_ready        (log_ready),
    .log_record       (log_record),
    .idle             (flush_idle)
  );

  dte_events #(
    .NUM_BANKS (NUM_BANKS)
  ) u_events (
    .clk               (south_clk),
    .rst_n             (unit_rst_n.events),
    .scan_en           (scan_en),
    .dg_valid          (dg_valid),
    .dg_page           (dg_page),
    .dg_ready          (dg_ready),
    .read_event_valid  (read_event_valid),
    .read_event        (read_event),
    .read_event_ready  (read_event_ready),
    .threshold_valid   (threshold_valid),
    .threshold_event   (threshold_event),
    .threshold_ready   (threshold_ready),
    .close_event_valid (close_event_valid),
    .close_event       (close_event),
    .close_event_ready (close_event_ready),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_record        (evt_record),
    .idle              (events_idle)
  );

endmodule
