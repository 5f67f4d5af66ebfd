--- a/rtl/spm_pkg.sv
+++ b/rtl/spm_pkg.sv
@@ -18,7 +18,7 @@
   localparam int RETURN_PLACES = 2;
 
   // port of the dma engine, which the starvation guard serves
-  localparam int DMA_PORT = 3;
+  localparam int DMA_PORT = 2;
 
   // hazard state, one byte per line, eight lines per state row
   localparam int READER_COUNT_BITS = 3;
