// Shared types, field positions and address mapping of the DTE
package dte_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int PORT_W = 3;
  localparam int LINE_ADDR_W = 46;
  localparam int TAG_SRC_W = 12;
  localparam int GRAN_W = 3;
  localparam int REGION_W = 38;
  localparam int SET_W = 8;
  localparam int LINE_TAG_W = 30;
  localparam int BIT_W = 6;
  localparam int PAGE_W = 40;
  localparam int EPOCH_W = 12;
  localparam int COUNT_W = 32;
  localparam int ACK_W = 16;
  localparam int LOG_W = 128;
  localparam int EVT_W = 46;
  localparam int SCAN_CHAINS = 72;
  localparam int DEFAULT_NUM_BANKS = 12;

  // descriptor types
  localparam logic [1:0] DESC_WRITE = 2'd0;
  localparam logic [1:0] DESC_CFG_WRITE = 2'd1;
  localparam logic [1:0] DESC_CFG_READ = 2'd2;

  // acknowledge status bits
  localparam int ST_NEWLY_DIRTY = 0;
  localparam int ST_PROTECTED = 1;
  localparam int ST_ERROR = 2;

  // log record kinds
  localparam logic LOG_EVICTION = 1'b0;
  localparam logic LOG_HARVEST = 1'b1;

  // event kinds
  localparam logic [1:0] EVT_DOWNGRADE = 2'd0;
  localparam logic [1:0] EVT_REG_READ = 2'd1;
  localparam logic [1:0] EVT_THRESHOLD = 2'd2;
  localparam logic [1:0] EVT_EPOCH_CLOSE = 2'd3;

  // register numbers
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_GRANULARITY = 8'h01;
  localparam logic [7:0] REG_EPOCH_CLOSE = 8'h02;
  localparam logic [7:0] REG_EPOCH = 8'h03;
  localparam logic [7:0] REG_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_COUNT = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [7:0] REG_WINDOW_ENABLE = 8'h07;
  localparam logic [7:0] REG_WINDOW_BASE = 8'h08;

  // Decoded lookup, from ingress through the request crossbar to a bank
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [TAG_SRC_W-1:0] source_tag;
    logic [GRAN_W-1:0] gran;
    logic protected_window;
    logic [LINE_TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
    logic [BIT_W-1:0] bit_index;
  } lookup_t;

  // Acknowledge on its way back, from a bank to its landing FIFO and on to a port
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [ACK_W-1:0] data;
  } bank_ack_t;

  // Bank line as stored in the 128-bit SRAM word
  typedef struct packed {
    logic [LOG_W-LINE_TAG_W-GRAN_W-2-64-1:0] spare;
    logic valid;
    logic parity;
    logic [GRAN_W-1:0] gran;
    logic [LINE_TAG_W-1:0] tag;
    logic [63:0] bitmap;
  } line_t;

  // Log record
  typedef struct packed {
    logic [9:0] zero;
    logic kind;
    logic [EPOCH_W-1:0] epoch;
    logic [GRAN_W-1:0] gran;
    logic [REGION_W-1:0] region;
    logic [63:0] bitmap;
  } log_record_t;

  // Power-of-two factor of the bank count, as a shift
  function automatic int bank_shift(input int num_banks);
    int shift;
    shift = 0;
    while ((num_banks % (2 << shift)) == 0) shift++;
    return shift;
  endfunction

endpackage
