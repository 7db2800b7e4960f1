--- a/tb/sd_top_tb.sv
+++ b/tb/sd_top_tb.sv
@@ -53,6 +53,7 @@
   logic [47:0] m_axis_tdata;
   logic        m_axis_tvalid;
   logic        m_axis_tready = 1'b0;
+  logic        scan_en       = 1'b0;
   logic [7:0]  scan_in       = '0;
   logic [7:0]  scan_out;
 
@@ -66,7 +67,7 @@
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tready (m_axis_tready),
-    .scan_en       (1'b0),
+    .scan_en       (scan_en),
     .test_mode     (1'b0),
     .scan_in       (scan_in),
     .scan_out      (scan_out)
@@ -83,6 +84,22 @@
   end
 
   // ---------------------------------------------------------------------
+  // Scan output in functional mode
+  // ---------------------------------------------------------------------
+  // scan_out is checked from the first cycle on, not only once reset has
+  // acted, because the gate on each port holds it low with scan_en low
+  // whatever state the chains start in.
+  int scan_out_cycles = 0;
+
+  always @(negedge clk) begin
+    if (scan_en === 1'b0 && scan_out !== 8'h00) begin
+      scan_out_cycles++;
+      if (scan_out_cycles == 1)
+        report_error($sformatf("scan_out is %b while scan_en is low", scan_out));
+    end
+  end
+
+  // ---------------------------------------------------------------------
   // Clock
   // ---------------------------------------------------------------------
   real period_ns = 1.176;
@@ -171,6 +188,8 @@
     finished = 1'b1;
     $display("cycles %0d, beats accepted %0d, decisions %0d of %0d", cycle, accepted_total, received_total,
              expected_total);
+    if (scan_out_cycles > 0)
+      $display("scan_out was not low in %0d cycles with scan_en low", scan_out_cycles);
     if (errors == 0)
       $display("BENCH PASS");
     else
