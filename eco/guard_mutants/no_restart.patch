--- a/rtl/spm_partition.sv
+++ b/rtl/spm_partition.sv
@@ -310,7 +310,7 @@
     if (!reset_n) begin
       dma_wait_count <= '0;
     end else if (head_granted[DMA_PORT]) begin
-      dma_wait_count <= '0;
+      dma_wait_count <= dma_wait_count;
     end else if (dma_waiting & ~dma_wait_count[2]) begin
       dma_wait_count <= dma_wait_count + 1'b1;
     end
