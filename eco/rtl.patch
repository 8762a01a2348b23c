--- a/rtl/bge_counters.sv
+++ b/rtl/bge_counters.sv
@@ -39,6 +39,7 @@
   output logic        busy,
   output logic        underflow,
   output logic        zero_length,
+  output logic        zero_discarded,
   output logic        event_sent
 );
 
@@ -343,6 +344,7 @@
   logic         event_fire;
 
   assign pending_set = (256'd1 << write_counter) & {256{write_valid & write_zero & events_enable}};
+  assign zero_discarded = write_valid & write_zero & ~events_enable;
   assign pending_clear = (256'd1 << held_counter) & {256{event_fire}};
 
   assign evt_valid = held_valid & events_enable;
--- a/rtl/bge_csr.sv
+++ b/rtl/bge_csr.sv
@@ -44,7 +44,7 @@
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = 32'h42470003;
+  localparam logic [31:0] ID_VALUE = 32'h42470004;
 
   typedef enum logic [2:0] {
     IDLE,
--- a/rtl/bge_csr_core.sv
+++ b/rtl/bge_csr_core.sv
@@ -31,6 +31,7 @@
   input  logic        zero_length,
   input  logic        stray,
   input  logic        underflow,
+  input  logic        event_lost,
 
   output logic        busy
 );
@@ -75,12 +76,12 @@
 
   // ERROR FLAGS
 
-  logic [2:0] error_flags;
-  logic [2:0] error_set;
-  logic [2:0] error_clear;
+  logic [3:0] error_flags;
+  logic [3:0] error_set;
+  logic [3:0] error_clear;
   logic       local_access;
 
-  assign error_set = {underflow, stray, zero_length};
+  assign error_set = {event_lost, underflow, stray, zero_length};
 
   // A flag raised in the cycle it is cleared stays set.
   always_ff @(posedge clk) begin
@@ -104,7 +105,7 @@
   assign take = (state == IDLE) & req;
   assign counter_access = req_address[9:8] == 2'b01;
   assign local_access = take & ~counter_access;
-  assign error_clear = (local_access & req_write & (req_address == ADDR_ERROR)) ? req_wdata[2:0] : 3'd0;
+  assign error_clear = (local_access & req_write & (req_address == ADDR_ERROR)) ? req_wdata[3:0] : 4'd0;
 
   assign ctr_req_valid = state == COUNTER_REQUEST;
   assign ack = state == DONE;
@@ -165,7 +166,7 @@
   always_ff @(posedge clk) begin
     if (local_access) begin
       case (req_address)
-        ADDR_ERROR:          rsp_rdata <= {29'd0, error_flags};
+        ADDR_ERROR:          rsp_rdata <= {28'd0, error_flags};
         ADDR_DESC_COUNT:     rsp_rdata <= desc_count;
         ADDR_REQUEST_COUNT:  rsp_rdata <= request_count;
         ADDR_RESPONSE_COUNT: rsp_rdata <= response_count;
--- a/rtl/bge_wake.sv
+++ b/rtl/bge_wake.sv
@@ -18,6 +18,7 @@
   input  logic csr_request,
   input  logic csr_busy,
   input  logic sequence_wake,
+  input  logic events_waiting,
 
   // LAND
   input  logic flit_rsp_valid,
@@ -31,7 +32,8 @@
   output logic enable_req,
   output logic enable_tag,
   output logic enable_land,
-  output logic enable_spad
+  output logic enable_spad,
+  output logic fifo_reset_start
 );
 
   // RESET HOLD
@@ -50,12 +52,14 @@
 
   assign core_reset = ~core_rst_n | (|core_after);
   assign fifo_reset = ~fifo_rst_n | (|fifo_after);
+  assign fifo_reset_start = ~fifo_rst_n & ~fifo_after[0];
 
   // REGION TERMS
   // tag exchanges handshakes with every other region, so it runs whenever any of them does.
   // A beat keeps land and tag running for the two cycles after it is registered,
   // until land_busy reaches these enables. The landing works on the beat and may read
-  // the tag table in those cycles.
+  // the tag table in those cycles. tag also runs while the completion FIFO holds an
+  // event, so that the first cycle of a FIFO reset is always a tag clock edge.
 
   logic beat_seen;
   logic req_term;
@@ -67,7 +71,7 @@
   assign land_term = core_reset | flit_rsp_valid | beat_seen | land_busy | spad_busy | credit_wake;
   assign spad_term = core_reset | spad_busy | land_wake_spad;
   assign tag_term = req_term | land_term | spad_term | fifo_reset | counters_busy | pending_any
-                  | csr_request | csr_busy | sequence_wake;
+                  | csr_request | csr_busy | sequence_wake | events_waiting;
 
   logic enable_land_q;
 
--- a/rtl/huron_bge.sv
+++ b/rtl/huron_bge.sv
@@ -453,6 +453,9 @@
   logic zero_length;
   logic event_sent;
   logic cpl_not_empty;
+  logic zero_discarded;
+  logic fifo_reset_start;
+  logic event_lost;
 
   bge_counters u_counters (
     .clk             (clk_tag),
@@ -482,6 +485,7 @@
     .busy            (counters_busy),
     .underflow       (underflow),
     .zero_length     (zero_length),
+    .zero_discarded  (zero_discarded),
     .event_sent      (event_sent)
   );
 
@@ -500,6 +504,14 @@
     .tile_cpl_counter (tile_cpl_counter)
   );
 
+  // EVENT LOSS
+  // A tile reset loses the events that the completion FIFO holds in the first cycle of
+  // its FIFO reset, those in the pending map when the sweep starts, and every zero
+  // reached while events are held back. A core reset clears the flag in the cycle in
+  // which the FIFO reset it starts would set it, or in the next one if the two reset
+  // synchronizers resolve one edge apart.
+  assign event_lost = (fifo_reset_start & cpl_not_empty) | (sweep_start & pending_any) | zero_discarded;
+
   // REGISTERS
 
   logic core_req;
@@ -579,6 +591,7 @@
     .zero_length     (zero_length),
     .stray           (stray),
     .underflow       (underflow),
+    .event_lost      (event_lost),
     .busy            (csr_core_busy)
   );
 
@@ -622,6 +635,7 @@
     .csr_request     (core_req),
     .csr_busy        (csr_core_busy),
     .sequence_wake   (sequence_wake),
+    .events_waiting  (cpl_not_empty),
     .flit_rsp_valid  (flit_rsp_valid),
     .land_busy       (land_busy),
     .credit_wake     (credit_wake),
@@ -630,7 +644,8 @@
     .enable_req      (enable_req),
     .enable_tag      (enable_tag),
     .enable_land     (enable_land),
-    .enable_spad     (enable_spad)
+    .enable_spad     (enable_spad),
+    .fifo_reset_start (fifo_reset_start)
   );
 
 endmodule
