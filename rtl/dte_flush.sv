// Flush unit: takes eviction and harvest records from the banks and sends them out of the log port.
// A registered round-robin grant (rec_ready) takes one record a cycle into the intake register, which writes the
// 64-entry log queue held in two 64x64 regfiles. Reads run one cycle ahead into a three-place output stage, and
// a record that finds the queue empty goes straight to the output stage. After an epoch close the unit waits
// for every bank sweep to end, marks the newest record taken so far, and reports once the log port has sent it.
module dte_flush #(
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // banks
  input  logic [NUM_BANKS-1:0] rec_valid,
  input  logic [NUM_BANKS-1:0] rec_urgent,
  input  dte_pkg::log_record_t [NUM_BANKS-1:0] rec,
  output logic [NUM_BANKS-1:0] rec_ready,

  // epoch close
  input  logic sweep_start,
  input  logic [NUM_BANKS-1:0] sweep_busy,
  output logic old_records_sent,

  // log port
  output logic log_valid,
  input  logic log_ready,
  output logic [127:0] log_record,

  output logic idle
);

  import dte_pkg::*;

  localparam int DEPTH = 64;
  localparam logic [2:0] URGENT_RUN = 3'd7;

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
  logic [127:0] intake;
  logic [6:0] queue_count;
  logic [5:0] write_index;
  logic [5:0] read_index;
  logic in_flight;
  logic read_valid;
  logic [127:0] read_hold;
  logic skid_valid;
  logic [127:0] skid;
  logic [2:0] stage_count;
  logic stage_room;
  logic read_issue;
  logic bypass;
  logic queue_write;
  logic [127:0] queue_data;

  // grant, one bank a cycle
  // Banks with a lookup record waiting (rec_urgent) are granted first, in their own round-robin turn. After
  // seven urgent grants in a row while another bank waited, that bank gets the next grant, so no sweep waits
  // for ever.
  logic [NUM_BANKS-1:0] grant_request;
  logic [NUM_BANKS-1:0] urgent_request;
  logic [NUM_BANKS-1:0] other_request;
  logic [3:0] urgent_pointer;
  logic [3:0] other_pointer;
  logic [3:0] urgent_next;
  logic [3:0] other_next;
  logic [3:0] grant_next;
  logic take_urgent;
  logic [2:0] urgent_run;
  logic grant_room;
  logic transfer;
  logic [127:0] granted_record;

  assign grant_request = rec_valid & ~rec_ready;
  assign urgent_request = grant_request & rec_urgent;
  assign other_request = grant_request & ~rec_urgent;
  assign urgent_next = round_robin(urgent_request, urgent_pointer);
  assign other_next = round_robin(other_request, other_pointer);
  assign take_urgent = urgent_request != '0 && (other_request == '0 || urgent_run != URGENT_RUN);
  assign grant_next = take_urgent ? urgent_next : other_next;
  assign grant_room = 8'(queue_count) + 8'(intake_valid) + 8'(|rec_ready) < 8'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= '0;
      urgent_pointer <= '0;
      other_pointer <= '0;
      urgent_run <= '0;
    end else if (grant_room && grant_request != '0) begin
      rec_ready <= NUM_BANKS'(1) << grant_next;
      if (take_urgent && other_request != '0) begin
        urgent_run <= urgent_run + 3'd1;
      end else begin
        urgent_run <= '0;
      end
      if (take_urgent) begin
        urgent_pointer <= urgent_next == 4'(NUM_BANKS - 1) ? 4'd0 : urgent_next + 4'd1;
      end else begin
        other_pointer <= other_next == 4'(NUM_BANKS - 1) ? 4'd0 : other_next + 4'd1;
      end
    end else begin
      rec_ready <= '0;
    end
  end

  assign transfer = |(rec_valid & rec_ready);

  always_comb begin
    granted_record = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      granted_record = granted_record | ({128{rec_ready[bank]}} & rec[bank]);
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
      intake <= granted_record;
    end
  end

  // log queue
  assign stage_count = 3'(log_valid) + 3'(skid_valid) + 3'(read_valid) + 3'(in_flight);
  assign stage_room = stage_count <= 3'd2;
  assign read_issue = queue_count != 7'd0 && stage_room;
  assign bypass = intake_valid && queue_count == 7'd0 && !in_flight && stage_room;
  assign queue_write = intake_valid && !bypass;

  dte_logq_sram u_logq (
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
      queue_count <= queue_count + 7'(queue_write) - 7'(read_issue);
      if (queue_write) begin
        write_index <= write_index + 6'd1;
      end
      if (read_issue) begin
        read_index <= read_index + 6'd1;
      end
      in_flight <= read_issue;
    end
  end

  // output stage: read register, then the pair at the pins
  logic new_valid;
  logic [127:0] new_data;
  logic stage_in_valid;
  logic [127:0] stage_in;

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

  // log_ready only steers these two registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!log_valid || log_ready) begin
      log_valid <= skid_valid || stage_in_valid;
      skid_valid <= 1'b0;
    end else if (stage_in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!log_valid || log_ready) begin
      log_record <= skid_valid ? skid : stage_in;
    end else if (stage_in_valid) begin
      skid <= stage_in;
    end
  end

  // The gate opens for a granted or taken record, a queued one and a read in flight or held. It is also open
  // in reset, so that the synchronous reset reaches the gated registers.
  assign queue_enable = !rst_n || |rec_ready || intake_valid || queue_count != 7'd0 || in_flight || read_valid;

  // epoch close: the newest record taken once every sweep has ended bounds the old epoch's records
  typedef enum logic [1:0] {
    CLOSE_IDLE,
    CLOSE_WAIT,
    CLOSE_SWEEP,
    CLOSE_SEND
  } close_t;

  close_t close_state;
  logic [1:0] close_wait;
  logic busy_any;
  logic sent;
  logic [6:0] taken_sequence;
  logic [6:0] sent_sequence;
  logic [6:0] mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_any <= 1'b0;
      sent <= 1'b0;
      taken_sequence <= '0;
      sent_sequence <= '0;
    end else begin
      busy_any <= |sweep_busy;
      sent <= log_valid && log_ready;
      taken_sequence <= taken_sequence + 7'(transfer);
      sent_sequence <= sent_sequence + 7'(sent);
    end
  end

  // The bank raises sweep_busy one edge after sweep_start, and busy_any adds another, so the check waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_state <= CLOSE_IDLE;
      close_wait <= '0;
      old_records_sent <= 1'b0;
    end else begin
      old_records_sent <= 1'b0;
      case (close_state)
        CLOSE_IDLE: begin
          if (sweep_start) begin
            close_state <= CLOSE_WAIT;
            close_wait <= 2'd2;
          end
        end
        CLOSE_WAIT: begin
          close_wait <= close_wait - 2'd1;
          if (close_wait == 2'd0) begin
            close_state <= CLOSE_SWEEP;
          end
        end
        CLOSE_SWEEP: begin
          if (!busy_any) begin
            close_state <= CLOSE_SEND;
            mark <= taken_sequence;
          end
        end
        default: begin
          if (sent_sequence == mark) begin
            close_state <= CLOSE_IDLE;
            old_records_sent <= 1'b1;
          end
        end
      endcase
    end
  end

  // idle: nothing granted, queued, staged or offered, and no close under way
  assign idle = rec_ready == '0
                && !intake_valid
                && queue_count == 7'd0
                && !in_flight
                && !read_valid
                && !log_valid
                && !skid_valid
                && !sent
                && !busy_any
                && close_state == CLOSE_IDLE
                && !old_records_sent;

endmodule
