--- a/rtl/sd_top.sv
+++ b/rtl/sd_top.sv
@@ -352,6 +352,8 @@
   );
 
   // The strip's own chains are stitched in front of u_tile0 by the flow.
-  assign scan_out = scan_chain[TILES-1];
+  // scan_out is held low outside shift, so that the chains' last flops
+  // never reach the pins in functional mode.
+  assign scan_out = scan_chain[TILES-1] & {8{scan_en}};
 
 endmodule
