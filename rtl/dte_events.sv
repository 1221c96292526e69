// Event unit: takes downgrade events from the banks, register-read and close events from the configuration
// unit and threshold events from the counter, and sends them out of the event port.
// A registered round-robin grant takes one event a cycle into the intake register, which writes the 32-entry
// event queue in one 32x46 regfile. Reads run one cycle ahead into a three-place output stage, and an event that
// finds the queue empty goes straight to the output stage.
module dte_events #(
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // banks
  input  logic [NUM_BANKS-1:0] dg_valid,
  input  logic [NUM_BANKS-1:0][39:0] dg_page,
  output logic [NUM_BANKS-1:0] dg_ready,

  // configuration unit and counter
  input  logic read_event_valid,
  input  logic [43:0] read_event,
  output logic read_event_ready,
  input  logic threshold_valid,
  input  logic [43:0] threshold_event,
  output logic threshold_ready,
  input  logic close_event_valid,
  input  logic [43:0] close_event,
  output logic close_event_ready,

  // event port
  output logic evt_valid,
  input  logic evt_ready,
  output logic [dte_pkg::EVT_W-1:0] evt_record,

  output logic idle
);

  import dte_pkg::*;

  localparam int DEPTH = 32;
  localparam int SOURCES = NUM_BANKS + 3;

  // first requesting source at or after the pointer
  function automatic logic [4:0] round_robin(input logic [SOURCES-1:0] request, input logic [4:0] pointer);
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] choice;
    masked = request & ~((SOURCES'(1) << pointer) - SOURCES'(1));
    choice = masked != '0 ? masked : request;
    for (int index = 0; index < SOURCES; index++) begin
      if (choice[index]) begin
        return 5'(index);
      end
    end
    return 5'd0;
  endfunction

  // sources: the banks, then register read, threshold and close
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0][45:0] source_event;
  logic [SOURCES-1:0] source_ready;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      source_valid[bank] = dg_valid[bank];
      source_event[bank] = {EVT_DOWNGRADE, 4'd0, dg_page[bank]};
    end
    source_valid[NUM_BANKS] = read_event_valid;
    source_event[NUM_BANKS] = {EVT_REG_READ, read_event};
    source_valid[NUM_BANKS + 1] = threshold_valid;
    source_event[NUM_BANKS + 1] = {EVT_THRESHOLD, threshold_event};
    source_valid[NUM_BANKS + 2] = close_event_valid;
    source_event[NUM_BANKS + 2] = {EVT_EPOCH_CLOSE, close_event};
  end

  assign dg_ready = source_ready[NUM_BANKS-1:0];
  assign read_event_ready = source_ready[NUM_BANKS];
  assign threshold_ready = source_ready[NUM_BANKS + 1];
  assign close_event_ready = source_ready[NUM_BANKS + 2];

  // gated clock of the intake, queue and read register
  logic queue_clk;
  logic queue_enable;

  dte_clock_gate u_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  logic intake_valid;
  logic [45:0] intake;
  logic [5:0] queue_count;
  logic [4:0] write_index;
  logic [4:0] read_index;
  logic in_flight;
  logic read_valid;
  logic [45:0] read_hold;
  logic skid_valid;
  logic [45:0] skid;
  logic [2:0] stage_count;
  logic stage_room;
  logic read_issue;
  logic bypass;
  logic queue_write;
  logic [45:0] queue_data;

  // grant, one source a cycle
  logic [SOURCES-1:0] grant_request;
  logic [4:0] grant_pointer;
  logic [4:0] grant_next;
  logic grant_room;
  logic transfer;
  logic [45:0] granted_event;

  assign grant_request = source_valid & ~source_ready;
  assign grant_next = round_robin(grant_request, grant_pointer);
  assign grant_room = 7'(queue_count) + 7'(intake_valid) + 7'(|source_ready) < 7'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_ready <= '0;
      grant_pointer <= '0;
    end else if (grant_room && grant_request != '0) begin
      source_ready <= SOURCES'(1) << grant_next;
      grant_pointer <= grant_next == 5'(SOURCES - 1) ? 5'd0 : grant_next + 5'd1;
    end else begin
      source_ready <= '0;
    end
  end

  assign transfer = |(source_valid & source_ready);

  always_comb begin
    granted_event = '0;
    for (int source = 0; source < SOURCES; source++) begin
      granted_event = granted_event | ({46{source_ready[source]}} & source_event[source]);
    end
  end

  // intake
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= transfer;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (transfer) begin
      intake <= granted_event;
    end
  end

  // event queue
  assign stage_count = 3'(evt_valid) + 3'(skid_valid) + 3'(read_valid) + 3'(in_flight);
  assign stage_room = stage_count <= 3'd2;
  assign read_issue = queue_count != 6'd0 && stage_room;
  assign bypass = intake_valid && queue_count == 6'd0 && !in_flight && stage_room;
  assign queue_write = intake_valid && !bypass;

  dte_evtq_sram u_evtq (
    .clk           (queue_clk),
    .write_enable  (queue_write),
    .write_address (write_index),
    .write_data    (intake),
    .read_enable   (read_issue),
    .read_address  (read_index),
    .read_data     (queue_data)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_index <= '0;
      read_index <= '0;
      in_flight <= 1'b0;
    end else begin
      queue_count <= queue_count + 6'(queue_write) - 6'(read_issue);
      if (queue_write) begin
        write_index <= write_index + 5'd1;
      end
      if (read_issue) begin
        read_index <= read_index + 5'd1;
      end
      in_flight <= read_issue;
    end
  end

  // output stage: read register, then the pair at the pins
  logic new_valid;
  logic [45:0] new_data;
  logic stage_in_valid;
  logic [45:0] stage_in;

  assign new_valid = in_flight || bypass;
  assign new_data = in_flight ? queue_data : intake;
  assign stage_in_valid = !skid_valid && (read_valid || new_valid);
  assign stage_in = read_valid ? read_hold : new_data;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!skid_valid) begin
      read_valid <= read_valid && new_valid;
    end else begin
      read_valid <= read_valid || new_valid;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (new_valid && (read_valid || skid_valid)) begin
      read_hold <= new_data;
    end
  end

  // evt_ready only steers these two registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!evt_valid || evt_ready) begin
      evt_valid <= skid_valid || stage_in_valid;
      skid_valid <= 1'b0;
    end else if (stage_in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!evt_valid || evt_ready) begin
      evt_record <= skid_valid ? skid : stage_in;
    end else if (stage_in_valid) begin
      skid <= stage_in;
    end
  end

  // The gate opens for a granted or taken event, a queued one and a read in flight or held. It is also open
  // in reset, so that the synchronous reset reaches the gated registers.
  assign queue_enable = !rst_n || |source_ready || intake_valid || queue_count != 6'd0 || in_flight || read_valid;

  // idle: nothing granted, queued, staged or offered
  assign idle = source_ready == '0
                && !intake_valid
                && queue_count == 6'd0
                && !in_flight
                && !read_valid
                && !evt_valid
                && !skid_valid;

endmodule
