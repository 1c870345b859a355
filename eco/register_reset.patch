diff --git a/rtl/top_register_port.sv b/rtl/top_register_port.sv
index 218d100..5c43459 100644
--- a/rtl/top_register_port.sv
+++ b/rtl/top_register_port.sv
@@ -1,6 +1,7 @@
 module top_register_port (
   input  logic        reg_domain_clk,
   input  logic        reg_reset,
+  input  logic        memory_ready,
 
   input  logic        reg_req,
   output logic        reg_ack,
@@ -18,43 +19,95 @@ module top_register_port (
   input  logic [31:0] core_rdata
 );
 
-  typedef enum logic [2:0] {
+  typedef enum logic [1:0] {
     IDLE,
-    LOAD,
     WAIT_ACK,
-    ACK,
-    WAIT_RELEASE
+    ACK
   } state_t;
 
+  typedef enum logic [1:0] {
+    LINK_IDLE,
+    LINK_REQUEST,
+    LINK_RELEASE
+  } link_t;
+
   state_t      state;
+  link_t       link;
   logic [2:0]  holdoff;
+  logic        ready_sync;
+  logic        link_reset;
   logic        ack_sync;
   logic        busy_sync;
+  logic        link_ack;
   logic        start;
   logic [1:0]  unused_addr;
   logic [15:0] unused_wdata;
 
+  // The handshake with the core is reset only while the core clears its
+  // memories, a level long enough for this domain to see at any clock ratio.
+  // A register reset alone lets an access in flight run to its end.
+  txc_sync u_ready_sync (
+    .clk      (reg_domain_clk),
+    .rst      (1'b0),
+    .async_in (memory_ready),
+    .sync_out (ready_sync)
+  );
+
+  assign link_reset = ~ready_sync;
+
   // acknowledge and busy from the core, busy while in reset
   txc_sync #(
     .WIDTH       (2),
     .RESET_VALUE (2'b10)
   ) u_core_sync (
     .clk      (reg_domain_clk),
-    .rst      (reg_reset),
+    .rst      (link_reset),
     .async_in ({core_busy, core_ack}),
     .sync_out ({busy_sync, ack_sync})
   );
 
-  // After a reset of this domain alone the core may still be working on an
-  // access whose request fell with the reset. No new command is captured
-  // until four cycles have passed and the core reports itself idle.
-  assign start = (state == IDLE) & reg_req & (holdoff == 3'd0) & ~busy_sync;
+  // handshake with the core
+  assign link_ack = (link == LINK_REQUEST) & ack_sync;
+
+  always_ff @(posedge reg_domain_clk) begin
+    if (link_reset) begin
+      link <= LINK_IDLE;
+      request_level <= 1'b0;
+    end else begin
+      case (link)
+        LINK_IDLE: begin
+          if (state == WAIT_ACK) begin
+            request_level <= 1'b1;
+            link <= LINK_REQUEST;
+          end
+        end
+        LINK_REQUEST: begin
+          if (ack_sync) begin
+            request_level <= 1'b0;
+            link <= LINK_RELEASE;
+          end
+        end
+        LINK_RELEASE: begin
+          if (!ack_sync) begin
+            link <= LINK_IDLE;
+          end
+        end
+        default: begin
+          link <= LINK_IDLE;
+        end
+      endcase
+    end
+  end
+
+  // A new command waits for the end of any handshake, so that the core's
+  // acknowledge of an access cut by a register reset never completes it.
+  assign start = (state == IDLE) & reg_req & ~reg_reset & (holdoff == 3'd0) & (link == LINK_IDLE) &
+                 ~link_reset & ~busy_sync;
 
   always_ff @(posedge reg_domain_clk) begin
     if (reg_reset) begin
       state <= IDLE;
       holdoff <= 3'd4;
-      request_level <= 1'b0;
       reg_ack <= 1'b0;
       reg_rdata <= '0;
     end else begin
@@ -65,15 +118,11 @@ module top_register_port (
       case (state)
         IDLE: begin
           if (start) begin
-            state <= LOAD;
+            state <= WAIT_ACK;
           end
         end
-        LOAD: begin
-          request_level <= 1'b1;
-          state <= WAIT_ACK;
-        end
         WAIT_ACK: begin
-          if (ack_sync) begin
+          if (link_ack) begin
             reg_ack <= 1'b1;
             reg_rdata <= core_rdata;
             state <= ACK;
@@ -82,12 +131,6 @@ module top_register_port (
         ACK: begin
           if (!reg_req) begin
             reg_ack <= 1'b0;
-            request_level <= 1'b0;
-            state <= WAIT_RELEASE;
-          end
-        end
-        WAIT_RELEASE: begin
-          if (!ack_sync) begin
             state <= IDLE;
           end
         end
diff --git a/rtl/txc_top.sv b/rtl/txc_top.sv
index 40c8b44..f7c6622 100644
--- a/rtl/txc_top.sv
+++ b/rtl/txc_top.sv
@@ -509,6 +509,7 @@ module txc_top
   top_register_port u_register_port (
     .reg_domain_clk (reg_domain_clk),
     .reg_reset      (reg_reset),
+    .memory_ready   (memory_ready),
     .reg_req        (reg_req),
     .reg_ack        (reg_ack),
     .reg_write      (reg_write),
