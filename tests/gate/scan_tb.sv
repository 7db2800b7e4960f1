// ----------------------------------------------------------------------
// scan_tb.sv    Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_tb;

  localparam CHAINS = 8;

  reg        clk;
  reg  [7:0] scan_in;
  wire [7:0] scan_out;

`ifdef SD_TOP
  wire [47:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        s_axis_tready;

  sd_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (96'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
  localparam LEVEL = "sd_top";
`else
  wire [111:0] fwd_out;
  wire [55:0]  ret_out;

  sd_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .fwd_in    (112'd0),
    .fwd_out   (fwd_out),
    .ret_in    (56'd0),
    .ret_out   (ret_out),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
  localparam LEVEL = "sd_tile";
`endif

  // ----------------------------------------------------------------------
  // Chain table and patterns
  // ----------------------------------------------------------------------
  localparam MAX_EXTRA = 1024;

  reg [31:0] chain_word [0:CHAINS-1];
  reg        pattern [0:CHAINS*MAX_EXTRA-1];
  integer    length [0:CHAINS-1];
  reg        invert [0:CHAINS-1];
  reg        traced [0:CHAINS-1];
  integer    early [0:CHAINS-1];
  integer    wrong [0:CHAINS-1];
  integer    errors [0:CHAINS-1];

  reg [1023:0] table_file;
  integer      extra;
  integer      seed;
  integer      cycles;
  integer      cycle;
  integer      chain;
  integer      index;
  integer      failed;
  reg          observed;
  reg          expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL scan: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("extra=%d", extra) || extra > MAX_EXTRA) begin
      extra = 64;
    end
    $readmemh(table_file, chain_word);

    // A chain of length L shifts for L + extra cycles. Only the first
    // extra input bits are random and checked at the output, and the
    // constant tail keeps the functional logic behind the chains quiet,
    // which is what bounds the run time at the top.
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      traced[chain] = chain_word[chain][31];
      invert[chain] = chain_word[chain][30];
      length[chain] = chain_word[chain][23:0];
      early[chain]  = -1;
      wrong[chain]  = -1;
      errors[chain] = 0;
      if (traced[chain] && length[chain] + extra > cycles) begin
        cycles = length[chain] + extra;
      end
      seed = 17 + chain;
      for (index = 0; index < extra; index = index + 1) begin
        pattern[chain * MAX_EXTRA + index] = $random(seed);
      end
    end

    // ----------------------------------------------------------------------
    // Shift
    // ----------------------------------------------------------------------
    // Every flop starts unknown, so each output must stay unknown for
    // exactly L cycles and then carry the pattern.
    clk = 1'b0;
    scan_in = 8'd0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      if (cycle % 1000 == 0) begin
        $display("- cycle %0d of %0d", cycle, cycles);
        $fflush;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = (cycle < extra) ? pattern[chain * MAX_EXTRA + cycle] : 1'b0;
      end
      #4;

      // Output ahead of this clock edge
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed = scan_out[chain];
        if (traced[chain] && cycle < length[chain]) begin
          if ((observed === 1'b0 || observed === 1'b1) && early[chain] < 0) begin
            early[chain] = cycle;
          end
        end else if (traced[chain] && cycle < length[chain] + extra) begin
          expected = pattern[chain * MAX_EXTRA + cycle - length[chain]] ^ invert[chain];
          if (observed !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (wrong[chain] < 0) begin
              wrong[chain] = cycle - length[chain];
            end
          end
        end
      end

      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // ----------------------------------------------------------------------
    // Verdict per chain
    // ----------------------------------------------------------------------
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!traced[chain]) begin
        $display("FAIL scan %0s chain %0d: not traced from scan_in[%0d] to scan_out[%0d]", LEVEL, chain, chain, chain);
        failed = failed + 1;
      end else if (early[chain] >= 0) begin
        $display("FAIL scan %0s chain %0d: known value at cycle %0d, before the chain length %0d",
                 LEVEL, chain, early[chain], length[chain]);
        failed = failed + 1;
      end else if (errors[chain] > 0) begin
        $display("FAIL scan %0s chain %0d: length %0d, %0d of %0d bits wrong, first at bit %0d",
                 LEVEL, chain, length[chain], errors[chain], extra, wrong[chain]);
        failed = failed + 1;
      end else begin
        $display("PASS scan %0s chain %0d: length %0d, %0d bits out after exactly %0d shifts, %0s", LEVEL, chain,
                 length[chain], extra, length[chain], invert[chain] ? "inverted" : "not inverted");
      end
    end
    $display("scan %0s: %0d passed, %0d failed", LEVEL, CHAINS - failed, failed);
    $finish;
  end

endmodule
