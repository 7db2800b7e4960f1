--- a/tests/gate/reset_tb.sv
+++ b/tests/gate/reset_tb.sv
@@ -36,10 +36,13 @@
   localparam LATENCY = 4;
   localparam LEVEL   = "sd_top";
   localparam NAMES   = "m_axis_tvalid, s_axis_tready";
+  localparam JUDGED  = "control outputs known and idle, scan_out low";
   wire [1:0] control    = {m_axis_tvalid, s_axis_tready};
   wire [1:0] active     = {m_axis_tvalid, s_axis_tready & holding};
   wire       ready      = s_axis_tready;
   wire       data_known = (^m_axis_tdata !== 1'bx);
+  wire       scan_known = (^scan_out !== 1'bx);
+  wire       scan_low   = (scan_out === 8'd0);
 `else
   wire [111:0] fwd_out;
   wire [55:0]  ret_out;
@@ -61,10 +64,13 @@
   localparam LATENCY = 1;
   localparam LEVEL   = "sd_tile";
   localparam NAMES   = "ret_out[40], fwd_out[96]";
+  localparam JUDGED  = "control outputs known and idle";
   wire [1:0] control    = {ret_out[40], fwd_out[96]};
   wire [1:0] active     = control;
   wire       ready      = 1'b0;
   wire       data_known = (^{fwd_out[95:0], ret_out[39:0]} !== 1'bx);
+  wire       scan_known = 1'b1;
+  wire       scan_low   = 1'b1;
 `endif
 
   // ----------------------------------------------------------------------
@@ -82,6 +88,8 @@
   integer first_wrong;
   integer ready_edge;
   integer data_edge;
+  integer scan_wrong;
+  integer first_scan_wrong;
 
   initial begin
     if (!$value$plusargs("reset_cycles=%d", hold)) begin
@@ -103,6 +111,8 @@
     first_wrong   = -1;
     ready_edge    = -1;
     data_edge     = -1;
+    scan_wrong    = 0;
+    first_scan_wrong = -1;
 
     clk   = 1'b0;
     rst_n = 1'b1;
@@ -129,6 +139,16 @@
             $display("unexpected %0s control output after edge %0d: %b", LEVEL, edge_index, control);
           end
         end
+        // With scan_en low the gate on each scan_out port holds it low,
+        // whatever the chains hold.
+        if (!scan_low) begin
+          scan_wrong = scan_wrong + 1;
+          if (first_scan_wrong < 0) begin
+            first_scan_wrong = edge_index;
+            $display("%0s %0s scan_out after edge %0d: %b", scan_known ? "unexpected" : "unknown", LEVEL, edge_index,
+                     scan_out);
+          end
+        end
         if (ready === 1'b1 && ready_edge < 0) begin
           ready_edge = edge_index;
         end
@@ -156,15 +176,22 @@
       $display("reset %0s: s_axis_tready never high", LEVEL);
     end
     $display("reset %0s: m_axis_tdata %0s", LEVEL, data_edge >= 0 ? "known" : "unknown throughout (data register, not reset)");
+    $display("reset %0s: scan_out %b after the last edge", LEVEL, scan_out);
 `else
     $display("reset %0s: data fields of fwd_out and ret_out %0s", LEVEL,
              data_edge >= 0 ? "known" : "unknown throughout (data registers, not reset)");
 `endif
-    if (unknown == 0 && wrong == 0) begin
-      $display("PASS reset %0s: control outputs known and idle after %0d edges", LEVEL, last - first - LATENCY + 1);
+    if (unknown == 0 && wrong == 0 && scan_wrong == 0) begin
+      $display("PASS reset %0s: %0s after %0d edges", LEVEL, JUDGED, last - first - LATENCY + 1);
     end else begin
-      $display("FAIL reset %0s: %0d edges with unknown control outputs (first after edge %0d), %0d with a wrong value",
-               LEVEL, unknown, first_unknown, wrong);
+      if (unknown > 0 || wrong > 0) begin
+        $display("FAIL reset %0s: %0d edges with unknown control outputs (first after edge %0d), %0d with a wrong value",
+                 LEVEL, unknown, first_unknown, wrong);
+      end
+      if (scan_wrong > 0) begin
+        $display("FAIL reset %0s: %0d edges with scan_out unknown or high (first after edge %0d)", LEVEL, scan_wrong,
+                 first_scan_wrong);
+      end
     end
     $finish;
   end
