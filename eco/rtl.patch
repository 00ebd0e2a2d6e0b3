diff -ruN a/rtl/tcf.sv b/rtl/tcf.sv
--- a/rtl/tcf.sv
+++ b/rtl/tcf.sv
@@ -129,6 +129,7 @@
   logic                   event_redirect;
   logic                   event_miss;
   logic                   event_shadow;
+  logic                   event_chained;
 
   logic        regs_request;
   logic        regs_write;
@@ -175,7 +176,8 @@
     .event_dropped      (event_dropped),
     .event_redirect     (event_redirect),
     .event_miss         (event_miss),
-    .event_shadow       (event_shadow)
+    .event_shadow       (event_shadow),
+    .event_chained      (event_chained)
   );
 
   // ---------------------------------------------------------------------------
@@ -847,4 +849,8 @@
     .out_enable           (out_enable)
   );
 
+  // Chained blocks at the port, counted in CHAINED
+  assign event_chained = fetch_valid && fetch_ready &&
+                         (fetch_source == SOURCE_CHAIN || fetch_source == SOURCE_STACK);
+
 endmodule
diff -ruN a/rtl/tcf_regs.sv b/rtl/tcf_regs.sv
--- a/rtl/tcf_regs.sv
+++ b/rtl/tcf_regs.sv
@@ -29,7 +29,8 @@
   input  logic        event_dropped,
   input  logic        event_redirect,
   input  logic        event_miss,
-  input  logic        event_shadow
+  input  logic        event_shadow,
+  input  logic        event_chained
 );
 
   // ---------------------------------------------------------------------------
@@ -43,8 +44,9 @@
   localparam logic [11:0] ADDRESS_REDIRECTS = 12'h014;
   localparam logic [11:0] ADDRESS_MISSES    = 12'h018;
   localparam logic [11:0] ADDRESS_SHADOW    = 12'h01C;
+  localparam logic [11:0] ADDRESS_CHAINED   = 12'h020;
 
-  localparam logic [31:0] ID_VALUE          = 32'h5443_0100;
+  localparam logic [31:0] ID_VALUE          = 32'h5443_0101;
 
   // ---------------------------------------------------------------------------
   // Request from the register-port domain
@@ -138,6 +140,22 @@
     end
   end
 
+  // Chained blocks
+  // The fetch transfer is registered before the count, because fetch_ready
+  // arrives late in the cycle from the instruction cache.
+  logic        chained_transfer;
+  logic [31:0] chained_count;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      chained_transfer <= 1'b0;
+      chained_count    <= '0;
+    end else begin
+      chained_transfer <= event_chained;
+      chained_count    <= chained_count + 32'(chained_transfer);
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Read multiplexer
   // ---------------------------------------------------------------------------
@@ -153,6 +171,7 @@
       ADDRESS_REDIRECTS: read_value = redirect_count;
       ADDRESS_MISSES:    read_value = miss_count;
       ADDRESS_SHADOW:    read_value = shadow_count;
+      ADDRESS_CHAINED:   read_value = chained_count;
       default:           read_value = '0;
     endcase
   end
