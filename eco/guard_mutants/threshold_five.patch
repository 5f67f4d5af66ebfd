--- a/rtl/spm_partition.sv
+++ b/rtl/spm_partition.sv
@@ -311,13 +311,13 @@
       dma_wait_count <= '0;
     end else if (head_granted[DMA_PORT]) begin
       dma_wait_count <= '0;
-    end else if (dma_waiting & ~dma_wait_count[2]) begin
+    end else if (dma_waiting & (dma_wait_count != 3'd5)) begin
       dma_wait_count <= dma_wait_count + 1'b1;
     end
   end
 
   // A read without a free return place is left to round-robin, so that a forced win never fails for want of a place.
-  assign dma_priority = dma_wait_count[2] & (head_write[DMA_PORT] | place_free[DMA_PORT]);
+  assign dma_priority = (dma_wait_count == 3'd5) & (head_write[DMA_PORT] | place_free[DMA_PORT]);
 
   // clear walk
   spm_clear_walk u_clear_walk (
