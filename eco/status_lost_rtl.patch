STATUS bit 8 reads LOST, the OR of the sclk status copy of LOSS_TOTAL0 to LOSS_TOTAL3 (register file).
--- a/rtl/ttu_regs.sv
+++ b/rtl/ttu_regs.sv
@@ -492,13 +492,20 @@
   assign start_view   = sclk_view_fresh && status_started;
   assign restart_view = sclk_view_fresh && status_restarted;
 
+  // LOST SUMMARY
+  // LOST is 1 when any loss total of the same status copy is not zero, so it
+  // follows the copy's freshness exactly as LOSS_TOTAL0 to LOSS_TOTAL3 do.
+  logic status_lost;
+
+  assign status_lost = status_loss_total != '0;
+
   // READ MUX
   always_comb begin
     prdata = '0;
     if (psel && mapped) begin
       case (word)
         ADDR_CTRL:         prdata = {18'h0, ctrl_time_sel, 6'h0, ctrl_time_en, ctrl_enable};
-        ADDR_STATUS:       prdata = {24'h0, start_view, cfg_busy, restart_view, status_axi_error, status_mem_full, drained, status_stopped, status_tracing};
+        ADDR_STATUS:       prdata = {23'h0, status_lost, start_view, cfg_busy, restart_view, status_axi_error, status_mem_full, drained, status_stopped, status_tracing};
         ADDR_TRACE_WORDS:  prdata = status_trace_words;
         ADDR_WRITE_OFFSET: prdata = status_write_offset;
         ADDR_BASE_LO:      prdata = {base_lo, 12'h0};
