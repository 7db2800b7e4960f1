// ----------------------------------------------------------------------
// sd_tile_tb.sv    Tile testbench at the ring ports
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sd_tile_tb;
  import sd_pkg::*;

  localparam int MAX_RECORDS = 4096;
  localparam int MAX_VECTORS = 1024;
  localparam int WATCHDOG    = 60000;
  localparam int STALL_LIMIT = 600;
  localparam int MAX_DEPTH   = 4;
  localparam int SETTLE      = 48;

  localparam logic [3:0] CODE_END     = 4'd0;
  localparam logic [3:0] CODE_BEAT    = 4'd1;
  localparam logic [3:0] CODE_VECTOR  = 4'd2;
  localparam logic [3:0] CODE_EXPECT  = 4'd3;
  localparam logic [3:0] CODE_DRAIN   = 4'd4;
  localparam logic [3:0] CODE_WAIT    = 4'd5;
  localparam logic [3:0] CODE_WINDOW  = 4'd6;
  localparam logic [3:0] CODE_TRAFFIC = 4'd7;
  localparam logic [3:0] CODE_RESET   = 4'd8;
  localparam logic [3:0] CODE_MEASURE = 4'd9;
  localparam logic [3:0] CODE_QUIET   = 4'd10;

  // ---------------------------------------------------------------------
  // Clock and design
  // ---------------------------------------------------------------------
  real  period_ns = 1.176;
  logic clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic                 rst_n   = 1'b0;
  logic [FWD_WIDTH-1:0] fwd_in  = '0;
  logic [FWD_WIDTH-1:0] fwd_out;
  logic [RET_WIDTH-1:0] ret_in  = '0;
  logic [RET_WIDTH-1:0] ret_out;
  logic [7:0]           scan_in = '0;
  logic [7:0]           scan_out;

  sd_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .fwd_in    (fwd_in),
    .fwd_out   (fwd_out),
    .ret_in    (ret_in),
    .ret_out   (ret_out),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------
  // Case file
  // ---------------------------------------------------------------------
  logic [131:0] records  [MAX_RECORDS];
  logic [49:0]  expected [MAX_VECTORS];
  string        test_name = "hold";
  int           vectors   = 0;
  int           depth     = CREDITS_PER_TILE;

  initial begin
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("depth=%d", depth));
    if (depth < CREDITS_PER_TILE || depth > MAX_DEPTH) begin
      $display("BENCH FAIL: depth %0d outside %0d to %0d", depth, CREDITS_PER_TILE, MAX_DEPTH);
      $finish;
    end
    $readmemh({"tests/cases/tile_bench_", test_name, ".hex"}, records);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      if (records[i][131:128] == CODE_EXPECT) begin
        expected[vectors] = records[i][49:0];
        vectors++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------
  int cycle         = 0;
  int errors        = 0;
  int sent          = 0;
  int returned      = 0;
  int last_progress = 0;
  int window_end    = 0;
  int traffic       = 0;
  int checked_fwd   = 0;
  int checked_ret   = 0;
  int cap_hits      = 0;
  int held_max      = 0;
  int strict_end    = 0;
  int strict_left   = 0;
  int strict_last   = 0;
  int held_most     = 0;
  int measure_left  = 0;
  int measured      = 0;
  int measure_first = 0;
  int measure_last  = 0;
  int latency_max   = -1;
  logic quiet       = 1'b0;
  int sent_cycle    [MAX_VECTORS];
  logic sent_empty  [MAX_VECTORS];

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------
  // Port model
  // ---------------------------------------------------------------------
  // The tile registers rst_n, both ring inputs and both ring outputs, so
  // the bench keeps the same registers and predicts every pin bit.
  logic                 tile_reset   = 1'b0;
  logic                 source_reset = 1'b0;
  logic [FWD_WIDTH-1:0] fwd_stage    = '0;
  logic [FWD_WIDTH-1:0] fwd_expect   = '0;
  logic [RET_WIDTH-1:0] ret_stage    = '0;
  logic [RET_WIDTH-1:0] ret_source   = '0;
  int                   settled      = 0;

  function automatic logic [FWD_WIDTH-1:0] forward(input logic [FWD_WIDTH-1:0] beat);
    logic [FWD_WIDTH-1:0] result;
    result = beat;
    if (beat[FWD_VALID] && !beat[FWD_KIND]) begin
      if (beat[FWD_HOP +: 4] == 4'd0) begin
        result[FWD_VALID] = 1'b0;
      end else begin
        result[FWD_HOP +: 4] = beat[FWD_HOP +: 4] - 4'd1;
      end
    end
    return result;
  endfunction

  always @(posedge clk) begin
    fwd_expect   <= forward(fwd_stage);
    ret_source   <= ret_stage;
    source_reset <= tile_reset;
    fwd_stage    <= fwd_in;
    ret_stage    <= ret_in;
    if (tile_reset) begin
      fwd_expect[FWD_VALID] <= 1'b0;
      fwd_stage[FWD_VALID]  <= 1'b0;
      ret_stage[RET_VALID]  <= 1'b0;
    end
    tile_reset <= !rst_n;
    if (tile_reset && settled == 0) begin
      settled <= 1;
    end else if (settled > 0 && settled < 8) begin
      settled <= settled + 1;
    end
  end

  // ---------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------
  // Inputs change a quarter period after the rising edge, clear of the
  // edge at which the tile samples them.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
    drive_return();
  endtask

  // scan_in toggles at random, because with scan_en low it must not matter.
  // A busy slot reaching the last tile has passed at most six tiles, and the
  // reserved bit is zero all round the ring.
  task automatic drive_return();
    logic [RET_WIDTH-1:0] beat;
    beat = quiet ? '0 : {$urandom, $urandom};
    beat[RET_VALID] = (cycle < window_end) || (int'($urandom_range(99, 0)) < traffic);
    beat[RET_PASS +: 4] = quiet ? 4'd0 : 4'($urandom_range(TILES - 2, 0));
    beat[RET_SPARE] = 1'b0;
    ret_in  = beat;
    scan_in = quiet ? 8'd0 : 8'($urandom);
  endtask

  // A quiet ring looks like the first tile's in the top. Idle beats keep the
  // last payload, as the dispatcher's gated register does, and the return
  // bus arrives all zero.
  task automatic drive_idle();
    logic [FWD_WIDTH-1:0] beat;
    beat = quiet ? fwd_in : {$urandom, $urandom, $urandom, $urandom};
    beat[FWD_VALID] = 1'b0;
    fwd_in = beat;
  endtask

  // rst_n stays low for exactly length rising edges. The tile's own reset
  // register adds one edge, so the next beat waits one more cycle.
  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    drive_idle();
    repeat (length) begin
      next_cycle();
      drive_idle();
    end
    rst_n = 1'b1;
    next_cycle();
    drive_idle();
  endtask

  // A depth above the dispatcher's two credits leaves rotated vectors
  // waiting in the slot queue behind a search and a finished root set-up,
  // which the top never does. Such a vector shares its queue entry with the
  // one two places ahead, and an earlier push would overwrite that entry.
  // It is therefore sent only after that vector has been in the tile for
  // SETTLE cycles, which cover the pin registers, the rotation ahead of it,
  // its own rotation and the root set-up.
  function automatic logic may_send();
    if (sent - returned < CREDITS_PER_TILE) begin
      return 1'b1;
    end
    return sent - returned < depth && cycle - sent_cycle[sent - 2] >= SETTLE;
  endfunction

  // ---------------------------------------------------------------------
  // Record player
  // ---------------------------------------------------------------------
  initial begin
    int         index;
    logic [3:0] code;
    int         count;

    index = 0;
    drive_idle();
    next_cycle();
    apply_reset(4);

    forever begin
      next_cycle();
      code  = records[index][131:128];
      count = int'(records[index][127:112]);

      case (code)
        CODE_BEAT: begin
          fwd_in = records[index][111:0];
          index++;
        end
        CODE_VECTOR: begin
          if (may_send()) begin
            fwd_in = records[index][111:0];
            sent_cycle[sent] = cycle;
            sent_empty[sent] = sent == returned;
            sent++;
            index++;
          end else begin
            drive_idle();
          end
        end
        CODE_EXPECT: begin
          drive_idle();
          index++;
        end
        CODE_DRAIN: begin
          drive_idle();
          if (sent == returned) begin
            index++;
          end
        end
        CODE_WAIT: begin
          drive_idle();
          repeat (count) begin
            next_cycle();
            drive_idle();
          end
          index++;
        end
        CODE_WINDOW: begin
          drive_idle();
          window_end = cycle + count;
          strict_end = records[index][0] ? window_end : 0;
          index++;
        end
        CODE_TRAFFIC: begin
          drive_idle();
          traffic = count;
          index++;
        end
        CODE_RESET: begin
          apply_reset(count);
          index++;
        end
        CODE_MEASURE: begin
          drive_idle();
          measure_left = count;
          index++;
        end
        CODE_QUIET: begin
          quiet = count != 0;
          drive_idle();
          index++;
        end
        default: begin
          drive_idle();
          break;
        end
      endcase
    end

    // Last results, then a quiet tail
    traffic    = 0;
    window_end = 0;
    while (sent != returned) begin
      next_cycle();
      drive_idle();
    end
    repeat (40) begin
      next_cycle();
      drive_idle();
    end

    $display("vectors %0d of %0d, at the cap %0d, fwd beats %0d, ret beats %0d, longest wait %0d cycles, at most %0d in the tile",
             returned, vectors, cap_hits, checked_fwd, checked_ret, held_max, held_most);
    if (held_most < depth) begin
      fail($sformatf("the tile never held %0d vectors at once (at most %0d)", depth, held_most));
    end

    // Throughput and latency figures
    if (measured > 1) begin
      $display("FIGURE vector_interval_cycles %.2f", real'(measure_last - measure_first) / real'(measured - 1));
      if (measure_last - measure_first > MAX_CAP * (measured - 1)) begin
        fail($sformatf("%0d results took %0d cycles, more than %0d a vector", measured,
                       measure_last - measure_first, MAX_CAP));
      end
    end
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (measure_left > 0) begin
      fail($sformatf("%0d timed results never came", measure_left));
    end
    if (errors == 0 && sent == vectors && returned == vectors) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d of %0d vectors sent)", errors, sent, vectors);
    end
    $finish;
  end

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------
  always @(negedge clk) begin
    logic [RET_WIDTH-1:0] ret_expect;
    logic [49:0]          vector;

    // The cycle count moves at the falling edge, so the drivers a quarter
    // period after the rising edge never race on it.
    cycle++;
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog (sent %0d, returned %0d)", sent, returned));
      $finish;
    end
    if (sent == returned || tile_reset) begin
      last_progress = cycle;
    end else if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no result for %0d cycles (sent %0d, returned %0d)", STALL_LIMIT, sent, returned));
      $finish;
    end

    // Results held behind a marked window leave in consecutive free slots,
    // because a held search loads the result register as it empties.
    if (strict_end != 0 && cycle == strict_end) begin
      strict_left = sent - returned;
      strict_last = 0;
      if (strict_left != 2) begin
        fail($sformatf("marked window ended with %0d vectors in the tile, not two", strict_left));
      end
    end

    // Outputs are judged only once the reset has reached both pin stages.
    if (settled >= 3) begin

      // Forward ring
      if (fwd_out !== fwd_expect) begin
        fail($sformatf("fwd_out %h, expected %h", fwd_out, fwd_expect));
      end
      checked_fwd++;

      // Return ring
      if (source_reset) begin
        if (ret_out[RET_VALID] !== 1'b0) begin
          fail("ret_out valid in reset");
        end
      end else if (ret_source[RET_VALID]) begin
        ret_expect = ret_source;
        ret_expect[RET_PASS +: 4] = ret_source[RET_PASS +: 4] + 4'd1;
        if (ret_out !== ret_expect) begin
          fail($sformatf("ret_out %h, expected forwarded %h", ret_out, ret_expect));
        end
        checked_ret++;
      end else if (ret_out[RET_VALID] === 1'b1) begin
        vector = expected[returned];
        if (returned >= sent) begin
          fail($sformatf("result seq %0d with no vector in the tile", ret_out[RET_SEQ +: 8]));
        end else if (ret_out[RET_PASS +: 4] !== 4'd0 || ret_out[RET_SPARE] !== ret_source[RET_SPARE] ||
                     ret_out[RET_SEQ +: 8] !== vector[49:42] || ret_out[RET_BANK] !== vector[41]) begin
          fail($sformatf("result %h for vector %0d (seq %0d bank %b)", ret_out, returned,
                         vector[49:42], vector[41]));
        end else if (ret_out[DECISION_WIDTH-1:0] !== vector[39:0] || ret_out[RET_CAP] !== vector[40]) begin
          fail($sformatf("vector %0d decisions %h cap %b, expected %h %b", returned,
                         ret_out[DECISION_WIDTH-1:0], ret_out[RET_CAP], vector[39:0], vector[40]));
        end
        if (strict_left > 0) begin
          if (strict_last == 0 && cycle > strict_end + 4) begin
            fail($sformatf("held result %0d left %0d cycles after its window", returned, cycle - strict_end));
          end
          if (strict_last != 0 && cycle != strict_last + 1) begin
            fail($sformatf("held result %0d left %0d cycles after the one before it", returned, cycle - strict_last));
          end
          strict_last = cycle;
          strict_left--;
        end
        if (measure_left > 0) begin
          if (measured == 0) begin
            measure_first = cycle;
          end
          measure_last = cycle;
          measured++;
          measure_left--;
          if (sent_empty[returned] && cycle - sent_cycle[returned] - 1 > latency_max) begin
            latency_max = cycle - sent_cycle[returned] - 1;
          end
        end
        cap_hits += int'(vector[40]);
        returned++;
        last_progress = cycle;
      end else if (ret_out !== ret_source) begin
        fail($sformatf("ret_out %h, expected idle %h", ret_out, ret_source));
      end
    end

    // Track how long a vector sits in the tile, and how many it holds
    if (sent > returned && cycle - last_progress > held_max) begin
      held_max = cycle - last_progress;
    end
    if (sent - returned > held_most) begin
      held_most = sent - returned;
    end

    // Vectors in the tile are lost in its reset
    if (tile_reset) begin
      returned = sent;
    end
  end

endmodule
