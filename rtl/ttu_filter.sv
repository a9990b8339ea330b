// Event port register and wave and event masks of one SIMD.
module ttu_filter
  import ttu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               simd_valid,
  input  logic [EVENT_W-1:0] simd_event,
  input  logic               run,
  input  logic [31:0]        wave_mask,
  input  logic [11:0]        event_mask,
  output logic               kept_valid,
  output logic [EVENT_W-1:0] kept_event
);

  // PORT REGISTER
  logic               port_valid;
  logic [EVENT_W-1:0] port_event;
  logic               port_clk;

  ttu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (simd_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= simd_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_event <= simd_event;
  end

  // MASK DECISION
  logic [1:0]  event_type;
  logic [4:0]  wave_slot;
  logic [3:0]  mask_index;  // {type, class[3:2]}
  logic [15:0] mask_table;
  logic        keep;

  assign event_type = port_event[1:0];
  assign wave_slot  = port_event[6:2];
  assign mask_index = {event_type, port_event[10:9]};

  // Type 3 indexes the four zero bits on top, which backs up the explicit type check.
  assign mask_table = {4'b0000, event_mask};

  assign keep = port_valid & run & (event_type != 2'd3) & wave_mask[wave_slot] & mask_table[mask_index];

  // KEPT REGISTER
  logic kept_clk;

  ttu_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
    end else begin
      kept_valid <= keep;
    end
  end

  always_ff @(posedge kept_clk) begin
    kept_event <= port_event;
  end

endmodule
