// Bitmap bank: a direct-mapped cache of 64-bit dirty bitmap lines in one single-port SRAM.
// A lookup reads its set, and in the cycle in which the read returns we test tag, epoch and bit, build
// the new line and answer. The write-back register writes a changed line at the next edge and always wins
// the port, and it is the only line that can be newer than the SRAM data, so it is the only bypass.
// Displaced lines and the epoch sweep leave as log records, and the first bit set in a clean protected
// page leaves as a downgrade.
module dte_bank #(
  parameter int NUM_BANKS = 16,
  parameter int BANK_INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 req_valid,
  input  dte_pkg::lookup_t     req_lookup,
  output logic                 req_credit,
  input  logic                 req_pending,
  output logic                 ack_valid,
  output dte_pkg::bank_ack_t   ack,
  input  logic                 ack_credit,
  output logic                 newly_dirty,
  output logic                 rec_valid,
  output logic                 rec_urgent,
  output dte_pkg::log_record_t rec,
  input  logic                 rec_ready,
  output logic                 dg_valid,
  output logic [39:0]          dg_page,
  input  logic                 dg_ready,
  input  logic [11:0]          epoch,
  input  logic                 sweep_start,
  output logic                 init_done,
  output logic                 sweep_busy,
  output logic                 idle
);

  import dte_pkg::REGION_W;
  import dte_pkg::SET_W;
  import dte_pkg::LINE_TAG_W;
  import dte_pkg::GRAN_W;
  import dte_pkg::BIT_W;
  import dte_pkg::PAGE_W;
  import dte_pkg::PORT_W;
  import dte_pkg::TAG_SRC_W;
  import dte_pkg::EPOCH_W;
  import dte_pkg::LOG_W;
  import dte_pkg::ST_NEWLY_DIRTY;
  import dte_pkg::ST_PROTECTED;
  import dte_pkg::LOG_EVICTION;
  import dte_pkg::LOG_HARVEST;
  import dte_pkg::lookup_t;
  import dte_pkg::line_t;
  import dte_pkg::bank_shift;

  localparam int SHIFT = bank_shift(NUM_BANKS);
  localparam logic [REGION_W-1:0] REGION_LOW = REGION_W'(BANK_INDEX % (1 << SHIFT));
  localparam logic [2:0] LANDING_CREDITS = 3'd6;
  localparam logic [2:0] SWEEP_PATIENCE = 3'd4;
  localparam logic [2:0] LOOKUP_RECORDS_AHEAD = 3'd7;

  // line without its spare bits, as held in registers
  typedef struct packed {
    logic valid;
    logic parity;
    logic [GRAN_W-1:0] gran;
    logic [LINE_TAG_W-1:0] tag;
    logic [63:0] bitmap;
  } line_fields_t;

  localparam int FIELDS_W = 1 + 1 + GRAN_W + LINE_TAG_W + 64;

  // record before its epoch and region are formatted
  typedef struct packed {
    logic kind;
    logic parity;
    logic [GRAN_W-1:0] gran;
    logic [LINE_TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
    logic [63:0] bitmap;
  } record_fields_t;

  function automatic logic [REGION_W-1:0] region_of(input logic [LINE_TAG_W-1:0] tag,
                                                    input logic [SET_W-1:0] set);
    return (REGION_W'(tag) << (SHIFT + SET_W)) | (REGION_W'(set) << SHIFT) | REGION_LOW;
  endfunction

  function automatic logic [1:0] next_fifo_pointer(input logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  logic bank_clk;
  logic gate_enable;

  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;
  logic [1:0] fifo_count;
  lookup_t fifo_entry [3];
  lookup_t fifo_head;
  logic fifo_empty;
  logic [2:0] landing_credits;

  logic lookup_ready;
  logic sweep_ready;
  logic lookup_waiting;
  logic issue_lookup;
  logic issue_sweep;
  logic sweep_held_off;
  logic [SET_W-1:0] read_set;

  logic sram_enable;
  logic [SET_W-1:0] sram_address;
  line_t sram_write_line;
  // verilator lint_off UNUSEDSIGNAL
  line_t sram_read_line;
  // verilator lint_on UNUSEDSIGNAL

  logic stage_lookup;
  logic stage_sweep;
  lookup_t stage_request;
  logic stage_same_set;

  logic bypass;
  line_fields_t old_line;
  logic [63:0] bit_mask;
  logic [BIT_W-1:0] page_ignore;
  logic [63:0] page_mask;
  logic tag_match;
  logic gran_match;
  logic epoch_match;
  logic line_match;
  logic line_hit;
  logic bit_was_set;
  logic page_was_clean;
  logic lookup_newly_dirty;
  logic lookup_record;
  logic sweep_record;
  logic downgrade;
  record_fields_t old_record;
  logic [REGION_W+BIT_W-1:0] request_granule;
  logic [PAGE_W-1:0] request_page;

  logic wb_valid;
  logic [SET_W-1:0] wb_set;
  logic wb_lookup;
  logic wb_hit;
  logic wb_parity;
  logic [GRAN_W-1:0] wb_gran;
  logic [LINE_TAG_W-1:0] wb_tag;
  logic [BIT_W-1:0] wb_bit_index;
  logic [63:0] wb_old_bitmap;
  line_fields_t wb_line;

  logic [PORT_W-1:0] ack_port;
  logic [TAG_SRC_W-1:0] ack_source_tag;
  logic ack_protected;
  logic [3:0] ack_status;

  record_fields_t lookup_record_entry [2];
  logic [1:0] lookup_record_valid;
  logic lookup_record_write_pointer;
  logic lookup_record_read_pointer;
  logic lookup_record_free;
  logic lookup_record_pop;
  logic lookup_record_waiting;
  logic old_lookup_record;
  record_fields_t sweep_record_fields;
  logic sweep_record_valid;
  logic sweep_record_pop;
  logic [2:0] lookup_records_ahead;
  logic sweep_turn;
  logic select_sweep;
  logic record_taken;
  record_fields_t record_out;
  logic [EPOCH_W-1:0] epoch_before;

  logic [PAGE_W-1:0] dg_entry [2];
  logic [1:0] dg_entry_valid;
  logic dg_write_pointer;
  logic dg_read_pointer;
  logic downgrade_free;
  logic dg_pop;

  logic init_active;
  logic [SET_W-1:0] init_set;

  logic sweep_active;
  logic [SET_W-1:0] sweep_set;
  logic [2:0] sweep_patience;
  logic [EPOCH_W-1:0] epoch_local;

  // coarse clock gate
  assign gate_enable = !rst_n || req_valid || req_pending || sweep_start || !idle;

  dte_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // input FIFO, on the free-running clock
  assign fifo_empty = (fifo_count == 2'd0);
  assign fifo_head = fifo_entry[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (req_valid) begin
      fifo_entry[fifo_write_pointer] <= req_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer <= 2'd0;
      fifo_count <= 2'd0;
      req_credit <= 1'b0;
      landing_credits <= LANDING_CREDITS;
    end
    else begin
      if (req_valid) begin
        fifo_write_pointer <= next_fifo_pointer(fifo_write_pointer);
      end
      if (issue_lookup) begin
        fifo_read_pointer <= next_fifo_pointer(fifo_read_pointer);
      end
      fifo_count <= fifo_count + 2'(req_valid) - 2'(issue_lookup);
      req_credit <= issue_lookup;
      landing_credits <= landing_credits + 3'(ack_credit) - 3'(issue_lookup);
    end
  end

  // issue
  // A read is issued only when its acknowledge, record and downgrade are sure of a place. The lookup
  // being tested counts against the two-entry buffers, since it fills them at the next edge.
  assign lookup_record_free = !(lookup_record_valid[0] && lookup_record_valid[1])
                              && !((lookup_record_valid[0] || lookup_record_valid[1]) && stage_lookup);
  assign downgrade_free = !fifo_head.protected_window
                          || (!(dg_entry_valid[0] && dg_entry_valid[1])
                              && !((dg_entry_valid[0] || dg_entry_valid[1])
                                   && stage_lookup && stage_request.protected_window));
  assign lookup_ready = !fifo_empty && (landing_credits != 3'd0) && lookup_record_free && downgrade_free;
  assign sweep_ready = sweep_active && !sweep_record_valid && !stage_sweep;
  assign lookup_waiting = req_pending || !fifo_empty;

  assign issue_sweep = !wb_valid && sweep_ready && (!lookup_waiting || (sweep_patience == SWEEP_PATIENCE));
  assign issue_lookup = !wb_valid && lookup_ready && !issue_sweep;
  assign sweep_held_off = !wb_valid && sweep_ready && !issue_sweep;
  assign read_set = issue_sweep ? sweep_set : fifo_head.set;

  // SRAM port
  assign sram_enable = wb_valid || issue_sweep || issue_lookup;
  assign sram_address = wb_valid ? wb_set : read_set;
  assign sram_write_line = {(LOG_W - FIELDS_W)'(0), wb_line};

  dte_bank_sram u_sram (
    .clk        (bank_clk),
    .enable     (sram_enable),
    .write      (wb_valid),
    .address    (sram_address),
    .write_data (sram_write_line),
    .read_data  (sram_read_line)
  );

  // read stage
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      stage_lookup <= 1'b0;
      stage_sweep <= 1'b0;
    end
    else begin
      stage_lookup <= issue_lookup;
      stage_sweep <= issue_sweep;
    end
  end

  // The bypass select is compared here, one cycle early, so that it is settled before the SRAM data.
  always_ff @(posedge bank_clk) begin
    stage_request <= fifo_head;
    stage_request.set <= read_set;
    stage_same_set <= (read_set == stage_request.set);
  end

  // masks of the request
  assign bit_mask = 64'd1 << stage_request.bit_index;
  assign page_ignore = BIT_W'(4'hF >> stage_request.gran);

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      page_mask[i] = ((BIT_W'(i) ^ stage_request.bit_index) & ~page_ignore) == '0;
    end
  end

  // read and test
  // Everything below settles in the cycle in which the read returns, so the request's masks and page
  // number are built from the read stage in parallel with the SRAM access.
  assign bypass = wb_valid && stage_same_set;
  assign old_line = bypass ? wb_line : line_fields_t'(sram_read_line[FIELDS_W-1:0]);

  assign tag_match = (old_line.tag == stage_request.tag);
  assign gran_match = (old_line.gran == stage_request.gran);
  assign epoch_match = (old_line.parity == epoch_local[0]);
  assign line_match = tag_match && gran_match && epoch_match;
  assign line_hit = stage_lookup && old_line.valid && line_match;
  assign bit_was_set = |(old_line.bitmap & bit_mask);
  assign page_was_clean = ~|(old_line.bitmap & page_mask);

  assign lookup_newly_dirty = stage_lookup && !(line_hit && bit_was_set);
  assign lookup_record = stage_lookup && old_line.valid && !line_match;
  assign sweep_record = stage_sweep && old_line.valid && !epoch_match;
  assign downgrade = stage_lookup && stage_request.protected_window && !(line_hit && !page_was_clean);

  // displaced line as a record
  assign old_record.kind = epoch_match ? LOG_EVICTION : LOG_HARVEST;
  assign old_record.parity = old_line.parity;
  assign old_record.gran = old_line.gran;
  assign old_record.tag = old_line.tag;
  assign old_record.set = stage_request.set;
  assign old_record.bitmap = old_line.bitmap;

  // 4 KB page of the request
  assign request_granule = {region_of(stage_request.tag, stage_request.set), stage_request.bit_index};
  assign request_page = PAGE_W'(({4'b0, request_granule} << stage_request.gran) >> 4);

  // write-back register
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end
    else begin
      wb_valid <= init_active || lookup_newly_dirty || sweep_record;
    end
  end

  // The new bitmap is merged one cycle late, from the old bitmap and the hit, to keep the 64-bit fanout
  // of the hit off the read path. Sweep and initialization leave an invalid, empty line.
  always_ff @(posedge bank_clk) begin
    wb_set <= init_active ? init_set : stage_request.set;
    wb_lookup <= stage_lookup;
    wb_hit <= line_hit;
    wb_parity <= epoch_local[0];
    wb_gran <= stage_request.gran;
    wb_tag <= stage_request.tag;
    wb_bit_index <= stage_request.bit_index;
    wb_old_bitmap <= old_line.bitmap;
  end

  assign wb_line.valid = wb_lookup;
  assign wb_line.parity = wb_parity;
  assign wb_line.gran = wb_gran;
  assign wb_line.tag = wb_tag;
  assign wb_line.bitmap = ({64{wb_hit}} & wb_old_bitmap) | (64'(wb_lookup) << wb_bit_index);

  // acknowledge and count
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      newly_dirty <= 1'b0;
    end
    else begin
      ack_valid <= stage_lookup;
      newly_dirty <= lookup_newly_dirty;
    end
  end

  always_ff @(posedge bank_clk) begin
    ack_port <= stage_request.port;
    ack_source_tag <= stage_request.source_tag;
    ack_protected <= stage_request.protected_window;
  end

  assign ack.port = ack_port;
  always_comb begin
    ack_status = '0;
    ack_status[ST_NEWLY_DIRTY] = newly_dirty;
    ack_status[ST_PROTECTED] = ack_protected;
  end

  assign ack.data = {ack_source_tag, ack_status};

  // lookup records
  always_ff @(posedge bank_clk) begin
    if (stage_lookup) begin
      lookup_record_entry[lookup_record_write_pointer] <= old_record;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      lookup_record_valid <= 2'b00;
      lookup_record_write_pointer <= 1'b0;
      lookup_record_read_pointer <= 1'b0;
    end
    else begin
      if (lookup_record) begin
        lookup_record_valid[lookup_record_write_pointer] <= 1'b1;
        lookup_record_write_pointer <= !lookup_record_write_pointer;
      end
      if (lookup_record_pop) begin
        lookup_record_valid[lookup_record_read_pointer] <= 1'b0;
        lookup_record_read_pointer <= !lookup_record_read_pointer;
      end
    end
  end

  assign old_lookup_record = (lookup_record_valid[0] && (lookup_record_entry[0].parity != epoch_local[0]))
                             || (lookup_record_valid[1] && (lookup_record_entry[1].parity != epoch_local[0]));

  // sweep record
  always_ff @(posedge bank_clk) begin
    if (stage_sweep) begin
      sweep_record_fields <= old_record;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      sweep_record_valid <= 1'b0;
    end
    else begin
      sweep_record_valid <= sweep_record || (sweep_record_valid && !sweep_record_pop);
    end
  end

  // record output
  // A waiting lookup record goes first, and rec_urgent asks the flush unit for an early grant, because a
  // full lookup record buffer stops the bank's lookups. After seven lookup records have left ahead of a
  // waiting sweep record, the sweep record takes the next grant, so writes slow the sweep but never stop
  // it. The flush unit takes whatever is on offer in the cycle of its grant, and rec_valid stays high
  // until a record is taken, so the choice may change from cycle to cycle.
  assign lookup_record_waiting = lookup_record_valid[lookup_record_read_pointer];
  assign rec_valid = lookup_record_waiting || sweep_record_valid;
  assign rec_urgent = lookup_record_waiting;
  assign sweep_turn = (lookup_records_ahead == LOOKUP_RECORDS_AHEAD);
  assign select_sweep = sweep_record_valid && (!lookup_record_waiting || sweep_turn);
  assign record_taken = rec_valid && rec_ready;
  assign lookup_record_pop = record_taken && !select_sweep;
  assign sweep_record_pop = record_taken && select_sweep;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      lookup_records_ahead <= '0;
    end
    else if (sweep_record_pop) begin
      lookup_records_ahead <= '0;
    end
    else if (lookup_record_pop && sweep_record_valid) begin
      lookup_records_ahead <= lookup_records_ahead + 3'd1;
    end
  end

  assign record_out = select_sweep ? sweep_record_fields : lookup_record_entry[lookup_record_read_pointer];
  assign epoch_before = epoch_local - EPOCH_W'(1);

  assign rec.zero = '0;
  assign rec.kind = record_out.kind;
  assign rec.epoch = (record_out.parity == epoch_local[0]) ? epoch_local : epoch_before;
  assign rec.gran = record_out.gran;
  assign rec.region = region_of(record_out.tag, record_out.set);
  assign rec.bitmap = record_out.bitmap;

  // downgrade buffer
  always_ff @(posedge bank_clk) begin
    if (stage_lookup && stage_request.protected_window) begin
      dg_entry[dg_write_pointer] <= request_page;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      dg_entry_valid <= 2'b00;
      dg_write_pointer <= 1'b0;
      dg_read_pointer <= 1'b0;
    end
    else begin
      if (downgrade) begin
        dg_entry_valid[dg_write_pointer] <= 1'b1;
        dg_write_pointer <= !dg_write_pointer;
      end
      if (dg_pop) begin
        dg_entry_valid[dg_read_pointer] <= 1'b0;
        dg_read_pointer <= !dg_read_pointer;
      end
    end
  end

  assign dg_valid = dg_entry_valid[dg_read_pointer];
  assign dg_page = dg_entry[dg_read_pointer];
  assign dg_pop = dg_valid && dg_ready;

  // initialization
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set <= '0;
      init_done <= 1'b0;
    end
    else begin
      if (init_active) begin
        init_set <= init_set + SET_W'(1);
        if (init_set == '1) begin
          init_active <= 1'b0;
        end
      end
      init_done <= !init_active;
    end
  end

  // epoch sweep
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_set <= '0;
      sweep_patience <= '0;
      sweep_busy <= 1'b0;
      epoch_local <= '0;
    end
    else begin
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end
      else if (issue_sweep && (sweep_set == '1)) begin
        sweep_active <= 1'b0;
      end
      if (issue_sweep) begin
        sweep_set <= sweep_set + SET_W'(1);
      end
      if (issue_sweep || sweep_start) begin
        sweep_patience <= '0;
      end
      else if (sweep_held_off) begin
        sweep_patience <= sweep_patience + 3'd1;
      end
      sweep_busy <= sweep_start || sweep_active || stage_sweep || sweep_record_valid || old_lookup_record;
      epoch_local <= epoch;
    end
  end

  // idle
  assign idle = fifo_empty
                && !stage_lookup
                && !stage_sweep
                && !wb_valid
                && !ack_valid
                && !rec_valid
                && !dg_valid
                && init_done
                && !sweep_busy
                && (landing_credits == LANDING_CREDITS);

endmodule
