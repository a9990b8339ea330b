// Shader thread-trace unit for the four SIMDs of one workgroup processor.
module ttu
  import ttu_pkg::*;
(
  // SIMD EVENT PORTS
  input  logic         simd0_valid,
  input  logic [47:0]  simd0_event,
  input  logic         simd1_valid,
  input  logic [47:0]  simd1_event,
  input  logic         simd2_valid,
  input  logic [47:0]  simd2_event,
  input  logic         simd3_valid,
  input  logic [47:0]  simd3_event,

  // AXI4 WRITE MASTER
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // GLOBAL TIMESTAMP
  input  logic [47:0]  ts_gray,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CLOCKS AND RESETS
  input  logic         sclk,
  input  logic         sclk_rst_n,
  input  logic         fclk,
  input  logic         fclk_rst_n,
  input  logic         tclk,
  input  logic         pclk,
  input  logic         pclk_rst_n,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCK ROOTS
  logic sclk_tree;
  logic fclk_tree;
  logic tclk_tree;
  logic pclk_tree;

  ttu_clock_mux u_sclk_mux (
    .func_clk  (sclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (sclk_tree)
  );

  ttu_clock_mux u_fclk_mux (
    .func_clk  (fclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fclk_tree)
  );

  ttu_clock_mux u_tclk_mux (
    .func_clk  (tclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tclk_tree)
  );

  ttu_clock_mux u_pclk_mux (
    .func_clk  (pclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_tree)
  );

  // RESET SYNCHRONIZERS
  logic sclk_reset_n;
  logic fclk_reset_n;
  logic pclk_reset_n;

  ttu_reset_sync u_sclk_reset (
    .clk       (sclk_tree),
    .rst_n_in  (sclk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sclk_reset_n)
  );

  ttu_reset_sync u_fclk_reset (
    .clk       (fclk_tree),
    .rst_n_in  (fclk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fclk_reset_n)
  );

  ttu_reset_sync u_pclk_reset (
    .clk       (pclk_tree),
    .rst_n_in  (pclk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_reset_n)
  );

  // SCAN
  // The chains are stitched in the layout flow, so the RTL leaves scan_in open.
  assign scan_out = '0;

  // TRACE CONTROL
  logic run;
  logic start;
  logic stopping;
  logic clear;
  logic flush;
  logic flush_done;
  logic almost_full;

  // CONFIGURATION SHADOWS
  logic                      s_enable;
  logic                      s_config_loaded;
  logic                      f_config_loaded;
  logic [NUM_SIMD-1:0][31:0] s_wave_mask;
  logic [NUM_SIMD-1:0][11:0] s_event_mask;
  logic                      s_time_en;
  logic [5:0]                s_time_sel;
  logic [TIME_W-1:0]         s_time_base_start;
  logic [35:0]               f_base_page;
  logic [19:0]               f_size_pages;
  logic [3:0]                f_awcache;
  logic [2:0]                f_awprot;

  // TIME
  logic [TIME_W-1:0] time_base;
  logic [TIME_W-1:0] global_time;
  logic              time_pending;
  logic              time_popped;

  // SIMD LANES
  logic [NUM_SIMD-1:0]                 simd_valid;
  logic [NUM_SIMD-1:0][EVENT_W-1:0]    simd_event;
  logic [NUM_SIMD-1:0]                 kept_valid;
  logic [NUM_SIMD-1:0][EVENT_W-1:0]    kept_event;
  logic [NUM_SIMD:0]                   time_blocked;   // chain from SIMD 0 upwards
  logic [NUM_SIMD-1:0]                 time_taken;
  logic [NUM_SIMD-1:0]                 tok_valid;
  logic [NUM_SIMD-1:0][TOKEN_W-1:0]    tok_token;
  logic [NUM_SIMD-1:0][LEN_W-1:0]      tok_len;
  logic [NUM_SIMD-1:0][TIME_W-1:0]     tok_time;
  logic [NUM_SIMD-1:0]                 tok_idle;
  logic [NUM_SIMD-1:0]                 tok_replace;
  logic [NUM_SIMD-1:0]                 credit_return;
  logic [NUM_SIMD-1:0][31:0]           loss_total;
  logic [NUM_SIMD-1:0]                 tokenizer_idle;
  logic [NUM_SIMD-1:0]                 pop;
  logic [NUM_SIMD-1:0]                 head_valid;
  logic [NUM_SIMD-1:0][TOKEN_W-1:0]    head_token;
  logic [NUM_SIMD-1:0][LEN_W-1:0]      head_len;
  logic [NUM_SIMD-1:0][TIME_W-1:0]     head_time;
  logic [NUM_SIMD-1:0]                 head_idle;
  logic [NUM_SIMD-1:0]                 head_more;
  logic [NUM_SIMD-1:0]                 window_empty;

  assign simd_valid = {simd3_valid, simd2_valid, simd1_valid, simd0_valid};
  assign simd_event = {simd3_event, simd2_event, simd1_event, simd0_event};

  assign time_blocked[0] = 1'b0;

  for (genvar n = 0; n < NUM_SIMD; n++) begin : lane

    ttu_filter u_filter (
      .clk        (sclk_tree),
      .rst_n      (sclk_reset_n),
      .scan_en    (scan_en),
      .simd_valid (simd_valid[n]),
      .simd_event (simd_event[n]),
      .run        (run),
      .wave_mask  (s_wave_mask[n]),
      .event_mask (s_event_mask[n]),
      .kept_valid (kept_valid[n]),
      .kept_event (kept_event[n])
    );

    ttu_tokenizer #(
      .SIMD (n)
    ) u_tokenizer (
      .clk              (sclk_tree),
      .rst_n            (sclk_reset_n),
      .clear            (clear),
      .run              (run),
      .start            (start),
      .stopping         (stopping),
      .kept_valid       (kept_valid[n]),
      .kept_event       (kept_event[n]),
      .time_base        (time_base),
      .time_pending     (time_pending),
      .time_value       (global_time),
      .time_blocked_in  (time_blocked[n]),
      .time_blocked_out (time_blocked[n+1]),
      .time_taken       (time_taken[n]),
      .tok_valid        (tok_valid[n]),
      .tok_token        (tok_token[n]),
      .tok_len          (tok_len[n]),
      .tok_time         (tok_time[n]),
      .tok_idle         (tok_idle[n]),
      .tok_replace      (tok_replace[n]),
      .credit_return    (credit_return[n]),
      .loss_total       (loss_total[n]),
      .idle             (tokenizer_idle[n])
    );

    ttu_window u_window (
      .clk           (sclk_tree),
      .rst_n         (sclk_reset_n),
      .clear         (clear),
      .scan_en       (scan_en),
      .wr_valid      (tok_valid[n]),
      .wr_token      (tok_token[n]),
      .wr_len        (tok_len[n]),
      .wr_time       (tok_time[n]),
      .wr_idle       (tok_idle[n]),
      .wr_replace    (tok_replace[n]),
      .pop           (pop[n]),
      .head_valid    (head_valid[n]),
      .head_token    (head_token[n]),
      .head_len      (head_len[n]),
      .head_time     (head_time[n]),
      .head_idle     (head_idle[n]),
      .head_more     (head_more[n]),
      .credit_return (credit_return[n]),
      .empty         (window_empty[n])
    );

  end

  // MERGE
  logic                 slot0_valid;
  logic [TOKEN_W-1:0]   slot0_token;
  logic [LEN_W-1:0]     slot0_len;
  logic                 slot1_valid;
  logic [TOKEN_W-1:0]   slot1_token;
  logic [LEN_W-1:0]     slot1_len;
  logic [1:0]           merge_pop_count;
  logic                 merge_busy;
  logic                 merge_empty;

  ttu_merge u_merge (
    .clk         (sclk_tree),
    .rst_n       (sclk_reset_n),
    .clear       (clear),
    .stall       (almost_full),
    .head_valid  (head_valid),
    .head_idle   (head_idle),
    .head_more   (head_more),
    .head_time   (head_time),
    .head_token  (head_token),
    .head_len    (head_len),
    .pop         (pop),
    .slot0_valid (slot0_valid),
    .slot0_token (slot0_token),
    .slot0_len   (slot0_len),
    .slot1_valid (slot1_valid),
    .slot1_token (slot1_token),
    .slot1_len   (slot1_len),
    .time_popped (time_popped),
    .pop_count   (merge_pop_count),
    .busy        (merge_busy),
    .empty       (merge_empty)
  );

  // PACKER
  logic                word_valid;
  logic [WORD_W-1:0]   word_data;
  logic                packer_empty;

  ttu_packer u_packer (
    .clk         (sclk_tree),
    .rst_n       (sclk_reset_n),
    .clear       (clear),
    .scan_en     (scan_en),
    .slot0_valid (slot0_valid),
    .slot0_token (slot0_token),
    .slot0_len   (slot0_len),
    .slot1_valid (slot1_valid),
    .slot1_token (slot1_token),
    .slot1_len   (slot1_len),
    .flush       (flush),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .flush_done  (flush_done),
    .empty       (packer_empty)
  );

  // TRACE BUFFER
  logic                rd_en;
  logic [8:0]          rd_addr;
  logic [WORD_W-1:0]   rd_data;
  logic [PTR_W-1:0]    rd_ptr_gray;
  logic [PTR_W-1:0]    wr_ptr_gray;
  logic                restart_s;
  logic                cleared_s;
  logic                restart_f;
  logic                cleared_f;
  logic [31:0]         trace_words;
  logic [31:0]         merge_tokens;
  logic [31:0]         merge_busy_cycles;
  logic                tracing;
  logic                stopped;
  logic                started;
  logic                restarted;

  ttu_buffer u_buffer (
    .sclk              (sclk_tree),
    .sclk_rst_n        (sclk_reset_n),
    .fclk              (fclk_tree),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .enable            (s_enable),
    .config_loaded     (s_config_loaded),
    .tokenizers_idle   (&tokenizer_idle),
    .windows_empty     (&window_empty),
    .merge_empty       (merge_empty),
    .packer_empty      (packer_empty),
    .flush_done        (flush_done),
    .merge_pop_count   (merge_pop_count),
    .merge_busy        (merge_busy),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_ptr_gray       (rd_ptr_gray),
    .restart_f         (restart_f),
    .cleared_f         (cleared_f),
    .almost_full       (almost_full),
    .rd_data           (rd_data),
    .wr_ptr_gray       (wr_ptr_gray),
    .restart_s         (restart_s),
    .cleared_s         (cleared_s),
    .run               (run),
    .start             (start),
    .stopping          (stopping),
    .clear             (clear),
    .flush             (flush),
    .trace_words       (trace_words),
    .merge_tokens      (merge_tokens),
    .merge_busy_cycles (merge_busy_cycles),
    .tracing           (tracing),
    .stopped           (stopped),
    .started           (started),
    .restarted         (restarted)
  );

  // DRAIN
  logic [31:0] write_offset;
  logic        drain_awvalid;
  logic        drain_wvalid;
  logic        mem_full;
  logic        axi_error;
  logic        drain_idle;
  logic [31:0] drain_beats;
  logic [31:0] drain_ready;

  ttu_drain u_drain (
    .fclk         (fclk_tree),
    .fclk_rst_n   (fclk_reset_n),
    .scan_en      (scan_en),
    .wr_ptr_gray  (wr_ptr_gray),
    .restart_s    (restart_s),
    .cleared_s    (cleared_s),
    .base_page    (f_base_page),
    .size_pages   (f_size_pages),
    .awcache      (f_awcache),
    .awprot       (f_awprot),
    .config_loaded (f_config_loaded),
    .rd_data      (rd_data),
    .axi_awready  (axi_awready),
    .axi_wready   (axi_wready),
    .axi_bvalid   (axi_bvalid),
    .axi_bresp    (axi_bresp),
    .rd_ptr_gray  (rd_ptr_gray),
    .restart_f    (restart_f),
    .cleared_f    (cleared_f),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .axi_awvalid  (drain_awvalid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_wvalid   (drain_wvalid),
    .axi_wdata    (axi_wdata),
    .axi_wlast    (axi_wlast),
    .axi_bready   (axi_bready),
    .write_offset (write_offset),
    .mem_full     (mem_full),
    .axi_error    (axi_error),
    .idle         (drain_idle),
    .drain_beats  (drain_beats),
    .drain_ready  (drain_ready)
  );

  // The L2 port takes fclk_rst_n as its ARESETn, so both valids fall with the
  // pin itself. The synchronized reset reaches the drain only two or three
  // fclk edges later, or never while fclk is stopped.
  assign axi_awvalid = drain_awvalid && fclk_rst_n;
  assign axi_wvalid  = drain_wvalid && fclk_rst_n;

  // TIMESTAMP
  ttu_timestamp u_timestamp (
    .tclk            (tclk_tree),
    .ts_gray         (ts_gray),
    .sclk            (sclk_tree),
    .sclk_rst_n      (sclk_reset_n),
    .time_en         (s_time_en),
    .time_sel        (s_time_sel),
    .start           (start),
    .time_base_start (s_time_base_start),
    .time_taken      (|time_taken),
    .time_popped     (time_popped),
    .clear           (clear),
    .time_base       (time_base),
    .global_time     (global_time),
    .time_pending    (time_pending)
  );

  // REGISTERS
  ttu_regs u_regs (
    .pclk              (pclk_tree),
    .pclk_rst_n        (pclk_reset_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .sclk              (sclk_tree),
    .sclk_rst_n        (sclk_reset_n),
    .fclk              (fclk_tree),
    .fclk_rst_n        (fclk_reset_n),
    .scan_en           (scan_en),
    .tracing           (tracing),
    .stopped           (stopped),
    .started           (started),
    .restarted         (restarted),
    .trace_words       (trace_words),
    .loss_total        (loss_total),
    .merge_tokens      (merge_tokens),
    .merge_busy        (merge_busy_cycles),
    .write_offset      (write_offset),
    .mem_full          (mem_full),
    .axi_error         (axi_error),
    .idle              (drain_idle),
    .drain_beats       (drain_beats),
    .drain_ready       (drain_ready),
    .s_enable          (s_enable),
    .s_config_loaded   (s_config_loaded),
    .f_config_loaded   (f_config_loaded),
    .s_wave_mask       (s_wave_mask),
    .s_event_mask      (s_event_mask),
    .s_time_en         (s_time_en),
    .s_time_sel        (s_time_sel),
    .s_time_base_start (s_time_base_start),
    .f_base_page       (f_base_page),
    .f_size_pages      (f_size_pages),
    .f_awcache         (f_awcache),
    .f_awprot          (f_awprot)
  );

  // LATENCY ASSERTIONS
  logic [NUM_SIMD-1:0] tok_is_event;
  logic [NUM_SIMD-1:0] tok_is_long;
  logic [NUM_SIMD-1:0] few_other_heads;

  always_comb begin
    for (int i = 0; i < NUM_SIMD; i++) begin
      tok_is_event[i] = (tok_token[i][5:3] != FORM_SYS) && (tok_token[i][5:3] != FORM_TIME);
      tok_is_long[i]  = tok_token[i][5:3] == FORM_LONG;
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_SIMD; i++) begin
      few_other_heads[i] = ((3'(head_valid[(i+1)%NUM_SIMD]) + 3'(head_valid[(i+2)%NUM_SIMD])) + 3'(head_valid[(i+3)%NUM_SIMD])) < 3'd2;
    end
  end

  for (genvar n = 0; n < NUM_SIMD; n++) begin : latency_check

    // An event token leaves T2 exactly two cycles after the filter kept it,
    // with the time base of the cycle in which T1 saw it.
    event_token_timing : assert property (
      @(posedge sclk_tree) disable iff (sclk_reset_n !== 1'b1)
      (tok_valid[n] && tok_is_event[n]) |-> ($past(kept_valid[n], 2) && (tok_time[n] == $past(time_base, 2)))
    ) else $error("event token not two cycles behind the filter");

    long_token_event : assert property (
      @(posedge sclk_tree) disable iff (sclk_reset_n !== 1'b1)
      (tok_valid[n] && tok_is_long[n]) |-> (tok_token[n][63:16] == $past(kept_event[n], 2))
    ) else $error("LONG token does not carry the kept event");

    // A token that lands in an empty window is popped in the next cycle
    // when the merge is not stalled and fewer than two other heads wait.
    empty_window_pop : assert property (
      @(posedge sclk_tree) disable iff (sclk_reset_n !== 1'b1)
      (tok_valid[n] && window_empty[n] && !clear) |=> (pop[n] || almost_full || clear || !few_other_heads[n])
    ) else $error("token in an empty window not popped in the next cycle");

  end

  // Gray pointers step by at most one bit per cycle, through resets and
  // restarts too. The raw reset ports gate the check, because before a
  // domain's first reset has acted its state is not defined.
  wr_gray_step : assert property (
    @(posedge sclk_tree) disable iff (sclk_rst_n !== 1'b1)
    $countones(wr_ptr_gray ^ $past(wr_ptr_gray)) <= 1
  ) else $error("write pointer Gray code changed by more than one bit");

  rd_gray_step : assert property (
    @(posedge fclk_tree) disable iff (fclk_rst_n !== 1'b1)
    $countones(rd_ptr_gray ^ $past(rd_ptr_gray)) <= 1
  ) else $error("read pointer Gray code changed by more than one bit");

  time_taken_once : assert property (
    @(posedge sclk_tree) disable iff (sclk_reset_n !== 1'b1)
    (time_taken != '0) |-> (time_pending && ((time_taken & (time_taken - 1'b1)) == '0))
  ) else $error("TIME taken by more than one tokenizer or without a request");

endmodule
