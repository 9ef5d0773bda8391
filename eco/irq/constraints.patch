diff -ruN a/constraints/horntail_func.sdc b/constraints/horntail_func.sdc
--- a/constraints/horntail_func.sdc
+++ b/constraints/horntail_func.sdc
@@ -95,6 +95,10 @@
 set_output_delay {*}$ahb_edge -max 1130 $ahb_outputs
 set_output_delay {*}$ahb_edge -min 0    $ahb_outputs
 
+# Error interrupt, a level sampled on ahb_clk, at the default half period
+set_output_delay {*}$ahb_edge -max 1250 [get_ports irq]
+set_output_delay {*}$ahb_edge -min 0    [get_ports irq]
+
 # ------------------------------------------------------------------------------
 # ahb_clk: scan chain 19
 # ------------------------------------------------------------------------------
diff -ruN a/constraints/horntail_mbist.sdc b/constraints/horntail_mbist.sdc
--- a/constraints/horntail_mbist.sdc
+++ b/constraints/horntail_mbist.sdc
@@ -95,6 +95,10 @@
 set_output_delay {*}$ahb_edge -max 1130 $ahb_outputs
 set_output_delay {*}$ahb_edge -min 0    $ahb_outputs
 
+# Error interrupt, a level sampled on ahb_clk, at the default half period
+set_output_delay {*}$ahb_edge -max 1250 [get_ports irq]
+set_output_delay {*}$ahb_edge -min 0    [get_ports irq]
+
 # ------------------------------------------------------------------------------
 # ahb_clk: scan chain 19
 # ------------------------------------------------------------------------------
diff -ruN a/constraints/horntail_scan_shift.sdc b/constraints/horntail_scan_shift.sdc
--- a/constraints/horntail_scan_shift.sdc
+++ b/constraints/horntail_scan_shift.sdc
@@ -71,7 +71,7 @@
 # ------------------------------------------------------------------------------
 
 set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready scan_in[19]}]
-set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata scan_out[19]}]
+set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata irq scan_out[19]}]
 
 set_input_delay  {*}$ahb_edge -max 5000 $ahb_inputs
 set_input_delay  {*}$ahb_edge -min 0    $ahb_inputs
