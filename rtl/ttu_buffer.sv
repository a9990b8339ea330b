// Trace buffer write side, trace control and the sclk half of the restart handshake.
module ttu_buffer
  import ttu_pkg::*;
(
  input  logic              sclk,
  input  logic              sclk_rst_n,
  input  logic              fclk,
  input  logic              scan_en,
  input  logic              word_valid,
  input  logic [WORD_W-1:0] word_data,
  input  logic              enable,
  input  logic              config_loaded,
  input  logic              tokenizers_idle,
  input  logic              windows_empty,
  input  logic              merge_empty,
  input  logic              packer_empty,
  input  logic              flush_done,
  input  logic [1:0]        merge_pop_count,
  input  logic              merge_busy,
  input  logic              rd_en,
  input  logic [8:0]        rd_addr,
  input  logic [PTR_W-1:0]  rd_ptr_gray,
  input  logic              restart_f,
  input  logic              cleared_f,
  output logic              almost_full,
  output logic [WORD_W-1:0] rd_data,
  output logic [PTR_W-1:0]  wr_ptr_gray,
  output logic              restart_s,
  output logic              cleared_s,
  output logic              run,
  output logic              start,
  output logic              stopping,
  output logic              clear,
  output logic              flush,
  output logic [31:0]       trace_words,
  output logic [31:0]       merge_tokens,
  output logic [31:0]       merge_busy_cycles,
  output logic              tracing,
  output logic              stopped,
  output logic              started,
  output logic              restarted
);

  // Once the flag register is set at most five more words arrive: the
  // staging word, the words behind P1, the slots and the last pop, and
  // the flushed residue.
  localparam int AF_WORDS = 5;
  localparam int BANKS    = BUF_WORDS / 128;

  // RESTART HANDSHAKE
  // Levels restart_s/restart_f and cleared_s/cleared_f cross through ttu_sync.
  // sclk raises restart_s and stops reading rd_ptr_gray. fclk ends its issued
  // bursts, stops reading wr_ptr_gray and raises restart_f. sclk then walks
  // wr_ptr_gray to zero one bit per cycle and raises cleared_s. fclk walks
  // rd_ptr_gray to zero, latches its configuration and raises cleared_f.
  // sclk drops restart_s, fclk drops restart_f, sclk drops cleared_s, fclk
  // drops cleared_f and reopens, and sclk reopens when it sees cleared_f low.
  // A domain reset holds the pointers and restarts only its own side at the
  // first step, with restart_s = 1 or restart_f = 1 and cleared low.
  typedef enum logic [2:0] {
    PHASE_STOP,
    PHASE_CLEAR,
    PHASE_CLEARED,
    PHASE_RELEASE,
    PHASE_FINISH,
    PHASE_OPEN
  } phase_t;

  typedef enum logic [2:0] {
    TRACE_RESTART,
    TRACE_IDLE,
    TRACE_START,
    TRACE_RUN,
    TRACE_STOPPING,
    TRACE_FLUSH,
    TRACE_STOPPED
  } trace_t;

  // CROSSING INPUTS
  logic             restart_f_sync;
  logic             cleared_f_sync;
  logic [PTR_W-1:0] rd_gray_sync;

  ttu_sync u_restart_sync (
    .clk   (sclk),
    .rst_n (sclk_rst_n),
    .d     (restart_f),
    .q     (restart_f_sync)
  );

  ttu_sync u_cleared_sync (
    .clk   (sclk),
    .rst_n (sclk_rst_n),
    .d     (cleared_f),
    .q     (cleared_f_sync)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_sync
    ttu_sync u_sync (
      .clk   (sclk),
      .rst_n (sclk_rst_n),
      .d     (rd_ptr_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  logic [PTR_W-1:0] rd_sync_bin;

  always_comb begin
    rd_sync_bin[PTR_W-1] = rd_gray_sync[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      rd_sync_bin[i] = rd_sync_bin[i+1] ^ rd_gray_sync[i];
    end
  end

  // TRACE CONTROL
  phase_t     phase;
  phase_t     phase_next;
  trace_t     state;
  trace_t     state_next;
  logic [3:0] walk_bit;
  logic       armed;
  logic       start_pending;
  logic [1:0] quiet_cycles;
  logic       all_quiet;
  logic       fclk_request;
  logic       enable_request;

  assign all_quiet      = tokenizers_idle && windows_empty && merge_empty && packer_empty;
  assign fclk_request   = (phase == PHASE_OPEN) && restart_f_sync;
  // A stop that cannot finish (full memory buffer or AXI error) is left by
  // a new ENABLE, which restarts the buffer and starts the next trace.
  assign enable_request = ((state == TRACE_IDLE) || (state == TRACE_STOPPING) || (state == TRACE_FLUSH))
                          && enable && armed;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_STOP:    if (restart_f_sync) phase_next = PHASE_CLEAR;
      PHASE_CLEAR:   if (walk_bit == 4'(PTR_W - 1)) phase_next = PHASE_CLEARED;
      PHASE_CLEARED: if (cleared_f_sync) phase_next = PHASE_RELEASE;
      PHASE_RELEASE: if (!restart_f_sync) phase_next = PHASE_FINISH;
      PHASE_FINISH:  if (!cleared_f_sync) phase_next = PHASE_OPEN;
      default:       if (fclk_request || enable_request) phase_next = PHASE_STOP;
    endcase
  end

  // Three quiet cycles in a row are asked for, because the idle and empty
  // flags of the units are registered and may trail a token by a cycle.
  always_comb begin
    state_next = state;
    if (fclk_request) begin
      state_next = TRACE_RESTART;
    end else begin
      case (state)
        TRACE_RESTART:  if (phase_next == PHASE_OPEN) state_next = start_pending ? TRACE_START : TRACE_IDLE;
        TRACE_IDLE:     if (enable_request) state_next = TRACE_RESTART;
        TRACE_START:    state_next = TRACE_RUN;
        TRACE_RUN:      if (!enable) state_next = TRACE_STOPPING;
        TRACE_STOPPING: if (enable_request) state_next = TRACE_RESTART;
                        else if (all_quiet && quiet_cycles == 2'd2) state_next = TRACE_FLUSH;
        TRACE_FLUSH:    if (enable_request) state_next = TRACE_RESTART;
                        else if (flush_done) state_next = TRACE_STOPPED;
        default:        state_next = TRACE_IDLE;
      endcase
    end
  end

  always_ff @(posedge sclk) begin
    if (!sclk_rst_n) begin
      phase         <= PHASE_STOP;
      state         <= TRACE_RESTART;
      walk_bit      <= '0;
      armed         <= 1'b0;
      start_pending <= 1'b0;
      restarted     <= 1'b1;
      quiet_cycles  <= '0;
      restart_s     <= 1'b1;
      cleared_s     <= 1'b0;
      clear         <= 1'b1;
      run           <= 1'b0;
      start         <= 1'b0;
      stopping      <= 1'b0;
      flush         <= 1'b0;
      tracing       <= 1'b0;
      stopped       <= 1'b0;
      started       <= 1'b0;
    end else begin
      phase    <= phase_next;
      state    <= state_next;
      walk_bit <= (phase == PHASE_CLEAR) ? walk_bit + 4'd1 : 4'd0;

      if (fclk_request) begin
        armed         <= 1'b0;
        start_pending <= 1'b0;
        restarted     <= 1'b1;
      end else begin
        // Only a configuration round that arrives with ENABLE = 0 arms the
        // next start, so after a reset the trace stays stopped until
        // software writes ENABLE 0 and then 1.
        if (config_loaded && !enable) begin
          armed <= 1'b1;
        end else if (enable_request) begin
          armed <= 1'b0;
        end
        // RESTARTED and STARTED are cleared as the trace-start restart
        // begins, so a start that a reset defeats leaves RESTARTED set.
        if (enable_request) begin
          start_pending <= 1'b1;
          restarted     <= 1'b0;
          started       <= 1'b0;
        end else if (state == TRACE_START) begin
          start_pending <= 1'b0;
          started       <= 1'b1;
        end
      end

      if (state == TRACE_STOPPING && all_quiet) begin
        quiet_cycles <= quiet_cycles + 2'd1;
      end else begin
        quiet_cycles <= '0;
      end

      restart_s <= (phase_next == PHASE_STOP) || (phase_next == PHASE_CLEAR) || (phase_next == PHASE_CLEARED);
      cleared_s <= (phase_next == PHASE_CLEARED) || (phase_next == PHASE_RELEASE);
      clear     <= (state_next == TRACE_RESTART);
      run       <= (state_next == TRACE_RUN);
      start     <= (state_next == TRACE_START);
      stopping  <= (state_next == TRACE_STOPPING);
      flush     <= (state == TRACE_STOPPING) && (state_next == TRACE_FLUSH);
      tracing   <= (state_next == TRACE_RUN) || (state_next == TRACE_STOPPING) || (state_next == TRACE_FLUSH);

      if (state_next == TRACE_RESTART) begin
        stopped <= 1'b0;
      end else if (state_next == TRACE_STOPPED) begin
        stopped <= 1'b1;
      end
    end
  end

  // WRITE POINTER
  // The pointer flops take no reset. They hold through a reset of sclk and
  // are walked to zero by the handshake, so the Gray code seen in fclk never
  // changes by more than one bit in a cycle.
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_next;
  logic [1:0]       bank_after;
  logic [BANKS-1:0] bank_enable;   // one-hot bank of wr_ptr, zero while closed
  logic             write_open;
  logic             write;

  assign write    = word_valid && write_open;
  assign wr_next  = wr_ptr + 1'b1;
  assign bank_after = (phase == PHASE_CLEAR) ? 2'd0 : (write ? wr_next[8:7] : wr_ptr[8:7]);

  always_ff @(posedge sclk) begin
    if (sclk_rst_n) begin
      if (phase == PHASE_CLEAR) begin
        wr_ptr                <= '0;
        wr_ptr_gray[walk_bit] <= 1'b0;
      end else if (write) begin
        wr_ptr      <= wr_next;
        wr_ptr_gray <= wr_next ^ (wr_next >> 1);
      end
    end
  end

  always_ff @(posedge sclk) begin
    if (!sclk_rst_n) begin
      write_open  <= 1'b0;
      bank_enable <= '0;
    end else begin
      write_open  <= (phase_next == PHASE_OPEN);
      bank_enable <= '0;
      if (phase_next == PHASE_OPEN) begin
        bank_enable[bank_after] <= 1'b1;
      end
    end
  end

  // FILL LEVEL
  logic [PTR_W-1:0] rd_seen;
  logic [PTR_W-1:0] used_words;

  assign used_words = wr_ptr - rd_seen;

  always_ff @(posedge sclk) begin
    if (!sclk_rst_n) begin
      rd_seen     <= '0;
      almost_full <= 1'b1;
    end else begin
      if (phase == PHASE_CLEAR) begin
        rd_seen <= '0;
      end else if (phase == PHASE_OPEN) begin
        rd_seen <= rd_sync_bin;
      end
      almost_full <= (phase != PHASE_OPEN) || (used_words >= PTR_W'(BUF_WORDS - AF_WORDS));
    end
  end

  // COUNTERS
  always_ff @(posedge sclk) begin
    if (!sclk_rst_n || state == TRACE_START) begin
      trace_words       <= '0;
      merge_tokens      <= '0;
      merge_busy_cycles <= '0;
    end else begin
      trace_words       <= trace_words + 32'(write);
      merge_tokens      <= merge_tokens + 32'(merge_pop_count);
      merge_busy_cycles <= merge_busy_cycles + 32'(merge_busy);
    end
  end

  // SRAM BANKS
  // Each bank's clocks are gated by its own access, because the macros draw
  // their clock pin energy on every edge whatever their enables are. In shift
  // mode scan_en opens the gates, so the macros see the scan clock as the
  // registers do.
  logic [BANKS-1:0][WORD_W-1:0] bank_data;
  logic [BANKS-1:0]             bank_write;
  logic [BANKS-1:0]             bank_read;
  logic [BANKS-1:0]             bank_wclk;
  logic [BANKS-1:0]             bank_rclk;
  logic [1:0]                   rd_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_write[b] = word_valid && bank_enable[b];
    assign bank_read[b]  = rd_en && (rd_addr[8:7] == 2'(b));

    ttu_clock_gate u_write_gate (
      .clk         (sclk),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_wclk[b])
    );

    ttu_clock_gate u_read_gate (
      .clk         (fclk),
      .enable      (bank_read[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_rclk[b])
    );

    for (genvar h = 0; h < 2; h++) begin : g_half
      ttu_sram u_sram (
        .wclk  (bank_wclk[b]),
        .wen   (bank_write[b]),
        .waddr (wr_ptr[6:0]),
        .wdata (word_data[64*h +: 64]),
        .rclk  (bank_rclk[b]),
        .ren   (bank_read[b]),
        .raddr (rd_addr[6:0]),
        .rdata (bank_data[b][64*h +: 64])
      );
    end
  end

  always_ff @(posedge fclk) begin
    if (rd_en) begin
      rd_bank <= rd_addr[8:7];
    end
  end

  assign rd_data = bank_data[rd_bank];

  // ASSERTIONS
  no_overflow: assert property (@(posedge sclk) disable iff (sclk_rst_n !== 1'b1)
    write |-> used_words < PTR_W'(BUF_WORDS))
    else $error("word written into a full trace buffer");

endmodule
