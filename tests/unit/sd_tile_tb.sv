// ----------------------------------------------------------------------
// sd_tile_tb.sv    Tile unit testbench on the ring protocol
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sd_tile_tb;
  import sd_pkg::*;

  localparam int MAX_ITEMS   = 4096;
  localparam int MAX_VECTORS = 1024;
  localparam int WATCHDOG    = 400000;

  localparam logic [3:0] ITEM_IDLE  = 4'd0;
  localparam logic [3:0] ITEM_PASS  = 4'd1;
  localparam logic [3:0] ITEM_OWN   = 4'd2;
  localparam logic [3:0] ITEM_DRAIN = 4'd3;
  localparam logic [3:0] ITEM_RESET = 4'd4;
  localparam logic [3:0] ITEM_END   = 4'd15;

  // ---------------------------------------------------------------------
  // Clock and design
  // ---------------------------------------------------------------------
  real period_ns = 1.176;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic                 rst_n = 1'b0;
  logic [FWD_WIDTH-1:0] fwd_in = '0;
  logic [FWD_WIDTH-1:0] fwd_out;
  logic [RET_WIDTH-1:0] ret_in = '0;
  logic [RET_WIDTH-1:0] ret_out;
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
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------
  logic [227:0]           items    [MAX_ITEMS];
  logic [209:0]           expected [MAX_VECTORS];
  logic [IMAGE_WIDTH-1:0] images   [2];

  string case_name = "ring";
  int    ret_busy = 50;
  int    seed = 1;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ret_busy=%d", ret_busy));
    void'($value$plusargs("seed=%d", seed));
    $readmemh({"tests/cases/unit_tile_", case_name, "_fwd.hex"}, items);
    $readmemh({"tests/cases/unit_tile_", case_name, "_exp.hex"}, expected);
    $readmemh({"tests/cases/unit_tile_", case_name, "_img.hex"}, images);
  end

  // ---------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------
  int cycle = 0;
  int errors = 0;
  int sent = 0;
  int handed = 0;
  int returned = 0;
  int forwarded = 0;
  int passed_on = 0;
  int ret_idle_until = 1 << 30;
  int sent_cycle [MAX_VECTORS];
  int hand_min = 1 << 30;
  int hand_max = 0;
  int return_max = 0;

  logic                 reset_before = 1'b0;
  logic [FWD_WIDTH-1:0] fwd_log [4];
  logic [RET_WIDTH-1:0] ret_log [4];

  task automatic fail(input string text);
    errors++;
    $display("TILE FAIL cycle %0d: %s", cycle, text);
    if (errors > 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ---------------------------------------------------------------------
  // Return traffic
  // ---------------------------------------------------------------------
  initial begin
    void'($urandom(seed));
  end

  always @(posedge clk) begin
    logic [RET_WIDTH-1:0] beat;
    #(period_ns / 4.0);
    beat = {$urandom, $urandom};
    if (cycle >= ret_idle_until && int'($urandom_range(99, 0)) < ret_busy) begin
      beat[RET_VALID]    = 1'b1;
      beat[RET_PASS +: 4] = 4'($urandom_range(14, 0));
    end else begin
      beat[RET_VALID] = 1'b0;
    end
    ret_in = beat;
    ret_log[(cycle + 1) % 4] = beat;
  end

  // ---------------------------------------------------------------------
  // Forward driver
  // ---------------------------------------------------------------------
  task automatic drive(input logic [FWD_WIDTH-1:0] beat, input logic [FWD_WIDTH-1:0] expect_out);
    fwd_in = beat;
    fwd_log[(cycle + 1) % 4] = expect_out;
  endtask

  // Inputs change a quarter period after the rising edge, clear of the
  // edge at which the design samples them.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic drive_idle();
    logic [FWD_WIDTH-1:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom};
    beat[FWD_VALID] = 1'b0;
    drive(beat, beat);
  endtask

  // rst_n is low for exactly length rising edges, and the caller drives its
  // next beat in the first cycle that the tile can take it.
  task automatic apply_reset(input int length);
    ret_idle_until = 1 << 30;
    rst_n = 1'b0;
    drive_idle();
    repeat (length) begin
      next_cycle();
      drive_idle();
    end
    rst_n = 1'b1;
    ret_idle_until = cycle + 1;
  endtask

  initial begin
    int index;
    logic [3:0] kind;

    index = 0;
    for (int i = 0; i < 4; i++) begin
      fwd_log[i] = '0;
      ret_log[i] = '0;
    end

    // Power-on reset
    next_cycle();
    apply_reset(4);

    // Items
    forever begin
      next_cycle();
      kind = items[index][227:224];

      case (kind)
        ITEM_IDLE, ITEM_PASS: begin
          drive(items[index][111:0], items[index][223:112]);
          index++;
        end
        ITEM_OWN: begin
          if (sent - returned < 2) begin
            drive(items[index][111:0], items[index][223:112]);
            sent_cycle[sent] = cycle + 1;
            sent++;
            index++;
          end else begin
            drive_idle();
          end
        end
        ITEM_RESET: begin
          repeat (int'(items[index][15:0])) begin
            drive_idle();
            next_cycle();
          end
          $display("reset at cycle %0d with %0d vectors in the tile", cycle, sent - returned);
          apply_reset(4);
          index++;
        end
        ITEM_DRAIN: begin
          drive_idle();
          if (sent == returned) begin
            index++;
          end
        end
        default: begin
          drive_idle();
          if (sent == returned) begin
            break;
          end
        end
      endcase
    end

    // Late extras and final images
    repeat (200) begin
      next_cycle();
      drive_idle();
    end

    if (dut.bank0_image !== images[0]) begin
      fail($sformatf("bank 0 image\n  got %h\n  exp %h", dut.bank0_image, images[0]));
    end
    if (dut.bank1_image !== images[1]) begin
      fail($sformatf("bank 1 image\n  got %h\n  exp %h", dut.bank1_image, images[1]));
    end

    $display("vectors %0d, handed %0d, returned %0d, forwarded %0d, passed on %0d",
             sent, handed, returned, forwarded, passed_on);
    $display("fwd_in to search hand-over %0d..%0d cycles, fwd_in to ret_out at most %0d cycles",
             hand_min, hand_max, return_max);
    if (errors == 0 && returned == sent) begin
      $display("TILE PASS");
    end else begin
      $display("TILE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------
  always @(negedge clk) begin
    logic [FWD_WIDTH-1:0] fwd_expect;
    logic [RET_WIDTH-1:0] ret_before;
    logic [RET_WIDTH-1:0] ret_expect;
    logic [209:0]         vector;

    // The cycle count moves here, at the falling edge, so the drivers a
    // quarter period after the rising edge never race on it.
    cycle++;
    if (cycle > WATCHDOG) begin
      $fatal(1, "watchdog at cycle %0d (sent %0d, returned %0d)", cycle, sent, returned);
    end

    // Tile reset drops everything in flight
    if (dut.reset) begin
      handed   = sent;
      returned = sent;
    end
    if (dut.reset && reset_before) begin
      if (fwd_out[FWD_VALID] !== 1'b0 && cycle > 8) begin
        fail("fwd_out valid during reset");
      end
      if (ret_out[RET_VALID] !== 1'b0 && cycle > 8) begin
        fail("ret_out valid during reset");
      end
    end else if (cycle > 8 && !dut.reset) begin

      // Forward ring
      fwd_expect = fwd_log[(cycle - 2) % 4];
      if (fwd_out[FWD_VALID] !== fwd_expect[FWD_VALID]) begin
        fail($sformatf("fwd_out valid %b, expected %b", fwd_out[FWD_VALID], fwd_expect[FWD_VALID]));
      end else if (fwd_expect[FWD_VALID] && fwd_out !== fwd_expect) begin
        fail($sformatf("fwd_out %h, expected %h", fwd_out, fwd_expect));
      end else if (fwd_expect[FWD_VALID]) begin
        forwarded++;
      end

      // Hand-over to the search
      if (dut.vec_valid && dut.vec_ready) begin
        vector = expected[handed];
        if (handed >= sent) begin
          fail("vector handed to the search that was never sent");
        end else if (dut.vec_z !== vector[159:0] || dut.vec_bank !== vector[201] ||
                     dut.vec_seq !== vector[209:202]) begin
          fail($sformatf("vector %0d z_w %h bank %b seq %0d, expected %h %b %0d", handed,
                         dut.vec_z, dut.vec_bank, dut.vec_seq, vector[159:0], vector[201], vector[209:202]));
        end
        hand_min = (cycle - sent_cycle[handed] < hand_min) ? cycle - sent_cycle[handed] : hand_min;
        hand_max = (cycle - sent_cycle[handed] > hand_max) ? cycle - sent_cycle[handed] : hand_max;
        handed++;
      end

      // Return ring
      ret_before = ret_log[(cycle - 2) % 4];
      if (ret_before[RET_VALID]) begin
        ret_expect = ret_before;
        ret_expect[RET_PASS +: 4] = ret_before[RET_PASS +: 4] + 4'd1;
        if (ret_out !== ret_expect) begin
          fail($sformatf("ret_out %h, expected forwarded %h", ret_out, ret_expect));
        end
        passed_on++;
      end else if (ret_out[RET_VALID] === 1'b1) begin
        vector = expected[returned];
        if (returned >= sent) begin
          fail($sformatf("result seq %0d inserted with no vector outstanding", ret_out[RET_SEQ +: 8]));
        end else if (ret_out[RET_PASS +: 4] !== 4'd0 || ret_out[RET_SPARE] !== ret_before[RET_SPARE] ||
                     ret_out[RET_SEQ +: 8] !== vector[209:202] || ret_out[RET_BANK] !== vector[201]) begin
          fail($sformatf("result %h for vector %0d (seq %0d bank %b)", ret_out, returned,
                         vector[209:202], vector[201]));
        end else if (ret_out[DECISION_WIDTH-1:0] !== vector[199:160] || ret_out[RET_CAP] !== vector[200]) begin
          fail($sformatf("vector %0d decisions %h cap %b, expected %h %b", returned,
                         ret_out[DECISION_WIDTH-1:0], ret_out[RET_CAP], vector[199:160], vector[200]));
        end
        return_max = (cycle - sent_cycle[returned] > return_max) ? cycle - sent_cycle[returned] : return_max;
        returned++;
      end else if (ret_out[RET_VALID] !== 1'b0) begin
        fail("ret_out valid unknown");
      end
    end
    reset_before = dut.reset;
  end

endmodule
