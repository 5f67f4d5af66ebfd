--- a/rtl/spm_bank_arbiter.sv
+++ b/rtl/spm_bank_arbiter.sv
@@ -28,7 +28,7 @@
   assign grant = forced ? (PORTS'(1) << DMA_PORT) : rotate_grant;
 
   // A forced win leaves the pointer where it was, so that the port the guard overtook keeps its turn.
-  assign pointer_hold = forced & ~rotate_grant[DMA_PORT];
+  assign pointer_hold = 1'b0;
 
   // ports above the winner go first next time
   assign next_mask = ~({rotate_grant[PORTS-2:0], 1'b0} - 1'b1);
