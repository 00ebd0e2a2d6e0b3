diff -ruN a/constraints/tcf_func.sdc b/constraints/tcf_func.sdc
--- a/constraints/tcf_func.sdc
+++ b/constraints/tcf_func.sdc
@@ -146,6 +146,13 @@
 # Held data has no hold check into the register port
 set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
 
+# The register-port reset level, out of its reg_clk synchroniser, enters only
+# the first stage of a second synchroniser on clk, which holds the core half
+# of the handshake in reset until the reg_clk half has left it. It is bounded
+# to one core period like the request level.
+set_max_delay 952 -ignore_clock_latency -from [get_cells {u_reg_reset_sync.last_stage*}] \
+  -to [get_cells {u_reg_reset_core_sync.first_stage*}]
+
 # =============================================================================
 # Reset inputs
 # =============================================================================
diff -ruN a/constraints/tcf_shift.sdc b/constraints/tcf_shift.sdc
--- a/constraints/tcf_shift.sdc
+++ b/constraints/tcf_shift.sdc
@@ -145,6 +145,13 @@
 # Held data has no hold check into the register port
 set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
 
+# The register-port reset level, out of its reg_clk synchroniser, enters only
+# the first stage of a second synchroniser on clk, which holds the core half
+# of the handshake in reset until the reg_clk half has left it. It is bounded
+# to one core period like the request level.
+set_max_delay 952 -ignore_clock_latency -from [get_cells {u_reg_reset_sync.last_stage*}] \
+  -to [get_cells {u_reg_reset_core_sync.first_stage*}]
+
 # =============================================================================
 # Reset inputs
 # =============================================================================
