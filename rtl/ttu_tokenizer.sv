// Keep-or-drop decision and token encoder of one SIMD.
module ttu_tokenizer
  import ttu_pkg::*;
#(
  parameter int SIMD = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               run,
  input  logic               start,
  input  logic               stopping,
  input  logic               kept_valid,
  input  logic [EVENT_W-1:0] kept_event,
  input  logic [TIME_W-1:0]  time_base,
  input  logic               time_pending,
  input  logic [TIME_W-1:0]  time_value,
  input  logic               time_blocked_in,
  output logic               time_blocked_out,
  output logic               time_taken,
  output logic               tok_valid,
  output logic [TOKEN_W-1:0] tok_token,
  output logic [LEN_W-1:0]   tok_len,
  output logic [TIME_W-1:0]  tok_time,
  output logic               tok_idle,
  output logic               tok_replace,
  input  logic               credit_return,
  output logic [31:0]        loss_total,
  output logic               idle
);

  localparam int CREDIT_W = $clog2(WINDOW_DEPTH + 1);
  localparam int SINCE_W  = 12;
  localparam int DELTA_W  = 11;

  localparam logic [CREDIT_W-1:0] CREDIT_FULL  = CREDIT_W'(WINDOW_DEPTH);
  localparam logic [CREDIT_W-1:0] CREDIT_HALF  = CREDIT_W'(WINDOW_DEPTH / 2);
  localparam logic [SINCE_W-1:0]  SINCE_MAX    = '1;
  localparam logic [SINCE_W-1:0]  SINCE_DELTA  = SINCE_W'(DELTA_LONG_MAX);
  localparam logic [SINCE_W-1:0]  SINCE_ANCHOR = SINCE_W'(ANCHOR_AT);
  localparam logic [1:0]          SIMD_ID      = 2'(SIMD);

  typedef enum logic [1:0] {
    KIND_EVENT,
    KIND_ANCHOR,
    KIND_LOSS,
    KIND_TIME
  } kind_t;

  // SOURCE STATE
  logic [CREDIT_W-1:0] credit;        // free window entries less tokens in flight
  logic                in_loss;
  logic [7:0]          loss_count;
  logic [TIME_W-1:0]   loss_time;     // time of the last lost event
  logic                long_next;
  logic [SINCE_W-1:0]  since;         // cycles since the chain reference
  logic [EVENT_W-1:0]  prev_event;    // last event written as a token

  // T1 DECISION
  logic has_credit;
  logic loss_ready;
  logic delta_fits;
  logic arrival;
  logic send_loss;
  logic send_event;
  logic lose_event;
  logic send_anchor;
  logic time_free;
  logic send_time;
  logic send_any;

  assign has_credit = (credit != '0);
  assign delta_fits = (since <= SINCE_DELTA);
  assign arrival    = kept_valid & !start & !clear;

  // A stopping trace lowers the drain mark to one entry so that the LOSS is not held back.
  assign loss_ready = stopping ? has_credit : (credit >= CREDIT_HALF);

  assign send_loss   = in_loss & loss_ready & !start & !clear;
  assign send_event  = arrival & !in_loss & has_credit & delta_fits;
  assign lose_event  = arrival & !send_event;
  assign send_anchor = run & !start & !clear & !in_loss & !send_event & has_credit & (since >= SINCE_ANCHOR);

  assign time_free = run & !start & !clear & !in_loss & !send_event & !send_anchor & has_credit & delta_fits;
  assign send_time = time_free & time_pending & !time_blocked_in;

  assign time_blocked_out = time_blocked_in | time_free;
  assign time_taken       = send_time;

  assign send_any = send_loss | send_event | send_anchor | send_time;

  // LOSS COUNT
  logic [7:0]        counted_loss;
  logic [7:0]        out_loss_count;
  logic [TIME_W-1:0] out_loss_time;

  always_comb begin
    if (!in_loss) begin
      counted_loss = 8'd1;
    end else if (loss_count == 8'hFF) begin
      counted_loss = 8'hFF;
    end else begin
      counted_loss = loss_count + 8'd1;
    end
  end

  // An event that meets the LOSS in its own cycle is folded into it.
  assign out_loss_count = lose_event ? counted_loss : loss_count;
  assign out_loss_time  = lose_event ? time_base : loss_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_loss    <= 1'b0;
      loss_count <= '0;
    end else if (clear || start) begin
      in_loss    <= 1'b0;
      loss_count <= '0;
    end else if (send_loss) begin
      in_loss    <= 1'b0;
      loss_count <= '0;
    end else if (lose_event) begin
      in_loss    <= 1'b1;
      loss_count <= counted_loss;
    end
  end

  always_ff @(posedge clk) begin
    if (lose_event) begin
      loss_time <= time_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_total <= '0;
    end else if (start) begin
      loss_total <= '0;
    end else if (lose_event && (loss_total != '1)) begin
      loss_total <= loss_total + 32'd1;
    end
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_FULL;
    end else if (clear) begin
      credit <= CREDIT_FULL;
    end else if (start) begin
      credit <= CREDIT_FULL - CREDIT_W'(1);
    end else begin
      credit <= credit - CREDIT_W'(send_any) + CREDIT_W'(credit_return);
    end
  end

  // CHAIN REFERENCE
  // Every lost event also moves the reference, because the LOSS that follows carries the time
  // of the last lost event and the next delta is taken from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since     <= SINCE_W'(1);
      long_next <= 1'b1;
    end else if (clear || start) begin
      since     <= SINCE_W'(1);
      long_next <= 1'b1;
    end else begin
      if (send_event || send_anchor || send_time || lose_event) begin
        since <= SINCE_W'(1);
      end else if (since != SINCE_MAX) begin
        since <= since + SINCE_W'(1);
      end
      if (send_loss) begin
        long_next <= 1'b1;
      end else if (send_event) begin
        long_next <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_event) begin
      prev_event <= kept_event;
    end
  end

  // EVENT COMPARE
  logic [31:0] offset_step;
  logic        low_equal;
  logic        offset_equal;
  logic        offset_high24;
  logic        offset_high16;
  logic        step_fits;

  assign offset_step   = kept_event[47:16] - prev_event[47:16];
  assign low_equal     = (kept_event[15:0] == prev_event[15:0]);
  assign offset_equal  = (kept_event[23:16] == prev_event[23:16]) & offset_high24;
  assign offset_high24 = (kept_event[31:24] == prev_event[31:24]) & offset_high16;
  assign offset_high16 = (kept_event[47:32] == prev_event[47:32]);
  assign step_fits     = (offset_step[31:4] == '0);

  // T2 REGISTERS
  kind_t                t2_kind;
  logic                 t2_valid;
  logic                 t2_replace;
  logic [TIME_W-1:0]    t2_time;
  logic [EVENT_W-1:0]   t2_payload;   // event, LOSS time, anchor time or global time
  logic [7:0]           t2_count;
  logic [DELTA_W-1:0]   t2_delta;
  logic                 t2_long;
  logic                 t2_low_equal;
  logic                 t2_offset_equal;
  logic                 t2_offset_high24;
  logic                 t2_offset_high16;
  logic                 t2_step_fits;
  logic [3:0]           t2_step;

  kind_t              t1_kind;
  logic [EVENT_W-1:0] t1_payload;

  always_comb begin
    if (start || send_anchor) begin
      t1_kind    = KIND_ANCHOR;
      t1_payload = time_base;
    end else if (send_loss) begin
      t1_kind    = KIND_LOSS;
      t1_payload = out_loss_time;
    end else if (send_time) begin
      t1_kind    = KIND_TIME;
      t1_payload = time_value;
    end else begin
      t1_kind    = KIND_EVENT;
      t1_payload = kept_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else if (clear) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= send_any || start;
    end
  end

  always_ff @(posedge clk) begin
    if (send_any || start) begin
      t2_kind          <= t1_kind;
      t2_replace       <= send_anchor;
      t2_time          <= time_base;
      t2_payload       <= t1_payload;
      t2_count         <= out_loss_count;
      t2_delta         <= since[DELTA_W-1:0];
      t2_long          <= long_next;
      t2_low_equal     <= low_equal;
      t2_offset_equal  <= offset_equal;
      t2_offset_high24 <= offset_high24;
      t2_offset_high16 <= offset_high16;
      t2_step_fits     <= step_fits;
      t2_step          <= offset_step[3:0];
    end
  end

  // FORM CHOICE
  logic       delta_short;
  logic       delta_step;
  logic [2:0] event_form;

  assign delta_short = (t2_delta[10:3] == '0);
  assign delta_step  = (t2_delta[10:7] == '0);

  always_comb begin
    if (t2_long) begin
      event_form = FORM_LONG;
    end else if (delta_short && t2_low_equal && t2_offset_equal) begin
      event_form = FORM_REPEAT;
    end else if (delta_step && t2_low_equal && t2_step_fits) begin
      event_form = FORM_STEP;
    end else if (delta_short && t2_offset_equal) begin
      event_form = FORM_MED3;
    end else if (delta_short && t2_offset_high24) begin
      event_form = FORM_MED4;
    end else if (delta_short && t2_offset_high16) begin
      event_form = FORM_MED5;
    end else begin
      event_form = FORM_LONG;
    end
  end

  // TOKEN LAYOUT
  logic [2:0]         form;
  logic [2:0]         low;
  logic [TOKEN_W-1:0] token;
  logic [LEN_W-1:0]   len;

  always_comb begin
    token = '0;
    form  = FORM_SYS;
    low   = t2_delta[2:0];
    len   = LEN_W'(7);
    unique case (t2_kind)
      KIND_ANCHOR: begin
        low          = SYS_ANCHOR;
        token[63:16] = t2_payload;
      end
      KIND_LOSS: begin
        low          = SYS_LOSS;
        token[15:8]  = t2_count;
        token[63:16] = t2_payload;
      end
      KIND_TIME: begin
        form         = FORM_TIME;
        token[15:8]  = t2_delta[10:3];
        token[63:16] = t2_payload;
      end
      default: begin
        form = event_form;
        unique case (event_form)
          FORM_REPEAT: begin
            len = LEN_W'(0);
          end
          FORM_STEP: begin
            len         = LEN_W'(1);
            token[15:8] = {t2_step, t2_delta[6:3]};
          end
          FORM_MED3: begin
            len         = LEN_W'(2);
            token[23:8] = t2_payload[15:0];
          end
          FORM_MED4: begin
            len         = LEN_W'(3);
            token[31:8] = t2_payload[23:0];
          end
          FORM_MED5: begin
            len         = LEN_W'(4);
            token[39:8] = t2_payload[31:0];
          end
          default: begin
            token[15:8]  = t2_delta[10:3];
            token[63:16] = t2_payload;
          end
        endcase
      end
    endcase
    token[7:0] = {SIMD_ID, form, low};
  end

  // WINDOW INTERFACE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_valid   <= 1'b0;
      tok_len     <= '0;
      tok_idle    <= 1'b0;
      tok_replace <= 1'b0;
    end else if (clear) begin
      tok_valid   <= 1'b0;
      tok_replace <= 1'b0;
    end else begin
      tok_valid <= t2_valid;
      if (t2_valid) begin
        tok_len     <= len;
        tok_idle    <= (t2_kind == KIND_ANCHOR) || (t2_kind == KIND_TIME);
        tok_replace <= t2_replace;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (t2_valid) begin
      tok_token <= token;
      tok_time  <= t2_time;
    end
  end

  assign idle = !in_loss && !kept_valid && !t2_valid && !tok_valid;

  // CHECKS
  a_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit <= CREDIT_FULL);
  a_credit_spent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send_any |-> has_credit);
  a_one_token:    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   $onehot0({send_loss, send_event, send_anchor, send_time}));

endmodule
