--- a/constraints/gpe_top_1250_flow.sdc
+++ b/constraints/gpe_top_1250_flow.sdc
@@ -189,7 +189,9 @@
 # No hold relation across asynchronous clocks.
 set_false_path -hold -from [get_clocks fclk] -to $into_core_data
 
-# Same scheme from clk to fclk.
+# Same scheme from clk to fclk. Bit 100 of the report word is held and
+# captured in spare flops of the control band (spare_b04_sdff0 and
+# spare_b05_sdff0), which keep their spare names.
 set into_fabric [get_cells -hierarchical {
   *u_held_sync*stage1*
   *u_busy_sync*stage1*
@@ -197,6 +199,7 @@
   *u_report_cdc*dst_data*
   *u_config_cdc*u_acknowledge_sync*stage1*
 }]
+lappend into_fabric [get_cells spare_b05_sdff0]
 set into_fabric_data [get_pins -of_objects $into_fabric -filter "name == D"]
 set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric_data
 # No hold relation across asynchronous clocks.
--- a/constraints/gpe_top_1250_func.sdc
+++ b/constraints/gpe_top_1250_func.sdc
@@ -151,7 +151,9 @@
 # No hold relation across asynchronous clocks.
 set_false_path -hold -from [get_clocks fclk] -to $into_core
 
-# Same scheme from clk to fclk.
+# Same scheme from clk to fclk. Bit 100 of the report word is held and
+# captured in spare flops of the control band (spare_b04_sdff0 and
+# spare_b05_sdff0), which keep their spare names.
 set into_fabric [get_cells -hierarchical {
   *u_held_sync*stage1*
   *u_busy_sync*stage1*
@@ -159,6 +161,7 @@
   *u_report_cdc*dst_data*
   *u_config_cdc*u_acknowledge_sync*stage1*
 }]
+lappend into_fabric [get_cells spare_b05_sdff0]
 set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
 # No hold relation across asynchronous clocks.
 set_false_path -hold -from [get_clocks clk] -to $into_fabric
--- a/constraints/gpe_top_1250_shift.sdc
+++ b/constraints/gpe_top_1250_shift.sdc
@@ -141,7 +141,9 @@
 # No hold relation across asynchronous clocks.
 set_false_path -hold -from [get_clocks fclk] -to $into_core
 
-# Same scheme from clk to fclk.
+# Same scheme from clk to fclk. Bit 100 of the report word is held and
+# captured in spare flops of the control band (spare_b04_sdff0 and
+# spare_b05_sdff0), which keep their spare names.
 set into_fabric [get_cells -hierarchical {
   *u_held_sync*stage1*
   *u_busy_sync*stage1*
@@ -149,6 +151,7 @@
   *u_report_cdc*dst_data*
   *u_config_cdc*u_acknowledge_sync*stage1*
 }]
+lappend into_fabric [get_cells spare_b05_sdff0]
 set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
 # No hold relation across asynchronous clocks.
 set_false_path -hold -from [get_clocks clk] -to $into_fabric
--- a/constraints/gpe_top_flow.sdc
+++ b/constraints/gpe_top_flow.sdc
@@ -185,7 +185,9 @@
 # No hold relation across asynchronous clocks.
 set_false_path -hold -from [get_clocks fclk] -to $into_core_data
 
-# Same scheme from clk to fclk.
+# Same scheme from clk to fclk. Bit 100 of the report word is held and
+# captured in spare flops of the control band (spare_b04_sdff0 and
+# spare_b05_sdff0), which keep their spare names.
 set into_fabric [get_cells -hierarchical {
   *u_held_sync*stage1*
   *u_busy_sync*stage1*
@@ -193,6 +195,7 @@
   *u_report_cdc*dst_data*
   *u_config_cdc*u_acknowledge_sync*stage1*
 }]
+lappend into_fabric [get_cells spare_b05_sdff0]
 set into_fabric_data [get_pins -of_objects $into_fabric -filter "name == D"]
 set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric_data
 # No hold relation across asynchronous clocks.
--- a/constraints/gpe_top_func.sdc
+++ b/constraints/gpe_top_func.sdc
@@ -151,7 +151,9 @@
 # No hold relation across asynchronous clocks.
 set_false_path -hold -from [get_clocks fclk] -to $into_core
 
-# Same scheme from clk to fclk.
+# Same scheme from clk to fclk. Bit 100 of the report word is held and
+# captured in spare flops of the control band (spare_b04_sdff0 and
+# spare_b05_sdff0), which keep their spare names.
 set into_fabric [get_cells -hierarchical {
   *u_held_sync*stage1*
   *u_busy_sync*stage1*
@@ -159,6 +161,7 @@
   *u_report_cdc*dst_data*
   *u_config_cdc*u_acknowledge_sync*stage1*
 }]
+lappend into_fabric [get_cells spare_b05_sdff0]
 set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
 # No hold relation across asynchronous clocks.
 set_false_path -hold -from [get_clocks clk] -to $into_fabric
--- a/constraints/gpe_top_shift.sdc
+++ b/constraints/gpe_top_shift.sdc
@@ -141,7 +141,9 @@
 # No hold relation across asynchronous clocks.
 set_false_path -hold -from [get_clocks fclk] -to $into_core
 
-# Same scheme from clk to fclk.
+# Same scheme from clk to fclk. Bit 100 of the report word is held and
+# captured in spare flops of the control band (spare_b04_sdff0 and
+# spare_b05_sdff0), which keep their spare names.
 set into_fabric [get_cells -hierarchical {
   *u_held_sync*stage1*
   *u_busy_sync*stage1*
@@ -149,6 +151,7 @@
   *u_report_cdc*dst_data*
   *u_config_cdc*u_acknowledge_sync*stage1*
 }]
+lappend into_fabric [get_cells spare_b05_sdff0]
 set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
 # No hold relation across asynchronous clocks.
 set_false_path -hold -from [get_clocks clk] -to $into_fabric
