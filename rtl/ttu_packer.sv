// Byte packer from the merge slots into the 128-bit staging register.
module ttu_packer
  import ttu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               slot0_valid,
  input  logic [TOKEN_W-1:0] slot0_token,
  input  logic [LEN_W-1:0]   slot0_len,
  input  logic               slot1_valid,
  input  logic [TOKEN_W-1:0] slot1_token,
  input  logic [LEN_W-1:0]   slot1_len,
  input  logic               flush,
  output logic               word_valid,
  output logic [WORD_W-1:0]  word_data,
  output logic               flush_done,
  output logic               empty
);

  localparam int WORD_BYTES = WORD_W / 8;

  function automatic logic [TOKEN_W-1:0] token_mask(input logic [3:0] bytes);
    logic [TOKEN_W-1:0] mask;
    for (int k = 0; k < TOKEN_W / 8; k++) begin
      mask[8*k +: 8] = (k < bytes) ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

  function automatic logic [WORD_W-1:0] word_mask(input logic [3:0] bytes);
    logic [WORD_W-1:0] mask;
    for (int k = 0; k < WORD_BYTES; k++) begin
      mask[8*k +: 8] = (k < bytes) ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

  // P1 JOIN
  logic [3:0]        first_bytes;
  logic [3:0]        second_bytes;
  logic [4:0]        join_count;
  logic [WORD_W-1:0] join_first;
  logic [WORD_W-1:0] join_second;
  logic [WORD_W-1:0] join_field;

  always_comb begin
    first_bytes  = {1'b0, slot0_len} + 4'd1;
    second_bytes = {1'b0, slot1_len} + 4'd1;
    join_first   = {{(WORD_W - TOKEN_W){1'b0}}, slot0_token & token_mask(first_bytes)};
    join_second  = {{(WORD_W - TOKEN_W){1'b0}}, slot1_token & token_mask(second_bytes)};
    if (!slot1_valid) begin
      join_second = '0;
    end
    join_field = join_first | (join_second << (8 * first_bytes));
    join_count = '0;
    if (slot0_valid) begin
      join_count = {1'b0, first_bytes};
      if (slot1_valid) begin
        join_count = {1'b0, first_bytes} + {1'b0, second_bytes};
      end
    end
  end

  logic              p1_valid;
  logic [4:0]        p1_count;   // 0 to 16 bytes
  logic [WORD_W-1:0] p1_field;
  logic              p1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      p1_valid <= 1'b0;
      p1_count <= '0;
    end else begin
      p1_valid <= slot0_valid;
      p1_count <= join_count;
    end
  end

  ttu_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (slot0_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_field <= join_field;
  end

  // P2 ALIGN
  // Residue bytes at and above the fill level are masked here rather than
  // cleared, so the residue register needs neither a reset nor a clear.
  logic [3:0]          fill_level;
  logic [WORD_W-1:0]   residue;
  logic [WORD_W-1:0]   residue_kept;
  logic [2*WORD_W-1:0] merged;
  logic [4:0]          total;
  logic                full_word;
  logic                flush_pending;
  logic                flush_go;
  logic                flush_word;
  logic                stage_load;
  logic [WORD_W-1:0]   stage_next;

  always_comb begin
    residue_kept = residue & word_mask(fill_level);
    merged       = {{WORD_W{1'b0}}, residue_kept} | ({{WORD_W{1'b0}}, p1_field} << (8 * fill_level));
    total        = {1'b0, fill_level} + p1_count;
    full_word    = p1_valid && total[4];
    flush_go     = (flush || flush_pending) && !p1_valid;
    flush_word   = flush_go && (fill_level != 4'd0);
    stage_load   = full_word || flush_word;
    stage_next   = full_word ? merged[WORD_W-1:0] : residue_kept;
  end

  logic residue_clk;

  ttu_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= full_word ? merged[2*WORD_W-1:WORD_W] : merged[WORD_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill_level    <= '0;
      flush_pending <= 1'b0;
      flush_done    <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      if (p1_valid) begin
        fill_level <= total[3:0];
      end else if (flush_go) begin
        fill_level <= '0;
      end
      flush_pending <= (flush || flush_pending) && p1_valid;
      flush_done    <= flush_go;
      word_valid    <= stage_load;
    end
  end

  // STAGING REGISTER
  logic stage_clk;

  ttu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    word_data <= stage_next;
  end

  assign empty = !p1_valid;

  // ASSERTIONS
  slot_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clear)
    slot1_valid |-> slot0_valid)
    else $error("slot 1 valid without slot 0");

  // Slot bytes reach the staging register or the residue exactly two cycles later.
  slot_to_staging: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clear)
    $past(slot0_valid, 2) && $past(rst_n, 2) && !$past(clear, 2) && $past(rst_n) && !$past(clear)
      |-> ({word_valid, fill_level} == $past({1'b0, fill_level}) + $past(join_count, 2)))
    else $error("slot bytes missed the staging register");

endmodule
