--- a/constraints/sd_top.sdc
+++ b/constraints/sd_top.sdc
@@ -129,14 +129,10 @@
 }
 
 # Each chain leaves u_tile7 through a lockup latch that opens at the
-# falling edge, so scan_out changes half a period late by design. The
-# tester samples scan_out only in shift mode, and in functional mode the
-# port carries no function, so its setup is not checked there. Its hold
-# check stays. This rests on the integration rule for scan_out, not on a
-# proof. Shift mode times the port for setup and hold.
-if {$mode eq "func"} {
-  set_false_path -setup -to [get_ports {scan_out[*]}]
-}
+# falling edge, and reaches its port through a gate that scan_en enables.
+# In functional mode the case analysis on scan_en holds every scan_out
+# port low, so the ports need no exception. Shift mode times them for
+# setup and hold.
 
 # ----------------------------------------------------------------------
 # Reset
