// Drain engine that moves trace buffer words to memory over AXI4 on fclk.
module ttu_drain
  import ttu_pkg::*;
(
  input  logic              fclk,
  input  logic              fclk_rst_n,
  input  logic              scan_en,
  input  logic [PTR_W-1:0]  wr_ptr_gray,
  input  logic              restart_s,
  input  logic              cleared_s,
  input  logic [35:0]       base_page,
  input  logic [19:0]       size_pages,
  input  logic [3:0]        awcache,
  input  logic [2:0]        awprot,
  input  logic              config_loaded,
  input  logic [WORD_W-1:0] rd_data,
  input  logic              axi_awready,
  input  logic              axi_wready,
  input  logic              axi_bvalid,
  input  logic [1:0]        axi_bresp,
  output logic [PTR_W-1:0]  rd_ptr_gray,
  output logic              restart_f,
  output logic              cleared_f,
  output logic              rd_en,
  output logic [8:0]        rd_addr,
  output logic              axi_awvalid,
  output logic [47:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [3:0]        axi_awcache,
  output logic [2:0]        axi_awprot,
  output logic              axi_wvalid,
  output logic [WORD_W-1:0] axi_wdata,
  output logic              axi_wlast,
  output logic              axi_bready,
  output logic [31:0]       write_offset,
  output logic              mem_full,
  output logic              axi_error,
  output logic              idle,
  output logic [31:0]       drain_beats,
  output logic [31:0]       drain_ready
);

  localparam int FIFO_DEPTH  = 8;
  localparam int MAX_BURSTS  = 4;
  localparam int MAX_BEATS   = 16;
  localparam int PAGE_WORDS  = 256;

  typedef enum logic [2:0] {
    PHASE_OPEN,
    PHASE_DRAIN,
    PHASE_STOP,
    PHASE_CLEAR,
    PHASE_CLEARED,
    PHASE_RELEASE
  } phase_t;

  // CROSSING INPUTS
  logic             restart_s_sync;
  logic             cleared_s_sync;
  logic [PTR_W-1:0] wr_gray_sync;

  ttu_sync u_restart_sync (
    .clk   (fclk),
    .rst_n (fclk_rst_n),
    .d     (restart_s),
    .q     (restart_s_sync)
  );

  ttu_sync u_cleared_sync (
    .clk   (fclk),
    .rst_n (fclk_rst_n),
    .d     (cleared_s),
    .q     (cleared_s_sync)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_sync
    ttu_sync u_sync (
      .clk   (fclk),
      .rst_n (fclk_rst_n),
      .d     (wr_ptr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  logic [PTR_W-1:0] wr_sync_bin;

  always_comb begin
    wr_sync_bin[PTR_W-1] = wr_gray_sync[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      wr_sync_bin[i] = wr_sync_bin[i+1] ^ wr_gray_sync[i];
    end
  end

  // RESTART HANDSHAKE
  phase_t     phase;
  phase_t     phase_next;
  logic       config_valid;
  logic [3:0] walk_bit;
  logic [2:0] outstanding;   // AW loaded, B not yet received
  logic       restarting;

  assign restarting = (phase == PHASE_CLEAR) || (phase == PHASE_CLEARED) || (phase == PHASE_RELEASE);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_OPEN:    if (restart_s_sync) phase_next = PHASE_DRAIN;
      PHASE_DRAIN:   if (outstanding == '0) phase_next = PHASE_STOP;
      PHASE_STOP:    if (cleared_s_sync && config_valid) phase_next = PHASE_CLEAR;
      PHASE_CLEAR:   if (walk_bit == 4'(PTR_W - 1)) phase_next = PHASE_CLEARED;
      PHASE_CLEARED: if (!restart_s_sync) phase_next = PHASE_RELEASE;
      default:       if (!cleared_s_sync) phase_next = PHASE_OPEN;
    endcase
  end

  // An fclk reset clears the configuration shadow, so the restart waits for
  // a configuration round before it latches base, size and attributes.
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      config_valid <= 1'b0;
    end else if (config_loaded) begin
      config_valid <= 1'b1;
    end
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      phase     <= PHASE_STOP;
      walk_bit  <= '0;
      restart_f <= 1'b1;
      cleared_f <= 1'b0;
    end else begin
      phase     <= phase_next;
      walk_bit  <= (phase == PHASE_CLEAR) ? walk_bit + 4'd1 : 4'd0;
      restart_f <= (phase_next == PHASE_STOP) || (phase_next == PHASE_CLEAR) || (phase_next == PHASE_CLEARED);
      cleared_f <= (phase_next == PHASE_CLEARED) || (phase_next == PHASE_RELEASE);
    end
  end

  // CONFIGURATION
  // The configuration follows the shadow registers until the handshake
  // reopens, so a trace uses the values present at the end of its restart.
  logic [35:0] cfg_base_page;
  logic [19:0] cfg_size_pages;

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      cfg_base_page  <= '0;
      cfg_size_pages <= '0;
      axi_awcache    <= '0;
      axi_awprot     <= '0;
    end else if (restarting) begin
      cfg_base_page  <= base_page;
      cfg_size_pages <= size_pages;
      axi_awcache    <= awcache;
      axi_awprot     <= awprot;
    end
  end

  // POINTERS
  // rd_ptr_gray counts words captured from the SRAMs. Like the write
  // pointer it takes no reset and is walked to zero one bit per cycle.
  logic [PTR_W-1:0] wr_seen;
  logic [PTR_W-1:0] wr_seen_late;   // one cycle behind, so AW never outruns the FIFO
  logic [PTR_W-1:0] read_word;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_ptr_next;
  logic             read_valid;
  logic [3:0]       fifo_level;     // words in the FIFO or on their way
  logic             read_issue;
  logic             fifo_pop;

  assign read_issue  = ((phase == PHASE_OPEN) || (phase == PHASE_DRAIN))
                    && (read_word != wr_seen)
                    && (fifo_level < 4'(FIFO_DEPTH));
  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge fclk) begin
    if (fclk_rst_n) begin
      if (phase == PHASE_CLEAR) begin
        rd_ptr                <= '0;
        rd_ptr_gray[walk_bit] <= 1'b0;
      end else if (read_valid) begin
        rd_ptr      <= rd_ptr_next;
        rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || restarting) begin
      wr_seen      <= '0;
      wr_seen_late <= '0;
      read_word    <= '0;
      rd_en        <= 1'b0;
      rd_addr      <= '0;
      read_valid   <= 1'b0;
      fifo_level   <= '0;
    end else begin
      if (phase == PHASE_OPEN) begin
        wr_seen <= wr_sync_bin;
      end
      wr_seen_late <= wr_seen;
      rd_en        <= read_issue;
      rd_addr      <= read_word[8:0];
      read_valid   <= rd_en;
      if (read_issue) begin
        read_word <= read_word + 1'b1;
      end
      fifo_level <= fifo_level + 4'(read_issue) - 4'(fifo_pop);
    end
  end

  // PREFETCH FIFO
  logic [FIFO_DEPTH-1:0][WORD_W-1:0] fifo_data;
  logic [2:0]                        write_index;
  logic [2:0]                        read_index;
  logic [3:0]                        fifo_count;   // words present

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    logic              entry_clk;
    logic [WORD_W-1:0] entry_data;

    ttu_clock_gate u_gate (
      .clk         (fclk),
      .enable      (read_valid && (write_index == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= rd_data;
    end

    assign fifo_data[k] = entry_data;
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || restarting) begin
      write_index <= '0;
      read_index  <= '0;
      fifo_count  <= '0;
    end else begin
      if (read_valid) begin
        write_index <= write_index + 3'd1;
      end
      if (fifo_pop) begin
        read_index <= read_index + 3'd1;
      end
      fifo_count <= fifo_count + 4'(read_valid) - 4'(fifo_pop);
    end
  end

  // BURST PLANNING
  // The limits are registered from issue_word one cycle after it moves.
  // AW loads are at least two cycles apart, so they always see fresh values.
  logic [27:0] issue_word;       // word offset of the next AW
  logic [27:0] size_words;
  logic [PTR_W-1:0] words_ready;
  logic [8:0]  page_room;        // 1 to 256 words to the next 4 KB boundary
  logic [35:0] page_addr;
  logic        at_end;
  logic [4:0]  burst_beats;
  logic        aw_load;
  logic        aw_fire;

  assign size_words = {cfg_size_pages, 8'd0};

  always_comb begin
    burst_beats = 5'(MAX_BEATS);
    if (words_ready < PTR_W'(burst_beats)) begin
      burst_beats = 5'(words_ready);
    end
    if (page_room < 9'(burst_beats)) begin
      burst_beats = 5'(page_room);
    end
  end

  assign aw_fire = axi_awvalid && axi_awready;
  assign aw_load = (phase == PHASE_OPEN)
                && !axi_awvalid
                && !axi_error
                && !at_end
                && (outstanding < 3'(MAX_BURSTS))
                && (words_ready != '0);

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      issue_word  <= '0;
      words_ready <= '0;
      page_room   <= 9'(PAGE_WORDS);
      page_addr   <= '0;
      at_end      <= 1'b0;
    end else if (restarting) begin
      issue_word  <= '0;
      words_ready <= '0;
      page_room   <= 9'(PAGE_WORDS);
      page_addr   <= base_page;
      at_end      <= (size_pages == '0);
    end else begin
      if (aw_load) begin
        issue_word <= issue_word + 28'(burst_beats);
      end
      words_ready <= wr_seen_late - issue_word[PTR_W-1:0];
      page_room   <= 9'(PAGE_WORDS) - 9'(issue_word[7:0]);
      page_addr   <= cfg_base_page + 36'(issue_word[27:8]);
      at_end      <= (issue_word == size_words);
    end
  end

  // AW CHANNEL
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awlen   <= '0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
      axi_awlen   <= 8'(burst_beats - 5'd1);
    end else if (aw_fire) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge fclk) begin
    if (aw_load) begin
      axi_awaddr <= {page_addr, issue_word[7:0], 4'd0};
    end
  end

  // W BURST QUEUE
  // A burst joins the queue on its AW handshake. An empty queue passes the
  // accepted length straight through, so its first beat loads at once.
  logic [MAX_BURSTS-1:0][3:0] w_len;
  logic [1:0]                 w_head;
  logic [1:0]                 w_tail;
  logic [2:0]                 w_count;
  logic [3:0]                 w_beat;        // beats of the head burst already loaded
  logic [3:0]                 head_len;
  logic                       burst_waiting;
  logic                       beat_last;
  logic                       w_load;
  logic                       w_pop;
  logic                       w_bypass;
  logic                       w_store;
  logic                       w_fire;
  logic [3:0]                 w_beat_len;    // awlen of the beat in the W register

  always_comb begin
    burst_waiting = (w_count != '0) || aw_fire;
    head_len      = (w_count != '0) ? w_len[w_head] : axi_awlen[3:0];
    beat_last     = (w_beat == head_len);
    w_load        = (!axi_wvalid || axi_wready) && burst_waiting && (fifo_count != '0);
    w_pop         = w_load && beat_last;
    w_bypass      = w_pop && (w_count == '0);
    w_store       = aw_fire && !w_bypass;
    w_fire        = axi_wvalid && axi_wready;
  end

  assign fifo_pop = w_load;

  always_ff @(posedge fclk) begin
    if (w_store) begin
      w_len[w_tail] <= axi_awlen[3:0];
    end
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || restarting) begin
      w_head  <= '0;
      w_tail  <= '0;
      w_count <= '0;
      w_beat  <= '0;
    end else begin
      if (w_store) begin
        w_tail <= w_tail + 2'd1;
      end
      if (w_pop && !w_bypass) begin
        w_head <= w_head + 2'd1;
      end
      w_count <= w_count + 3'(w_store) - 3'(w_pop && !w_bypass);
      if (w_load) begin
        w_beat <= beat_last ? 4'd0 : w_beat + 4'd1;
      end
    end
  end

  // W CHANNEL
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast  <= 1'b0;
      w_beat_len <= '0;
    end else begin
      axi_wvalid <= w_load || (axi_wvalid && !axi_wready);
      if (w_load) begin
        axi_wlast  <= beat_last;
        w_beat_len <= head_len;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (w_load) begin
      axi_wdata <= fifo_data[read_index];
    end
  end

  // B CHANNEL
  logic [MAX_BURSTS-1:0][4:0] b_beats;
  logic [1:0]                 b_head;
  logic [1:0]                 b_tail;
  logic                       b_fire;

  assign b_fire = axi_bvalid && axi_bready;

  always_ff @(posedge fclk) begin
    if (aw_load) begin
      b_beats[b_tail] <= burst_beats;
    end
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || restarting) begin
      b_head       <= '0;
      b_tail       <= '0;
      outstanding  <= '0;
      write_offset <= '0;
      axi_error    <= 1'b0;
    end else begin
      if (aw_load) begin
        b_tail <= b_tail + 2'd1;
      end
      if (b_fire) begin
        b_head <= b_head + 2'd1;
        if (axi_bresp != 2'b00) begin
          axi_error <= 1'b1;
        end else if (!axi_error) begin
          write_offset <= write_offset + {23'd0, b_beats[b_head], 4'd0};
        end
      end
      outstanding <= outstanding + 3'(aw_load) - 3'(b_fire);
    end
  end

  always_ff @(posedge fclk) begin
    axi_bready <= fclk_rst_n;
  end

  assign mem_full = at_end;
  assign idle     = (outstanding == '0);

  // COUNTERS
  logic [2:0] bursts_due;   // accepted bursts whose last beat is not yet sent

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || restarting) begin
      bursts_due  <= '0;
      drain_beats <= '0;
      drain_ready <= '0;
    end else begin
      bursts_due  <= bursts_due + 3'(aw_fire) - 3'(w_fire && axi_wlast);
      drain_beats <= drain_beats + 32'(w_fire);
      drain_ready <= drain_ready + 32'((bursts_due != '0) && axi_wready);
    end
  end

  // ASSERTIONS
  logic [3:0] w_sent;   // beats of the current burst already accepted

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || restarting) begin
      w_sent <= '0;
    end else if (w_fire) begin
      w_sent <= axi_wlast ? 4'd0 : w_sent + 4'd1;
    end
  end

  w_beat_count: assert property (@(posedge fclk) disable iff (fclk_rst_n !== 1'b1)
    w_fire |-> (axi_wlast == (w_sent == w_beat_len)))
    else $error("W beat count differs from AWLEN + 1");

  aw_stable: assert property (@(posedge fclk) disable iff (fclk_rst_n !== 1'b1)
    axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr) && $stable(axi_awlen))
    else $error("AW changed while waiting for AWREADY");

  w_stable: assert property (@(posedge fclk) disable iff (fclk_rst_n !== 1'b1)
    axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wlast))
    else $error("W changed while waiting for WREADY");

  aw_in_page: assert property (@(posedge fclk) disable iff (fclk_rst_n !== 1'b1)
    axi_awvalid |-> ({1'b0, axi_awaddr[11:4]} + {5'd0, axi_awlen[3:0]}) < 9'(PAGE_WORDS))
    else $error("burst crosses a 4 KB boundary");

endmodule
