--- a/rtl/spm_partition.sv
+++ b/rtl/spm_partition.sv
@@ -147,6 +147,7 @@
   logic       walk_running;
 
   logic       dma_waiting;
+  logic       dma_checked;
   logic [2:0] dma_wait_count;
   logic       dma_priority;
 
@@ -303,7 +304,16 @@
   // dma starvation guard
   // One counter serves the four arbiters, because the dma head waits at one sub-bank at a time and any dma grant
   // ends its wait. Parked cycles and walk cycles are held, not counted.
-  assign dma_waiting = head_valid[DMA_PORT] & ~head_granted[DMA_PORT] & ~head_parked[DMA_PORT] & ~grant_stop;
+  assign dma_waiting = head_valid[DMA_PORT] & ~head_granted[DMA_PORT] & ~head_parked[DMA_PORT] & ~grant_stop
+                       & ~dma_checked;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      dma_checked <= 1'b0;
+    end else begin
+      dma_checked <= head_granted[DMA_PORT];
+    end
+  end
 
   // The count stops at four, so its top bit alone marks a full wait.
   always_ff @(posedge clk) begin
