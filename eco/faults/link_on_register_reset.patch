deliberate test bug: a register reset also resets the register port's handshake with the core, as in 1.0
--- a/build/eco/src/rtl/top_register_port.sv
+++ b/build/eco/src/rtl/top_register_port.sv
@@ -53,7 +53,7 @@
     .sync_out (ready_sync)
   );
 
-  assign link_reset = ~ready_sync;
+  assign link_reset = ~ready_sync | reg_reset;
 
   // acknowledge and busy from the core, busy while in reset
   txc_sync #(
