--- a/rtl/spm_bank_arbiter.sv
+++ b/rtl/spm_bank_arbiter.sv
@@ -4,6 +4,7 @@
   input  logic             clk,
   input  logic             reset_n,
   input  logic [PORTS-1:0] request,
+  input  logic             dma_priority,
   output logic [PORTS-1:0] grant
 );
 
@@ -11,21 +12,31 @@
   logic [PORTS-1:0] masked_request;
   logic [PORTS-1:0] masked_grant;
   logic [PORTS-1:0] plain_grant;
+  logic [PORTS-1:0] rotate_grant;
   logic [PORTS-1:0] next_mask;
+  logic             forced;
+  logic             pointer_hold;
 
   // lowest requesting port at or above the pointer, else the lowest overall
   assign masked_request = request & priority_mask;
   assign masked_grant = masked_request & (~masked_request + 1'b1);
   assign plain_grant = request & (~request + 1'b1);
-  assign grant = (masked_request != '0) ? masked_grant : plain_grant;
+  assign rotate_grant = (masked_request != '0) ? masked_grant : plain_grant;
+
+  // starvation guard
+  assign forced = dma_priority & request[DMA_PORT];
+  assign grant = forced ? (PORTS'(1) << DMA_PORT) : rotate_grant;
+
+  // A forced win leaves the pointer where it was, so that the port the guard overtook keeps its turn.
+  assign pointer_hold = forced & ~rotate_grant[DMA_PORT];
 
   // ports above the winner go first next time
-  assign next_mask = ~({grant[PORTS-2:0], 1'b0} - 1'b1);
+  assign next_mask = ~({rotate_grant[PORTS-2:0], 1'b0} - 1'b1);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       priority_mask <= '0;
-    end else if (request != '0) begin
+    end else if ((request != '0) & ~pointer_hold) begin
       priority_mask <= next_mask;
     end
   end
--- a/rtl/spm_partition.sv
+++ b/rtl/spm_partition.sv
@@ -118,6 +118,9 @@
   logic [PORTS-1:0]                      head_write;
   logic [PORTS-1:0]                      head_acquire;
   logic [PORTS-1:0]                      head_release;
+  // verilator lint_off UNUSEDSIGNAL
+  logic [PORTS-1:0]                      head_parked;
+  // verilator lint_on UNUSEDSIGNAL
   logic [PORTS-1:0]                      head_granted;
   logic [PORTS-1:0][1:0]                 places_taken;
   logic [PORTS-1:0]                      squash;
@@ -143,6 +146,10 @@
   logic       walk_end;
   logic       walk_running;
 
+  logic       dma_waiting;
+  logic [2:0] dma_wait_count;
+  logic       dma_priority;
+
   logic [PORTS-1:0]                      stall;
   logic [2:0]                            error_step;
   logic [PORTS-1:0][RING_DATA_BITS-1:0]  stall_count;
@@ -234,6 +241,7 @@
       .head_write        (head_write[port]),
       .head_acquire      (head_acquire[port]),
       .head_release      (head_release[port]),
+      .head_parked       (head_parked[port]),
       .head_granted      (head_granted[port]),
       .grant_stop        (grant_stop),
       .places_taken      (places_taken[port]),
@@ -276,6 +284,7 @@
       .head_acquire     (head_acquire),
       .head_release     (head_release),
       .grant            (bank_grant[bank]),
+      .dma_priority     (dma_priority),
       .squash           (squash),
       .place_free       (place_free),
       .check_write_data (check_write_data),
@@ -291,6 +300,25 @@
     );
   end
 
+  // dma starvation guard
+  // One counter serves the four arbiters, because the dma head waits at one sub-bank at a time and any dma grant
+  // ends its wait. Parked cycles and walk cycles are held, not counted.
+  assign dma_waiting = head_valid[DMA_PORT] & ~head_granted[DMA_PORT] & ~head_parked[DMA_PORT] & ~grant_stop;
+
+  // The count stops at four, so its top bit alone marks a full wait.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      dma_wait_count <= '0;
+    end else if (head_granted[DMA_PORT]) begin
+      dma_wait_count <= '0;
+    end else if (dma_waiting & ~dma_wait_count[2]) begin
+      dma_wait_count <= dma_wait_count + 1'b1;
+    end
+  end
+
+  // A read without a free return place is left to round-robin, so that a forced win never fails for want of a place.
+  assign dma_priority = dma_wait_count[2] & (head_write[DMA_PORT] | place_free[DMA_PORT]);
+
   // clear walk
   spm_clear_walk u_clear_walk (
     .clk       (clk),
--- a/rtl/spm_pkg.sv
+++ b/rtl/spm_pkg.sv
@@ -17,6 +17,9 @@
   localparam int QUEUE_DEPTH = 4;
   localparam int RETURN_PLACES = 2;
 
+  // port of the dma engine, which the starvation guard serves
+  localparam int DMA_PORT = 3;
+
   // hazard state, one byte per line, eight lines per state row
   localparam int READER_COUNT_BITS = 3;
   localparam int STATE_ROWS = 64;
--- a/rtl/spm_port_queue.sv
+++ b/rtl/spm_port_queue.sv
@@ -25,6 +25,7 @@
   output logic                       head_write,
   output logic                       head_acquire,
   output logic                       head_release,
+  output logic                       head_parked,
   input  logic                       head_granted,
   input  logic                       grant_stop,
   input  logic [1:0]                 places_taken,
@@ -217,6 +218,7 @@
 
   // parking on a hazard
   assign parked = park | hazard_failed;
+  assign head_parked = parked;
   assign wake = release_done[head_entry.sub_bank];
 
   always_ff @(posedge clk) begin
--- a/rtl/spm_sub_bank.sv
+++ b/rtl/spm_sub_bank.sv
@@ -16,6 +16,7 @@
   input  logic [PORTS-1:0]                      head_acquire,
   input  logic [PORTS-1:0]                      head_release,
   output logic [PORTS-1:0]                      grant,
+  input  logic                                  dma_priority,
 
   // check
   input  logic [PORTS-1:0]                squash,
@@ -82,10 +83,11 @@
   end
 
   spm_bank_arbiter u_arbiter (
-    .clk    (clk),
-    .reset_n(reset_n),
-    .request(request),
-    .grant  (grant)
+    .clk         (clk),
+    .reset_n     (reset_n),
+    .request     (request),
+    .dma_priority(dma_priority),
+    .grant       (grant)
   );
 
   always_comb begin
