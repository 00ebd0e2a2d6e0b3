diff -ruN a/tb/tcf_tb.sv b/tb/tcf_tb.sv
--- a/tb/tcf_tb.sv
+++ b/tb/tcf_tb.sv
@@ -89,6 +89,29 @@
 
   tcf dut (.*);
 
+`ifdef TCF_CHAINED_WRAP
+  // ===========================================================================
+  // Wrap run of CHAINED (built with TCF_CHAINED_WRAP, never in the bench runs
+  // on netlists): once the first core reset is over and before any chained
+  // transfer, the counter is loaded 16 below its top through the hierarchy,
+  // and the model counts on from the same value
+  // ===========================================================================
+  localparam logic [31:0] CHAINED_WRAP_START = 32'hFFFF_FFF0;
+
+  initial begin
+    wait (rst_n === 1'b1);
+    repeat (8) @(negedge clk);
+    if (count_chained != 0 || dut.u_regs.chained_count != 0) begin
+      fail("CHAINED moved before the wrap run could load it");
+    end
+    force dut.u_regs.chained_count = CHAINED_WRAP_START;
+    #0.1;
+    release dut.u_regs.chained_count;
+    chained_base = CHAINED_WRAP_START;
+    $display("INFO CHAINED loaded with %h at edge %0d", CHAINED_WRAP_START, edge_number);
+  end
+`endif
+
   // ===========================================================================
   // Run settings
   // ===========================================================================
@@ -279,6 +302,8 @@
   longint      count_redirect_blocks = 0;
   longint      count_misses = 0;
   longint      count_shadow = 0;
+  longint      count_chained = 0;
+  logic [31:0]  chained_base = '0;     // value that CHAINED counts on from
   longint      event_edges [$];
   bit          restart_seen = 1'b0;
   longint      first_ready_edge = -1;
@@ -1115,6 +1140,9 @@
     fetched_t taken;
     taken = fetch_offer;
     taken.take_edge = edge_number;
+    if (taken.source == SOURCE_CHAIN || taken.source == SOURCE_STACK) begin
+      count_chained++;
+    end
     if (measuring) begin
       measure_blocks++;
       if (taken.source == SOURCE_CHAIN) begin
@@ -1228,6 +1256,8 @@
     count_redirect_blocks = 0;
     count_misses      = 0;
     count_shadow      = 0;
+    count_chained     = 0;
+    chained_base      = '0;
     restart_seen      = 1'b0;
     seen_redirect     = 1'b0;
     last_redirect_epoch = 0;
diff -ruN a/tb/tcf_tb_registers.svh b/tb/tcf_tb_registers.svh
--- a/tb/tcf_tb_registers.svh
+++ b/tb/tcf_tb_registers.svh
@@ -13,7 +13,9 @@
   localparam logic [11:0] ADDRESS_REDIRECTS = 12'h014;
   localparam logic [11:0] ADDRESS_MISSES    = 12'h018;
   localparam logic [11:0] ADDRESS_SHADOW    = 12'h01C;
-  localparam logic [31:0] ID_VALUE          = 32'h5443_0100;
+  localparam logic [11:0] ADDRESS_CHAINED   = 12'h020;
+  localparam logic [11:0] ADDRESS_UNMAPPED  = 12'h024;
+  localparam logic [31:0] ID_VALUE          = 32'h5443_0101;
 
   // ===========================================================================
   // Driver state, in the reg_clk domain
@@ -42,6 +44,8 @@
   longint       snapshot_redirects;
   longint       snapshot_misses;
   longint       snapshot_shadow;
+  longint       snapshot_chained;
+  int           quiet_chained_reads = 0;
 
   // ===========================================================================
   // Expected values
@@ -106,6 +110,11 @@
           check_counter("SHADOW", value, snapshot_shadow, count_shadow + recent_events(to_edge));
         end
       end
+      ADDRESS_CHAINED: begin
+        if (counters_valid) begin
+          check_counter("CHAINED", longint'(32'(value - chained_base)), snapshot_chained, count_chained);
+        end
+      end
       default: begin
         if (value != 0) fail($sformatf("unmapped address %h reads %h", address, value));
       end
@@ -168,6 +177,7 @@
             snapshot_redirects         = count_redirect_blocks;
             snapshot_misses            = count_misses;
             snapshot_shadow            = count_shadow;
+            snapshot_chained           = count_chained;
             if (register_op.write && register_op.address == ADDRESS_CONTROL) begin
               log_value(control_edges, control_values, edge_number, -1);
             end
@@ -256,9 +266,35 @@
     register_wait_idle();
   endtask
 
+  // A read of CHAINED with the fetch port stalled from before the request until
+  // after the acknowledge: no transfer falls inside the read, so the value must
+  // equal the model's count exactly
+  task automatic register_read_chained_quiet();
+    logic [31:0] value;
+    longint      count_before;
+    int          resets_before;
+    fetch_stall_left = 1 << 30;
+    wait_cycles(4);
+    count_before  = count_chained;
+    resets_before = core_resets;
+    register_read(ADDRESS_CHAINED, value);
+    fetch_stall_left = 0;
+    $display("INFO CHAINED read %h with the fetch port stalled at edge %0d, model count %0d", value, edge_number,
+             count_chained);
+    if (core_resets == resets_before) begin
+      quiet_chained_reads++;
+      if (count_chained != count_before) begin
+        fail("a fetch transfer during a stalled CHAINED read");
+      end else if (value != 32'(count_chained) + chained_base) begin
+        fail($sformatf("CHAINED reads %h with the fetch port stalled, expected %h", value,
+                       32'(count_chained) + chained_base));
+      end
+    end
+  endtask
+
   task automatic register_check_all();
     logic [31:0] value;
-    for (int address = 0; address < 32; address += 4) begin
+    for (int address = 0; address <= ADDRESS_CHAINED; address += 4) begin
       register_read(address[11:0], value);
     end
   endtask
diff -ruN a/tb/tcf_tb_tests.svh b/tb/tcf_tb_tests.svh
--- a/tb/tcf_tb_tests.svh
+++ b/tb/tcf_tb_tests.svh
@@ -45,8 +45,12 @@
     core_release(lead);
   endtask
 
+  // The register-port reset covers four rising edges of reg_clk, the power-up
+  // minimum: the request flip-flop is cleared before the core half of the
+  // handshake leaves reset
   task automatic power_on();
-    wait_cycles(6);
+    repeat (4) @(posedge reg_clk);
+    @(negedge clk);
     reg_rst_n = 1'b1;
     wait_cycles(2);
     core_release(0);
@@ -63,6 +67,16 @@
     measuring           = 1'b0;
   endtask
 
+  // Reads of CHAINED in the background, one every `gap` cycles
+  task automatic post_chained_reads(int count, int gap);
+    fork
+      for (int i = 0; i < count; i++) begin
+        wait_cycles(gap);
+        register_post(1'b0, ADDRESS_CHAINED, 0);
+      end
+    join_none
+  endtask
+
   function automatic real rate(longint count);
     return (measure_edges > 0) ? real'(count) / real'(measure_edges) : 0.0;
   endfunction
@@ -111,7 +125,16 @@
       fail($sformatf("translator holds %0d credits with no record outstanding, expected 4", credits));
     end
     register_check_all();
-    register_read(12'h020, value);
+    register_read(ADDRESS_UNMAPPED, value);
+    register_read_chained_quiet();
+    if (quiet_chained_reads == 0) begin
+      fail("no CHAINED read with the fetch port stalled");
+    end
+`ifdef TCF_CHAINED_WRAP
+    if (32'(count_chained) + chained_base >= chained_base) begin
+      fail($sformatf("CHAINED did not wrap: %0d transfers from %h", count_chained, chained_base));
+    end
+`endif
     $display("INFO edges %0d commits %0d redirects %0d (shadow %0d) misses %0d resolutions %0d dropped %0d",
              edge_number, commits, count_redirects, count_shadow, count_misses, count_resolutions, count_dropped);
     $display("INFO sources chain %0d demand %0d shadow %0d stack %0d, low confidence %0d",
@@ -204,16 +227,24 @@
     chain_last_seq  = fetch_seq;
   endfunction
 
-  // Sampled between edges; a block offered after a fetch stall may have waited
-  // in the fetch queue, so its read cycle is unknown
+  // Sampled at the rising edge that ends each cycle, where the back end takes
+  // the outputs, under the cycle's number as it stood at the falling edge. A
+  // block offered after a fetch stall may have waited in the fetch queue, so
+  // its read cycle is unknown.
+  longint conflict_edge = 0;
+
   always @(negedge clk) begin
+    conflict_edge = edge_number;
+  end
+
+  always @(posedge clk) begin
     if (fetch_ready !== 1'b1) begin
-      fetch_ready_low = edge_number;
+      fetch_ready_low = conflict_edge;
     end
     if (res_valid === 1'b1 && res_ready === 1'b1) begin
       int index;
       index = guest.fold_index(res_target, res_context);
-      lookup_edges.push_back(edge_number);
+      lookup_edges.push_back(conflict_edge);
       lookup_banks.push_back(index / 256);
       lookup_sets.push_back(index % 256);
       if (lookup_edges.size() > 8) begin
@@ -222,12 +253,12 @@
         void'(lookup_sets.pop_front());
       end
     end
-    chain_read_bank[int'((edge_number + 2) % CONFLICT_HISTORY)] = -1;
+    chain_read_bank[int'((conflict_edge + 2) % CONFLICT_HISTORY)] = -1;
     if (fetch_valid === 1'b1 && !fetch_offer_held) begin
-      if (fetch_redirect === 1'b1 || edge_number - fetch_ready_low < 8) begin
+      if (fetch_redirect === 1'b1 || conflict_edge - fetch_ready_low < 8) begin
         chain_last_read = -1;
       end else begin
-        note_chain_read(edge_number - 1);
+        note_chain_read(conflict_edge - 1);
       end
     end
     fetch_offer_held = (fetch_valid === 1'b1) && (fetch_ready !== 1'b1);
@@ -377,6 +408,7 @@
 
     // Training passes until the chain runs at one block a cycle
     for (int window = 0; window < 40; window++) begin
+      register_post(1'b0, ADDRESS_CHAINED, 0);
       measure_window(256);
       if (rate(measure_blocks) > 0.99) begin
         break;
@@ -399,12 +431,14 @@
     wait_cycles(64);
 
     // Throughput window
+    post_chained_reads(12, 480);
     measure_window(6000);
     demand_rate = rate(measure_resolutions);
     chain_rate  = rate(measure_chain);
     if (measure_redirects != 0) begin
       fail($sformatf("%0d redirects in the trained loop", measure_redirects));
     end
+    register_read_chained_quiet();
 
     // Mispredicts that hit, with the fetch queue drained
     measuring_latency = 1'b1;
@@ -412,6 +446,7 @@
       guest.set_policy((i == 0) ? loop[10] : (i == 1) ? loop[37] : loop[52], POLICY_PERIOD, 2);
     end
     for (int guard = 0; guard < 80 && latency_samples < 16; guard++) begin
+      register_post(1'b0, ADDRESS_CHAINED, 0);
       wait_cycles(100);
     end
     measuring_latency = 1'b0;
@@ -517,6 +552,9 @@
       if (rng.chance(10)) begin
         register_post(1'b0, rng.range(0, 9) * 4, 0);
       end
+      if (ticks % 10 == 5) begin
+        register_post(1'b0, ADDRESS_CHAINED, 0);
+      end
       if (rng.chance(4)) begin
         register_post(1'b1, ADDRESS_CONTROL, rng.range(0, 15));
       end
@@ -525,12 +563,14 @@
       end
       if (draw_seed % 2 == 0 && ticks == 90) begin
         core_reset(rng.range(0, 8), rng.range(0, 5));
+        register_post(1'b0, ADDRESS_CHAINED, 0);
       end
       if (draw_seed % 2 == 0 && ticks == 120) begin
         reg_rst_n = 1'b0;
         wait_cycles(30);
         reg_rst_n = 1'b1;
         register_post(1'b0, ADDRESS_ID, 0);
+        register_post(1'b0, ADDRESS_CHAINED, 0);
       end
     end
     register_wait_idle();
@@ -1570,6 +1610,7 @@
     if (source_count[SOURCE_STACK] == 0) begin
       fail("no block from the return stack");
     end
+    register_post(1'b0, ADDRESS_CHAINED, 0);
 
     // Eleven nested calls below one from the main loop fill all 12 entries: once
     // trained, every call and return is predicted
@@ -1784,11 +1825,12 @@
   endtask
 
   task automatic test_core_reset();
-    int     ring [$];
-    int     handlers [$];
-    int     victim;
-    longint commits_before;
-    int     waited;
+    int          ring [$];
+    int          handlers [$];
+    int          victim;
+    longint      commits_before;
+    int          waited;
+    logic [31:0] value;
 
     build_random_program(24, ring, handlers);
     for (int i = 0; i < guest.block_count; i++) begin
@@ -1810,11 +1852,13 @@
       rst_n = 1'b0;
       translator_reset();
       register_post(1'b0, ADDRESS_STATUS, 0);
+      register_post(1'b0, ADDRESS_CHAINED, 0);
       wait_cycles(3 + lead);
       core_release(lead);
       schedule_insert(guest.at(committed_position).block);
       commits_before = commits;
       wait_cycles(900);
+      register_read(ADDRESS_CHAINED, value);
       if (first_fill_edge != first_free_edge + 1) begin
         fail($sformatf("first record after the reset seen at edge %0d, the first credit at %0d", first_fill_edge,
                        first_free_edge));
@@ -1842,6 +1886,7 @@
     @(negedge clk);
     guest.jump(committed_position, victim);
     core_reset(2, 0);
+    register_post(1'b0, ADDRESS_CHAINED, 0);
     commits_before = commits;
     wait_cycles(1200);
     if (commits == commits_before) begin
@@ -1856,9 +1901,25 @@
       fail("core stopped while the register port was in reset");
     end
     register_post(1'b0, ADDRESS_ID, 0);
+    register_post(1'b0, ADDRESS_CHAINED, 0);
     reg_rst_n = 1'b1;
     register_wait_idle();
     wait_cycles(500);
+
+    // Core reset alone in mid-traffic, then a CHAINED read in its first cycle.
+    // The table starts empty after each reset above, so most of them find
+    // CHAINED still at 0; this one comes after the longer traffic above.
+    if (count_chained == 0) begin
+      fail("no chained block transferred before the last core reset");
+    end
+    rst_n = 1'b0;
+    translator_reset();
+    wait_cycles(4);
+    register_post(1'b0, ADDRESS_CHAINED, 0);
+    wait_cycles(12);
+    core_release(0);
+    register_wait_idle();
+    wait_cycles(500);
   endtask
 
   // ===========================================================================
@@ -1883,7 +1944,7 @@
     for (int i = 0; i < 33; i++) begin
       register_vectors[i] = 'x;
     end
-    $readmemh("tests/cases/register_map.hex", register_vectors);
+    $readmemh("tests/cases/register_map_eco1.hex", register_vectors);
     vectors_run = 0;
     foreach (register_vectors[i]) begin
       if ($isunknown(register_vectors[i])) begin
@@ -1901,7 +1962,7 @@
       end
     end
     if (vectors_run != 33) begin
-      fail($sformatf("%0d of 33 register vectors read from tests/cases/register_map.hex", vectors_run));
+      fail($sformatf("%0d of 33 register vectors read from tests/cases/register_map_eco1.hex", vectors_run));
     end
     register_check_all();
 
@@ -1945,6 +2006,7 @@
     end
     register_post(1'b0, ADDRESS_CONTROL, 0);
     register_post(1'b0, ADDRESS_REGION, 0);
+    register_post(1'b0, ADDRESS_CHAINED, 0);
     reg_rst_n = 1'b1;
     register_wait_idle();
 
@@ -1981,6 +2043,7 @@
     wait_cycles(4);
     register_post(1'b0, ADDRESS_ID, 0);
     register_post(1'b1, ADDRESS_CONTROL, 32'h0000_0009);
+    register_post(1'b0, ADDRESS_CHAINED, 0);
     wait_cycles(30);
     core_release(0);
     register_wait_idle();
diff -ruN a/tb/tcf_xcheck_tb.sv b/tb/tcf_xcheck_tb.sv
--- a/tb/tcf_xcheck_tb.sv
+++ b/tb/tcf_xcheck_tb.sv
@@ -380,9 +380,10 @@
       end
     end
 
-    // Register reads: ID and REDIRECTS
+    // Register reads: ID, REDIRECTS and CHAINED
     register_read(12'h000);
     register_read(12'h014);
+    register_read(12'h020);
     wait_clk(50);
 
     report();
