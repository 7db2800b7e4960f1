// ----------------------------------------------------------------------
// sd_symbol_setup.sv    Root, descent and refill symbol set-up
// ----------------------------------------------------------------------

module sd_symbol_setup import sd_pkg::*; #(
  parameter int CHILDREN = CHILDREN_PER_CYCLE
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_mode,

  input  logic                                vec_valid,
  output logic                                vec_ready,
  input  logic [159:0]                        vec_z,
  input  logic                                vec_bank,
  input  logic [7:0]                          vec_seq,
  input  logic [11:0]                         root_diagonal,
  input  logic [11:0]                         root_inverse,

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
  input  logic [4:0]                          upper_real,
  input  logic [4:0]                          upper_imag,
  input  logic [2:0]                          setup_step,
  input  logic                                refill_step,
  input  logic [1:0]                          symbol,

  input  logic [47:0]                         diagonal,
  input  logic [143:0]                        off_diagonal,
  input  logic [47:0]                         inverse,

  input  logic [TARGET_WIDTH-1:0]             refill_target,
  input  logic [11:0]                         refill_diagonal,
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

  sd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept || reset),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_z <= vec_z;
    root_bank  <= vec_bank;
    root_seq   <= vec_seq;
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
    .test_enable (test_mode),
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
  // start a set-up, then in its first two cycles. The level multiplexers
  // are then kept out of the multiplier stage.
  logic                      operand_clk;
  logic [1:0]                fetch_symbol;
  logic [1:0]                fetch_step;
  logic [TARGET_WIDTH*2-1:0] fetch_source;
  logic [23:0]               fetch_coefficient;
  logic [TARGET_WIDTH*2-1:0] source;
  logic [23:0]               coefficient;
  logic [4:0]                symbol_real_index;
  logic [4:0]                symbol_imag_index;

  assign fetch_symbol = prefetch ? prefetch_symbol : symbol;
  assign fetch_step   = prefetch ? 2'd0 : (setup_step[0] ? 2'd1 : 2'd2);

  always_comb begin
    case ({fetch_symbol, fetch_step})
      {2'd2, 2'd0}: begin
        fetch_source      = {{2{stored_z[2][39]}}, stored_z[2][39:20], {2{stored_z[2][19]}}, stored_z[2][19:0]};
        fetch_coefficient = off_diagonal[5*24 +: 24];
      end
      {2'd2, 2'd1}: begin
        fetch_source      = {{2{stored_z[1][39]}}, stored_z[1][39:20], {2{stored_z[1][19]}}, stored_z[1][19:0]};
        fetch_coefficient = off_diagonal[4*24 +: 24];
      end
      {2'd2, 2'd2}: begin
        fetch_source      = {{2{stored_z[0][39]}}, stored_z[0][39:20], {2{stored_z[0][19]}}, stored_z[0][19:0]};
        fetch_coefficient = off_diagonal[2*24 +: 24];
      end
      {2'd1, 2'd0}: begin
        fetch_source      = partial_21;
        fetch_coefficient = off_diagonal[3*24 +: 24];
      end
      {2'd1, 2'd1}: begin
        fetch_source      = partial_20;
        fetch_coefficient = off_diagonal[1*24 +: 24];
      end
      default: begin
        fetch_source      = partial_10;
        fetch_coefficient = off_diagonal[0 +: 24];
      end
    endcase
  end

  sd_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (prefetch || setup_step[0] || setup_step[1] || reset),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    source      <= fetch_source;
    coefficient <= fetch_coefficient;
    if (prefetch) begin
      symbol_real_index <= upper_real;
      symbol_imag_index <= upper_imag;
    end
  end

  // ---------------------------------------------------------------------
  // Cancellation of the symbol above
  // ---------------------------------------------------------------------
  logic signed [TARGET_WIDTH-1:0] source_real;
  logic signed [TARGET_WIDTH-1:0] source_imag;
  logic signed [11:0]             coefficient_real;
  logic signed [11:0]             coefficient_imag;
  logic signed [SYMBOL_WIDTH-1:0] symbol_real;
  logic signed [SYMBOL_WIDTH-1:0] symbol_imag;
  logic signed [TARGET_WIDTH-1:0] cancelled_real;
  logic signed [TARGET_WIDTH-1:0] cancelled_imag;

  assign source_real      = source[TARGET_WIDTH-1:0];
  assign source_imag      = source[TARGET_WIDTH*2-1:TARGET_WIDTH];
  assign coefficient_real = coefficient[11:0];
  assign coefficient_imag = coefficient[23:12];
  assign symbol_real      = {~symbol_real_index[4], symbol_real_index[3:0], 1'b1};
  assign symbol_imag      = {~symbol_imag_index[4], symbol_imag_index[3:0], 1'b1};

  assign cancelled_real = source_real - coefficient_real * symbol_real + coefficient_imag * symbol_imag;
  assign cancelled_imag = source_imag - coefficient_real * symbol_imag - coefficient_imag * symbol_real;

  logic target_clk;

  sd_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (setup_step[0] || reset),
    .test_enable (test_mode),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    real_target <= cancelled_real;
    imag_target <= cancelled_imag;
  end

  sd_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (setup_step[1] || setup_step[2] || reset),
    .test_enable (test_mode),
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
  logic [11:0]             symbol_inverse;
  logic [11:0]             symbol_diagonal;
  logic [TARGET_WIDTH-1:0] centre_real_target;
  logic [TARGET_WIDTH-1:0] centre_imag_target;
  logic [11:0]             centre_inverse;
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

  assign symbol_inverse  = inverse[symbol*12 +: 12];
  assign symbol_diagonal = diagonal[symbol*12 +: 12];

  assign centre_real_target = centre_free ? root_real_target : real_target;
  assign centre_imag_target = centre_free ? root_imag_target : imag_target;
  assign centre_inverse     = centre_free ? root_inverse : symbol_inverse;

  sd_search_centre u_real_centre (
    .target    (centre_real_target),
    .inverse   (centre_inverse),
    .centre    (real_centre),
    .prefer_up (real_prefer)
  );

  sd_search_centre u_imag_centre (
    .target    (centre_imag_target),
    .inverse   (centre_inverse),
    .centre    (imag_centre),
    .prefer_up (imag_prefer)
  );

  sd_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (setup_step[1] || reset),
    .test_enable (test_mode),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    real_centre_q <= real_centre;
    imag_centre_q <= imag_centre;
    real_prefer_q <= real_prefer;
    imag_prefer_q <= imag_prefer;
  end

  sd_clock_gate u_root_centre_gate (
    .clk         (clk),
    .enable      ((stage == CAPTURED && centre_free) || reset),
    .test_enable (test_mode),
    .gated_clk   (root_centre_clk)
  );

  always_ff @(posedge root_centre_clk) begin
    root_real_centre <= real_centre;
    root_imag_centre <= imag_centre;
    root_real_prefer <= real_prefer;
    root_imag_prefer <= imag_prefer;
  end

  // ---------------------------------------------------------------------
  // Candidates and residuals
  // ---------------------------------------------------------------------
  // The real half also serves the refill of any level. A cycle that is
  // neither set-up nor refill lists the root candidates.
  logic                      refill;
  logic                      setup;
  logic [TARGET_WIDTH-1:0]   list_real_target;
  logic [TARGET_WIDTH-1:0]   list_imag_target;
  logic [11:0]               list_real_diagonal;
  logic [11:0]               list_imag_diagonal;
  logic [4:0]                list_real_centre;
  logic [4:0]                list_imag_centre;
  logic                      list_real_prefer;
  logic                      list_imag_prefer;
  logic [CHILDREN-1:0]       real_list_valid;
  logic [CHILDREN-1:0][4:0]  real_list_index;
  logic [5:0]                real_list_up;
  logic [5:0]                real_list_down;
  logic                      real_list_prefer;
  logic [CHILDREN-1:0]       imag_list_valid;
  logic [CHILDREN-1:0][4:0]  imag_list_index;
  logic [5:0]                imag_list_up;
  logic [5:0]                imag_list_down;
  logic                      imag_list_prefer;
  logic [CHILDREN-1:0][11:0] real_error;
  logic [CHILDREN-1:0][11:0] imag_error;
  logic [CHILDREN-1:0][11:0] real_error_q;
  logic [CHILDREN-1:0][11:0] imag_error_q;

  assign refill = refill_step;
  assign setup  = setup_step[2];

  always_comb begin
    if (refill) begin
      list_real_target   = refill_target;
      list_real_diagonal = refill_diagonal;
      list_real_prefer   = refill_prefer_up;
    end else if (setup) begin
      list_real_target   = real_target;
      list_real_diagonal = symbol_diagonal;
      list_real_prefer   = real_prefer_q;
    end else begin
      list_real_target   = root_real_target;
      list_real_diagonal = root_diagonal;
      list_real_prefer   = root_real_prefer;
    end

    if (setup) begin
      list_imag_target   = imag_target;
      list_imag_diagonal = symbol_diagonal;
      list_imag_centre   = imag_centre_q;
      list_imag_prefer   = imag_prefer_q;
      list_real_centre   = real_centre_q;
    end else begin
      list_imag_target   = root_imag_target;
      list_imag_diagonal = root_diagonal;
      list_imag_centre   = root_imag_centre;
      list_imag_prefer   = root_imag_prefer;
      list_real_centre   = root_real_centre;
    end
  end

  sd_search_zigzag #(.CHILDREN(CHILDREN)) u_real_zigzag (
    .first          (!refill),
    .centre         (list_real_centre),
    .up             (refill_up),
    .down           (refill_down),
    .prefer_up      (list_real_prefer),
    .valid          (real_list_valid),
    .index          (real_list_index),
    .next_up        (real_list_up),
    .next_down      (real_list_down),
    .next_prefer_up (real_list_prefer)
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

  for (genvar i = 0; i < CHILDREN; i++) begin : residual
    sd_search_error u_real_error (
      .target   (list_real_target),
      .diagonal (list_real_diagonal),
      .index    (real_list_index[i]),
      .error    (real_error[i])
    );

    sd_search_error u_imag_error (
      .target   (list_imag_target),
      .diagonal (list_imag_diagonal),
      .index    (imag_list_index[i]),
      .error    (imag_error[i])
    );
  end

  logic list_clk;

  sd_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (setup || refill || stage == CENTRED || reset),
    .test_enable (test_mode),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    real_valid     <= real_list_valid;
    real_index     <= real_list_index;
    real_up        <= real_list_up;
    real_down      <= real_list_down;
    real_prefer_up <= real_list_prefer;
    imag_valid     <= imag_list_valid;
    imag_index     <= imag_list_index;
    imag_up        <= imag_list_up;
    imag_down      <= imag_list_down;
    imag_prefer_up <= imag_list_prefer;
    real_error_q   <= real_error;
    imag_error_q   <= imag_error;
  end

  // Root candidates are kept until the search of their vector starts
  logic root_list_clk;

  sd_clock_gate u_root_list_gate (
    .clk         (clk),
    .enable      ((stage == CENTRED && list_free) || reset),
    .test_enable (test_mode),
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
  // The squares feed the engine window directly in the last busy cycle, or
  // the root window in the cycle after the root candidates are listed.
  for (genvar i = 0; i < CHILDREN; i++) begin : square
    logic signed [11:0] real_residual;
    logic signed [11:0] imag_residual;

    assign real_residual = real_error_q[i];
    assign imag_residual = imag_error_q[i];
    assign real_term[i]  = real_residual * real_residual;
    assign imag_term[i]  = imag_residual * imag_residual;
  end

  logic root_term_clk;

  sd_clock_gate u_root_term_gate (
    .clk         (clk),
    .enable      (stage == LISTED || reset),
    .test_enable (test_mode),
    .gated_clk   (root_term_clk)
  );

  always_ff @(posedge root_term_clk) begin
    root_real_term <= real_term;
    root_imag_term <= imag_term;
  end

endmodule
