Testbench case capture_reset, in which each reset pin acts on scan_clk in the capture state and a trace then runs there.
--- a/tb/ttu_tb.sv
+++ b/tb/ttu_tb.sv
@@ -263,18 +263,24 @@
   // CLOCK PINS
   // The scan run holds every functional clock pin low and gives scan_clk the edges of pclk,
   // so the APB master keeps its own clock. fclk_stopped changes only while fclk is low.
+  // The SIMD traffic and the memory slave follow the clock root of their own domain, so a
+  // trace can also run in the capture state.
   bit   scan_phase = 0;
   bit   fclk_stopped = 0;
   logic sclk_pin;
   logic fclk_pin;
   logic tclk_pin;
   logic pclk_pin;
+  logic sclk_root;
+  logic fclk_root;
 
   assign sclk_pin = sclk & ~scan_phase;
   assign fclk_pin = fclk & ~scan_phase & ~fclk_stopped;
   assign tclk_pin = tclk & ~scan_phase;
   assign pclk_pin = pclk & ~scan_phase;
   assign scan_clk = pclk & scan_phase;
+  assign sclk_root = scan_phase ? scan_clk : sclk;
+  assign fclk_root = scan_phase ? scan_clk : fclk_pin;
 
   // DESIGN
   ttu dut (
@@ -324,7 +330,7 @@
 
   // MEMORY SLAVE
   ttu_tb_axi_memory u_memory (
-    .clk          (fclk_pin),
+    .clk          (fclk_root),
     .rst_n        (fclk_rst_n),
     .awvalid      (axi_awvalid),
     .awready      (axi_awready),
@@ -451,7 +457,7 @@
     return kind != 2'd3 && wave_mask_now[n][value[6:2]] && event_mask_now[n][index];
   endfunction
 
-  always @(posedge sclk) begin
+  always @(posedge sclk_root) begin
     cycle <= cycle + 1;
     for (int n = 0; n < NUM_SIMD; n++) begin
       bit fire;
@@ -563,7 +569,9 @@
       pclk_in_reset <= 0;
       pclk_running  <= pclk_running + 1;
     end
-    if (pclk_in_reset >= 3 && apb_pready) begin
+    // The first edge after the release is checked in func mode only, because in the capture
+    // state the pin reaches PREADY directly.
+    if (pclk_in_reset >= 3 && apb_pready && (!pclk_rst_n || !scan_phase)) begin
       fail("PREADY high in pclk reset");
     end
   end
@@ -2052,6 +2060,118 @@
     apb_expect(AXI_ATTR, 32'h0000_0025, "AXI_ATTR on scan_clk");
   endtask
 
+  // RESET PINS IN CAPTURE
+  // A pin changes at a falling edge of scan_clk, and the ports of its domain are sampled half
+  // a period after each rising edge that sees it low, once the synchronous reset has acted.
+  localparam int PIN_SCLK = 0;
+  localparam int PIN_FCLK = 1;
+  localparam int PIN_PCLK = 2;
+
+  task automatic drive_reset_pin(input int pin, input logic level);
+    case (pin)
+      PIN_SCLK: sclk_rst_n <= level;
+      PIN_FCLK: fclk_rst_n <= level;
+      default:  pclk_rst_n <= level;
+    endcase
+  endtask
+
+  task automatic capture_pulse(input int pin, input int edges);
+    @(negedge scan_clk);
+    drive_reset_pin(pin, 1'b0);
+    for (int count = 1; count <= edges; count++) begin
+      @(posedge scan_clk);
+      @(negedge scan_clk);
+      if (pin == PIN_PCLK && apb_pready !== 1'b0) begin
+        fail($sformatf("apb_pready %b at scan_clk edge %0d of pclk_rst_n low in capture",
+                       apb_pready, count));
+      end
+      if (pin == PIN_FCLK && {axi_awvalid, axi_wvalid, axi_bready} !== 3'b000) begin
+        fail($sformatf("AWVALID %b WVALID %b BREADY %b at scan_clk edge %0d of fclk_rst_n low in capture",
+                       axi_awvalid, axi_wvalid, axi_bready, count));
+      end
+    end
+    drive_reset_pin(pin, 1'b1);
+  endtask
+
+  // Each reset pin must act on scan_clk alone in the capture state, and a trace must still
+  // run there afterwards. The run ends in test mode.
+  task automatic test_capture_reset();
+    logic [31:0] value;
+    reset_all();
+    settle();
+    scan_capture();
+
+    // registers on scan_clk
+    apb_write(CTRL, 32'h0000_2A02);
+    apb_write(wave_mask_reg(0), 32'h1234_5678);
+    wait_status(ST_CFG_BUSY, 1'b0, 1, "delivery of CTRL and WAVE_MASK0 on scan_clk");
+    apb_expect(CTRL, 32'h0000_2A02, "CTRL on scan_clk");
+    apb_expect(wave_mask_reg(0), 32'h1234_5678, "WAVE_MASK0 on scan_clk");
+
+    // pclk reset
+    capture_pulse(PIN_PCLK, 4);
+    repeat (4) @(posedge scan_clk);
+    apb_expect(CTRL, 32'd0, "CTRL after pclk_rst_n in capture");
+    apb_expect(wave_mask_reg(0), 32'hFFFF_FFFF, "WAVE_MASK0 after pclk_rst_n in capture");
+    wait_status(ST_CFG_BUSY, 1'b0, 1, "rounds after pclk_rst_n in capture");
+
+    // fclk reset with a W beat held, in a trace whose four start ANCHORs fill two words
+    set_buffer(buffer_at(1), 4, 7'h00);
+    w_stall_pct = 100;
+    begin_trace(48'h0000_0000_1000, 1'b0, 0);
+    repeat (STATUS_PCLK) @(posedge scan_clk);
+    if (axi_wvalid !== 1'b1 || axi_bready !== 1'b1) begin
+      fail($sformatf("WVALID %b BREADY %b before fclk_rst_n in capture, expected a W beat held",
+                     axi_wvalid, axi_bready));
+    end
+    capture_pulse(PIN_FCLK, 3);
+    w_stall_pct = 0;
+    recording   = 0;
+    repeat (2) @(posedge scan_clk);
+    @(negedge scan_clk);
+    if (axi_bready !== 1'b1) begin
+      fail($sformatf("BREADY %b two scan_clk edges after fclk_rst_n in capture", axi_bready));
+    end
+    wait_status(ST_RESTARTED, 1'b1, 2, "RESTARTED after fclk_rst_n in capture");
+    repeat (STATUS_PCLK) @(posedge scan_clk);
+    read_status(value);
+    if (value[ST_TRACING] !== 1'b0 || value[ST_STARTED] !== 1'b1) begin
+      fail($sformatf("STATUS 0x%h after fclk_rst_n in capture, expected TRACING 0 and STARTED 1",
+                     value));
+    end
+    apb_expect(TRACE_WORDS, 32'd2, "TRACE_WORDS after fclk_rst_n in capture");
+
+    // sclk reset cuts the next trace
+    set_buffer(buffer_at(2), 4, 7'h00);
+    begin_trace(48'h0000_0000_1800, 1'b0, 0);
+    repeat (STATUS_PCLK) @(posedge scan_clk);
+    apb_expect(TRACE_WORDS, 32'd2, "TRACE_WORDS of a trace start on scan_clk");
+    capture_pulse(PIN_SCLK, 4);
+    recording = 0;
+    wait_status(ST_RESTARTED, 1'b1, 2, "RESTARTED after sclk_rst_n in capture");
+    repeat (STATUS_PCLK) @(posedge scan_clk);
+    read_status(value);
+    if (value[ST_TRACING] !== 1'b0 || value[ST_STARTED] !== 1'b0) begin
+      fail($sformatf("STATUS 0x%h after sclk_rst_n in capture, expected TRACING 0 and STARTED 0",
+                     value));
+    end
+    apb_expect(TRACE_WORDS, 32'd0, "TRACE_WORDS after sclk_rst_n in capture");
+    apb_expect(CTRL, 32'd1, "CTRL after sclk_rst_n in capture");
+
+    // trace on scan_clk
+    set_buffer(buffer_at(3), 4, 7'h13);
+    set_masks(3, 32'h5555_FFFF, 12'hF3F);
+    begin_trace(48'h0000_0000_2000, 1'b0, 0);
+    for (int n = 0; n < NUM_SIMD; n++) begin
+      traffic(n, 20);
+    end
+    repeat (80) @(posedge scan_clk);
+    end_trace();
+    if (trace_sent == 0) begin
+      fail("no kept event in the trace on scan_clk");
+    end
+  endtask
+
   task automatic test_overload();
     int loss_tokens [NUM_SIMD];
     reset_all();
@@ -3837,6 +3957,7 @@
       "axi_errors":   test_axi_errors();
       "stop":         test_stop();
       "config":       test_config();
+      "capture_reset": test_capture_reset();
       "start_reset":  start_reset_cases();
       "stop_reset":   begin
         reset_all();
