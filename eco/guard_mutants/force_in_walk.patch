--- a/rtl/spm_partition.sv
+++ b/rtl/spm_partition.sv
@@ -243,7 +243,7 @@
       .head_release      (head_release[port]),
       .head_parked       (head_parked[port]),
       .head_granted      (head_granted[port]),
-      .grant_stop        (grant_stop),
+      .grant_stop        (grant_stop & ~(port == DMA_PORT && dma_priority)),
       .places_taken      (places_taken[port]),
       .place_free        (place_free[port]),
       .check_passed      (port_passed[port]),
