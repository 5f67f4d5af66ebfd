--- a/rtl/spm_partition.sv
+++ b/rtl/spm_partition.sv
@@ -317,7 +317,7 @@
   end
 
   // A read without a free return place is left to round-robin, so that a forced win never fails for want of a place.
-  assign dma_priority = dma_wait_count[2] & (head_write[DMA_PORT] | place_free[DMA_PORT]);
+  assign dma_priority = dma_wait_count[2];
 
   // clear walk
   spm_clear_walk u_clear_walk (
