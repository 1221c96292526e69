// Configuration unit: the registers, configuration packets from mesh port 0, and the epoch close.
// Packets are carried out one at a time. A write updates its register and is acknowledged at once; a read is
// acknowledged once its register-read event has been taken by the event unit. An accepted close holds every
// req_ready low until every port reports no write without a landed acknowledge, then steps the epoch, starts
// the bank sweeps and releases the ports. Its close event is sent once the flush unit reports the old epoch's
// records sent and no threshold event waits. A write of the control or granularity register goes through the
// same drain and changes the register at its end, so that no write is decoded under another arming or
// granularity than the one it was accepted under.
module dte_config #(
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst_n,

  // configuration packets from mesh port 0
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [7:0] cfg_register,
  input  logic [31:0] cfg_data,
  input  logic [11:0] cfg_source_tag,
  output logic cfg_ack_valid,
  output logic [14:0] cfg_ack_data,

  // ingress ports
  output logic accept_enable,
  output logic settings_write,
  output logic armed,
  output logic [2:0] granularity,
  output logic [3:0] window_enable,
  output logic [3:0][39:0] window_base,
  output logic [3:0][39:0] window_limit,
  input  logic [7:0] port_quiet,

  // banks
  output logic [11:0] epoch,
  output logic sweep_start,
  output logic sweep_load,
  output logic read_load,
  output logic closing,
  input  logic [NUM_BANKS-1:0] init_done,
  input  logic [NUM_BANKS-1:0] sweep_busy,

  // counter
  output logic [31:0] threshold,
  input  logic [31:0] count,
  input  logic [31:0] final_count,
  input  logic threshold_waiting,

  // flush unit
  input  logic old_records_sent,

  // event unit
  output logic read_event_valid,
  output logic [43:0] read_event,
  input  logic read_event_ready,
  output logic close_event_valid,
  output logic [43:0] close_event,
  input  logic close_event_ready
);

  import dte_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN
  } state_t;

  state_t state;
  logic [1:0] drain_wait;
  logic init_all;
  logic sweep_any;
  logic close_pending;
  logic drain_close;
  logic records_sent;
  logic [11:0] closed_epoch;

  // bank status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_all <= 1'b0;
      sweep_any <= 1'b0;
    end else begin
      init_all <= &init_done;
      sweep_any <= |sweep_busy;
    end
  end

  // packet decode
  logic [3:0] window_field;
  logic register_exists;
  logic read_only;
  logic write_refused;
  logic read_refused;
  logic close_request;
  logic drained_request;
  logic accept_write;
  logic drain_begin;
  logic register_write;
  logic [31:0] read_value;
  logic step;

  assign window_field = cfg_register[3:0] - 4'h8;
  assign register_exists = cfg_register <= 8'h17;
  assign read_only = cfg_register == REG_EPOCH || cfg_register == REG_COUNT || cfg_register == REG_STATUS;
  assign close_request = cfg_register == REG_EPOCH_CLOSE;
  assign drained_request = close_request || cfg_register == REG_CTRL || cfg_register == REG_GRANULARITY;

  always_comb begin
    write_refused = !register_exists || read_only;
    if (cfg_register == REG_GRANULARITY && (armed || cfg_data[2:0] > 3'd4)) begin
      write_refused = 1'b1;
    end
    if (close_request && (close_pending || sweep_any || !init_all)) begin
      write_refused = 1'b1;
    end
  end

  assign read_refused = !register_exists;
  assign accept_write = state == IDLE && cfg_valid && cfg_write && !write_refused;
  assign drain_begin = accept_write && drained_request;

  always_comb begin
    read_value = '0;
    case (cfg_register)
      REG_CTRL: read_value[0] = armed;
      REG_GRANULARITY: read_value[2:0] = granularity;
      REG_EPOCH: read_value[11:0] = epoch;
      REG_THRESHOLD: read_value = threshold;
      REG_COUNT: read_value = count;
      REG_STATUS: read_value[3:0] = {armed, close_pending, sweep_any, init_all};
      REG_WINDOW_ENABLE: read_value[3:0] = window_enable;
      default: begin
        if (cfg_register >= REG_WINDOW_BASE) begin
          case (window_field[1:0])
            2'd0: read_value = window_base[window_field[3:2]][31:0];
            2'd1: read_value[7:0] = window_base[window_field[3:2]][39:32];
            2'd2: read_value = window_limit[window_field[3:2]][31:0];
            default: read_value[7:0] = window_limit[window_field[3:2]][39:32];
          endcase
        end
      end
    endcase
  end

  // packet sequence
  assign step = state == DRAIN && drain_wait == 2'd0 && &port_quiet;

  // loads of sweep_start and read_event_valid at the next edge, and a close not yet reported
  assign sweep_load = step && drain_close;
  assign read_load = state == IDLE && cfg_valid && !cfg_write && !read_refused;
  assign closing = close_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_wait <= '0;
      cfg_ack_valid <= 1'b0;
      read_event_valid <= 1'b0;
      accept_enable <= 1'b0;
    end else begin
      cfg_ack_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (drain_begin) begin
            state <= DRAIN;
            drain_wait <= 2'd2;
          end else if (cfg_valid && !cfg_write && !read_refused) begin
            state <= READ;
            read_event_valid <= 1'b1;
          end else if (cfg_valid) begin
            cfg_ack_valid <= 1'b1;
          end
        end
        READ: begin
          if (read_event_ready) begin
            state <= IDLE;
            read_event_valid <= 1'b0;
            cfg_ack_valid <= 1'b1;
          end
        end
        default: begin
          if (drain_wait != 2'd0) begin
            drain_wait <= drain_wait - 2'd1;
          end
          if (step) begin
            state <= IDLE;
            cfg_ack_valid <= 1'b1;
          end
        end
      endcase

      // The ports see accept_enable one edge late, so a descriptor can still be accepted at the edge after the
      // drain begins. The two-cycle wait above lets port_quiet take it in before the epoch steps.
      accept_enable <= init_all && !drain_begin && !(state == DRAIN && !step);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && cfg_valid) begin
      cfg_ack_data <= {cfg_source_tag, (cfg_write ? write_refused : read_refused) ? 3'(1 << ST_ERROR) : 3'b000};
    end
    if (state == IDLE && cfg_valid && !cfg_write) begin
      read_event <= {cfg_source_tag, read_value};
    end
  end

  always_ff @(posedge clk) begin
    if (drain_begin) begin
      drain_close <= close_request;
    end
  end

  // registers
  // A drained write takes effect at the end of its drain. The packet's register and data stay in the
  // port's configuration registers until its acknowledge.
  assign register_write = (accept_write && !drained_request) || (step && !drain_close);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      granularity <= '0;
      threshold <= '0;
      window_enable <= '0;
      window_base <= '0;
      window_limit <= '0;
    end else if (register_write) begin
      case (cfg_register)
        REG_CTRL: armed <= cfg_data[0];
        REG_GRANULARITY: granularity <= cfg_data[2:0];
        REG_THRESHOLD: threshold <= cfg_data;
        REG_WINDOW_ENABLE: window_enable <= cfg_data[3:0];
        default: begin
          if (cfg_register >= REG_WINDOW_BASE) begin
            case (window_field[1:0])
              2'd0: window_base[window_field[3:2]][31:0] <= cfg_data;
              2'd1: window_base[window_field[3:2]][39:32] <= cfg_data[7:0];
              2'd2: window_limit[window_field[3:2]][31:0] <= cfg_data;
              default: window_limit[window_field[3:2]][39:32] <= cfg_data[7:0];
            endcase
          end
        end
      endcase
    end
  end

  // settings copies at the edges load one cycle after a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_write <= 1'b0;
    end else begin
      settings_write <= register_write;
    end
  end

  // epoch step and close event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
      sweep_start <= 1'b0;
      close_pending <= 1'b0;
      records_sent <= 1'b0;
      close_event_valid <= 1'b0;
    end else begin
      sweep_start <= step && drain_close;
      if (step && drain_close) begin
        epoch <= epoch + 12'd1;
        close_pending <= 1'b1;
      end
      if (old_records_sent) begin
        records_sent <= 1'b1;
      end
      if (close_event_valid && close_event_ready) begin
        close_event_valid <= 1'b0;
        close_pending <= 1'b0;
        records_sent <= 1'b0;
      end else if (close_pending && records_sent && !threshold_waiting && !close_event_valid) begin
        close_event_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && drain_close) begin
      closed_epoch <= epoch;
    end
  end

  assign close_event = {closed_epoch, final_count};

endmodule
