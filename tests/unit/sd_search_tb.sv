// ----------------------------------------------------------------------
// sd_search_tb.sv    Unit testbench of the search engine
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sd_search_tb;

  import sd_pkg::*;

  parameter int CHILDREN = CHILDREN_PER_CYCLE;

  localparam int RECORDS  = 1024;
  localparam int WATCHDOG = 4000;

  // Edges from the accepting edge to the start of the search
  localparam int ROOT_EDGES = 4;
  localparam int ROOT_WAIT  = 2;

  // ---------------------------------------------------------------------
  // Clock and device
  // ---------------------------------------------------------------------
  logic clk = 1'b0;

  always #0.588 clk = ~clk;

  logic                   reset;
  logic [IMAGE_WIDTH-1:0] bank_image [2];
  logic                   vec_valid;
  logic                   vec_ready;
  logic [159:0]           vec_z;
  logic                   vec_bank;
  logic [7:0]             vec_seq;
  logic                   res_valid;
  logic                   res_ready;
  logic [39:0]            res_decisions;
  logic                   res_cap_hit;
  logic                   res_bank;
  logic [7:0]             res_seq;

  sd_search #(.CHILDREN(CHILDREN)) dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .bank0_image   (bank_image[0][IMAGE_STORED-1:0]),
    .bank1_image   (bank_image[1][IMAGE_STORED-1:0]),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_z         (vec_z),
    .vec_bank      (vec_bank),
    .vec_seq       (vec_seq),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_decisions (res_decisions),
    .res_cap_hit   (res_cap_hit),
    .res_bank      (res_bank),
    .res_seq       (res_seq)
  );

  // ---------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------
  logic [1023:0] cases [RECORDS];
  string         case_file;
  int            total;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = $sformatf("tests/cases/unit_search_c%0d.hex", CHILDREN);
    end
    for (int i = 0; i < RECORDS; i++) begin
      cases[i] = '0;
    end
    $readmemh(case_file, cases);
    total = 0;
    while (total < RECORDS && cases[total][1023]) begin
      total++;
    end
    $display("%s: %0d vectors, %0d children per cycle", case_file, total, CHILDREN);
  end

  // ---------------------------------------------------------------------
  // Edge counter
  // ---------------------------------------------------------------------
  int   edges;
  int   last_progress;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // ---------------------------------------------------------------------
  // Driver and monitor
  // ---------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge, so a
  // handshake seen there completes at the next rising edge (edges + 1).
  int   sent;
  int   received;
  int   errors;
  int   idle_left;
  int   stall_left;
  int   outstanding [2];
  int   accept_edge [RECORDS];
  int   previous_load;
  logic accepted;
  logic timing_known;
  logic result_seen;
  int   back_to_back;
  int   checked;
  int   capped;
  int   shortest;
  int   longest;

  task automatic check_result(input int index, input int load_edge);
    logic [1023:0] expect_record;
    int            earliest;
    int            latest;
    int            cycles;

    expect_record = cases[index];
    cycles        = int'(expect_record[903:896]);

    if (res_seq !== expect_record[839:832] || res_bank !== expect_record[840]) begin
      $display("BENCH FAIL vector %0d: sequence %0d bank %0d, expected %0d bank %0d",
               index, res_seq, res_bank, expect_record[839:832], expect_record[840]);
      errors++;
    end

    if (res_decisions !== expect_record[887:848] || res_cap_hit !== expect_record[888]) begin
      $display("BENCH FAIL vector %0d: decisions %010h cap %0d, expected %010h cap %0d",
               index, res_decisions, res_cap_hit, expect_record[887:848], expect_record[888]);
      errors++;
    end

    // Search length and hand-over without a gap. The root set-up may wait
    // up to ROOT_WAIT cycles for units that the search is using.
    if (timing_known) begin
      earliest = previous_load;
      latest   = previous_load;
      if (accept_edge[index] + ROOT_EDGES > earliest) begin
        earliest = accept_edge[index] + ROOT_EDGES;
      end
      if (accept_edge[index] < previous_load && accept_edge[index] + ROOT_EDGES + ROOT_WAIT > latest) begin
        latest = accept_edge[index] + ROOT_EDGES + ROOT_WAIT;
      end
      if (latest < earliest) begin
        latest = earliest;
      end
      if (earliest == previous_load && latest == previous_load) begin
        back_to_back++;
      end
      if (load_edge < earliest + cycles || load_edge > latest + cycles) begin
        $display("BENCH FAIL vector %0d: result at edge %0d, expected %0d to %0d (%0d cycles)",
                 index, load_edge, earliest + cycles, latest + cycles, cycles);
        errors++;
      end
    end

    checked++;
    capped   += int'(expect_record[888]);
    shortest  = cycles < shortest ? cycles : shortest;
    longest   = cycles > longest ? cycles : longest;
  endtask

  // ---------------------------------------------------------------------
  // Run records first to last - 1
  // ---------------------------------------------------------------------
  task automatic run(input int first, input int last);
    sent         = first;
    received     = first;
    accepted     = 1'b0;
    idle_left    = -1;
    timing_known = 1'b0;
    result_seen  = 1'b0;
    outstanding  = '{0, 0};

      while (received < last) begin
        @(negedge clk);

        // Offer vectors
        if (vec_valid && accepted) begin
          vec_valid = 1'b0;
          accepted  = 1'b0;
          idle_left = -1;
        end

        if (!vec_valid && sent < last) begin
          if (idle_left < 0) begin
            idle_left = int'(cases[sent][911:904]);
          end

          if (idle_left > 0) begin
            idle_left--;
          end else if (bank_image[cases[sent][840]] === cases[sent][671:0]) begin
            vec_valid = 1'b1;
            vec_z     = cases[sent][831:672];
            vec_bank  = cases[sent][840];
            vec_seq   = cases[sent][839:832];
          end else if (outstanding[cases[sent][840]] == 0) begin
            bank_image[cases[sent][840]] = cases[sent][671:0];
          end
        end

        if (vec_valid && vec_ready) begin
          accept_edge[sent] = edges + 1;
          outstanding[vec_bank]++;
          sent++;
          accepted      = 1'b1;
          last_progress = edges;
        end

        // Check each result once, then take it
        if (res_valid && !result_seen) begin
          result_seen = 1'b1;
          check_result(received, edges);
          previous_load = edges;
          timing_known  = 1'b1;
          stall_left    = int'(cases[received][919:912]);
          if (stall_left > 0) begin
            timing_known = 1'b0;
          end
        end

        if (stall_left > 0) begin
          res_ready = 1'b0;
          stall_left--;
        end else begin
          res_ready = 1'b1;
        end

        if (res_valid && res_ready) begin
          outstanding[res_bank]--;
          received++;
          result_seen   = 1'b0;
          last_progress = edges;
        end

        if (edges - last_progress > WATCHDOG) begin
          $display("BENCH FAIL no progress after %0d vectors sent, %0d received", sent, received);
          $finish;
        end
      end
  endtask

  initial begin
    reset         = 1'b1;
    vec_valid     = 1'b0;
    vec_z         = '0;
    vec_bank      = 1'b0;
    vec_seq       = '0;
    res_ready     = 1'b1;
    bank_image[0] = '0;
    bank_image[1] = '0;
    edges         = 0;
    sent          = 0;
    received      = 0;
    errors        = 0;
    idle_left     = -1;
    stall_left    = 0;
    outstanding   = '{0, 0};
    previous_load = 0;
    accepted      = 1'b0;
    timing_known  = 1'b0;
    result_seen   = 1'b0;
    back_to_back  = 0;
    checked       = 0;
    capped        = 0;
    shortest      = 1000;
    longest       = 0;
    last_progress = 0;

    // Reset
    repeat (4) @(negedge clk);
    if (vec_ready !== 1'b0 || res_valid !== 1'b0) begin
      $display("BENCH FAIL handshake open during reset");
      errors++;
    end
    reset = 1'b0;

    run(0, total);

    // Reset in mid-search
    @(negedge clk);
    vec_valid = 1'b1;
    vec_z     = cases[0][831:672];
    vec_bank  = cases[0][840];
    vec_seq   = cases[0][839:832];
    bank_image[cases[0][840]] = cases[0][671:0];
    repeat (12) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    if (vec_ready !== 1'b0 || res_valid !== 1'b0) begin
      $display("BENCH FAIL handshake open during reset");
      errors++;
    end
    vec_valid = 1'b0;
    reset     = 1'b0;
    repeat (80) @(negedge clk);
    if (res_valid !== 1'b0) begin
      $display("BENCH FAIL result from before the reset");
      errors++;
    end

    // The engine starts clean after the reset
    run(0, 40);

    // Nothing more may appear
    repeat (100) @(negedge clk);
    if (res_valid) begin
      $display("BENCH FAIL result without a vector");
      errors++;
    end

    $display("vectors %0d, at the cap %0d, exhausted %0d, cycles %0d to %0d, back-to-back %0d",
             checked, capped, checked - capped, shortest, longest, back_to_back);
    if (errors == 0 && checked == total + 40) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
