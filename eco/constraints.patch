--- a/constraints/mangart_dsc_common.sdc
+++ b/constraints/mangart_dsc_common.sdc
@@ -50,9 +50,10 @@
 set_false_path -hold -from [get_ports rst_n]
 
 # fabric reset
-# hresetn may change at any time and passes dsc_reset_sync on both edges, so its delay to the first stage is only bounded to one fabric period
+# hresetn may change at any time and passes dsc_reset_sync on both edges, so its delay to the first stage is only bounded to one fabric period.
+# The same bound holds its arc through the gates that force hreadyout and hresp, which the top times against its own reset register.
 set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
-# hresetn has no hold relation to hclk, both its edges are resynchronized
+# hresetn has no hold relation to hclk, both its edges are resynchronized, and the forced response only has to arrive before the next edge
 set_false_path -hold -from [get_ports hresetn]
 
 # clock crossings
