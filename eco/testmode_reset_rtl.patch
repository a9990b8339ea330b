In test mode each reset synchronizer passes its pin straight through, so that the three reset pins act directly on scan_clk (interface specification, section Clocks and modes).
--- a/rtl/ttu_reset_sync.sv
+++ b/rtl/ttu_reset_sync.sv
@@ -1,4 +1,5 @@
-// Reset synchronizer that passes both edges and is bypassed in test mode.
+// Reset synchronizer that passes both edges. In test mode the pin passes straight through,
+// so that each reset pin acts directly on scan_clk.
 module ttu_reset_sync (
   input  logic clk,
   input  logic rst_n_in,
@@ -16,6 +17,6 @@
     stage2 <= stage1;
   end
 
-  assign rst_n_out = scan_mode | stage2;
+  assign rst_n_out = scan_mode ? rst_n_in : stage2;
 
 endmodule
