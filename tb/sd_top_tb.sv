// ----------------------------------------------------------------------
// sd_top_tb.sv    Self-checking detector testbench
// ----------------------------------------------------------------------

module sd_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------
  // Case records
  // ---------------------------------------------------------------------
  localparam int PROGRAM_DEPTH = 8192;
  localparam int EXPECT_DEPTH  = 4096;
  localparam int SEGMENT_DEPTH = 32;
  localparam int MEASURE_DEPTH = 8;

  localparam logic [3:0] OP_END     = 4'h0;
  localparam logic [3:0] OP_HEADER  = 4'h1;
  localparam logic [3:0] OP_BEAT    = 4'h2;
  localparam logic [3:0] OP_EXPECT  = 4'h3;
  localparam logic [3:0] OP_RESET   = 4'h4;
  localparam logic [3:0] OP_IDLE    = 4'h5;
  localparam logic [3:0] OP_DRAIN   = 4'h6;
  localparam logic [3:0] OP_READY   = 4'h7;
  localparam logic [3:0] OP_MEASURE = 4'h8;
  localparam logic [3:0] OP_LATENCY = 4'h9;
  localparam logic [3:0] OP_TEST    = 4'hA;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // ---------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------
  // With rst_n first sampled low at edge n and high again at edge p, both
  // stream ports must be idle from edge n + RESET_TO_EFFECT up to edge
  // p + RELEASE_TO_BEAT - 1.
  localparam int RESET_TO_EFFECT  = 4;
  localparam int RELEASE_TO_BEAT  = 5;
  localparam int STALL_LIMIT      = 3000;
  localparam int TAIL_CYCLES      = 600;
  localparam int LATENCY_LIMIT    = 150;
  localparam int INTERVAL_LIMIT   = 8;
  localparam int REPORT_LIMIT     = 12;

  // ---------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic [95:0] s_axis_tdata  = '0;
  logic [1:0]  s_axis_tuser  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [47:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  sd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------
  // Scan input noise
  // ---------------------------------------------------------------------
  // The chain inputs toggle at random through every run. With scan_en low
  // they must never reach a decision, which backs the functional-mode
  // false path into the tiles' scan_in pins.
  always @(negedge clk) begin
    scan_in <= 8'($urandom);
  end

  // ---------------------------------------------------------------------
  // Scan output in functional mode
  // ---------------------------------------------------------------------
  // scan_out is checked from the first cycle on, not only once reset has
  // acted, because the gate on each port holds it low with scan_en low
  // whatever state the chains start in.
  int scan_out_cycles = 0;

  always @(negedge clk) begin
    if (scan_en === 1'b0 && scan_out !== 8'h00) begin
      scan_out_cycles++;
      if (scan_out_cycles == 1)
        report_error($sformatf("scan_out is %b while scan_en is low", scan_out));
    end
  end

  // ---------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------
  // Case storage
  // ---------------------------------------------------------------------
  logic [127:0] program_words  [PROGRAM_DEPTH];
  logic [47:0]  expected_beats [EXPECT_DEPTH];
  int           output_cycle   [EXPECT_DEPTH];
  int           segment_first  [SEGMENT_DEPTH];
  int           segment_count  [SEGMENT_DEPTH];
  bit           segment_partial[SEGMENT_DEPTH];
  int           measure_first  [MEASURE_DEPTH];
  int           measure_last   [MEASURE_DEPTH];
  bit           measure_figure [MEASURE_DEPTH];

  logic [127:0] file_words     [PROGRAM_DEPTH];

  string case_file      = "";
  int    segment_total  = 0;
  int    expected_total = 0;
  int    measure_total  = 0;
  int    watchdog_limit = 200000;
  bit    every_cap      = 1'b0;
  bit    latency_on     = 1'b0;

  // ---------------------------------------------------------------------
  // Shared state
  // ---------------------------------------------------------------------
  int          cycle           = 0;
  int          errors          = 0;
  bit          finished        = 1'b0;
  int          segment         = 0;
  int          received        = 0;
  int          received_total  = 0;
  int          accepted_total  = 0;
  int          driver_segment  = 0;
  int          program_counter = 0;
  int          last_progress   = 0;
  int          latency_max     = 0;
  int          accept_cycles[$];

  bit          checking        = 1'b0;
  bit          in_reset        = 1'b0;
  bit          released        = 1'b1;
  bit          rst_previous    = 1'b1;
  int          low_edge        = 0;
  int          high_edge       = 0;
  logic        held_check      = 1'b0;
  logic        s_axis_timed    = 1'b0;

  int          ready_mode      = READY_ALWAYS;
  bit          ready_driven    = 1'b0;
  int          ready_hold      = 0;
  int          ready_threshold = 0;
  logic [31:0] ready_state     = 32'h1;

  bit          output_stalled  = 1'b0;
  logic [47:0] output_held     = '0;

  logic        seen_tready     = 1'b0;
  logic        seen_tvalid     = 1'b0;
  logic [47:0] seen_tdata      = '0;

  // ---------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------
  function automatic void report_error(string text);
    if (finished)
      return;
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("error at cycle %0d: %s", cycle, text);
  endfunction

  function automatic string reset_edge_name();
    if (released)
      return $sformatf("n + %0d (p + %0d) of a reset", cycle - low_edge, cycle - high_edge);
    return $sformatf("n + %0d of a reset", cycle - low_edge);
  endfunction

  function automatic string describe(logic [47:0] beat);
    return $sformatf("tag %0d cap %0d decisions %010h", beat[46:40], beat[47], beat[39:0]);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("cycles %0d, beats accepted %0d, decisions %0d of %0d", cycle, accepted_total, received_total,
             expected_total);
    if (scan_out_cycles > 0)
      $display("scan_out was not low in %0d cycles with scan_en low", scan_out_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------
  // +test takes one case name or several joined by commas, because the
  // design check allows twelve runs of the bench. The files run one after
  // another, each from its own first reset, and the last segment of each
  // is drained and watched for TAIL_CYCLES before the next begins.
  task automatic read_case(string name, string case_dir, int seed, inout int length, inout int expect_base,
                           inout int segment_expects);
    string        file;
    int           expect_first;
    logic [127:0] word;

    if (name == "random")
      file = $sformatf("%s/tb_random_%0d.hex", case_dir, seed);
    else
      file = $sformatf("%s/tb_%s.hex", case_dir, name);
    case_file = case_file == "" ? file : {case_file, " ", file};

    for (int i = 0; i < PROGRAM_DEPTH; i++)
      file_words[i] = '0;
    $readmemh(file, file_words);
    if (file_words[0][127:124] != OP_HEADER) begin
      $display("error: %s is missing or has no header", file);
      errors++;
      return;
    end

    // Header of the first file, watchdogs of all
    if (length == 0) begin
      program_words[0] = file_words[0];
      length = 1;
    end else begin
      program_words[0][31:0] = program_words[0][31:0] + file_words[0][31:0] + 32'(TAIL_CYCLES);
      if (file_words[0][98])
        report_error($sformatf("%s sets the cap flag check and is not the first case of the run", file));
      if (length > PROGRAM_DEPTH - 4) begin
        $display("error: %s does not fit the testbench tables", file);
        errors++;
        return;
      end
      program_words[length]     = {OP_READY, 124'(0)};
      program_words[length + 1] = {OP_DRAIN, 16'(segment_expects), 108'(0)};
      program_words[length + 2] = {OP_IDLE, 16'(TAIL_CYCLES), 108'(0)};
      length += 3;
    end

    expect_first = expect_base;
    for (int i = 1; i < PROGRAM_DEPTH; i++) begin
      word = file_words[i];
      if (word[127:124] == OP_END)
        return;
      if (length == PROGRAM_DEPTH - 1)
        break;
      if (word[127:124] == OP_RESET)
        segment_expects = 0;
      if (word[127:124] == OP_EXPECT) begin
        expect_base++;
        segment_expects++;
      end
      if (word[127:124] == OP_MEASURE) begin
        word[15:0]  = word[15:0] + 16'(expect_first);
        word[31:16] = word[31:16] + 16'(expect_first);
      end
      program_words[length] = word;
      length++;
    end
    $display("error: %s does not fit the testbench tables", file);
    errors++;
  endtask

  task automatic load_case();
    string        test_list;
    string        case_dir;
    string        name;
    int           seed;
    int           length;
    int           expect_base;
    int           segment_expects;
    int           file_segment;
    bit           ended;
    logic [127:0] word;

    test_list = "workload";
    case_dir  = "tests/cases";
    seed      = 1;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));

    for (int i = 0; i < PROGRAM_DEPTH; i++)
      program_words[i] = '0;
    for (int i = 0; i < SEGMENT_DEPTH; i++) begin
      segment_first[i]   = 0;
      segment_count[i]   = 0;
      segment_partial[i] = 1'b0;
    end

    // Case files in order
    length          = 0;
    expect_base     = 0;
    segment_expects = 0;
    name            = "";
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i < test_list.len() && test_list[i] != ",") begin
        name = {name, test_list.substr(i, i)};
        continue;
      end
      read_case(name, case_dir, seed, length, expect_base, segment_expects);
      name = "";
      if (errors > 0) begin
        finish_run();
        return;
      end
    end
    program_words[length] = '0;
    $display("case %s", case_file);

    file_segment = 0;
    ended        = 1'b0;
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      word = program_words[i];
      if (word[127:124] == OP_END) begin
        ended = 1'b1;
        break;
      end
      if (expected_total == EXPECT_DEPTH || file_segment == SEGMENT_DEPTH - 1 || measure_total == MEASURE_DEPTH)
        break;
      case (word[127:124])
        OP_HEADER: begin
          watchdog_limit = int'(word[31:0]);
          every_cap      = word[98];
        end
        OP_EXPECT: begin
          expected_beats[expected_total] = word[47:0];
          output_cycle[expected_total]   = 0;
          expected_total++;
          segment_count[file_segment]++;
        end
        OP_RESET: begin
          segment_partial[file_segment] = word[98];
          file_segment++;
          segment_first[file_segment] = expected_total;
        end
        OP_MEASURE: begin
          measure_first[measure_total]  = int'(word[15:0]);
          measure_last[measure_total]   = int'(word[31:16]);
          measure_figure[measure_total] = word[98];
          measure_total++;
        end
        OP_LATENCY:
          latency_on = 1'b1;
        default: ;
      endcase
    end
    segment_total = file_segment + 1;
    if (!ended) begin
      $display("error: %s does not fit the testbench tables", case_file);
      errors++;
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------
  // Decision check
  // ---------------------------------------------------------------------
  task automatic check_decision();
    int index;
    int latency;

    if (segment >= segment_total || received >= segment_count[segment]) begin
      report_error($sformatf("unexpected decision %0d of segment %0d (%s)", received, segment,
                             describe(seen_tdata)));
    end else begin
      index = segment_first[segment] + received;
      output_cycle[index] = cycle;
      if (seen_tdata !== expected_beats[index])
        report_error($sformatf("decision %0d of segment %0d: expected %s, received %s", received, segment,
                               describe(expected_beats[index]), describe(seen_tdata)));
      if (every_cap && seen_tdata[47] !== 1'b1)
        report_error($sformatf("decision %0d did not reach the cap", received));
    end

    if (latency_on) begin
      if (accept_cycles.size() == 0) begin
        report_error("decision without an accepted vector");
      end else begin
        latency = cycle - accept_cycles.pop_front();
        if (latency > latency_max)
          latency_max = latency;
      end
    end

    received++;
    received_total++;
  endtask

  function automatic void close_segment();
    if (!segment_partial[segment] && received != segment_count[segment])
      report_error($sformatf("segment %0d ended with %0d of %0d decisions", segment, received,
                             segment_count[segment]));
  endfunction

  // ---------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------
  // Stimulus changes and design outputs are sampled at the falling edge.
  // Registers behind clock gates update a delta after the rising edge and
  // would otherwise see stimulus written at that edge.
  always @(negedge clk) begin
    seen_tready = s_axis_tready;
    seen_tvalid = m_axis_tvalid;
    seen_tdata  = m_axis_tdata;
  end

  always @(posedge clk) if (!finished) begin
    cycle++;

    // Reset edges
    if (!rst_n && rst_previous) begin
      low_edge = cycle;
      released = 1'b0;
    end
    if (rst_n && !rst_previous) begin
      high_edge = cycle;
      released  = 1'b1;
    end
    rst_previous = rst_n;
    in_reset = low_edge > 0 && cycle >= low_edge + RESET_TO_EFFECT &&
               (!released || cycle < high_edge + RELEASE_TO_BEAT);

    // Reset in effect
    if (low_edge > 0 && cycle == low_edge + RESET_TO_EFFECT) begin
      if (checking)
        close_segment();
      segment++;
      received       = 0;
      checking       = 1'b1;
      output_stalled = 1'b0;
      last_progress  = cycle;
      accept_cycles.delete();
    end

    // Outputs in reset
    if (checking && in_reset) begin
      if (seen_tready !== 1'b0)
        report_error($sformatf("s_axis_tready is %b at edge %s", seen_tready, reset_edge_name()));
      if (seen_tvalid !== 1'b0)
        report_error($sformatf("m_axis_tvalid is %b at edge %s", seen_tvalid, reset_edge_name()));
      output_stalled = 1'b0;
    end
    if (checking && !in_reset) begin
      if ($isunknown(seen_tready))
        report_error("s_axis_tready is unknown");
      if ($isunknown(seen_tvalid))
        report_error("m_axis_tvalid is unknown");
      if (seen_tvalid === 1'b1 && $isunknown(seen_tdata))
        report_error("m_axis_tdata is unknown while valid");
    end

    // Beat offered over a reset
    if (checking && held_check && released && cycle == high_edge + RELEASE_TO_BEAT) begin
      if (!(s_axis_tvalid && seen_tready === 1'b1))
        report_error($sformatf("beat offered over the reset was not taken at edge p + %0d", RELEASE_TO_BEAT));
    end

    // Output stability
    if (checking && !in_reset && output_stalled) begin
      if (seen_tvalid !== 1'b1 || seen_tdata !== output_held)
        report_error($sformatf("m_axis changed while stalled: held %s, now valid %b %s", describe(output_held),
                               seen_tvalid, describe(seen_tdata)));
    end
    output_stalled = checking && !in_reset && seen_tvalid === 1'b1 && !m_axis_tready;
    output_held    = seen_tdata;

    // Handshakes
    if (checking && !in_reset && s_axis_tvalid && seen_tready === 1'b1) begin
      accepted_total++;
      last_progress = cycle;
      if (latency_on && s_axis_timed)
        accept_cycles.push_back(cycle);
    end
    if (checking && !in_reset && seen_tvalid === 1'b1 && m_axis_tready) begin
      last_progress = cycle;
      check_decision();
    end

    // Watchdogs
    if (in_reset || !released || ready_mode == READY_LOW)
      last_progress = cycle;
    if (checking && cycle - last_progress > STALL_LIMIT &&
        (s_axis_tvalid || received < segment_count[segment])) begin
      report_error($sformatf("no transfer for %0d cycles: record %0d, segment %0d, %0d of %0d decisions",
                             STALL_LIMIT, program_counter, segment, received, segment_count[segment]));
      finish_run();
    end
    if (cycle > watchdog_limit) begin
      report_error($sformatf("watchdog at %0d cycles: record %0d, segment %0d, %0d of %0d decisions",
                             watchdog_limit, program_counter, segment, received, segment_count[segment]));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------
  // Output ready
  // ---------------------------------------------------------------------
  always @(negedge clk) begin
    if (ready_hold > 0) begin
      ready_hold--;
      if (ready_hold == 0)
        ready_mode = READY_ALWAYS;
    end

    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);

    // The reset driver sets m_axis_tready itself while ready_driven is set
    if (!ready_driven) begin
      case (ready_mode)
        READY_LOW:    m_axis_tready = 1'b0;
        READY_RANDOM: m_axis_tready = int'(ready_state[15:8]) >= ready_threshold;
        default:      m_axis_tready = 1'b1;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------
  // Between beats the data lines carry the inverse of the last beat, so
  // a design that samples them without tvalid goes wrong.
  task automatic release_input();
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = ~s_axis_tuser;
    s_axis_tdata  = ~s_axis_tdata;
    s_axis_timed  = 1'b0;
  endtask

  task automatic present(logic [127:0] word);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = word[97:96];
    s_axis_tdata  = word[95:0];
    s_axis_timed  = word[98];
  endtask

  // A beat is taken at the rising edge after a falling edge that finds
  // s_axis_tready high, but not before the given number of edges.
  task automatic wait_taken(int earliest);
    bit taken;

    for (int edge_count = 0; ; edge_count++) begin
      taken = edge_count >= earliest && s_axis_tready === 1'b1;
      @(negedge clk);
      if (taken)
        break;
    end
  endtask

  task automatic drive_beat(logic [127:0] word);
    int gap;

    gap = int'(word[123:108]);
    if (gap > 0) begin
      release_input();
      repeat (gap) @(negedge clk);
    end

    present(word);
    wait_taken(0);
    release_input();
  endtask

  function automatic logic [127:0] next_beat();
    logic [127:0] next_word;

    next_word = program_words[program_counter];
    program_counter++;
    if (next_word[127:124] != OP_BEAT)
      report_error($sformatf("record %0d: a held or late reset must be followed by a beat", program_counter));
    return next_word;
  endfunction

  task automatic apply_reset(logic [127:0] word);
    int length;
    bit held;
    bit late;

    length = int'(word[123:108]);
    held   = word[99];
    late   = word[100];

    rst_n = 1'b0;
    if (late) begin
      ready_driven  = 1'b1;
      m_axis_tready = 1'b0;
    end
    if (held) begin
      present(next_beat());
      held_check = 1'b1;
    end else begin
      release_input();
    end
    driver_segment++;

    repeat (length) @(negedge clk);
    rst_n = 1'b1;

    // A held beat must be taken at edge p + 5, and one taken up to edge
    // n + 3 is lost. A late beat is offered from edge p on, with
    // m_axis_tready high from the same edge, and is released at its first
    // transfer as any source would release it.
    if (late) begin
      present(next_beat());
      m_axis_tready = 1'b1;
      wait_taken(0);
      release_input();
      if (cycle != high_edge + RELEASE_TO_BEAT)
        report_error($sformatf("beat offered from edge p was taken at edge p + %0d, not p + %0d",
                               cycle - high_edge, RELEASE_TO_BEAT));
      ready_mode   = READY_ALWAYS;
      ready_hold   = 0;
      ready_driven = 1'b0;
    end else if (held) begin
      wait_taken(RELEASE_TO_BEAT);
      release_input();
      held_check = 1'b0;
    end else begin
      repeat (RELEASE_TO_BEAT) @(negedge clk);
    end
  endtask

  task automatic drain(int count);
    release_input();
    while (!(segment == driver_segment && received >= count))
      @(negedge clk);
  endtask

  task automatic set_ready(logic [127:0] word);
    ready_mode      = int'(word[99:98]);
    ready_hold      = int'(word[123:108]);
    ready_threshold = int'(word[7:0]);
    ready_state     = word[63:32] | 32'h1;
  endtask

  initial begin : driver
    logic [127:0] word;

    load_case();
    if (finished)
      forever @(negedge clk);
    repeat (3) @(negedge clk);

    forever begin
      word = program_words[program_counter];
      program_counter++;
      case (word[127:124])
        OP_END:    break;
        OP_BEAT:   drive_beat(word);
        OP_RESET:  apply_reset(word);
        OP_IDLE: begin
          release_input();
          repeat (int'(word[123:108])) @(negedge clk);
        end
        OP_DRAIN:  drain(int'(word[123:108]));
        OP_READY:  set_ready(word);
        OP_TEST:   test_mode = word[98];
        OP_HEADER, OP_EXPECT, OP_MEASURE, OP_LATENCY: ;
        default: begin
          report_error($sformatf("record %0d has unknown code %h", program_counter - 1, word[127:124]));
          break;
        end
      endcase
    end

    // End of case
    drain(segment_count[driver_segment]);
    ready_mode = READY_ALWAYS;
    ready_hold = 0;
    repeat (TAIL_CYCLES) @(negedge clk);
    close_segment();
    if (segment != segment_total - 1)
      report_error($sformatf("ended in segment %0d of %0d", segment, segment_total - 1));

    // Throughput
    for (int i = 0; i < measure_total; i++) begin
      int first;
      int last;
      int span;
      real interval;

      first = measure_first[i];
      last  = measure_last[i];
      span  = output_cycle[last] - output_cycle[first];
      if (last <= first || output_cycle[first] == 0 || output_cycle[last] == 0) begin
        report_error($sformatf("no interval over decisions %0d to %0d", first, last));
        continue;
      end
      interval = real'(span) / real'(last - first);
      if (measure_figure[i])
        $display("FIGURE vector_interval_cycles %.2f", interval);
      else
        $display("interval %.2f cycles over decisions %0d to %0d", interval, first, last);
      if (span > INTERVAL_LIMIT * (last - first))
        report_error($sformatf("interval %.3f cycles is above %0d", interval, INTERVAL_LIMIT));
    end

    // Latency
    if (latency_on) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT)
        report_error($sformatf("latency %0d cycles is above %0d", latency_max, LATENCY_LIMIT));
    end

    finish_run();
  end

endmodule
