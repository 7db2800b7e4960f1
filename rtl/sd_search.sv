// ----------------------------------------------------------------------
// sd_search.sv    Depth-first search engine
// ----------------------------------------------------------------------

module sd_search import sd_pkg::*; #(
  parameter int CHILDREN = CHILDREN_PER_CYCLE
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [IMAGE_STORED-1:0] bank0_image,
  input  logic [IMAGE_STORED-1:0] bank1_image,
  input  logic                    vec_valid,
  output logic                    vec_ready,
  input  logic [159:0]            vec_z,
  input  logic                    vec_bank,
  input  logic [7:0]              vec_seq,
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [39:0]             res_decisions,
  output logic                    res_cap_hit,
  output logic                    res_bank,
  output logic [7:0]              res_seq
);

  // ---------------------------------------------------------------------
  // Engine state
  // ---------------------------------------------------------------------
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] DECIDE = 3'd1;
  localparam logic [2:0] SETUP  = 3'd2;
  localparam logic [2:0] REFILL = 3'd3;
  localparam logic [2:0] HOLD   = 3'd4;

  logic [2:0] phase;
  logic [1:0] step;
  logic [2:0] level;
  logic [6:0] count;
  logic       leaf_found;

  logic [6:0]          cap;
  logic                vector_bank;
  logic [7:0]          vector_seq;
  logic [PD_WIDTH-1:0] radius;
  logic [39:0]         best;
  logic                hold_cap_hit;

  // ---------------------------------------------------------------------
  // Factor fields of the searched vector
  // ---------------------------------------------------------------------
  logic [47:0]  diagonal;
  logic [143:0] off_diagonal;
  logic [47:0]  inverse;
  logic [11:0]  inverse_shift;

  assign diagonal      = vector_bank ? bank1_image[IMAGE_RDIAG +: 48]  : bank0_image[IMAGE_RDIAG +: 48];
  assign off_diagonal  = vector_bank ? bank1_image[IMAGE_ROFF +: 144]  : bank0_image[IMAGE_ROFF +: 144];
  assign inverse       = vector_bank ? bank1_image[IMAGE_INV +: 48]    : bank0_image[IMAGE_INV +: 48];
  assign inverse_shift = vector_bank ? bank1_image[IMAGE_SHIFT +: 12]  : bank0_image[IMAGE_SHIFT +: 12];

  // ---------------------------------------------------------------------
  // Root set-up results
  // ---------------------------------------------------------------------
  logic                                root_ready;
  logic                                root_bank;
  logic [7:0]                          root_seq;
  logic [TARGET_WIDTH-1:0]             root_real_target;
  logic [TARGET_WIDTH-1:0]             root_imag_target;
  logic [11:0]                         vec_diagonal;
  logic [11:0]                         vec_inverse;
  logic [2:0]                          vec_inverse_shift;
  logic [PD_WIDTH-1:0]                 root_radius;
  logic [6:0]                          root_cap;
  logic [CHILDREN-1:0]                 root_real_valid;
  logic [CHILDREN-1:0][4:0]            root_real_index;
  logic [CHILDREN-1:0][TERM_WIDTH-1:0] root_real_term;
  logic [5:0]                          root_real_up;
  logic [5:0]                          root_real_down;
  logic                                root_real_prefer;
  logic [CHILDREN-1:0]                 root_imag_valid;
  logic [CHILDREN-1:0][4:0]            root_imag_index;
  logic [CHILDREN-1:0][TERM_WIDTH-1:0] root_imag_term;
  logic [5:0]                          root_imag_up;
  logic [5:0]                          root_imag_down;
  logic                                root_imag_prefer;
  logic                                start;

  assign vec_diagonal      = vec_bank ? bank1_image[IMAGE_RDIAG + 36 +: 12] : bank0_image[IMAGE_RDIAG + 36 +: 12];
  assign vec_inverse       = vec_bank ? bank1_image[IMAGE_INV + 36 +: 12]   : bank0_image[IMAGE_INV + 36 +: 12];
  assign vec_inverse_shift = vec_bank ? bank1_image[IMAGE_SHIFT + 9 +: 3]   : bank0_image[IMAGE_SHIFT + 9 +: 3];
  assign root_radius       = root_bank ? bank1_image[IMAGE_RADIUS +: 24]    : bank0_image[IMAGE_RADIUS +: 24];
  assign root_cap          = root_bank ? bank1_image[IMAGE_CAP +: 7]        : bank0_image[IMAGE_CAP +: 7];

  // ---------------------------------------------------------------------
  // Decision step
  // ---------------------------------------------------------------------
  logic [CHILDREN-1:0]                 window_valid;
  logic [CHILDREN-1:0][4:0]            window_index;
  logic [CHILDREN-1:0][TERM_WIDTH-1:0] window_term;
  logic [PD_WIDTH-1:0]                 parent;
  logic                                take;
  logic [CHILDREN-1:0]                 select;
  logic [PD_WIDTH-1:0]                 distance;
  logic                                first_below;

  sd_search_decide #(.CHILDREN(CHILDREN)) u_decide (
    .first        (!leaf_found),
    .valid        (window_valid),
    .term         (window_term),
    .parent       (parent),
    .radius       (radius),
    .take         (take),
    .select       (select),
    .distance     (distance),
    .first_below  (first_below)
  );

  // Chosen symbol and what is left of the window
  logic [4:0]                          pick;
  logic [CHILDREN-1:0]                 remain_valid;
  logic [CHILDREN-1:0][4:0]            remain_index;
  logic [CHILDREN-1:0][TERM_WIDTH-1:0] remain_term;

  always_comb begin
    pick         = '0;
    remain_valid = '0;
    remain_index = window_index;
    remain_term  = window_term;
    for (int i = 0; i < CHILDREN; i++) begin
      if (select[i]) begin
        pick = window_index[i];
        for (int j = 0; j < CHILDREN; j++) begin
          if (j + i + 1 < CHILDREN) begin
            remain_valid[j] = window_valid[j + i + 1];
            remain_index[j] = window_index[j + i + 1];
            remain_term[j]  = window_term[j + i + 1];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Cycle outcome
  // ---------------------------------------------------------------------
  logic [3:0] setup_step;
  logic [1:0] refill_step;
  logic       root_list;
  logic       deciding;
  logic       active;
  logic       taken;
  logic       leaf;
  logic       exhausted;
  logic       at_cap;
  logic       final_cycle;
  logic       result_free;
  logic       result_load;
  logic       setup_end;
  logic       refill_end;
  logic       start_enable;

  assign deciding    = phase == DECIDE;
  assign active      = phase == DECIDE || phase == SETUP || phase == REFILL;
  assign taken       = deciding && take;
  assign leaf        = taken && level == 3'd7;
  assign exhausted   = deciding && level == 3'd0 && !take;
  assign at_cap      = active && count == cap;
  assign final_cycle = at_cap || exhausted;
  assign result_free = !res_valid || res_ready;
  assign result_load = (final_cycle || phase == HOLD) && result_free;
  assign start       = root_ready && (phase == IDLE || result_load);
  assign setup_end   = setup_step[3];
  assign refill_end  = refill_step[1];

  // Superset of start that avoids the decision path, for clock gates
  assign start_enable = root_ready && (phase == IDLE || phase == HOLD || at_cap || (deciding && level == 3'd0));

  // ---------------------------------------------------------------------
  // Level store
  // ---------------------------------------------------------------------
  logic [CHILDREN-1:0]                 stored_valid   [LEVELS];
  logic [CHILDREN-1:0][4:0]            stored_index   [LEVELS];
  logic [CHILDREN-1:0][TERM_WIDTH-1:0] stored_term    [LEVELS];
  logic [5:0]                          stored_up      [LEVELS];
  logic [5:0]                          stored_down    [LEVELS];
  logic                                stored_prefer  [LEVELS];
  logic [TARGET_WIDTH-1:0]             stored_target  [LEVELS];
  logic [4:0]                          stored_symbol  [LEVELS];
  logic [PD_WIDTH-1:0]                 stored_pd      [LEVELS];
  logic [CHILDREN-1:0]                 initial_valid  [LEVELS];
  logic [CHILDREN-1:0][4:0]            initial_index  [LEVELS];
  logic [CHILDREN-1:0][TERM_WIDTH-1:0] initial_term   [LEVELS];
  logic [5:0]                          initial_up     [LEVELS];
  logic [5:0]                          initial_down   [LEVELS];
  logic                                initial_prefer [LEVELS];

  logic [TARGET_WIDTH-1:0]             setup_real_target;
  logic [TARGET_WIDTH-1:0]             setup_imag_target;
  logic [CHILDREN-1:0]                 setup_real_valid;
  logic [CHILDREN-1:0][4:0]            setup_real_index;
  logic [CHILDREN-1:0][TERM_WIDTH-1:0] setup_real_term;
  logic [5:0]                          setup_real_up;
  logic [5:0]                          setup_real_down;
  logic                                setup_real_prefer;
  logic [CHILDREN-1:0]                 setup_imag_valid;
  logic [CHILDREN-1:0][4:0]            setup_imag_index;
  logic [CHILDREN-1:0][TERM_WIDTH-1:0] setup_imag_term;
  logic [5:0]                          setup_imag_up;
  logic [5:0]                          setup_imag_down;
  logic                                setup_imag_prefer;

  logic [LEVELS-2:0] here;
  logic [LEVELS-2:0] take_clk;
  logic [3:0]        next_level;

  assign next_level = {1'b0, level} + 4'd1;

  // A group of fields is clocked by a gate that opens only in the cycles
  // that write it, so its registers need no hold path. Set-up ends only at
  // levels 2, 4 and 6, so the targets of levels 0 and 1 come from the root.
  for (genvar l = 0; l < LEVELS; l++) begin : store
    logic target_clk;
    logic target_enable;

    // Target, or first window of an imaginary level
    if (l < 2) begin : root_target
      assign target_enable = start;
    end else if (l % 2 == 0) begin : real_target
      assign target_enable = setup_end && here[l];
    end else begin : imag_target
      assign target_enable = setup_end && next_level == 4'(l);
    end

    sd_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (reset || target_enable),
      .test_enable (scan_en),
      .gated_clk   (target_clk)
    );

    // Window left after a take, enumerator, target and path
    if (l < LEVELS - 1) begin : walk
      logic                                enumerator_clk;
      logic [CHILDREN-1:0]                 valid_q;
      logic [CHILDREN-1:0][4:0]            index_q;
      logic [CHILDREN-1:0][TERM_WIDTH-1:0] term_q;
      logic [5:0]                          up_q;
      logic [5:0]                          down_q;
      logic                                prefer_q;
      logic [TARGET_WIDTH-1:0]             target_q;
      logic [4:0]                          symbol_q;

      assign here[l] = level == 3'(l);

      sd_clock_gate u_take_gate (
        .clk         (clk),
        .enable      (reset || (taken && here[l])),
        .test_enable (scan_en),
        .gated_clk   (take_clk[l])
      );

      always_ff @(posedge take_clk[l]) begin
        valid_q  <= remain_valid;
        index_q  <= remain_index;
        term_q   <= remain_term;
        symbol_q <= pick;
      end

      // A partner descent writes an imaginary level in a decision cycle, and
      // no set-up or refill ends in one, so deciding selects the source.
      sd_clock_gate u_enumerator_gate (
        .clk         (clk),
        .enable      (reset
                   || (start && l == 0)
                   || ((setup_end || refill_end) && here[l])
                   || (l % 2 == 1 && taken && next_level == 4'(l))),
        .test_enable (scan_en),
        .gated_clk   (enumerator_clk)
      );

      always_ff @(posedge enumerator_clk) begin
        if (start && l == 0) begin
          up_q     <= root_real_up;
          down_q   <= root_real_down;
          prefer_q <= root_real_prefer;
        end else if (l % 2 == 1 && deciding) begin
          up_q     <= initial_up[l];
          down_q   <= initial_down[l];
          prefer_q <= initial_prefer[l];
        end else begin
          up_q     <= setup_real_up;
          down_q   <= setup_real_down;
          prefer_q <= setup_real_prefer;
        end
      end

      always_ff @(posedge target_clk) begin
        if (l == 0) begin
          target_q <= root_real_target;
        end else if (l == 1) begin
          target_q <= root_imag_target;
        end else if (l % 2 == 0) begin
          target_q <= setup_real_target;
        end else begin
          target_q <= setup_imag_target;
        end
      end

      assign stored_valid[l]  = valid_q;
      assign stored_index[l]  = index_q;
      assign stored_term[l]   = term_q;
      assign stored_up[l]     = up_q;
      assign stored_down[l]   = down_q;
      assign stored_prefer[l] = prefer_q;
      assign stored_target[l] = target_q;
      assign stored_symbol[l] = symbol_q;
    end else begin : leaf_walk
      assign stored_valid[l]  = '0;
      assign stored_index[l]  = '0;
      assign stored_term[l]   = '0;
      assign stored_up[l]     = '0;
      assign stored_down[l]   = '0;
      assign stored_prefer[l] = '0;
      assign stored_target[l] = '0;
      assign stored_symbol[l] = '0;
    end

    if (l < LEVELS - 2) begin : path
      logic [PD_WIDTH-1:0] pd_q;

      always_ff @(posedge take_clk[l]) begin
        pd_q <= distance;
      end

      assign stored_pd[l] = pd_q;
    end else begin : last_path
      assign stored_pd[l] = '0;
    end

    // First window of an imaginary level, reloaded at every partner descent
    if (l % 2 == 1) begin : first_window
      logic [CHILDREN-1:0]                 valid_q;
      logic [CHILDREN-1:0][4:0]            index_q;
      logic [CHILDREN-1:0][TERM_WIDTH-1:0] term_q;

      always_ff @(posedge target_clk) begin
        if (l == 1) begin
          valid_q <= root_imag_valid;
          index_q <= root_imag_index;
          term_q  <= root_imag_term;
        end else begin
          valid_q <= setup_imag_valid;
          index_q <= setup_imag_index;
          term_q  <= setup_imag_term;
        end
      end

      assign initial_valid[l] = valid_q;
      assign initial_index[l] = index_q;
      assign initial_term[l]  = term_q;
    end else begin : no_window
      assign initial_valid[l] = '0;
      assign initial_index[l] = '0;
      assign initial_term[l]  = '0;
    end

    if (l % 2 == 1 && l < LEVELS - 1) begin : first_enumerator
      logic [5:0] up_q;
      logic [5:0] down_q;
      logic       prefer_q;

      always_ff @(posedge target_clk) begin
        if (l == 1) begin
          up_q     <= root_imag_up;
          down_q   <= root_imag_down;
          prefer_q <= root_imag_prefer;
        end else begin
          up_q     <= setup_imag_up;
          down_q   <= setup_imag_down;
          prefer_q <= setup_imag_prefer;
        end
      end

      assign initial_up[l]     = up_q;
      assign initial_down[l]   = down_q;
      assign initial_prefer[l] = prefer_q;
    end else begin : no_enumerator
      assign initial_up[l]     = '0;
      assign initial_down[l]   = '0;
      assign initial_prefer[l] = '0;
    end
  end

  // ---------------------------------------------------------------------
  // Backtrack target
  // ---------------------------------------------------------------------
  // A leaf is only reached at level 7, so both a fail and a leaf return
  // to the level above.
  logic [2:0]          back_level;
  logic                back_refill;
  logic [PD_WIDTH-1:0] back_parent;

  assign back_level  = level - 3'd1;
  assign back_refill = !stored_valid[back_level][0] && !(stored_up[back_level][5] && stored_down[back_level][5]);
  assign back_parent = back_level == 3'd0 ? '0 : stored_pd[back_level - 3'd1];

  // ---------------------------------------------------------------------
  // Symbol set-up and refill
  // ---------------------------------------------------------------------
  logic [1:0]  setup_symbol;
  logic        prefetch;
  logic [1:0]  prefetch_symbol;
  logic [5:0]  fetch_select;

  assign setup_symbol = ~level[2:1];

  // Cancellation operands, decoded straight from the level register. A
  // decision at an odd level fetches for the set-up that may follow it.
  // From level 4 on, partial_10 stays selected outside the first set-up
  // step of symbol 1, so that the fold sums keep their inputs there.
  assign prefetch        = deciding && level[0];
  assign prefetch_symbol = level[2] ? 2'd0 : {!level[1], level[1]};
  assign fetch_select[0] = prefetch && level[2:1] == 2'd0;
  assign fetch_select[1] = setup_step[0] && level[2:1] == 2'd1;
  assign fetch_select[2] = setup_step[1] && level[2:1] == 2'd1;
  assign fetch_select[3] = prefetch && level[2:1] == 2'd1;
  assign fetch_select[4] = setup_step[0] && level[2:1] == 2'd2;
  assign fetch_select[5] = level[2] && !fetch_select[4];

  // A refill always follows a decision cycle, so its operands and its
  // candidates are taken from the level store there and registered, away
  // from the residual units. Slot j is given to residual unit j with index
  // u - j, or to unit -j with index u + j when u < j.
  logic                         refill_clk;
  logic [1:0]                   back_symbol;
  logic [11:0]                  back_diagonal;
  logic [23:1]                  back_base;
  logic [CHILDREN-1:0]          back_valid;
  logic [CHILDREN-1:0][4:0]     back_index;
  logic [2*CHILDREN-2:0][4:0]   back_unit_index;
  logic [CHILDREN-1:0]          back_low;
  logic [5:0]                   back_up;
  logic [5:0]                   back_down;
  logic                         back_prefer;
  logic [23:1]                  refill_base;
  logic [11:0]                  refill_diagonal;
  logic [CHILDREN-1:0]          refill_valid;
  logic [CHILDREN-1:0][4:0]     refill_index;
  logic [2*CHILDREN-2:0][4:0]   refill_unit_index;
  logic [CHILDREN-1:0]          refill_low;
  logic [5:0]                   refill_up;
  logic [5:0]                   refill_down;
  logic                         refill_prefer;

  assign back_symbol   = 2'd3 - back_level[2:1];
  assign back_diagonal = diagonal[back_symbol*12 +: 12];

  // Residual base t + 2 - 31 r, whose bit 0 no residual unit reads
  sd_search_sum #(
    .ROWS     (3),
    .WIDTH    (24),
    .CONSTANT (24'd3),
    .LOW      (1)
  ) u_refill_base (
    .row_bits ({24'(signed'(stored_target[back_level])), 24'(back_diagonal), ~(24'(back_diagonal) << 5)}),
    .sum      (back_base)
  );

  sd_search_zigzag #(.CHILDREN(CHILDREN)) u_refill_zigzag (
    .first          (1'b0),
    .centre         (5'd0),
    .up             (stored_up[back_level]),
    .down           (stored_down[back_level]),
    .prefer_up      (stored_prefer[back_level]),
    .valid          (back_valid),
    .index          (back_index),
    .next_up        (back_up),
    .next_down      (back_down),
    .next_prefer_up (back_prefer)
  );

  always_comb begin
    back_low                      = '0;
    back_unit_index               = '0;
    back_unit_index[CHILDREN - 1] = back_index[0];
    for (int j = 1; j < CHILDREN; j++) begin
      back_low[j]                       = back_index[j] < 5'(j);
      back_unit_index[CHILDREN - 1 + j] = back_index[j] - 5'(j);
      back_unit_index[CHILDREN - 1 - j] = back_index[j] + 5'(j);
    end
  end

  sd_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (deciding || reset),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_base       <= back_base;
    refill_diagonal   <= back_diagonal;
    refill_valid      <= back_valid;
    refill_index      <= back_index;
    refill_unit_index <= back_unit_index;
    refill_low        <= back_low;
    refill_up         <= back_up;
    refill_down       <= back_down;
    refill_prefer     <= back_prefer;
  end

  sd_symbol_setup #(.CHILDREN(CHILDREN)) u_setup (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .vec_valid           (vec_valid),
    .vec_ready           (vec_ready),
    .vec_z               (vec_z),
    .vec_bank            (vec_bank),
    .vec_seq             (vec_seq),
    .vec_diagonal        (vec_diagonal),
    .vec_inverse         (vec_inverse),
    .vec_inverse_shift   (vec_inverse_shift),
    .root_ready          (root_ready),
    .root_bank           (root_bank),
    .root_seq            (root_seq),
    .root_real_target    (root_real_target),
    .root_imag_target    (root_imag_target),
    .root_real_valid     (root_real_valid),
    .root_real_index     (root_real_index),
    .root_real_term      (root_real_term),
    .root_real_up        (root_real_up),
    .root_real_down      (root_real_down),
    .root_real_prefer_up (root_real_prefer),
    .root_imag_valid     (root_imag_valid),
    .root_imag_index     (root_imag_index),
    .root_imag_term      (root_imag_term),
    .root_imag_up        (root_imag_up),
    .root_imag_down      (root_imag_down),
    .root_imag_prefer_up (root_imag_prefer),
    .start_enable        (start_enable),
    .start               (start),
    .prefetch            (prefetch),
    .prefetch_symbol     (prefetch_symbol),
    .fetch_select        (fetch_select),
    .upper_real          (stored_symbol[back_level]),
    .upper_imag          (pick),
    .setup_step          (setup_step[2:0]),
    .refill_step         (refill_step[0]),
    .root_list           (root_list),
    .centre_next         (setup_step[0] && !at_cap),
    .symbol              (setup_symbol),
    .diagonal            (diagonal),
    .off_diagonal        (off_diagonal),
    .inverse             (inverse),
    .inverse_shift       (inverse_shift),
    .refill_base         (refill_base),
    .refill_diagonal     (refill_diagonal),
    .refill_valid        (refill_valid),
    .refill_index        (refill_index),
    .refill_unit_index   (refill_unit_index),
    .refill_low          (refill_low),
    .refill_up           (refill_up),
    .refill_down         (refill_down),
    .refill_prefer_up    (refill_prefer),
    .real_target         (setup_real_target),
    .imag_target         (setup_imag_target),
    .real_valid          (setup_real_valid),
    .real_index          (setup_real_index),
    .real_term           (setup_real_term),
    .real_up             (setup_real_up),
    .real_down           (setup_real_down),
    .real_prefer_up      (setup_real_prefer),
    .imag_valid          (setup_imag_valid),
    .imag_index          (setup_imag_index),
    .imag_term           (setup_imag_term),
    .imag_up             (setup_imag_up),
    .imag_down           (setup_imag_down),
    .imag_prefer_up      (setup_imag_prefer)
  );

  // ---------------------------------------------------------------------
  // Current window
  // ---------------------------------------------------------------------
  logic window_clk;

  sd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (reset || deciding || setup_end || refill_end || start_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (start) begin
      window_valid <= root_real_valid;
      window_index <= root_real_index;
      window_term  <= root_real_term;
      parent       <= '0;
    end else if (taken && !level[0]) begin
      window_valid <= initial_valid[next_level[2:0]];
      window_index <= initial_index[next_level[2:0]];
      window_term  <= initial_term[next_level[2:0]];
      parent       <= distance;
    end else if (taken && !leaf) begin
      parent       <= distance;
    end else if (deciding) begin
      window_valid <= stored_valid[back_level];
      window_index <= stored_index[back_level];
      window_term  <= stored_term[back_level];
      parent       <= back_parent;
    end else if (setup_end || refill_end) begin
      window_valid <= setup_real_valid;
      window_index <= setup_real_index;
      window_term  <= setup_real_term;
    end
  end

  // ---------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------
  logic [2:0] phase_next;
  logic [1:0] step_next;
  logic [2:0] level_next;

  always_comb begin
    phase_next = phase;
    step_next  = step + 2'd1;
    level_next = level;

    if (start) begin
      phase_next = DECIDE;
      step_next  = 2'd0;
      level_next = 3'd0;
    end else if (final_cycle || phase == HOLD) begin
      phase_next = result_free ? IDLE : HOLD;
    end else if (deciding) begin
      step_next = 2'd0;
      if (taken && !leaf) begin
        phase_next = level[0] ? SETUP : DECIDE;
        level_next = next_level[2:0];
      end else begin
        phase_next = back_refill ? REFILL : DECIDE;
        level_next = back_level;
      end
    end else if (setup_end || refill_end) begin
      phase_next = DECIDE;
    end
  end

  // Busy steps are also kept one-hot in their own registers, so that the
  // set-up unit selects its operands straight from flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= IDLE;
      step        <= 2'd0;
      level       <= 3'd0;
      count       <= 7'd0;
      leaf_found  <= 1'b0;
      setup_step  <= '0;
      refill_step <= '0;
      root_list   <= 1'b1;
    end else begin
      phase       <= phase_next;
      step        <= step_next;
      level       <= level_next;
      count       <= start ? 7'd1 : count + 7'(active);
      leaf_found  <= !start && (leaf_found || leaf);
      for (int k = 0; k < 4; k++) begin
        setup_step[k] <= phase_next == SETUP && step_next == 2'(k);
      end
      for (int k = 0; k < 2; k++) begin
        refill_step[k] <= phase_next == REFILL && step_next == 2'(k);
      end
      root_list <= !(phase_next == SETUP && step_next == 2'd2) && !(phase_next == REFILL && step_next == 2'd0);
    end
  end

  // ---------------------------------------------------------------------
  // Vector registers and best leaf
  // ---------------------------------------------------------------------
  logic        vector_clk;
  logic [39:0] leaf_path;
  logic [39:0] best_next;

  always_comb begin
    leaf_path = '0;
    for (int l = 0; l < LEVELS - 1; l++) begin
      leaf_path[10 * (3 - l / 2) + 5 * (l % 2) +: 5] = stored_symbol[l];
    end
    leaf_path[5 +: 5] = pick;
  end

  assign best_next = leaf ? leaf_path : best;

  sd_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (reset || start_enable || (deciding && level == 3'd7)),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (start) begin
      cap         <= root_cap;
      vector_bank <= root_bank;
      vector_seq  <= root_seq;
      radius      <= root_radius;
    end else if (leaf && (leaf_found || first_below)) begin
      radius      <= distance;
    end

    if (leaf) begin
      best <= leaf_path;
    end
  end

  always_ff @(posedge clk) begin
    if (final_cycle) begin
      hold_cap_hit <= !exhausted;
    end
  end

  // ---------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------
  logic result_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else if (result_load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  sd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (reset || ((at_cap || (deciding && level == 3'd0) || phase == HOLD) && result_free)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_load) begin
      res_decisions <= best_next;
      res_cap_hit   <= phase == HOLD ? hold_cap_hit : !exhausted;
      res_bank      <= vector_bank;
      res_seq       <= vector_seq;
    end
  end

endmodule
