diff -ruN a/rtl/tcf.sv b/rtl/tcf.sv
--- a/rtl/tcf.sv
+++ b/rtl/tcf.sv
@@ -92,14 +92,28 @@
     .reset       (reg_reset)
   );
 
-  // Register-port reset, synchronised into clk for the core half of the
-  // register handshake
+  // Register-port reset for the core half of the register handshake. It takes
+  // effect from the pin, through its own clk synchroniser, before a request
+  // captured on the way into reset can reach the core. It ends only once the
+  // reg_clk half has left reset, brought into clk, because that half clears
+  // its held request no earlier than its own reset acts.
+  logic handshake_pin_reset;
+  logic handshake_port_reset;
+
   tcf_reset_sync u_handshake_reset_sync (
     .clk         (clk),
     .raw_reset_n (reg_rst_n),
-    .reset       (handshake_reset)
+    .reset       (handshake_pin_reset)
   );
 
+  tcf_reset_sync u_reg_reset_core_sync (
+    .clk         (clk),
+    .raw_reset_n (!reg_reset),
+    .reset       (handshake_port_reset)
+  );
+
+  assign handshake_reset = handshake_pin_reset || handshake_port_reset;
+
   // Handshake outputs are low in the cycle in which reset takes effect. The
   // synchroniser's output drives only these gates and the register below,
   // from which the rest of the core takes its reset one cycle later, so the
