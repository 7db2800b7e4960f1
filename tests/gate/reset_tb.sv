// ----------------------------------------------------------------------
// reset_tb.sv    Four-state reset of a synthesized netlist
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module reset_tb;

  reg clk;
  reg rst_n;
  reg holding;

`ifdef SD_TOP
  wire [47:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        s_axis_tready;
  wire [7:0]  scan_out;

  sd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (96'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Register stages from the rst_n pin to the cleared registers
  localparam LATENCY = 4;
  localparam LEVEL   = "sd_top";
  localparam NAMES   = "m_axis_tvalid, s_axis_tready";
  localparam JUDGED  = "control outputs known and idle, scan_out low";
  wire [1:0] control    = {m_axis_tvalid, s_axis_tready};
  wire [1:0] active     = {m_axis_tvalid, s_axis_tready & holding};
  wire       ready      = s_axis_tready;
  wire       data_known = (^m_axis_tdata !== 1'bx);
  wire       scan_known = (^scan_out !== 1'bx);
  wire       scan_low   = (scan_out === 8'd0);
`else
  wire [111:0] fwd_out;
  wire [55:0]  ret_out;
  wire [7:0]   scan_out;

  sd_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .fwd_in    (112'd0),
    .fwd_out   (fwd_out),
    .ret_in    (56'd0),
    .ret_out   (ret_out),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  localparam LATENCY = 1;
  localparam LEVEL   = "sd_tile";
  localparam NAMES   = "ret_out[40], fwd_out[96]";
  localparam JUDGED  = "control outputs known and idle";
  wire [1:0] control    = {ret_out[40], fwd_out[96]};
  wire [1:0] active     = control;
  wire       ready      = 1'b0;
  wire       data_known = (^{fwd_out[95:0], ret_out[39:0]} !== 1'bx);
  wire       scan_known = 1'b1;
  wire       scan_low   = 1'b1;
`endif

  // ----------------------------------------------------------------------
  // Stimulus and checks
  // ----------------------------------------------------------------------
  integer hold;
  integer after;
  integer edge_index;
  integer first;
  integer release_edge;
  integer last;
  integer unknown;
  integer first_unknown;
  integer wrong;
  integer first_wrong;
  integer ready_edge;
  integer data_edge;
  integer scan_wrong;
  integer first_scan_wrong;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", hold)) begin
      hold = 4;
    end
    if (!$value$plusargs("after=%d", after)) begin
      after = 40;
    end

    // rst_n is first sampled low at edge "first" and high again at
    // "release_edge". Outputs are judged after every edge from the one at
    // which the reset takes effect up to "after" edges past its end.
    first         = 3;
    release_edge  = first + hold;
    last          = release_edge + LATENCY + after;
    unknown       = 0;
    wrong         = 0;
    first_unknown = -1;
    first_wrong   = -1;
    ready_edge    = -1;
    data_edge     = -1;
    scan_wrong    = 0;
    first_scan_wrong = -1;

    clk   = 1'b0;
    rst_n = 1'b1;
    for (edge_index = 0; edge_index <= last; edge_index = edge_index + 1) begin
      rst_n   = !(hold > 0 && edge_index >= first && edge_index < release_edge);
      holding = edge_index < release_edge + LATENCY;
      #5 clk = 1'b1;
      #4;

      // State just after this edge
      if (edge_index >= first + LATENCY) begin
        if (^control === 1'bx) begin
          unknown = unknown + 1;
          if (first_unknown < 0) begin
            first_unknown = edge_index;
            $display("unknown %0s control output after edge %0d: %b (%0s)", LEVEL, edge_index, control, NAMES);
          end
        end else if (active !== 2'b00) begin
          // Without traffic no valid bit may rise, and tready stays low
          // until the reset has ended.
          wrong = wrong + 1;
          if (first_wrong < 0) begin
            first_wrong = edge_index;
            $display("unexpected %0s control output after edge %0d: %b", LEVEL, edge_index, control);
          end
        end
        // With scan_en low the gate on each scan_out port holds it low,
        // whatever the chains hold.
        if (!scan_low) begin
          scan_wrong = scan_wrong + 1;
          if (first_scan_wrong < 0) begin
            first_scan_wrong = edge_index;
            $display("%0s %0s scan_out after edge %0d: %b", scan_known ? "unexpected" : "unknown", LEVEL, edge_index,
                     scan_out);
          end
        end
        if (ready === 1'b1 && ready_edge < 0) begin
          ready_edge = edge_index;
        end
        if (data_known && data_edge < 0) begin
          data_edge = edge_index;
        end
      end
      #1 clk = 1'b0;
    end

    // ----------------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------------
    if (hold > 0) begin
      $display("reset %0s: rst_n low at edges %0d to %0d, judged after edges %0d to %0d",
               LEVEL, first, release_edge - 1, first + LATENCY, last);
    end else begin
      $display("reset %0s: rst_n never asserted, judged after edges %0d to %0d", LEVEL, first + LATENCY, last);
    end
`ifdef SD_TOP
    if (ready_edge >= 0) begin
      $display("reset %0s: s_axis_tready first high after edge %0d (release + %0d)", LEVEL, ready_edge,
               ready_edge - release_edge);
    end else begin
      $display("reset %0s: s_axis_tready never high", LEVEL);
    end
    $display("reset %0s: m_axis_tdata %0s", LEVEL, data_edge >= 0 ? "known" : "unknown throughout (data register, not reset)");
    $display("reset %0s: scan_out %b after the last edge", LEVEL, scan_out);
`else
    $display("reset %0s: data fields of fwd_out and ret_out %0s", LEVEL,
             data_edge >= 0 ? "known" : "unknown throughout (data registers, not reset)");
`endif
    if (unknown == 0 && wrong == 0 && scan_wrong == 0) begin
      $display("PASS reset %0s: %0s after %0d edges", LEVEL, JUDGED, last - first - LATENCY + 1);
    end else begin
      if (unknown > 0 || wrong > 0) begin
        $display("FAIL reset %0s: %0d edges with unknown control outputs (first after edge %0d), %0d with a wrong value",
                 LEVEL, unknown, first_unknown, wrong);
      end
      if (scan_wrong > 0) begin
        $display("FAIL reset %0s: %0d edges with scan_out unknown or high (first after edge %0d)", LEVEL, scan_wrong,
                 first_scan_wrong);
      end
    end
    $finish;
  end

endmodule
