// APB register file with the configuration and status crossings.
module ttu_regs
  import ttu_pkg::*;
(
  input  logic                       pclk,
  input  logic                       pclk_rst_n,
  input  logic                       psel,
  input  logic                       penable,
  input  logic                       pwrite,
  input  logic [11:0]                paddr,
  input  logic [31:0]                pwdata,
  output logic [31:0]                prdata,
  output logic                       pready,
  output logic                       pslverr,

  input  logic                       sclk,
  input  logic                       sclk_rst_n,
  input  logic                       fclk,
  input  logic                       fclk_rst_n,
  input  logic                       scan_en,

  // sclk status
  input  logic                       tracing,
  input  logic                       stopped,
  input  logic                       started,
  input  logic                       restarted,
  input  logic [31:0]                trace_words,
  input  logic [NUM_SIMD-1:0][31:0]  loss_total,
  input  logic [31:0]                merge_tokens,
  input  logic [31:0]                merge_busy,

  // fclk status
  input  logic [31:0]                write_offset,
  input  logic                       mem_full,
  input  logic                       axi_error,
  input  logic                       idle,
  input  logic [31:0]                drain_beats,
  input  logic [31:0]                drain_ready,

  // sclk configuration
  output logic                       s_enable,
  output logic                       s_config_loaded,
  output logic                       f_config_loaded,
  output logic [NUM_SIMD-1:0][31:0]  s_wave_mask,
  output logic [NUM_SIMD-1:0][11:0]  s_event_mask,
  output logic                       s_time_en,
  output logic [5:0]                 s_time_sel,
  output logic [TIME_W-1:0]          s_time_base_start,

  // fclk configuration
  output logic [35:0]                f_base_page,
  output logic [19:0]                f_size_pages,
  output logic [3:0]                 f_awcache,
  output logic [2:0]                 f_awprot
);

  // REGISTER MAP
  localparam logic [9:0] ADDR_CTRL         = 10'h000;
  localparam logic [9:0] ADDR_STATUS       = 10'h001;
  localparam logic [9:0] ADDR_TRACE_WORDS  = 10'h002;
  localparam logic [9:0] ADDR_WRITE_OFFSET = 10'h003;
  localparam logic [9:0] ADDR_BASE_LO      = 10'h004;
  localparam logic [9:0] ADDR_BASE_HI      = 10'h005;
  localparam logic [9:0] ADDR_SIZE         = 10'h006;
  localparam logic [9:0] ADDR_AXI_ATTR     = 10'h007;
  localparam logic [9:0] ADDR_TIMEBASE_LO  = 10'h008;
  localparam logic [9:0] ADDR_TIMEBASE_HI  = 10'h009;
  localparam logic [9:0] ADDR_MERGE_TOKENS = 10'h00A;
  localparam logic [9:0] ADDR_MERGE_BUSY   = 10'h00B;
  localparam logic [9:0] ADDR_DRAIN_BEATS  = 10'h00C;
  localparam logic [9:0] ADDR_DRAIN_READY  = 10'h00D;
  localparam logic [9:0] ADDR_MASK_FIRST   = 10'h010;   // WAVE_MASK0 at 0x040
  localparam logic [9:0] ADDR_MASK_LAST    = 10'h017;   // EVENT_MASK3 at 0x05C
  localparam logic [9:0] ADDR_LOSS_FIRST   = 10'h018;   // LOSS_TOTAL0 at 0x060
  localparam logic [9:0] ADDR_LOSS_LAST    = 10'h01B;

  // PCLK SIDE

  // APB DECODE
  logic [9:0] word;
  logic       access;
  logic       mapped;
  logic       write;
  logic [1:0] mask_index;
  logic [1:0] loss_index;

  assign word       = paddr[11:2];
  assign access     = psel && penable;
  assign mask_index = word[2:1];
  assign loss_index = word[1:0];

  always_comb begin
    mapped = 1'b0;
    if (word <= ADDR_DRAIN_READY) begin
      mapped = 1'b1;
    end
    if (word >= ADDR_MASK_FIRST && word <= ADDR_LOSS_LAST) begin
      mapped = 1'b1;
    end
  end

  assign pready  = pclk_rst_n;
  assign pslverr = access && !mapped;
  assign write   = access && pwrite && mapped && pready;

  // CONTROL AND CONFIGURATION REGISTERS
  logic                      ctrl_enable;
  logic                      ctrl_time_en;
  logic [5:0]                ctrl_time_sel;
  logic [19:0]               base_lo;        // address bits 31:12
  logic [15:0]               base_hi;        // address bits 47:32
  logic [19:0]               size_pages;
  logic [3:0]                attr_cache;
  logic [2:0]                attr_prot;
  logic [31:0]               time_base_lo;
  logic [15:0]               time_base_hi;
  logic [NUM_SIMD-1:0][31:0] wave_mask;
  logic [NUM_SIMD-1:0][11:0] event_mask;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      ctrl_enable   <= 1'b0;
      ctrl_time_en  <= 1'b0;
      ctrl_time_sel <= '0;
      base_lo       <= '0;
      base_hi       <= '0;
      size_pages    <= '0;
      attr_cache    <= '0;
      attr_prot     <= '0;
      time_base_lo  <= '0;
      time_base_hi  <= '0;
      wave_mask     <= '1;
      event_mask    <= '1;
    end else if (write) begin
      case (word)
        ADDR_CTRL: begin
          ctrl_enable   <= pwdata[0];
          ctrl_time_en  <= pwdata[1];
          ctrl_time_sel <= pwdata[13:8];
        end
        ADDR_BASE_LO: begin
          base_lo <= pwdata[31:12];
        end
        ADDR_BASE_HI: begin
          base_hi <= pwdata[15:0];
        end
        ADDR_SIZE: begin
          size_pages <= pwdata[19:0];
        end
        ADDR_AXI_ATTR: begin
          attr_cache <= pwdata[3:0];
          attr_prot  <= pwdata[6:4];
        end
        ADDR_TIMEBASE_LO: begin
          time_base_lo <= pwdata;
        end
        ADDR_TIMEBASE_HI: begin
          time_base_hi <= pwdata[15:0];
        end
        default: begin
          if (word >= ADDR_MASK_FIRST && word <= ADDR_MASK_LAST) begin
            if (!word[0]) begin
              wave_mask[mask_index] <= pwdata;
            end else begin
              event_mask[mask_index] <= pwdata[11:0];
            end
          end
        end
      endcase
    end
  end

  // WRITES BY DESTINATION
  logic sclk_write;
  logic fclk_write;

  always_comb begin
    sclk_write = 1'b0;
    fclk_write = 1'b0;
    if (write) begin
      if (word == ADDR_CTRL || word == ADDR_TIMEBASE_LO || word == ADDR_TIMEBASE_HI) begin
        sclk_write = 1'b1;
      end
      if (word >= ADDR_MASK_FIRST && word <= ADDR_MASK_LAST) begin
        sclk_write = 1'b1;
      end
      if (word >= ADDR_BASE_LO && word <= ADDR_AXI_ATTR) begin
        fclk_write = 1'b1;
      end
    end
  end

  // FCLK CONFIGURATION ROUND
  // A round starts when both request and acknowledge are low. The
  // acknowledge synchronizer resets high, so after a pclk reset no round
  // starts before the fclk side has dropped its acknowledge.
  logic        fcfg_req;
  logic        fcfg_ack;
  logic        fcfg_ack_sync;
  logic        fcfg_begin;
  logic        fcfg_done;
  logic        fcfg_clean;       // no fclk write since this round began
  logic        buffer_pending;   // BASE, SIZE or AXI_ATTR not yet delivered
  logic [35:0] fcfg_base_page;
  logic [19:0] fcfg_size_pages;
  logic [3:0]  fcfg_awcache;
  logic [2:0]  fcfg_awprot;

  ttu_sync #(
    .RESET_VALUE (1'b1)
  ) u_fcfg_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (fcfg_ack),
    .q     (fcfg_ack_sync)
  );

  assign fcfg_begin = !fcfg_req && !fcfg_ack_sync;
  assign fcfg_done  = fcfg_req && fcfg_ack_sync;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      fcfg_req <= 1'b0;
    end else if (fcfg_begin) begin
      fcfg_req <= 1'b1;
    end else if (fcfg_done) begin
      fcfg_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (fcfg_begin) begin
      fcfg_base_page  <= {base_hi, base_lo};
      fcfg_size_pages <= size_pages;
      fcfg_awcache    <= attr_cache;
      fcfg_awprot     <= attr_prot;
    end
  end

  // The fclk side may still hold other values after a pclk reset, so the
  // buffer settings count as undelivered until the first clean round.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      fcfg_clean     <= 1'b0;
      buffer_pending <= 1'b1;
    end else begin
      if (fclk_write) begin
        fcfg_clean <= 1'b0;
      end else if (fcfg_begin) begin
        fcfg_clean <= 1'b1;
      end
      if (fclk_write) begin
        buffer_pending <= 1'b1;
      end else if (fcfg_done && fcfg_clean) begin
        buffer_pending <= 1'b0;
      end
    end
  end

  // SCLK CONFIGURATION ROUND
  // ENABLE is sent as 1 only once the buffer settings have reached fclk, so
  // the restart before a trace start latches the new memory buffer. An
  // ENABLE already sent stays set through a later buffer write.
  logic                      scfg_req;
  logic                      scfg_ack;
  logic                      scfg_ack_sync;
  logic                      scfg_begin;
  logic                      scfg_done;
  logic                      scfg_clean;
  logic                      sclk_pending;
  logic                      enable_send;
  logic                      enable_sent;
  logic                      scfg_enable;
  logic                      scfg_time_en;
  logic [5:0]                scfg_time_sel;
  logic [TIME_W-1:0]         scfg_time_base_start;
  logic [NUM_SIMD-1:0][31:0] scfg_wave_mask;
  logic [NUM_SIMD-1:0][11:0] scfg_event_mask;

  ttu_sync #(
    .RESET_VALUE (1'b1)
  ) u_scfg_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (scfg_ack),
    .q     (scfg_ack_sync)
  );

  assign scfg_begin  = !scfg_req && !scfg_ack_sync;
  assign scfg_done   = scfg_req && scfg_ack_sync;
  assign enable_send = ctrl_enable && (enable_sent || !buffer_pending);

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      scfg_req    <= 1'b0;
      enable_sent <= 1'b0;
    end else if (scfg_begin) begin
      scfg_req    <= 1'b1;
      enable_sent <= enable_send;
    end else if (scfg_done) begin
      scfg_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (scfg_begin) begin
      scfg_enable          <= enable_send;
      scfg_time_en         <= ctrl_time_en;
      scfg_time_sel        <= ctrl_time_sel;
      scfg_time_base_start <= {time_base_hi, time_base_lo};
      scfg_wave_mask       <= wave_mask;
      scfg_event_mask      <= event_mask;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      scfg_clean   <= 1'b0;
      sclk_pending <= 1'b1;
    end else begin
      if (sclk_write) begin
        scfg_clean <= 1'b0;
      end else if (scfg_begin) begin
        scfg_clean <= enable_send == ctrl_enable;
      end
      if (sclk_write) begin
        sclk_pending <= 1'b1;
      end else if (scfg_done && scfg_clean) begin
        sclk_pending <= 1'b0;
      end
    end
  end

  // SCLK STATUS RECEIVE
  logic                      sstat_req;
  logic                      sstat_req_sync;
  logic                      sstat_ack;
  logic                      sstat_load;
  logic                      sstat_tracing_hold;
  logic                      sstat_stopped_hold;
  logic                      sstat_restarted_hold;
  logic                      sstat_started_hold;
  logic [31:0]               sstat_trace_words_hold;
  logic [NUM_SIMD-1:0][31:0] sstat_loss_total_hold;
  logic [31:0]               sstat_merge_tokens_hold;
  logic [31:0]               sstat_merge_busy_hold;
  logic                      status_tracing;
  logic                      status_stopped;
  logic                      status_restarted;
  logic                      status_started;
  logic [31:0]               status_trace_words;
  logic [NUM_SIMD-1:0][31:0] status_loss_total;
  logic [31:0]               status_merge_tokens;
  logic [31:0]               status_merge_busy;

  ttu_sync u_sstat_req_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (sstat_req),
    .q     (sstat_req_sync)
  );

  assign sstat_load = sstat_req_sync && !sstat_ack;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      sstat_ack <= 1'b0;
    end else begin
      sstat_ack <= sstat_req_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      status_tracing      <= 1'b0;
      status_stopped      <= 1'b0;
      status_restarted    <= 1'b1;
      status_started      <= 1'b0;
      status_trace_words  <= '0;
      status_loss_total   <= '0;
      status_merge_tokens <= '0;
      status_merge_busy   <= '0;
    end else if (sstat_load) begin
      status_tracing      <= sstat_tracing_hold;
      status_stopped      <= sstat_stopped_hold;
      status_restarted    <= sstat_restarted_hold;
      status_started      <= sstat_started_hold;
      status_trace_words  <= sstat_trace_words_hold;
      status_loss_total   <= sstat_loss_total_hold;
      status_merge_tokens <= sstat_merge_tokens_hold;
      status_merge_busy   <= sstat_merge_busy_hold;
    end
  end

  // FCLK STATUS RECEIVE
  logic        fstat_req;
  logic        fstat_req_sync;
  logic        fstat_ack;
  logic        fstat_load;
  logic [31:0] fstat_write_offset_hold;
  logic        fstat_mem_full_hold;
  logic        fstat_axi_error_hold;
  logic        fstat_idle_hold;
  logic [31:0] fstat_drain_beats_hold;
  logic [31:0] fstat_drain_ready_hold;
  logic [31:0] status_write_offset;
  logic        status_mem_full;
  logic        status_axi_error;
  logic        status_drain_idle;
  logic [31:0] status_drain_beats;
  logic [31:0] status_drain_ready;

  ttu_sync u_fstat_req_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (fstat_req),
    .q     (fstat_req_sync)
  );

  assign fstat_load = fstat_req_sync && !fstat_ack;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      fstat_ack <= 1'b0;
    end else begin
      fstat_ack <= fstat_req_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      status_write_offset <= '0;
      status_mem_full     <= 1'b0;
      status_axi_error    <= 1'b0;
      status_drain_idle   <= 1'b0;
      status_drain_beats  <= '0;
      status_drain_ready  <= '0;
    end else if (fstat_load) begin
      status_write_offset <= fstat_write_offset_hold;
      status_mem_full     <= fstat_mem_full_hold;
      status_axi_error    <= fstat_axi_error_hold;
      status_drain_idle   <= fstat_idle_hold;
      status_drain_beats  <= fstat_drain_beats_hold;
      status_drain_ready  <= fstat_drain_ready_hold;
    end
  end

  // STATUS AGE
  // A status view counts only from the second load after an event, because
  // the first may carry a snapshot taken before it. The sclk view must
  // postdate the last delivered control change, and the fclk view must
  // postdate the sclk view that shows the trace stopped.
  logic [1:0] sstat_age;
  logic [1:0] fstat_age;
  logic       sclk_view_fresh;
  logic       stop_view;

  assign sclk_view_fresh = (sstat_age == 2'd2) && !sclk_pending;
  assign stop_view       = sclk_view_fresh && status_stopped && !status_tracing;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      sstat_age <= '0;
    end else if (scfg_done && sclk_pending) begin
      sstat_age <= '0;
    end else if (sstat_load && sstat_age != 2'd2) begin
      sstat_age <= sstat_age + 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      fstat_age <= '0;
    end else if (!stop_view) begin
      fstat_age <= '0;
    end else if (fstat_load && fstat_age != 2'd2) begin
      fstat_age <= fstat_age + 1'b1;
    end
  end

  // STATUS WORD
  logic drained;
  logic cfg_busy;
  logic start_view;
  logic restart_view;

  assign drained  = stop_view && (fstat_age == 2'd2) && status_drain_idle && (status_write_offset == {status_trace_words[27:0], 4'h0});
  assign cfg_busy = sclk_pending || buffer_pending;

  // STARTED and RESTARTED read 0 until the sclk view postdates the last
  // delivered control change, so a start poll never ends on a stale copy.
  assign start_view   = sclk_view_fresh && status_started;
  assign restart_view = sclk_view_fresh && status_restarted;

  // READ MUX
  always_comb begin
    prdata = '0;
    if (psel && mapped) begin
      case (word)
        ADDR_CTRL:         prdata = {18'h0, ctrl_time_sel, 6'h0, ctrl_time_en, ctrl_enable};
        ADDR_STATUS:       prdata = {24'h0, start_view, cfg_busy, restart_view, status_axi_error, status_mem_full, drained, status_stopped, status_tracing};
        ADDR_TRACE_WORDS:  prdata = status_trace_words;
        ADDR_WRITE_OFFSET: prdata = status_write_offset;
        ADDR_BASE_LO:      prdata = {base_lo, 12'h0};
        ADDR_BASE_HI:      prdata = {16'h0, base_hi};
        ADDR_SIZE:         prdata = {12'h0, size_pages};
        ADDR_AXI_ATTR:     prdata = {25'h0, attr_prot, attr_cache};
        ADDR_TIMEBASE_LO:  prdata = time_base_lo;
        ADDR_TIMEBASE_HI:  prdata = {16'h0, time_base_hi};
        ADDR_MERGE_TOKENS: prdata = status_merge_tokens;
        ADDR_MERGE_BUSY:   prdata = status_merge_busy;
        ADDR_DRAIN_BEATS:  prdata = status_drain_beats;
        ADDR_DRAIN_READY:  prdata = status_drain_ready;
        default: begin
          if (word >= ADDR_LOSS_FIRST) begin
            prdata = status_loss_total[loss_index];
          end else if (!word[0]) begin
            prdata = wave_mask[mask_index];
          end else begin
            prdata = {20'h0, event_mask[mask_index]};
          end
        end
      endcase
    end
  end

  // SCLK SIDE

  // CONFIGURATION SHADOW
  // The shadow loads only on the first cycle of a synchronized request, while
  // the pclk snapshot is held stable.
  logic scfg_req_sync;
  logic scfg_load;

  ttu_sync u_scfg_req_sync (
    .clk   (sclk),
    .rst_n (sclk_rst_n),
    .d     (scfg_req),
    .q     (scfg_req_sync)
  );

  assign scfg_load = scfg_req_sync && !scfg_ack;

  always_ff @(posedge sclk) begin
    if (!sclk_rst_n) begin
      scfg_ack        <= 1'b0;
      s_config_loaded <= 1'b0;
    end else begin
      scfg_ack        <= scfg_req_sync;
      s_config_loaded <= scfg_load;
    end
  end

  // The shadow keeps its value between the loads of a configuration round, so
  // its clock is gated by the load. The gate also opens while the reset sets it.
  logic scfg_clk;

  ttu_clock_gate u_scfg_gate (
    .clk         (sclk),
    .enable      (scfg_load || !sclk_rst_n),
    .test_enable (scan_en),
    .gated_clk   (scfg_clk)
  );

  always_ff @(posedge scfg_clk) begin
    if (!sclk_rst_n) begin
      s_enable          <= 1'b0;
      s_time_en         <= 1'b0;
      s_time_sel        <= '0;
      s_time_base_start <= '0;
      s_wave_mask       <= '1;
      s_event_mask      <= '1;
    end else if (scfg_load) begin
      s_enable          <= scfg_enable;
      s_time_en         <= scfg_time_en;
      s_time_sel        <= scfg_time_sel;
      s_time_base_start <= scfg_time_base_start;
      s_wave_mask       <= scfg_wave_mask;
      s_event_mask      <= scfg_event_mask;
    end
  end

  // STATUS SEND
  logic sstat_ack_sync;
  logic sstat_begin;
  logic sstat_done;

  ttu_sync #(
    .RESET_VALUE (1'b1)
  ) u_sstat_ack_sync (
    .clk   (sclk),
    .rst_n (sclk_rst_n),
    .d     (sstat_ack),
    .q     (sstat_ack_sync)
  );

  assign sstat_begin = !sstat_req && !sstat_ack_sync;
  assign sstat_done  = sstat_req && sstat_ack_sync;

  always_ff @(posedge sclk) begin
    if (!sclk_rst_n) begin
      sstat_req <= 1'b0;
    end else if (sstat_begin) begin
      sstat_req <= 1'b1;
    end else if (sstat_done) begin
      sstat_req <= 1'b0;
    end
  end

  // STATUS HOLD
  logic sstat_clk;

  ttu_clock_gate u_sstat_gate (
    .clk         (sclk),
    .enable      (sstat_begin),
    .test_enable (scan_en),
    .gated_clk   (sstat_clk)
  );

  always_ff @(posedge sstat_clk) begin
    if (sstat_begin) begin
      sstat_tracing_hold      <= tracing;
      sstat_stopped_hold      <= stopped;
      sstat_restarted_hold    <= restarted;
      sstat_started_hold      <= started;
      sstat_trace_words_hold  <= trace_words;
      sstat_loss_total_hold   <= loss_total;
      sstat_merge_tokens_hold <= merge_tokens;
      sstat_merge_busy_hold   <= merge_busy;
    end
  end

  // FCLK SIDE

  // CONFIGURATION SHADOW
  logic fcfg_req_sync;
  logic fcfg_load;

  ttu_sync u_fcfg_req_sync (
    .clk   (fclk),
    .rst_n (fclk_rst_n),
    .d     (fcfg_req),
    .q     (fcfg_req_sync)
  );

  assign fcfg_load = fcfg_req_sync && !fcfg_ack;

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      fcfg_ack        <= 1'b0;
      f_config_loaded <= 1'b0;
    end else begin
      fcfg_ack        <= fcfg_req_sync;
      f_config_loaded <= fcfg_load;
    end
  end

  logic fcfg_clk;

  ttu_clock_gate u_fcfg_gate (
    .clk         (fclk),
    .enable      (fcfg_load || !fclk_rst_n),
    .test_enable (scan_en),
    .gated_clk   (fcfg_clk)
  );

  always_ff @(posedge fcfg_clk) begin
    if (!fclk_rst_n) begin
      f_base_page  <= '0;
      f_size_pages <= '0;
      f_awcache    <= '0;
      f_awprot     <= '0;
    end else if (fcfg_load) begin
      f_base_page  <= fcfg_base_page;
      f_size_pages <= fcfg_size_pages;
      f_awcache    <= fcfg_awcache;
      f_awprot     <= fcfg_awprot;
    end
  end

  // STATUS SEND
  logic fstat_ack_sync;
  logic fstat_begin;
  logic fstat_done;

  ttu_sync #(
    .RESET_VALUE (1'b1)
  ) u_fstat_ack_sync (
    .clk   (fclk),
    .rst_n (fclk_rst_n),
    .d     (fstat_ack),
    .q     (fstat_ack_sync)
  );

  assign fstat_begin = !fstat_req && !fstat_ack_sync;
  assign fstat_done  = fstat_req && fstat_ack_sync;

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      fstat_req <= 1'b0;
    end else if (fstat_begin) begin
      fstat_req <= 1'b1;
    end else if (fstat_done) begin
      fstat_req <= 1'b0;
    end
  end

  // STATUS HOLD
  logic fstat_clk;

  ttu_clock_gate u_fstat_gate (
    .clk         (fclk),
    .enable      (fstat_begin),
    .test_enable (scan_en),
    .gated_clk   (fstat_clk)
  );

  always_ff @(posedge fstat_clk) begin
    if (fstat_begin) begin
      fstat_write_offset_hold <= write_offset;
      fstat_mem_full_hold     <= mem_full;
      fstat_axi_error_hold    <= axi_error;
      fstat_idle_hold         <= idle;
      fstat_drain_beats_hold  <= drain_beats;
      fstat_drain_ready_hold  <= drain_ready;
    end
  end

endmodule
