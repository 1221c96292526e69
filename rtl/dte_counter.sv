// Newly-dirty counter of the epoch: one stage counts the banks' pulses of a cycle, the next adds them to the
// count, which saturates at 0xFFFFFFFF. At an epoch step the count is kept as the old epoch's final count and
// restarts at 0. The threshold event is raised once an epoch, at the first cycle in which the count reaches a
// non-zero threshold, and is held until the event unit takes it.
module dte_counter #(
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [NUM_BANKS-1:0] newly_dirty,
  input  logic sweep_start,
  input  logic [11:0] epoch,
  input  logic [dte_pkg::COUNT_W-1:0] threshold,

  output logic [dte_pkg::COUNT_W-1:0] count,
  output logic [dte_pkg::COUNT_W-1:0] final_count,

  // threshold event
  output logic threshold_valid,
  output logic threshold_load,
  output logic [43:0] threshold_event,
  input  logic threshold_ready
);

  logic [4:0] increment;
  logic [32:0] sum;
  logic [31:0] total;
  logic fired;

  // pulses of one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= 5'($countones(newly_dirty));
    end
  end

  assign sum = 33'(count) + 33'(increment);
  assign total = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      final_count <= '0;
    end else if (sweep_start) begin
      count <= '0;
      final_count <= total;
    end else begin
      count <= total;
    end
  end

  // threshold event
  logic fire;

  assign fire = !fired && threshold != 32'd0 && count >= threshold && !threshold_valid;
  assign threshold_load = fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fired <= 1'b0;
      threshold_valid <= 1'b0;
    end else begin
      if (fire) begin
        threshold_valid <= 1'b1;
      end else if (threshold_ready) begin
        threshold_valid <= 1'b0;
      end
      if (sweep_start) begin
        fired <= 1'b0;
      end else if (fire) begin
        fired <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      threshold_event <= {epoch, count};
    end
  end

endmodule
