Interrupt ECO: the irq output joins the AHB-Lite output budget in every top constraint file.

--- a/constraints/gpe_top_1250_flow.sdc
+++ b/constraints/gpe_top_1250_flow.sdc
@@ -80,7 +80,7 @@
 set_input_delay {*}$fabric -max 1000 $ahb_inputs
 set_input_delay {*}$fabric -min 0    $ahb_inputs
 
-set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
+set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
 set_output_delay {*}$fabric -max 1000 $ahb_outputs
 set_output_delay {*}$fabric -min 0    $ahb_outputs
 
--- a/constraints/gpe_top_1250_func.sdc
+++ b/constraints/gpe_top_1250_func.sdc
@@ -76,7 +76,7 @@
 set_input_delay {*}$fabric -max 1000 $ahb_inputs
 set_input_delay {*}$fabric -min 0    $ahb_inputs
 
-set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
+set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
 set_output_delay {*}$fabric -max 1000 $ahb_outputs
 set_output_delay {*}$fabric -min 0    $ahb_outputs
 
--- a/constraints/gpe_top_1250_shift.sdc
+++ b/constraints/gpe_top_1250_shift.sdc
@@ -78,7 +78,7 @@
 set_input_delay {*}$fabric -max 1000 $ahb_inputs
 set_input_delay {*}$fabric -min 0    $ahb_inputs
 
-set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
+set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
 set_output_delay {*}$fabric -max 1000 $ahb_outputs
 set_output_delay {*}$fabric -min 0    $ahb_outputs
 
--- a/constraints/gpe_top_flow.sdc
+++ b/constraints/gpe_top_flow.sdc
@@ -80,7 +80,7 @@
 set_input_delay {*}$fabric -max 1000 $ahb_inputs
 set_input_delay {*}$fabric -min 0    $ahb_inputs
 
-set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
+set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
 set_output_delay {*}$fabric -max 1000 $ahb_outputs
 set_output_delay {*}$fabric -min 0    $ahb_outputs
 
--- a/constraints/gpe_top_func.sdc
+++ b/constraints/gpe_top_func.sdc
@@ -76,7 +76,7 @@
 set_input_delay {*}$fabric -max 1000 $ahb_inputs
 set_input_delay {*}$fabric -min 0    $ahb_inputs
 
-set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
+set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
 set_output_delay {*}$fabric -max 1000 $ahb_outputs
 set_output_delay {*}$fabric -min 0    $ahb_outputs
 
--- a/constraints/gpe_top_shift.sdc
+++ b/constraints/gpe_top_shift.sdc
@@ -78,7 +78,7 @@
 set_input_delay {*}$fabric -max 1000 $ahb_inputs
 set_input_delay {*}$fabric -min 0    $ahb_inputs
 
-set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
+set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
 set_output_delay {*}$fabric -max 1000 $ahb_outputs
 set_output_delay {*}$fabric -min 0    $ahb_outputs
 
