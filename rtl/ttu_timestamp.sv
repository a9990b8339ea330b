// Global timestamp synchronizer, TIME request and local sclk time base.
module ttu_timestamp
  import ttu_pkg::*;
(
  input  logic              tclk,
  input  logic [TIME_W-1:0] ts_gray,

  input  logic              sclk,
  input  logic              sclk_rst_n,
  input  logic              time_en,
  input  logic [5:0]        time_sel,
  input  logic              start,
  input  logic [TIME_W-1:0] time_base_start,
  input  logic              time_taken,
  input  logic              time_popped,
  input  logic              clear,

  output logic [TIME_W-1:0] time_base,
  output logic [TIME_W-1:0] global_time,
  output logic              time_pending
);

  // TCLK CAPTURE
  logic [TIME_W-1:0] gray_capture;

  always_ff @(posedge tclk) begin
    gray_capture <= ts_gray;
  end

  // GRAY SYNCHRONIZERS
  // Each bit has its own synchronizer. Only one bit changes per tclk cycle,
  // so a sample taken during a change is either the old or the new value.
  logic [TIME_W-1:0] gray_sync;

  for (genvar b = 0; b < TIME_W; b++) begin : gray_bit
    ttu_sync u_sync (
      .clk   (sclk),
      .rst_n (sclk_rst_n),
      .d     (gray_capture[b]),
      .q     (gray_sync[b])
    );
  end

  // GRAY TO BINARY
  // Bit i is the XOR of Gray bits 47 down to i, built as a log-depth prefix
  // to keep the path to global_time at six XOR levels.
  localparam int LEVELS = 6;   // 2**LEVELS >= TIME_W

  logic [LEVELS:0][TIME_W-1:0] prefix;
  logic [TIME_W-1:0]           binary;

  assign prefix[0] = gray_sync;

  for (genvar level = 0; level < LEVELS; level++) begin : prefix_level
    for (genvar i = 0; i < TIME_W; i++) begin : prefix_bit
      if (i + (1 << level) < TIME_W) begin : combine
        assign prefix[level+1][i] = prefix[level][i] ^ prefix[level][i + (1 << level)];
      end else begin : pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  assign binary = prefix[LEVELS];

  // global_time needs no reset of its own. It follows the synchronizers,
  // which hold zero while sclk_rst_n is asserted.
  always_ff @(posedge sclk) begin
    global_time <= binary;
  end

  // TIME REQUEST
  // The selected bit is compared before and after the update with the same
  // select, so a change of TIME_SEL never looks like a toggle.
  logic sel_valid;
  logic bit_new;
  logic bit_old;
  logic time_request;
  logic time_outstanding;   // TIME written, not yet popped

  assign sel_valid = time_sel < 6'(TIME_W);
  assign bit_new   = sel_valid && binary[time_sel];
  assign bit_old   = sel_valid && global_time[time_sel];

  always_ff @(posedge sclk) begin
    if (!sclk_rst_n) begin
      time_request <= 1'b0;
    end else begin
      time_request <= time_en && (bit_new != bit_old);
    end
  end

  always_ff @(posedge sclk) begin
    if (!sclk_rst_n) begin
      time_pending     <= 1'b0;
      time_outstanding <= 1'b0;
    end else if (clear || start) begin
      time_pending     <= 1'b0;
      time_outstanding <= 1'b0;
    end else begin
      if (time_taken) begin
        time_pending <= 1'b0;
      end else if (time_request && !time_pending && !time_outstanding) begin
        time_pending <= 1'b1;
      end
      if (time_taken) begin
        time_outstanding <= 1'b1;
      end else if (time_popped) begin
        time_outstanding <= 1'b0;
      end
    end
  end

  // TIME BASE
  // The start value appears on time_base in the start cycle itself, so the
  // ANCHOR written in that cycle carries exactly TIMEBASE.
  logic [TIME_W-1:0] time_count;

  assign time_base = start ? time_base_start : time_count;

  always_ff @(posedge sclk) begin
    if (!sclk_rst_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_base + 1'b1;
    end
  end

endmodule
