diff -ruN a/tb/tcf_tb.sv b/tb/tcf_tb.sv
--- a/tb/tcf_tb.sv
+++ b/tb/tcf_tb.sv
@@ -27,10 +27,12 @@
   end
 
   // The register clock starts out of phase so that its edges seldom meet clk's
+  localparam real REG_PERIOD_NS = 5.0;
+
   initial begin
     #1.3;
     forever begin
-      #2.5;
+      #(REG_PERIOD_NS / 2.0);
       reg_clk = ~reg_clk;
     end
   end
diff -ruN a/tb/tcf_tb_registers.svh b/tb/tcf_tb_registers.svh
--- a/tb/tcf_tb_registers.svh
+++ b/tb/tcf_tb_registers.svh
@@ -46,6 +46,7 @@
   longint       snapshot_shadow;
   longint       snapshot_chained;
   int           quiet_chained_reads = 0;
+  bit           register_driver_paused = 1'b0;
 
   // ===========================================================================
   // Expected values
@@ -155,7 +156,9 @@
   // Four-phase driver
   // ===========================================================================
   always @(posedge reg_clk) begin
-    if (!reg_rst_n || reg_low) begin
+    if (register_driver_paused) begin
+      // Pins held by the test
+    end else if (!reg_rst_n || reg_low) begin
       if (register_phase != 0) begin
         register_lost++;
       end
diff -ruN a/tb/tcf_tb_tests.svh b/tb/tcf_tb_tests.svh
--- a/tb/tcf_tb_tests.svh
+++ b/tb/tcf_tb_tests.svh
@@ -1923,6 +1923,95 @@
   endtask
 
   // ===========================================================================
+  // Register write cut by a register-port reset
+  // ===========================================================================
+  // reg_req rises just after a reg_clk edge and reg_rst_n falls `fall_lead` ns
+  // before the next one, which still captures the request. The core half of
+  // the handshake is in reset before the request reaches it, so the write must
+  // not be performed. reg_rst_n rises `rise_offset` ns after the second edge in
+  // reset, together with the fall of reg_req. The driver is paused meanwhile,
+  // because it clears reg_req on every edge in reset.
+  task automatic region_write_cut(real fall_lead, real rise_offset, logic [11:0] cut_value);
+    logic [11:0] region_kept;
+    logic [11:0] region_seen;
+    logic [31:0] value;
+    longint      change_edge;
+    longint      leave_edge;
+    int          offers_after;
+    bit          watching;
+    string       where;
+
+    where = $sformatf("REGION write cut by reg_rst_n (fall %.2f ns before the capturing edge, rise %.2f ns after the second edge)",
+                      fall_lead, rise_offset);
+    region_kept  = region_now[11:0];
+    change_edge  = -1;
+    leave_edge   = -1;
+    offers_after = 0;
+    register_wait_idle();
+    register_driver_paused = 1'b1;
+    watching = 1'b1;
+
+    fork
+      begin
+        @(posedge reg_clk);
+        #0.3;
+        reg_write = 1'b1;
+        reg_addr  = ADDRESS_REGION;
+        reg_wdata = {20'd0, cut_value};
+        reg_req   = 1'b1;
+        #(REG_PERIOD_NS - 0.3 - fall_lead);
+        reg_rst_n = 1'b0;
+        repeat (2) @(posedge reg_clk);
+        #(rise_offset);
+        reg_rst_n = 1'b1;
+        reg_req   = 1'b0;
+
+        // The register domain leaves reset on the second edge after the rise
+        repeat (2) @(posedge reg_clk);
+        leave_edge = edge_number;
+        wait_cycles(24);
+        register_driver_paused = 1'b0;
+        register_read(ADDRESS_REGION, value);
+        watching = 1'b0;
+      end
+
+      // REGION on the fetch port
+      while (watching) begin
+        @(negedge clk);
+        if (fetch_valid === 1'b1) begin
+          if (leave_edge >= 0) begin
+            offers_after++;
+          end
+          if (fetch_addr[43:32] !== region_kept && change_edge < 0) begin
+            change_edge = edge_number;
+            region_seen = fetch_addr[43:32];
+
+            // Log the new value at once, so that the fetch checker does not
+            // report the change again on every later block
+            log_value(region_edges, region_values, edge_number, int'(region_seen));
+            region_now = region_seen;
+          end
+        end
+      end
+    join
+
+    if (change_edge >= 0) begin
+      fail($sformatf("%s: fetch_addr region %h from edge %0d, REGION reads %h, expected %h", where, region_seen,
+                     change_edge, value[11:0], region_kept));
+    end else if (value[11:0] != region_kept) begin
+      fail($sformatf("%s: REGION reads %h, expected %h", where, value[11:0], region_kept));
+    end
+    if (offers_after == 0) begin
+      fail($sformatf("%s: no fetch block offered after the register port left reset", where));
+    end
+
+    // Old value back for the next case
+    if (change_edge >= 0 || value[11:0] != region_kept) begin
+      register_write(ADDRESS_REGION, {20'd0, region_kept});
+    end
+  endtask
+
+  // ===========================================================================
   // Run: register port (map, RW1C, either reset alone, R10)
   // ===========================================================================
   task automatic test_reg_port();
@@ -1973,6 +2062,13 @@
     wait_cycles(500);
     register_check_all();
 
+    // Writes cut by a register-port reset, rise spread over a reg_clk period
+    for (int lead = 0; lead < 4; lead++) begin
+      for (int step = 0; step < 10; step++) begin
+        region_write_cut(2.1 + 0.8 * lead / 3.0, 0.2 + 0.5 * step, 12'h118);
+      end
+    end
+
     // FILL_OVERRUN: a record sent with no credit held, then RW1C
     schedule_invalidate(RECORD_INV_ALL, 0, 0);
     for (int i = 0; i < 3; i++) begin
