--- a/model/spm_ref.sv
+++ b/model/spm_ref.sv
@@ -129,6 +129,63 @@
     return next;
   endfunction
 
+  // sub-bank arbiters and dma starvation guard of one partition, stepped once per clk cycle
+  class spm_ref_guard;
+
+    localparam int SUB_BANKS = 4;
+    localparam int DMA_PORT = 3;
+    localparam int WAIT_LIMIT = 4;
+
+    int count;
+    int pointer[SUB_BANKS];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      count = 0;
+      foreach (pointer[bank]) begin
+        pointer[bank] = 0;
+      end
+    endfunction
+
+    // from the count at the start of the cycle and the dma head offered in it
+    function bit has_priority(bit head_write, bit place_free);
+      return count == WAIT_LIMIT && (head_write || place_free);
+    endfunction
+
+    // the first offered port from the pointer on, -1 when none is offered
+    // A dma win that only the priority gives leaves the pointer, so the port passed over keeps its turn.
+    function int arbitrate(int bank, logic [3:0] request, bit dma_priority);
+      int winner;
+      winner = -1;
+      for (int step = PORTS - 1; step >= 0; step--) begin
+        if (request[(pointer[bank] + step) % PORTS]) begin
+          winner = (pointer[bank] + step) % PORTS;
+        end
+      end
+      if (winner < 0) begin
+        return -1;
+      end
+      if (dma_priority && request[DMA_PORT] && winner != DMA_PORT) begin
+        return DMA_PORT;
+      end
+      pointer[bank] = (winner + 1) % PORTS;
+      return winner;
+    endfunction
+
+    // at the end of the cycle, from the dma queue head of the partition
+    function void step(bit head_valid, bit head_granted, bit head_parked, bit walk_running);
+      if (head_granted) begin
+        count = 0;
+      end else if (head_valid && !head_parked && !walk_running && count < WAIT_LIMIT) begin
+        count++;
+      end
+    endfunction
+
+  endclass
+
   class spm_ref_model;
 
     int pitch;
