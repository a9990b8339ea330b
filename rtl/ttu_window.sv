// Token window of one SIMD with the head register that the merge compares.
module ttu_window
  import ttu_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               wr_valid,
  input  logic [TOKEN_W-1:0] wr_token,
  input  logic [LEN_W-1:0]   wr_len,
  input  logic [TIME_W-1:0]  wr_time,
  input  logic               wr_idle,
  input  logic               wr_replace,
  input  logic               pop,
  output logic               head_valid,
  output logic [TOKEN_W-1:0] head_token,
  output logic [LEN_W-1:0]   head_len,
  output logic [TIME_W-1:0]  head_time,
  output logic               head_idle,
  output logic               head_more,
  output logic               credit_return,
  output logic               empty
);

  // The head register holds the oldest token, so the buffer behind it
  // needs one entry less than the window depth.
  localparam int BUF_DEPTH  = DEPTH - 1;
  localparam int INDEX_W    = $clog2(BUF_DEPTH);
  localparam int COUNT_W    = $clog2(DEPTH + 1);
  localparam int LAST_ENTRY = BUF_DEPTH - 1;

  // STATE
  logic [COUNT_W-1:0] count;           // tokens held, head included
  logic [INDEX_W-1:0] rd_ptr;          // oldest buffer entry
  logic [INDEX_W-1:0] wr_ptr;          // next free buffer entry
  logic [INDEX_W-1:0] newest_ptr;      // last written buffer entry
  logic               newest_anchor;
  logic [COUNT_W-1:0] credit_owed;     // returns still due after a double free
  logic [COUNT_W-1:0] event_count;     // event and LOSS tokens held, head included

  logic [TOKEN_W-1:0] entry_token [BUF_DEPTH];
  logic [LEN_W-1:0]   entry_len   [BUF_DEPTH];
  logic [TIME_W-1:0]  entry_time  [BUF_DEPTH];
  logic               entry_idle  [BUF_DEPTH];

  // OCCUPANCY
  logic count_zero;
  logic count_one;
  logic count_two;
  logic count_many;

  assign count_zero = (count == '0);
  assign count_one  = (count == COUNT_W'(1));
  assign count_two  = (count == COUNT_W'(2));
  assign count_many = ~count_zero & ~count_one;

  // WRITE DECODE
  logic               write;
  logic               wr_anchor;
  logic               replace;
  logic               buf_write;
  logic [INDEX_W-1:0] buf_addr;

  assign write     = wr_valid & ~clear;
  assign wr_anchor = wr_idle & (wr_token[5:3] == FORM_SYS) & (wr_token[2:0] == SYS_ANCHOR);
  assign replace   = write & wr_replace & newest_anchor & ~count_zero;

  // A token that arrives behind a single head is written into the buffer
  // even when that head is popped and the token goes straight to the head.
  // This keeps pop out of the entry clock enables. A replace behind a single
  // head writes a free entry, which is harmless.
  assign buf_write = write & ~count_zero;
  assign buf_addr  = replace ? newest_ptr : wr_ptr;

  // ENTRIES
  for (genvar entry = 0; entry < BUF_DEPTH; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = buf_write & (buf_addr == INDEX_W'(entry));

    ttu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [TOKEN_W-1:0] token_q;
    logic [LEN_W-1:0]   len_q;
    logic [TIME_W-1:0]  time_q;
    logic               idle_q;

    always_ff @(posedge entry_clk) begin
      token_q <= wr_token;
      len_q   <= wr_len;
      time_q  <= wr_time;
      idle_q  <= wr_idle;
    end

    assign entry_token[entry] = token_q;
    assign entry_len[entry]   = len_q;
    assign entry_time[entry]  = time_q;
    assign entry_idle[entry]  = idle_q;
  end

  // POINTER STEPS
  logic [INDEX_W-1:0] rd_ptr_step;
  logic [INDEX_W-1:0] wr_ptr_step;

  assign rd_ptr_step = (rd_ptr == INDEX_W'(LAST_ENTRY)) ? '0 : rd_ptr + INDEX_W'(1);
  assign wr_ptr_step = (wr_ptr == INDEX_W'(LAST_ENTRY)) ? '0 : wr_ptr + INDEX_W'(1);

  // HEAD LOAD
  // The head loads through its own clock gate, so pop drives one enable
  // instead of a select on every head bit. The data source does not depend
  // on pop and settles while the merge compares.
  logic take_entry;
  logic hold_write;
  logic head_load;
  logic head_clk;

  assign take_entry = count_many & ~(count_two & replace);
  assign hold_write = write & (count_zero | (count_one & replace));
  assign head_load  = pop | hold_write;

  ttu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  logic [TOKEN_W-1:0] next_token;
  logic [LEN_W-1:0]   next_len;
  logic [TIME_W-1:0]  next_time;
  logic               next_idle;

  always_comb begin
    next_token = '0;
    next_len   = '0;
    next_time  = '0;
    next_idle  = 1'b0;
    for (int entry = 0; entry < BUF_DEPTH; entry++) begin
      if (rd_ptr == INDEX_W'(entry)) begin
        next_token = entry_token[entry];
        next_len   = entry_len[entry];
        next_time  = entry_time[entry];
        next_idle  = entry_idle[entry];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head_token <= take_entry ? next_token : wr_token;
    head_len   <= take_entry ? next_len   : wr_len;
    head_time  <= take_entry ? next_time  : wr_time;
    head_idle  <= take_entry ? next_idle  : wr_idle;
  end

  // NEXT OCCUPANCY
  logic               append_pop;
  logic               append_stay;
  logic [COUNT_W-1:0] count_pop;
  logic [COUNT_W-1:0] count_stay;

  assign append_pop  = write & ~(replace & count_many);
  assign append_stay = write & ~replace;
  assign count_pop   = count - COUNT_W'(1) + COUNT_W'(append_pop);
  assign count_stay  = count + COUNT_W'(append_stay);

  // NEXT POINTERS
  // The write pointer also steps when a single head is popped while a
  // token arrives, and the read pointer then steps past that copy. Only the
  // read pointer depends on pop.
  logic               advance;
  logic               read_step;

  assign advance   = buf_write & ~replace;
  assign read_step = count_many | advance;

  // CREDIT RETURN
  // A pop and a replace in the same cycle free two entries. The second
  // credit is held back and returned in a later cycle, because the return
  // is a single pulse per cycle.
  logic               owed_any;
  logic [COUNT_W-1:0] owed_pop;
  logic [COUNT_W-1:0] owed_stay;
  logic               return_stay;

  assign owed_any    = (credit_owed != '0);
  assign return_stay = owed_any | replace;
  assign owed_pop    = credit_owed + COUNT_W'(replace & count_many);
  assign owed_stay   = credit_owed + COUNT_W'(replace) - COUNT_W'(return_stay);

  // EVENTS BEHIND THE HEAD
  // head_more counts only event and LOSS tokens, because an idle head with
  // only idle tokens behind it must still rank below every event head.
  logic               head_event_next;
  logic [COUNT_W-1:0] event_count_next;

  always_comb begin
    head_event_next = head_valid & ~head_idle;
    if (head_load) begin
      head_event_next = take_entry ? ~next_idle : ~wr_idle;
    end
    event_count_next = event_count
                     + COUNT_W'(write & ~wr_idle)
                     - COUNT_W'(pop & ~head_idle);
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count         <= '0;
      event_count   <= '0;
      head_valid    <= 1'b0;
      head_more     <= 1'b0;
      rd_ptr        <= '0;
      credit_owed   <= '0;
      credit_return <= 1'b0;
    end else begin
      if (pop) begin
        count       <= count_pop;
        head_valid  <= (count_pop != '0);
        credit_owed <= owed_pop;
      end else begin
        count       <= count_stay;
        head_valid  <= (count_stay != '0);
        credit_owed <= owed_stay;
      end

      event_count <= event_count_next;
      head_more   <= (event_count_next > COUNT_W'(head_event_next));

      if (pop && read_step) begin
        rd_ptr <= rd_ptr_step;
      end

      credit_return <= pop | return_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wr_ptr        <= '0;
      newest_ptr    <= '0;
      newest_anchor <= 1'b0;
    end else begin
      if (advance) begin
        wr_ptr     <= wr_ptr_step;
        newest_ptr <= wr_ptr;
      end

      if (write) begin
        newest_anchor <= wr_anchor;
      end
    end
  end

  assign empty = ~head_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      pop_needs_head : assert (!pop || head_valid);
      write_needs_room : assert (!write || replace || count < COUNT_W'(DEPTH));
    end
  end

endmodule
