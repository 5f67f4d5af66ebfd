--- a/rtl/spm_partition.sv
+++ b/rtl/spm_partition.sv
@@ -303,7 +303,7 @@
   // dma starvation guard
   // One counter serves the four arbiters, because the dma head waits at one sub-bank at a time and any dma grant
   // ends its wait. Parked cycles and walk cycles are held, not counted.
-  assign dma_waiting = head_valid[DMA_PORT] & ~head_granted[DMA_PORT] & ~head_parked[DMA_PORT] & ~grant_stop;
+  assign dma_waiting = head_valid[DMA_PORT] & ~head_granted[DMA_PORT] & ~grant_stop;
 
   // The count stops at four, so its top bit alone marks a full wait.
   always_ff @(posedge clk) begin
