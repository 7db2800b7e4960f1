// ----------------------------------------------------------------------
// sd_qr_tb.sv    Unit testbench of the QR unit
// ----------------------------------------------------------------------

module sd_qr_tb;

  // ---------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------
  localparam int LATENCY   = 176;
  localparam int MAX_CASES = 512;
  localparam int WATCHDOG  = 400000;

  // ---------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         reset;
  logic         load_valid;
  logic [1:0]   load_row;
  logic [95:0]  load_data;
  logic         start;
  logic         busy;
  logic         done;
  logic [623:0] factors;
  logic [11:0]  shifts;
  logic [635:0] result;

  assign result = {shifts, factors};

  always #5 clk = ~clk;

  sd_qr dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .load_valid (load_valid),
    .load_row   (load_row),
    .load_data  (load_data),
    .start      (start),
    .busy       (busy),
    .done       (done),
    .factors    (factors),
    .shifts     (shifts)
  );

  // ---------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------
  logic [635:0] words [5*MAX_CASES + 1];
  int           cases;
  int           errors;
  int           checked;
  int           cycle;
  string        test;
  string        case_file;
  int           seed;
  int           gap;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  function automatic logic [95:0] row_of(int index, int row);
    return words[1 + 5*index + row][95:0];
  endfunction

  function automatic logic [635:0] expected_of(int index);
    return words[1 + 5*index + 4];
  endfunction

  // ---------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------
  task automatic idle_inputs();
    load_valid = 1'b0;
    load_row   = 2'd0;
    load_data  = '0;
    start      = 1'b0;
  endtask

  task automatic load_case(int index, bit spaced);
    for (int row = 0; row < 4; row++) begin
      if (spaced) begin
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
      load_valid = 1'b1;
      load_row   = 2'(row);
      load_data  = row_of(index, row);
      @(negedge clk);
      load_valid = 1'b0;
      load_data  = {3{$urandom()}};
    end
  endtask

  // Counts the cycles from the start beat to done and checks busy on the way.
  task automatic run_case(int index, output int latency);
    start = 1'b1;
    @(negedge clk);
    start   = 1'b0;
    latency = 1;
    while (!done) begin
      if (!busy) begin
        $display("BENCH FAIL case %0d: busy low %0d cycles after start", index, latency);
        errors++;
      end
      if (gap > 0 && $urandom_range(0, 15) == 0) begin
        start = 1'b1;
      end
      @(negedge clk);
      start = 1'b0;
      latency++;
      if (latency > 2*LATENCY) begin
        $display("BENCH FAIL case %0d: no done", index);
        $finish;
      end
    end
    if (busy) begin
      $display("BENCH FAIL case %0d: busy high with done", index);
      errors++;
    end
  endtask

  task automatic check_case(int index);
    logic [635:0] expected;
    expected = expected_of(index);
    checked++;
    if (result !== expected) begin
      errors++;
      $display("BENCH FAIL case %0d: factors differ", index);
      for (int field = 0; field < 16; field++) begin
        if (factors[24*field +: 24] !== expected[24*field +: 24]) begin
          $display("  q[%0d][%0d] got %h expected %h", field / 4, field % 4, factors[24*field +: 24], expected[24*field +: 24]);
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (factors[384 + 12*k +: 12] !== expected[384 + 12*k +: 12]) begin
          $display("  rdiag[%0d] got %h expected %h", k, factors[384 + 12*k +: 12], expected[384 + 12*k +: 12]);
        end
        if (factors[576 + 12*k +: 12] !== expected[576 + 12*k +: 12]) begin
          $display("  inv[%0d] got %h expected %h", k, factors[576 + 12*k +: 12], expected[576 + 12*k +: 12]);
        end
        if (shifts[3*k +: 3] !== expected[624 + 3*k +: 3]) begin
          $display("  shift[%0d] got %h expected %h", k, shifts[3*k +: 3], expected[624 + 3*k +: 3]);
        end
      end
      for (int i = 0; i < 6; i++) begin
        if (factors[432 + 24*i +: 24] !== expected[432 + 24*i +: 24]) begin
          $display("  roff[%0d] got %h expected %h", i, factors[432 + 24*i +: 24], expected[432 + 24*i +: 24]);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Factor hold
  // ---------------------------------------------------------------------
  // From done until the next start the factors must not move, even while
  // the next matrix is loaded.
  logic         holding;
  logic [635:0] held;

  always @(posedge clk) begin
    if (reset || start) begin
      holding <= 1'b0;
    end else if (done) begin
      holding <= 1'b1;
      held    <= result;
    end else if (holding && result !== held) begin
      $display("BENCH FAIL factors changed before the next start at cycle %0d", cycle);
      errors++;
      holding <= 1'b0;
    end
  end

  logic done_before;

  always @(posedge clk) begin
    done_before <= done;
    if (!reset && done && done_before) begin
      $display("BENCH FAIL done longer than one cycle at cycle %0d", cycle);
      errors++;
    end
  end

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------
  task automatic apply_reset(int length);
    reset = 1'b1;
    repeat (length) @(negedge clk);
    reset = 1'b0;
  endtask

  task automatic run_cases();
    int latency;
    int interval;
    int last_start;
    int fewest;
    fewest     = 1 << 30;
    last_start = -1;
    for (int index = 0; index < cases; index++) begin
      load_case(index, gap > 0);
      if (gap > 0) begin
        repeat ($urandom_range(0, gap)) @(negedge clk);
      end
      if (last_start >= 0) begin
        interval = cycle - last_start;
        fewest   = (interval < fewest) ? interval : fewest;
      end
      last_start = cycle;
      run_case(index, latency);
      if (latency != LATENCY) begin
        $display("BENCH FAIL case %0d: latency %0d, expected %0d", index, latency, LATENCY);
        errors++;
      end
      check_case(index);
    end
    $display("FIGURE qr_latency_cycles %0d", LATENCY);
    if (cases > 1) begin
      $display("FIGURE qr_start_interval_cycles %0d", fewest);
    end
  endtask

  // Reset lands at every phase of a computation. After it the unit must
  // be idle, write nothing and accept a start in the first cycle.
  task automatic run_resets();
    int latency;
    int index;
    logic [623:0] after_reset;
    for (int trial = 0; trial < 60; trial++) begin
      index = trial % cases;
      load_case(index, 1'b0);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat ((trial * 3) % (LATENCY + 4)) @(negedge clk);
      apply_reset(1 + trial % 2);
      if (busy !== 1'b0 || done !== 1'b0) begin
        $display("BENCH FAIL trial %0d: busy %b done %b after reset", trial, busy, done);
        errors++;
      end
      after_reset = factors;
      repeat (8) @(negedge clk);
      if (factors !== after_reset || busy !== 1'b0 || done !== 1'b0) begin
        $display("BENCH FAIL trial %0d: activity after reset", trial);
        errors++;
      end
      index = (trial + 1) % cases;
      load_case(index, 1'b0);
      run_case(index, latency);
      if (latency != LATENCY) begin
        $display("BENCH FAIL trial %0d: latency %0d after reset", trial, latency);
        errors++;
      end
      check_case(index);
    end

    // Rows in the first cycle after reset and a start right behind them.
    // Rows loaded before a reset are lost, because reset opens every gate.
    index = 1;
    apply_reset(1);
    load_case(index, 1'b0);
    run_case(index, latency);
    check_case(index);
  endtask

  initial begin
    errors  = 0;
    checked = 0;
    cycle   = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "cases";
    end
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/unit_qr_random.hex";
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh(case_file, words);
    cases = int'(words[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $display("BENCH FAIL %s holds %0d cases", case_file, cases);
      $finish;
    end

    idle_inputs();
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    if (test == "reset") begin
      run_resets();
    end else begin
      run_cases();
    end

    $display("%s: %0d cases checked, %0d errors", test, checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
