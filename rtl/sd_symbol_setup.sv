// ----------------------------------------------------------------------
// sd_symbol_setup.sv    Root, descent and refill symbol set-up
// ----------------------------------------------------------------------

module sd_symbol_setup import sd_pkg::*; #(
  parameter int CHILDREN = CHILDREN_PER_CYCLE
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                vec_valid,
  output logic                                vec_ready,
  input  logic [159:0]                        vec_z,
  input  logic                                vec_bank,
  input  logic [7:0]                          vec_seq,
  input  logic [11:0]                         vec_diagonal,
  input  logic [11:0]                         vec_inverse,
  input  logic [2:0]                          vec_inverse_shift,

  output logic                                root_ready,
  output logic                                root_bank,
  output logic [7:0]                          root_seq,
  output logic [TARGET_WIDTH-1:0]             root_real_target,
  output logic [TARGET_WIDTH-1:0]             root_imag_target,
  output logic [CHILDREN-1:0]                 root_real_valid,
  output logic [CHILDREN-1:0][4:0]            root_real_index,
  output logic [CHILDREN-1:0][TERM_WIDTH-1:0] root_real_term,
  output logic [5:0]                          root_real_up,
  output logic [5:0]                          root_real_down,
  output logic                                root_real_prefer_up,
  output logic [CHILDREN-1:0]                 root_imag_valid,
  output logic [CHILDREN-1:0][4:0]            root_imag_index,
  output logic [CHILDREN-1:0][TERM_WIDTH-1:0] root_imag_term,
  output logic [5:0]                          root_imag_up,
  output logic [5:0]                          root_imag_down,
  output logic                                root_imag_prefer_up,

  input  logic                                start_enable,
  input  logic                                start,

  input  logic                                prefetch,
  input  logic [1:0]                          prefetch_symbol,
  input  logic [5:0]                          fetch_select,
  input  logic [4:0]                          upper_real,
  input  logic [4:0]                          upper_imag,
  input  logic [2:0]                          setup_step,
  input  logic                                refill_step,
  input  logic                                root_list,
  input  logic                                centre_next,
  input  logic [1:0]                          symbol,

  input  logic [47:0]                         diagonal,
  input  logic [143:0]                        off_diagonal,
  input  logic [47:0]                         inverse,
  input  logic [11:0]                         inverse_shift,

  input  logic [23:1]                         refill_base,
  input  logic [11:0]                         refill_diagonal,
  input  logic [CHILDREN-1:0]                 refill_valid,
  input  logic [CHILDREN-1:0][4:0]            refill_index,
  input  logic [2*CHILDREN-2:0][4:0]          refill_unit_index,
  input  logic [CHILDREN-1:0]                 refill_low,
  input  logic [5:0]                          refill_up,
  input  logic [5:0]                          refill_down,
  input  logic                                refill_prefer_up,

  output logic [TARGET_WIDTH-1:0]             real_target,
  output logic [TARGET_WIDTH-1:0]             imag_target,

  output logic [CHILDREN-1:0]                 real_valid,
  output logic [CHILDREN-1:0][4:0]            real_index,
  output logic [CHILDREN-1:0][TERM_WIDTH-1:0] real_term,
  output logic [5:0]                          real_up,
  output logic [5:0]                          real_down,
  output logic                                real_prefer_up,

  output logic [CHILDREN-1:0]                 imag_valid,
  output logic [CHILDREN-1:0][4:0]            imag_index,
  output logic [CHILDREN-1:0][TERM_WIDTH-1:0] imag_term,
  output logic [5:0]                          imag_up,
  output logic [5:0]                          imag_down,
  output logic                                imag_prefer_up
);

  // ---------------------------------------------------------------------
  // Root set-up
  // ---------------------------------------------------------------------
  // The root symbol of the next vector is set up on the same units as the
  // search, in cycles that the search leaves free. No unit is busy for two
  // cycles in a row, so each root stage waits at most one cycle.
  localparam logic [2:0] EMPTY    = 3'd0;
  localparam logic [2:0] CAPTURED = 3'd1;
  localparam logic [2:0] CENTRED  = 3'd2;
  localparam logic [2:0] LISTED   = 3'd3;
  localparam logic [2:0] READY    = 3'd4;

  logic [2:0] stage;
  logic [2:0] stage_next;
  logic       accept;
  logic       centre_free;
  logic       list_free;

  assign accept      = vec_valid && vec_ready;
  assign centre_free = !setup_step[1];
  assign list_free   = !setup_step[2] && !refill_step;

  always_comb begin
    case (stage)
      EMPTY:    stage_next = accept ? CAPTURED : EMPTY;
      CAPTURED: stage_next = centre_free ? CENTRED : CAPTURED;
      CENTRED:  stage_next = list_free ? LISTED : CENTRED;
      LISTED:   stage_next = READY;
      default:  stage_next = start ? EMPTY : READY;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage     <= EMPTY;
      vec_ready <= 1'b0;
    end else begin
      stage     <= stage_next;
      vec_ready <= stage_next == EMPTY;
    end
  end

  assign root_ready = stage == READY;

  logic         capture_clk;
  logic [159:0] captured_z;
  logic [119:0] root_z;
  logic [11:0]  root_diagonal;
  logic [11:0]  root_inverse;
  logic [2:0]   root_inverse_shift;

  sd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept || reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The root factors are taken with the vector, so that no bank
  // multiplexer stands in front of the root arithmetic.
  always_ff @(posedge capture_clk) begin
    captured_z         <= vec_z;
    root_bank          <= vec_bank;
    root_seq           <= vec_seq;
    root_diagonal      <= vec_diagonal;
    root_inverse       <= vec_inverse;
    root_inverse_shift <= vec_inverse_shift;
  end

  // Symbol 3 sees no interference
  assign root_z           = captured_z[119:0];
  assign root_real_target = {{(TARGET_WIDTH-Z_WIDTH){captured_z[139]}}, captured_z[139:120]};
  assign root_imag_target = {{(TARGET_WIDTH-Z_WIDTH){captured_z[159]}}, captured_z[159:140]};

  // ---------------------------------------------------------------------
  // Interference store
  // ---------------------------------------------------------------------
  // partial_KJ holds z_w[j] with the interference of every symbol above
  // symbol k removed. Each is written by the set-up of symbol k and read by
  // the set-ups below it, so the cancellation needs one product a step.
  logic                      vector_clk;
  logic [2:0][Z_WIDTH*2-1:0] stored_z;

  sd_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (start_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (start) begin
      stored_z <= root_z;
    end
  end

  logic                      partial_clk;
  logic [TARGET_WIDTH*2-1:0] partial_21;
  logic [TARGET_WIDTH*2-1:0] partial_20;
  logic [TARGET_WIDTH*2-1:0] partial_10;

  // ---------------------------------------------------------------------
  // Cancellation operands
  // ---------------------------------------------------------------------
  // Operands are fetched one cycle ahead: in the decision cycle that can
  // start a set-up, then in its first two cycles. The level and bank
  // multiplexers are then kept out of the multiplier stages.
  logic                         operand_clk;
  logic [TARGET_WIDTH*2-1:0]    fetch_partial;
  logic [23:0]                  fetch_coefficient;
  logic [1:0][TARGET_WIDTH-1:0] fetch_source;
  logic [1:0][TARGET_WIDTH-1:0] source;
  logic [23:0]                  coefficient;
  logic [4:0]                   symbol_real_index;
  logic [4:0]                   symbol_imag_index;
  logic [11:0]                  setup_diagonal;

  // One-hot operand select: z_w[2], z_w[1] and z_w[0] for symbol 2, then
  // partial_21 and partial_20 for symbol 1, then partial_10 for symbol 0.
  // From level 4 on, partial_10 also stays selected in the cycles that
  // fetch nothing, so the fold sums stand still through those decisions.
  always_comb begin
    fetch_partial     = '0;
    fetch_coefficient = '0;
    if (fetch_select[0]) begin
      fetch_partial     = fetch_partial | {{2{stored_z[2][39]}}, stored_z[2][39:20], {2{stored_z[2][19]}}, stored_z[2][19:0]};
      fetch_coefficient = fetch_coefficient | off_diagonal[5*24 +: 24];
    end
    if (fetch_select[1]) begin
      fetch_partial     = fetch_partial | {{2{stored_z[1][39]}}, stored_z[1][39:20], {2{stored_z[1][19]}}, stored_z[1][19:0]};
      fetch_coefficient = fetch_coefficient | off_diagonal[4*24 +: 24];
    end
    if (fetch_select[2]) begin
      fetch_partial     = fetch_partial | {{2{stored_z[0][39]}}, stored_z[0][39:20], {2{stored_z[0][19]}}, stored_z[0][19:0]};
      fetch_coefficient = fetch_coefficient | off_diagonal[2*24 +: 24];
    end
    if (fetch_select[3]) begin
      fetch_partial     = fetch_partial | partial_21;
      fetch_coefficient = fetch_coefficient | off_diagonal[3*24 +: 24];
    end
    if (fetch_select[4]) begin
      fetch_partial     = fetch_partial | partial_20;
      fetch_coefficient = fetch_coefficient | off_diagonal[1*24 +: 24];
    end
    if (fetch_select[5]) begin
      fetch_partial     = fetch_partial | partial_10;
      fetch_coefficient = fetch_coefficient | off_diagonal[0 +: 24];
    end
  end

  // With s = 2u - 31, the terms -31 (r_re + r_im) of both parts do not
  // depend on the symbol and are added here, a cycle ahead. Only the low
  // TARGET_WIDTH bits are formed, because the cancellation keeps no more.
  for (genvar p = 0; p < 2; p++) begin : fold
    logic [4:0][TARGET_WIDTH-1:0] rows;

    assign rows[0] = fetch_partial[TARGET_WIDTH*p +: TARGET_WIDTH];
    assign rows[1] = TARGET_WIDTH'(signed'(fetch_coefficient[11:0]));
    assign rows[2] = TARGET_WIDTH'(signed'(fetch_coefficient[23:12]));
    assign rows[3] = ~(TARGET_WIDTH'(signed'(fetch_coefficient[11:0])) << 5);
    assign rows[4] = ~(TARGET_WIDTH'(signed'(fetch_coefficient[23:12])) << 5);

    sd_search_sum #(
      .ROWS     (5),
      .WIDTH    (TARGET_WIDTH),
      .CONSTANT (TARGET_WIDTH'(2))
    ) u_sum (
      .row_bits (rows),
      .sum      (fetch_source[p])
    );
  end

  // Loads that no set-up reads are skipped: the prefetch of the last
  // level, which never sets up, and the set-up steps that fetch nothing.
  sd_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((prefetch && symbol != 2'd0) || fetch_select[1] || fetch_select[2] || fetch_select[4] || reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    source      <= fetch_source;
    coefficient <= fetch_coefficient;
    if (prefetch) begin
      symbol_real_index <= upper_real;
      symbol_imag_index <= upper_imag;
      setup_diagonal    <= diagonal[prefetch_symbol*12 +: 12];
    end
  end

  // ---------------------------------------------------------------------
  // Cancellation of the symbol above
  // ---------------------------------------------------------------------
  // Real part: source + 2 r_re (31 - u_re) + 2 r_im u_im.
  // Imaginary part: source + 2 r_re (31 - u_im) + 2 r_im (31 - u_re).
  logic [10:0][TARGET_WIDTH-1:0]  real_rows;
  logic [10:0][TARGET_WIDTH-1:0]  imag_rows;
  logic [TARGET_WIDTH-1:0]        coefficient_real;
  logic [TARGET_WIDTH-1:0]        coefficient_imag;
  logic signed [TARGET_WIDTH-1:0] cancelled_real;
  logic signed [TARGET_WIDTH-1:0] cancelled_imag;

  assign coefficient_real = TARGET_WIDTH'(signed'(coefficient[11:0]));
  assign coefficient_imag = TARGET_WIDTH'(signed'(coefficient[23:12]));

  for (genvar k = 0; k < 5; k++) begin : cancel_rows
    assign real_rows[k]     = symbol_real_index[k] ? '0 : coefficient_real << (k + 1);
    assign real_rows[k + 5] = symbol_imag_index[k] ? coefficient_imag << (k + 1) : '0;
    assign imag_rows[k]     = symbol_imag_index[k] ? '0 : coefficient_real << (k + 1);
    assign imag_rows[k + 5] = symbol_real_index[k] ? '0 : coefficient_imag << (k + 1);
  end

  assign real_rows[10] = source[0];
  assign imag_rows[10] = source[1];

  function automatic logic [10:0][TARGET_WIDTH-1:0] cancel_live();
    logic [10:0][TARGET_WIDTH-1:0] live;
    for (int k = 0; k < 5; k++) begin
      live[k]     = '1 << (k + 1);
      live[k + 5] = '1 << (k + 1);
    end
    live[10] = '1;
    return live;
  endfunction

  localparam logic [10:0][TARGET_WIDTH-1:0] CANCEL_LIVE      = cancel_live();
  localparam logic [11*TARGET_WIDTH-1:0]    CANCEL_LIVE_FLAT = CANCEL_LIVE;

  logic [$countones(CANCEL_LIVE)-1:0] real_bits;
  logic [$countones(CANCEL_LIVE)-1:0] imag_bits;

  for (genvar n = 0; n < 11 * TARGET_WIDTH; n++) begin : cancel_pack
    if (CANCEL_LIVE_FLAT[n]) begin : live
      assign real_bits[$countones(CANCEL_LIVE_FLAT[n:0]) - 1] = real_rows[n / TARGET_WIDTH][n % TARGET_WIDTH];
      assign imag_bits[$countones(CANCEL_LIVE_FLAT[n:0]) - 1] = imag_rows[n / TARGET_WIDTH][n % TARGET_WIDTH];
    end
  end

  sd_search_sum #(
    .ROWS  (11),
    .WIDTH (TARGET_WIDTH),
    .LIVE  (CANCEL_LIVE)
  ) u_real_cancel (
    .row_bits (real_bits),
    .sum      (cancelled_real)
  );

  sd_search_sum #(
    .ROWS  (11),
    .WIDTH (TARGET_WIDTH),
    .LIVE  (CANCEL_LIVE)
  ) u_imag_cancel (
    .row_bits (imag_bits),
    .sum      (cancelled_imag)
  );

  logic target_clk;

  sd_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (setup_step[0] || reset),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    real_target <= cancelled_real;
    imag_target <= cancelled_imag;
  end

  sd_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (setup_step[1] || setup_step[2] || reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (symbol == 2'd2 && setup_step[1]) begin
      partial_21 <= {cancelled_imag, cancelled_real};
    end

    if (symbol == 2'd2 && setup_step[2]) begin
      partial_20 <= {cancelled_imag, cancelled_real};
    end

    if (symbol == 2'd1 && setup_step[1]) begin
      partial_10 <= {cancelled_imag, cancelled_real};
    end
  end

  // ---------------------------------------------------------------------
  // Centre
  // ---------------------------------------------------------------------
  logic                    centre_clk;
  logic                    root_centre_clk;
  logic                    centre_operand_clk;
  logic [TARGET_WIDTH-1:0] centre_real_target;
  logic [TARGET_WIDTH-1:0] centre_imag_target;
  logic [TARGET_WIDTH-1:0] centre_real_scaled;
  logic [TARGET_WIDTH-1:0] centre_imag_scaled;
  logic [11:0]             centre_inverse;
  logic [11:0]             centre_diagonal;
  logic [TARGET_WIDTH-1:0] operand_real_target;
  logic [TARGET_WIDTH-1:0] operand_imag_target;
  logic [2:0]              operand_shift;
  logic [4:0]              real_centre;
  logic [4:0]              imag_centre;
  logic                    real_prefer;
  logic                    imag_prefer;
  logic [4:0]              real_centre_q;
  logic [4:0]              imag_centre_q;
  logic                    real_prefer_q;
  logic                    imag_prefer_q;
  logic [4:0]              root_real_centre;
  logic [4:0]              root_imag_centre;
  logic                    root_real_prefer;
  logic                    root_imag_prefer;

  // The centre units read their own operand register. It holds the set-up
  // operands in the cycle after a cancellation. The root operands are
  // loaded on accept, and again after a set-up while the root waits for
  // its centre. Otherwise the register keeps the set-up operands, so that
  // the centre units do not swing back and forth.
  sd_clock_gate u_centre_operand_gate (
    .clk         (clk),
    .enable      (centre_next || accept || (setup_step[1] && stage == CAPTURED) || reset),
    .test_enable (scan_en),
    .gated_clk   (centre_operand_clk)
  );

  always_comb begin
    if (centre_next) begin
      operand_real_target = cancelled_real;
      operand_imag_target = cancelled_imag;
      operand_shift       = inverse_shift[symbol*3 +: 3];
    end else if (accept) begin
      operand_real_target = {{(TARGET_WIDTH-Z_WIDTH){vec_z[139]}}, vec_z[139:120]};
      operand_imag_target = {{(TARGET_WIDTH-Z_WIDTH){vec_z[159]}}, vec_z[159:140]};
      operand_shift       = vec_inverse_shift;
    end else begin
      operand_real_target = root_real_target;
      operand_imag_target = root_imag_target;
      operand_shift       = root_inverse_shift;
    end
  end

  // The centre units take t 2^e, saturated to the target width, and the
  // residual bases take t itself. A shift above 0 comes with an inverse of
  // 2048 or more, so a saturated operand clamps the centre to the same end
  // symbol as the exact one. The scaling sits in front of the register,
  // where the cancellation leaves more of the cycle than the centre does.
  function automatic logic [TARGET_WIDTH-1:0] scaled(input logic [TARGET_WIDTH-1:0] target, input logic [2:0] shift);
    logic [TARGET_WIDTH-1:0] shifted;
    logic [6:0]              differs;
    shifted = target << shift;
    for (int i = 0; i < 7; i++) begin
      differs[i] = target[TARGET_WIDTH-2-i] ^ target[TARGET_WIDTH-1];
    end
    if (|(differs & ~(7'h7F << shift))) begin
      return {target[TARGET_WIDTH-1], {(TARGET_WIDTH-1){~target[TARGET_WIDTH-1]}}};
    end
    return shifted;
  endfunction

  always_ff @(posedge centre_operand_clk) begin
    centre_real_target <= operand_real_target;
    centre_imag_target <= operand_imag_target;
    centre_real_scaled <= scaled(operand_real_target, operand_shift);
    centre_imag_scaled <= scaled(operand_imag_target, operand_shift);
    if (centre_next) begin
      centre_inverse  <= inverse[symbol*12 +: 12];
      centre_diagonal <= diagonal[symbol*12 +: 12];
    end else if (accept) begin
      centre_inverse  <= vec_inverse;
      centre_diagonal <= vec_diagonal;
    end else begin
      centre_inverse  <= root_inverse;
      centre_diagonal <= root_diagonal;
    end
  end

  sd_search_centre u_real_centre (
    .target    (centre_real_scaled),
    .inverse   (centre_inverse),
    .centre    (real_centre),
    .prefer_up (real_prefer)
  );

  sd_search_centre u_imag_centre (
    .target    (centre_imag_scaled),
    .inverse   (centre_inverse),
    .centre    (imag_centre),
    .prefer_up (imag_prefer)
  );

  // Residual bases t + 2 - 31 r, formed beside the centre. Bit 0 is not
  // kept, because no residual unit reads it.
  logic [23:0]             real_base;
  logic [23:0]             imag_base;
  logic [23:1]             setup_real_base;
  logic [23:1]             setup_imag_base;
  logic [23:1]             root_real_base;
  logic [23:1]             root_imag_base;

  // These adders have most of the cycle, so they are left to synthesis
  assign real_base = 24'(signed'(centre_real_target)) + 24'(centre_diagonal) + 24'd2 - (24'(centre_diagonal) << 5);
  assign imag_base = 24'(signed'(centre_imag_target)) + 24'(centre_diagonal) + 24'd2 - (24'(centre_diagonal) << 5);

  sd_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (setup_step[1] || reset),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    real_centre_q   <= real_centre;
    imag_centre_q   <= imag_centre;
    real_prefer_q   <= real_prefer;
    imag_prefer_q   <= imag_prefer;
    setup_real_base <= real_base[23:1];
    setup_imag_base <= imag_base[23:1];
  end

  sd_clock_gate u_root_centre_gate (
    .clk         (clk),
    .enable      ((stage == CAPTURED && centre_free) || reset),
    .test_enable (scan_en),
    .gated_clk   (root_centre_clk)
  );

  always_ff @(posedge root_centre_clk) begin
    root_real_centre <= real_centre;
    root_imag_centre <= imag_centre;
    root_real_prefer <= real_prefer;
    root_imag_prefer <= imag_prefer;
    root_real_base   <= real_base[23:1];
    root_imag_base   <= imag_base[23:1];
  end

  // ---------------------------------------------------------------------
  // Candidates and residuals
  // ---------------------------------------------------------------------
  // Each half has a residual unit for every neighbour of the centre that a
  // first window can reach (unit v serves index centre + v), and the
  // zig-zag only steers their results into the window slots. A refill uses
  // the real units with indices prepared in the decision cycle: slot j
  // goes to unit j, or to unit -j near the lower edge.
  localparam int UNITS = 2 * CHILDREN - 1;

  logic                             refill;
  logic                             setup;
  logic                             root_select;
  logic                             setup_select;
  logic [23:1]                      list_real_base;
  logic [23:1]                      list_imag_base;
  logic [11:0]                      list_real_diagonal;
  logic [11:0]                      list_imag_diagonal;
  logic [4:0]                       list_real_centre;
  logic [4:0]                       list_imag_centre;
  logic                             list_real_prefer;
  logic                             list_imag_prefer;
  logic [CHILDREN-1:0]              first_valid;
  logic [CHILDREN-1:0][4:0]         first_index;
  logic [5:0]                       first_up;
  logic [5:0]                       first_down;
  logic                             first_prefer;
  logic [CHILDREN-1:0]              real_list_valid;
  logic [CHILDREN-1:0][4:0]         real_list_index;
  logic [5:0]                       real_list_up;
  logic [5:0]                       real_list_down;
  logic                             real_list_prefer;
  logic [CHILDREN-1:0]              imag_list_valid;
  logic [CHILDREN-1:0][4:0]         imag_list_index;
  logic [5:0]                       imag_list_up;
  logic [5:0]                       imag_list_down;
  logic                             imag_list_prefer;
  logic [UNITS-1:0][12:0]           real_unit_error;
  logic [UNITS-1:0][12:0]           imag_unit_error;
  logic [CHILDREN-1:0][UNITS-1:0]   real_route;
  logic [CHILDREN-1:0][UNITS-1:0]   imag_route;
  logic [UNITS-1:0][12:0]           real_unit_error_q;
  logic [UNITS-1:0][12:0]           imag_unit_error_q;
  logic [CHILDREN-1:0][UNITS-1:0]   real_route_q;
  logic [CHILDREN-1:0][UNITS-1:0]   imag_route_q;

  assign refill = refill_step;
  assign setup  = setup_step[2];

  // The three operand sources are selected one-hot, and root_list is set
  // in every cycle that is neither a set-up listing nor a refill. The root
  // operands are taken only while the root list is formed, and the set-up
  // operands stay on the units in the other free cycles, so the units
  // switch once for each set-up instead of twice.
  assign root_select  = root_list && stage == CENTRED;
  assign setup_select = setup || (root_list && stage != CENTRED);

  assign list_real_base     = ({23{setup_select}} & setup_real_base) | ({23{root_select}} & root_real_base) | ({23{refill}} & refill_base);
  assign list_real_diagonal = ({12{setup_select}} & setup_diagonal) | ({12{root_select}} & root_diagonal) | ({12{refill}} & refill_diagonal);
  assign list_imag_base     = root_select ? root_imag_base : setup_imag_base;
  assign list_imag_diagonal = root_select ? root_diagonal : setup_diagonal;
  assign list_real_centre   = root_select ? root_real_centre : real_centre_q;
  assign list_real_prefer   = root_select ? root_real_prefer : real_prefer_q;
  assign list_imag_centre   = root_select ? root_imag_centre : imag_centre_q;
  assign list_imag_prefer   = root_select ? root_imag_prefer : imag_prefer_q;

  // First windows
  sd_search_zigzag #(.CHILDREN(CHILDREN)) u_real_zigzag (
    .first          (1'b1),
    .centre         (list_real_centre),
    .up             (6'd0),
    .down           (6'd0),
    .prefer_up      (list_real_prefer),
    .valid          (first_valid),
    .index          (first_index),
    .next_up        (first_up),
    .next_down      (first_down),
    .next_prefer_up (first_prefer)
  );

  sd_search_zigzag #(.CHILDREN(CHILDREN)) u_imag_zigzag (
    .first          (1'b1),
    .centre         (list_imag_centre),
    .up             (6'd0),
    .down           (6'd0),
    .prefer_up      (list_imag_prefer),
    .valid          (imag_list_valid),
    .index          (imag_list_index),
    .next_up        (imag_list_up),
    .next_down      (imag_list_down),
    .next_prefer_up (imag_list_prefer)
  );

  assign real_list_valid  = refill ? refill_valid : first_valid;
  assign real_list_index  = refill ? refill_index : first_index;
  assign real_list_up     = refill ? refill_up : first_up;
  assign real_list_down   = refill ? refill_down : first_down;
  assign real_list_prefer = refill ? refill_prefer_up : first_prefer;

  // Residual units
  for (genvar v = 0; v < UNITS; v++) begin : unit
    localparam int STEP = v - (CHILDREN - 1);

    logic [4:0] unit_index;

    assign unit_index = ({5{refill}} & refill_unit_index[v]) | ({5{setup_select}} & real_centre_q) | ({5{root_select}} & root_real_centre);

    sd_search_error #(.STEP(STEP)) u_real_error (
      .base      (list_real_base),
      .diagonal  (list_real_diagonal),
      .index     (unit_index),
      .sign      (real_unit_error[v][11]),
      .magnitude (real_unit_error[v][10:0]),
      .overflow  (real_unit_error[v][12])
    );

    sd_search_error #(.STEP(STEP)) u_imag_error (
      .base      (list_imag_base),
      .diagonal  (list_imag_diagonal),
      .index     (list_imag_centre),
      .sign      (imag_unit_error[v][11]),
      .magnitude (imag_unit_error[v][10:0]),
      .overflow  (imag_unit_error[v][12])
    );
  end

  // Window slots
  for (genvar j = 0; j < CHILDREN; j++) begin : slot
    for (genvar v = 0; v < UNITS; v++) begin : route
      localparam int STEP = v - (CHILDREN - 1);

      logic refill_route;

      if (STEP == 0) begin : centre_unit
        assign refill_route = j == 0;
      end else if (STEP == j) begin : upper_unit
        assign refill_route = !refill_low[j];
      end else if (STEP == -j) begin : lower_unit
        assign refill_route = refill_low[j];
      end else begin : other_unit
        assign refill_route = 1'b0;
      end

      assign real_route[j][v] = refill ? refill_route : first_index[j] == 5'(list_real_centre + STEP);
      assign imag_route[j][v] = imag_list_index[j] == 5'(list_imag_centre + STEP);
    end
  end

  logic list_clk;

  sd_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (setup || refill || stage == CENTRED || reset),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    real_valid        <= real_list_valid;
    real_index        <= real_list_index;
    real_up           <= real_list_up;
    real_down         <= real_list_down;
    real_prefer_up    <= real_list_prefer;
    imag_valid        <= imag_list_valid;
    imag_index        <= imag_list_index;
    imag_up           <= imag_list_up;
    imag_down         <= imag_list_down;
    imag_prefer_up    <= imag_list_prefer;
    real_unit_error_q <= real_unit_error;
    imag_unit_error_q <= imag_unit_error;
    real_route_q      <= real_route;
    imag_route_q      <= imag_route;
  end

  // Root candidates are kept until the search of their vector starts
  logic root_list_clk;

  sd_clock_gate u_root_list_gate (
    .clk         (clk),
    .enable      ((stage == CENTRED && list_free) || reset),
    .test_enable (scan_en),
    .gated_clk   (root_list_clk)
  );

  always_ff @(posedge root_list_clk) begin
    root_real_valid     <= real_list_valid;
    root_real_index     <= real_list_index;
    root_real_up        <= real_list_up;
    root_real_down      <= real_list_down;
    root_real_prefer_up <= real_list_prefer;
    root_imag_valid     <= imag_list_valid;
    root_imag_index     <= imag_list_index;
    root_imag_up        <= imag_list_up;
    root_imag_down      <= imag_list_down;
    root_imag_prefer_up <= imag_list_prefer;
  end

  // ---------------------------------------------------------------------
  // Terms
  // ---------------------------------------------------------------------
  // Each slot first takes the error of its residual unit. The squares feed
  // the engine window directly in the last busy cycle, or the root window
  // in the cycle after the root candidates are listed.
  // With m = |e| - 1 for negative e (the one's complement) and s the sign,
  // e^2 = m^2 + s (2 m + 1). Each cross product m_i m_j (i < j) appears
  // once, doubled, so the square needs about half the rows of a multiply.
  // A saturated error has m = 2047 for both signs.
  function automatic logic [11:0][TERM_WIDTH-1:0] square_live();
    logic [11:0][TERM_WIDTH-1:0] live;
    live[0] = '0;
    for (int i = 0; i < 11; i++) begin
      live[0][2*i] = 1'b1;
    end
    live[1] = TERM_WIDTH'(12'hFFF);
    for (int i = 0; i < 10; i++) begin
      live[i + 2] = (TERM_WIDTH'(11'h7FF) >> (i + 1)) << (2 * i + 2);
    end
    return live;
  endfunction

  localparam logic [11:0][TERM_WIDTH-1:0] SQUARE_LIVE      = square_live();
  localparam logic [12*TERM_WIDTH-1:0]    SQUARE_LIVE_FLAT = SQUARE_LIVE;

  for (genvar i = 0; i < CHILDREN; i++) begin : square
    for (genvar h = 0; h < 2; h++) begin : half
      logic [12:0]                        error;
      logic [10:0]                        magnitude;
      logic                               sign;
      logic [11:0][TERM_WIDTH-1:0]        rows;
      logic [$countones(SQUARE_LIVE)-1:0] row_bits;
      logic [TERM_WIDTH-1:0]              value;

      // Slot 0 always holds the centre, or the first refill candidate, so
      // it comes from the middle unit without a multiplexer.
      always_comb begin
        error = '0;
        for (int v = 0; v < UNITS; v++) begin
          if (i == 0) begin
            error = h == 0 ? real_unit_error_q[CHILDREN-1] : imag_unit_error_q[CHILDREN-1];
          end else if (h == 0) begin
            error = error | ({13{real_route_q[i][v]}} & real_unit_error_q[v]);
          end else begin
            error = error | ({13{imag_route_q[i][v]}} & imag_unit_error_q[v]);
          end
        end
      end

      assign sign      = error[11];
      assign magnitude = error[10:0] | {11{error[12]}};

      always_comb begin
        rows[0] = '0;
        for (int b = 0; b < 11; b++) begin
          rows[0][2*b] = magnitude[b];
        end
      end

      assign rows[1] = sign ? TERM_WIDTH'({magnitude, 1'b1}) : '0;

      for (genvar b = 0; b < 10; b++) begin : pair
        assign rows[b + 2] = magnitude[b] ? (TERM_WIDTH'(magnitude) >> (b + 1)) << (2 * b + 2) : '0;
      end

      for (genvar n = 0; n < 12 * TERM_WIDTH; n++) begin : pack
        if (SQUARE_LIVE_FLAT[n]) begin : live
          assign row_bits[$countones(SQUARE_LIVE_FLAT[n:0]) - 1] = rows[n / TERM_WIDTH][n % TERM_WIDTH];
        end
      end

      sd_search_sum #(
        .ROWS  (12),
        .WIDTH (TERM_WIDTH),
        .LIVE  (SQUARE_LIVE)
      ) u_square (
        .row_bits (row_bits),
        .sum      (value)
      );
    end

    assign real_term[i] = half[0].value;
    assign imag_term[i] = half[1].value;
  end

  logic root_term_clk;

  sd_clock_gate u_root_term_gate (
    .clk         (clk),
    .enable      (stage == LISTED || reset),
    .test_enable (scan_en),
    .gated_clk   (root_term_clk)
  );

  always_ff @(posedge root_term_clk) begin
    root_real_term <= real_term;
    root_imag_term <= imag_term;
  end

endmodule
