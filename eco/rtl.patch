diff -ru a/rtl/bge_cpl_fifo.sv b/rtl/bge_cpl_fifo.sv
--- a/rtl/bge_cpl_fifo.sv
+++ b/rtl/bge_cpl_fifo.sv
@@ -7,6 +7,7 @@
   input  logic       wr_valid,
   output logic       wr_ready,
   input  logic [7:0] wr_counter,
+  output logic       not_empty,         // an event that the tile has not taken
 
   // TILE SIDE
   input  logic       tile_clk,
@@ -22,7 +23,7 @@
 
   logic [7:0] entry [8];            // written on core_clk, read on tile_clk
   logic [2:0] write_gray;           // core_clk, crosses to tile_clk below write_ptr[3]
-  logic [3:0] read_gray;            // tile_clk, crosses to core_clk_free
+  logic [3:0] read_gray;            // tile_clk, crosses to core_clk_free; counts events taken
 
   // A binary pointer and its Gray code have the same top bit, so each pointer keeps
   // that bit in one flop only.
@@ -43,6 +44,10 @@
   );
 
   assign wr_ready = core_rst_n & ({write_ptr[3], write_gray} != (read_gray_core ^ 4'b1100));
+
+  // read_gray moves on only when the tile takes an event, so an event stays counted here
+  // until then, the one in the output register included.
+  assign not_empty = {write_ptr[3], write_gray} != read_gray_core;
   assign write_fire = wr_valid & wr_ready;
   assign write_ptr_next = write_ptr + 4'd1;
 
@@ -63,9 +68,11 @@
 
   // TILE SIDE
 
-  logic [2:0] read_ptr;             // below read_gray[3]
+  logic [2:0] read_ptr;             // entry that the output register loads next
   logic [3:0] read_ptr_next;
   logic [3:0] write_gray_tile;
+  logic       take;
+  logic [3:0] load_ptr;             // events taken, plus the one in the output register
   logic       stored;
   logic       load;
   logic       out_valid;
@@ -79,9 +86,15 @@
 
   // Output register
   // The head entry moves into flops so that the tile ports are driven from tile_clk flops.
-  assign stored = read_gray != write_gray_tile;
+  // read_ptr moves on as the entry is loaded, as before. read_gray, which crosses to the
+  // core side, counts events taken: it passes the entry only when the tile takes it. The
+  // load pointer is read_gray's count plus out_valid; its low bits are read_ptr, and its
+  // top bit is read_gray[3], carried when read_ptr has wrapped past the held event.
+  assign take = out_valid & tile_cpl_ready;
+  assign load_ptr = {read_gray[3] ^ (out_valid & (read_ptr == 3'd0)), read_ptr};
+  assign stored = to_gray(load_ptr) != write_gray_tile;
   assign load = stored & (~out_valid | tile_cpl_ready);
-  assign read_ptr_next = {read_gray[3], read_ptr} + 4'd1;
+  assign read_ptr_next = load_ptr + 4'd1;
 
   always_ff @(posedge tile_clk) begin
     if (!tile_rst_n) begin
@@ -89,10 +102,11 @@
       read_gray <= '0;
       out_valid <= 1'b0;
     end else begin
-      if (load) begin
+      if (load)
         read_ptr <= 3'(read_ptr_next);
-        read_gray <= to_gray(read_ptr_next);
-      end
+
+      if (take)
+        read_gray <= to_gray(load_ptr);
 
       if (load)
         out_valid <= 1'b1;
diff -ru a/rtl/bge_csr.sv b/rtl/bge_csr.sv
--- a/rtl/bge_csr.sv
+++ b/rtl/bge_csr.sv
@@ -44,7 +44,7 @@
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = 32'h42470001;
+  localparam logic [31:0] ID_VALUE = 32'h42470002;
 
   typedef enum logic [2:0] {
     IDLE,
diff -ru a/rtl/huron_bge.sv b/rtl/huron_bge.sv
--- a/rtl/huron_bge.sv
+++ b/rtl/huron_bge.sv
@@ -452,6 +452,7 @@
   logic underflow;
   logic zero_length;
   logic event_sent;
+  logic cpl_not_empty;
 
   bge_counters u_counters (
     .clk             (clk_tag),
@@ -491,6 +492,7 @@
     .wr_valid         (evt_valid),
     .wr_ready         (evt_ready),
     .wr_counter       (evt_counter),
+    .not_empty        (cpl_not_empty),
     .tile_clk         (tile_clk_root),
     .tile_rst_n       (fifo_tile_rst_n),
     .tile_cpl_valid   (tile_cpl_valid),
@@ -511,6 +513,14 @@
 
   assign engine_busy = splitter_busy | flit_req_valid | tags_outstanding | land_busy | spad_busy;
 
+  // STATUS.BUSY also counts all that a core reset would lose: a descriptor in the
+  // descriptor FIFO, an update in the counter loop or its sweep, a pending-event bit or
+  // the held event, and an event in the completion FIFO that the tile has not taken,
+  // each as the core side sees it.
+  logic status_busy;
+
+  assign status_busy = engine_busy | desc_not_empty | counters_busy | pending_any | cpl_not_empty;
+
   bge_csr u_csr (
     .clk              (cfg_clk_root),
     .rst_n            (cfg_rst_sync_n),
@@ -536,7 +546,7 @@
     .core_ready       (core_ready),
     .draining         (draining),
     .recovering       (recovering),
-    .busy             (engine_busy),
+    .busy             (status_busy),
     .core_req         (core_req),
     .core_req_write   (core_req_write),
     .core_req_address (core_req_address),
