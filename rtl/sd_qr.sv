// ----------------------------------------------------------------------
// sd_qr.sv    QR triangularization by modified Gram-Schmidt
// ----------------------------------------------------------------------

module sd_qr import sd_pkg::*; (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic [1:0]   load_row,
  input  logic [95:0]  load_data,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [623:0] factors,
  output logic [11:0]  shifts
);

  // ---------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------
  // Every column k runs the same steps, with n = 3 - k columns to its
  // right. An operation decoded at one step can use the result of an
  // operation decoded five steps earlier.
  //
  //   step                   operation
  //   0 .. 3                 norm of column k, rows 0 .. 3
  //   8, 13, 18              y0 * y0, m * a1, c * y0
  //   23                     reciprocal diagonal
  //   23 .. 26               q of rows 0 .. 3
  //   27                     diagonal of R
  //   28 .. 28 + 4n - 1      projections on columns k + 1 .. 3
  //   U .. U + 4n - 1        updates of columns k + 1 .. 3
  //
  // U is 40 for column 0 and 36 otherwise. An update reads its old entry
  // on the matrix port two steps after the other operations would, so the
  // next column waits until those reads are over.
  localparam logic [5:0] STEP_SQUARE  = 6'd8;
  localparam logic [5:0] STEP_SCALE   = 6'd13;
  localparam logic [5:0] STEP_NEWTON  = 6'd18;
  localparam logic [5:0] STEP_Q       = 6'd23;
  localparam logic [5:0] STEP_RDIAG   = 6'd27;
  localparam logic [5:0] STEP_PROJECT = 6'd28;

  typedef enum logic [3:0] {
    WRITE_NONE,
    WRITE_NORM,
    WRITE_SQUARE,
    WRITE_SCALE,
    WRITE_NEWTON,
    WRITE_Q,
    WRITE_RDIAG,
    WRITE_ROFF,
    WRITE_UPDATE
  } write_t;

  typedef enum logic [3:0] {
    OP_IDLE,
    OP_NORM,
    OP_SQUARE,
    OP_SCALE,
    OP_NEWTON,
    OP_Q,
    OP_RDIAG,
    OP_PROJECT,
    OP_UPDATE
  } operation_t;

  typedef struct packed {
    write_t     write;
    logic [1:0] row;
    logic [1:0] column;
  } tag_t;

  // ---------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------
  logic [1:0] column;
  logic [5:0] step;
  logic [5:0] last_step;
  logic [5:0] project_end;
  logic [5:0] update_start;
  logic [5:0] update_end;
  logic [5:0] right_span;

  // The last column runs until its diagonal of R is written.
  always_comb begin
    case (column)
      2'd0:    last_step = 6'd53;
      2'd1:    last_step = 6'd45;
      2'd2:    last_step = 6'd41;
      default: last_step = 6'd32;
    endcase
  end

  assign right_span   = {2'b00, 2'd3 - column, 2'b00};
  assign project_end  = STEP_PROJECT + right_span;
  assign update_start = (column == 2'd0) ? 6'd40 : 6'd36;
  assign update_end   = update_start + right_span;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      column <= 2'd0;
      step   <= 6'd0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy   <= 1'b1;
          column <= 2'd0;
          step   <= 6'd0;
        end
      end else if (step == last_step) begin
        step   <= 6'd0;
        column <= column + 2'd1;
        if (column == 2'd3) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Step decode
  // ---------------------------------------------------------------------
  operation_t decode_operation;
  logic [1:0] decode_row;
  logic [1:0] decode_right;
  logic [1:0] project_group;
  logic [1:0] update_group;
  logic [1:0] q_row;
  tag_t       decode_tag;

  always_comb begin
    decode_operation = OP_IDLE;
    if (busy) begin
      if (step < 6'd4) begin
        decode_operation = OP_NORM;
      end else if (step == STEP_SQUARE) begin
        decode_operation = OP_SQUARE;
      end else if (step == STEP_SCALE) begin
        decode_operation = OP_SCALE;
      end else if (step == STEP_NEWTON) begin
        decode_operation = OP_NEWTON;
      end else if (step >= STEP_Q && step < STEP_RDIAG) begin
        decode_operation = OP_Q;
      end else if (step == STEP_RDIAG) begin
        decode_operation = OP_RDIAG;
      end else if (step >= STEP_PROJECT && step < project_end) begin
        decode_operation = OP_PROJECT;
      end else if (step >= update_start && step < update_end) begin
        decode_operation = OP_UPDATE;
      end
    end
  end

  assign project_group = 2'((step - STEP_PROJECT) >> 2);
  assign update_group  = 2'((step - update_start) >> 2);
  assign q_row         = 2'(step - STEP_Q);

  // Projection and update groups start on multiples of four, so the
  // step alone gives the row.
  always_comb begin
    if (decode_operation == OP_Q) begin
      decode_row = q_row;
    end else begin
      decode_row = step[1:0];
    end
    if (decode_operation == OP_UPDATE) begin
      decode_right = column + 2'd1 + update_group;
    end else begin
      decode_right = column + 2'd1 + project_group;
    end
  end

  always_comb begin
    decode_tag.write  = WRITE_NONE;
    decode_tag.row    = decode_row;
    decode_tag.column = column;
    case (decode_operation)
      OP_NORM: begin
        if (step == 6'd3) begin
          decode_tag.write = WRITE_NORM;
        end
      end
      OP_SQUARE: decode_tag.write = WRITE_SQUARE;
      OP_SCALE:  decode_tag.write = WRITE_SCALE;
      OP_NEWTON: decode_tag.write = WRITE_NEWTON;
      OP_Q:      decode_tag.write = WRITE_Q;
      OP_RDIAG:  decode_tag.write = WRITE_RDIAG;
      OP_PROJECT: begin
        decode_tag.row    = column;
        decode_tag.column = decode_right;
        if (decode_row == 2'd3) begin
          decode_tag.write = WRITE_ROFF;
        end
      end
      OP_UPDATE: begin
        decode_tag.column = decode_right;
        decode_tag.write  = WRITE_UPDATE;
      end
      default: decode_tag.write = WRITE_NONE;
    endcase
  end

  // ---------------------------------------------------------------------
  // Issue registers
  // ---------------------------------------------------------------------
  // The decode is registered to keep the step compares out of the
  // operand path, so every operation reaches the multiplier one cycle
  // after its step.
  operation_t operation;
  logic [1:0] issue_row;
  logic [1:0] issue_column;
  logic [1:0] right_column;
  logic       issue_accumulate;
  logic       inverse_load;
  tag_t       issue_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      operation       <= OP_IDLE;
      issue_tag.write <= WRITE_NONE;
      inverse_load    <= 1'b0;
    end else begin
      operation       <= decode_operation;
      issue_tag.write <= decode_tag.write;
      inverse_load    <= busy && (step == STEP_Q);
    end
  end

  always_ff @(posedge clk) begin
    issue_row        <= decode_row;
    issue_column     <= column;
    right_column     <= decode_right;
    issue_accumulate <= (decode_operation == OP_NORM || decode_operation == OP_PROJECT) && decode_row != 2'd0;
    issue_tag.row    <= decode_tag.row;
    issue_tag.column <= decode_tag.column;
  end

  // ---------------------------------------------------------------------
  // Tag pipeline
  // ---------------------------------------------------------------------
  tag_t tag_operand;
  tag_t tag_partial;
  tag_t tag_product;
  tag_t tag_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_operand.write <= WRITE_NONE;
      tag_partial.write <= WRITE_NONE;
      tag_product.write <= WRITE_NONE;
      tag_sum.write     <= WRITE_NONE;
    end else begin
      tag_operand.write <= issue_tag.write;
      tag_partial.write <= tag_operand.write;
      tag_product.write <= tag_partial.write;
      tag_sum.write     <= tag_product.write;
    end
  end

  always_ff @(posedge clk) begin
    tag_operand.row    <= issue_tag.row;
    tag_operand.column <= issue_tag.column;
    tag_partial.row    <= tag_operand.row;
    tag_partial.column <= tag_operand.column;
    tag_product.row    <= tag_partial.row;
    tag_product.column <= tag_partial.column;
    tag_sum.row        <= tag_product.row;
    tag_sum.column     <= tag_product.column;
  end

  // ---------------------------------------------------------------------
  // Working matrix
  // ---------------------------------------------------------------------
  logic [35:0]        matrix_word [16];
  logic [1:0]         read_row;
  logic [1:0]         read_column;
  logic signed [17:0] read_re;
  logic signed [17:0] read_im;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  // An update reads its old entry while it is in the partial-product
  // stage, and the schedule keeps the port free for it then.
  logic partial_is_update;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_is_update <= 1'b0;
    end else begin
      partial_is_update <= (tag_operand.write == WRITE_UPDATE);
    end
  end

  always_comb begin
    if (partial_is_update) begin
      read_row    = tag_partial.row;
      read_column = tag_partial.column;
    end else if (operation == OP_PROJECT) begin
      read_row    = issue_row;
      read_column = right_column;
    end else begin
      read_row    = issue_row;
      read_column = issue_column;
    end
  end

  assign read_re = matrix_word[{read_row, read_column}][17:0];
  assign read_im = matrix_word[{read_row, read_column}][35:18];

  for (genvar r = 0; r < 4; r++) begin : g_matrix_row
    for (genvar c = 0; c < 4; c++) begin : g_matrix_column
      logic               entry_clock;
      logic               entry_load;
      logic               entry_update;
      logic signed [17:0] entry_re;
      logic signed [17:0] entry_im;
      logic [11:0]        sample_re;
      logic [11:0]        sample_im;

      assign sample_re    = load_data[24*c +: 12];
      assign sample_im    = load_data[24*c + 12 +: 12];
      assign entry_load   = load_valid && (load_row == 2'(r));
      assign entry_update = (tag_sum.write == WRITE_UPDATE) && (tag_sum.row == 2'(r)) && (tag_sum.column == 2'(c));

      sd_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset || entry_load || entry_update),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (entry_load) begin
          entry_re <= {{2{sample_re[11]}}, sample_re, 4'b0000};
          entry_im <= {{2{sample_im[11]}}, sample_im, 4'b0000};
        end else begin
          entry_re <= sum_re[28:11];
          entry_im <= sum_im[28:11];
        end
      end

      assign matrix_word[4*r + c] = {entry_im, entry_re};
    end
  end

  // ---------------------------------------------------------------------
  // Reciprocal square root
  // ---------------------------------------------------------------------
  logic [15:0]        mantissa;
  logic signed [4:0]  half_shift;
  logic [14:0]        seed;
  logic [14:0]        square;
  logic [16:0]        correction;
  logic [14:0]        root;
  logic [11:0]        inverse;
  logic [2:0]         inverse_shift;

  sd_rsqrt u_rsqrt (
    .clk           (clk),
    .norm_load     (tag_sum.write == WRITE_NORM),
    .norm          (sum_re[37:0]),
    .square_load   (tag_sum.write == WRITE_SQUARE),
    .scale_load    (tag_sum.write == WRITE_SCALE),
    .newton_load   (tag_sum.write == WRITE_NEWTON),
    .product       (sum_re[30:0]),
    .mantissa      (mantissa),
    .half_shift    (half_shift),
    .seed          (seed),
    .square        (square),
    .correction    (correction),
    .root          (root),
    .inverse       (inverse),
    .inverse_shift (inverse_shift)
  );

  // ---------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------
  logic [23:0]        q_word [16];
  logic signed [17:0] right_re [1:3];
  logic signed [17:0] right_im [1:3];
  logic signed [17:0] q_re;
  logic signed [17:0] q_im;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic signed [17:0] y_re;
  logic signed [17:0] y_im;

  assign q_re = 18'($signed(q_word[{issue_row, issue_column}][11:0]));
  assign q_im = 18'($signed(q_word[{issue_row, issue_column}][23:12]));

  always_comb begin
    x_re = '0;
    x_im = '0;
    y_re = '0;
    y_im = '0;
    case (operation)
      OP_NORM: begin
        x_re = read_re;
        x_im = read_im;
        y_re = read_re;
        y_im = read_im;
      end
      OP_SQUARE: begin
        x_re = {3'b000, seed};
        y_re = {3'b000, seed};
      end
      OP_SCALE: begin
        x_re = {2'b00, mantissa};
        y_re = {3'b000, square};
      end
      OP_NEWTON: begin
        x_re = {1'b0, correction};
        y_re = {3'b000, seed};
      end
      OP_Q: begin
        x_re = read_re;
        x_im = read_im;
        y_re = {3'b000, root};
      end
      OP_RDIAG: begin
        x_re = {2'b00, mantissa};
        y_re = {3'b000, root};
      end
      OP_PROJECT: begin
        x_re = read_re;
        x_im = read_im;
        y_re = q_re;
        y_im = q_im;
      end
      OP_UPDATE: begin
        x_re = right_re[right_column];
        x_im = right_im[right_column];
        y_re = q_re;
        y_im = q_im;
      end
      default: x_re = '0;
    endcase
  end

  // ---------------------------------------------------------------------
  // Multiply-accumulate
  // ---------------------------------------------------------------------
  logic mac_clock;

  sd_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (reset || busy),
    .test_enable (scan_en),
    .gated_clk   (mac_clock)
  );

  sd_qr_mac u_mac (
    .clk        (mac_clock),
    .x_re       (x_re),
    .x_im       (x_im),
    .y_re       (y_re),
    .y_im       (y_im),
    .accumulate (issue_accumulate),
    .conjugate  (operation == OP_NORM || operation == OP_PROJECT),
    .update     (operation == OP_UPDATE),
    .base_re    (read_re),
    .base_im    (read_im),
    .sum_re     (sum_re),
    .sum_im     (sum_im)
  );

  // ---------------------------------------------------------------------
  // Result rounding
  // ---------------------------------------------------------------------
  // The value comes in already shifted right by one less than the
  // rounding position. Saturation is decided on it directly, so only the
  // low bits need the rounding increment.
  function automatic logic [11:0] round_saturate(input logic signed [33:0] shifted);
    logic [11:0] rounded;
    rounded = 12'((shifted[12:0] + 13'd1) >> 1);
    if (shifted >= 34'sd4095) begin
      return 12'h7FF;
    end else if (shifted < -34'sd4097) begin
      return 12'h800;
    end
    return rounded;
  endfunction

  logic [5:0]         amount_re;
  logic [5:0]         amount_im;
  logic signed [33:0] shifted_re;
  logic signed [33:0] shifted_im;
  logic [11:0]        scaled_re;
  logic [11:0]        scaled_im;
  logic [11:0]        coupling_re;
  logic [11:0]        coupling_im;
  logic [17:0]        working_re;
  logic [17:0]        working_im;

  // Shift amounts are registered with the sum to keep the compare and
  // the add off the shifter controls.
  always_ff @(posedge clk) begin
    if (tag_product.write == WRITE_RDIAG) begin
      amount_re <= 6'(6'sd27 - 6'(half_shift));
    end else begin
      amount_re <= 6'(6'sd10 + 6'(half_shift));
    end
    amount_im <= 6'(6'sd10 + 6'(half_shift));
  end

  // Single products stay below 2^32, so 34 bits carry the q and diagonal
  // results. Sums of the projections use the full width.
  assign shifted_re  = $signed(sum_re[33:0]) >>> amount_re;
  assign shifted_im  = $signed(sum_im[33:0]) >>> amount_im;
  assign scaled_re   = round_saturate(shifted_re);
  assign scaled_im   = round_saturate(shifted_im);
  assign coupling_re = round_saturate(34'(sum_re >>> 16));
  assign coupling_im = round_saturate(34'(sum_im >>> 16));
  assign working_re  = 18'(((sum_re >>> 10) + 40'sd1) >>> 1);
  assign working_im  = 18'(((sum_im >>> 10) + 40'sd1) >>> 1);

  // ---------------------------------------------------------------------
  // Factor registers
  // ---------------------------------------------------------------------
  for (genvar r = 0; r < 4; r++) begin : g_q_row
    for (genvar c = 0; c < 4; c++) begin : g_q_column
      logic        entry_clock;
      logic        entry_write;
      logic [23:0] entry;

      assign entry_write = (tag_sum.write == WRITE_Q) && (tag_sum.row == 2'(r)) && (tag_sum.column == 2'(c));

      sd_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset || entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= {scaled_im, scaled_re};
      end

      assign q_word[4*r + c]                    = entry;
      assign factors[IMAGE_Q + 24*(4*r + c) +: 24] = entry;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_diagonal
    logic        rdiag_clock;
    logic        inverse_clock;
    logic        rdiag_write;
    logic        inverse_write;
    logic [11:0] rdiag_entry;
    logic [11:0] inverse_entry;
    logic [2:0]  shift_entry;

    assign rdiag_write   = (tag_sum.write == WRITE_RDIAG) && (tag_sum.column == 2'(k));
    assign inverse_write = inverse_load && (issue_column == 2'(k));

    sd_clock_gate u_rdiag_gate (
      .clk         (clk),
      .enable      (reset || rdiag_write),
      .test_enable (scan_en),
      .gated_clk   (rdiag_clock)
    );

    sd_clock_gate u_inverse_gate (
      .clk         (clk),
      .enable      (reset || inverse_write),
      .test_enable (scan_en),
      .gated_clk   (inverse_clock)
    );

    always_ff @(posedge rdiag_clock) begin
      rdiag_entry <= scaled_re;
    end

    always_ff @(posedge inverse_clock) begin
      inverse_entry <= inverse;
      shift_entry   <= inverse_shift;
    end

    assign factors[IMAGE_RDIAG + 12*k +: 12] = rdiag_entry;
    assign factors[IMAGE_INV + 12*k +: 12]   = inverse_entry;
    assign shifts[3*k +: 3]                  = shift_entry;
  end

  // Off-diagonal order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  for (genvar i = 0; i < 6; i++) begin : g_off_diagonal
    localparam int ROW    = (i < 3) ? 0 : (i < 5) ? 1 : 2;
    localparam int COLUMN = (i < 3) ? i + 1 : (i < 5) ? i - 1 : 3;

    logic        entry_clock;
    logic        entry_write;
    logic [23:0] entry;

    assign entry_write = (tag_sum.write == WRITE_ROFF) && (tag_sum.row == 2'(ROW)) && (tag_sum.column == 2'(COLUMN));

    sd_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {coupling_im, coupling_re};
    end

    assign factors[IMAGE_ROFF + 24*i +: 24] = entry;
  end

  // ---------------------------------------------------------------------
  // Projections at working precision
  // ---------------------------------------------------------------------
  for (genvar j = 1; j < 4; j++) begin : g_right
    logic               entry_clock;
    logic               entry_write;
    logic signed [17:0] entry_re;
    logic signed [17:0] entry_im;

    assign entry_write = (tag_sum.write == WRITE_ROFF) && (tag_sum.column == 2'(j));

    sd_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_re <= working_re;
      entry_im <= working_im;
    end

    assign right_re[j] = entry_re;
    assign right_im[j] = entry_im;
  end

endmodule
