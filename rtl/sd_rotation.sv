// ----------------------------------------------------------------------
// sd_rotation.sv    Received vector rotation by Q^H
// ----------------------------------------------------------------------

module sd_rotation import sd_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  pending,
  input  logic                  pending_entry,
  output logic                  claim,
  output logic                  read_entry,
  input  logic [BEAT_WIDTH-1:0] read_y,
  input  logic                  read_bank,

  input  logic [IMAGE_RDIAG-1:0] bank0_q,
  input  logic [IMAGE_RDIAG-1:0] bank1_q,

  output logic                  z_write,
  output logic                  z_entry,
  output logic [1:0]            z_index,
  output logic [2*Z_WIDTH-1:0]  z_data,
  output logic                  z_done
);

  localparam int PRODUCT_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int ACC_WIDTH     = PRODUCT_WIDTH + 3;
  localparam int Z_SHIFT       = 6;

  // The accumulator starts each symbol at half an output LSB, so the final
  // shift rounds to nearest with ties toward +infinity.
  localparam logic signed [ACC_WIDTH-1:0] ROUND_BIAS = ACC_WIDTH'(1 << (Z_SHIFT - 1));

  // Only a real part whose eight operands are all -2048 rounds to 2^19 and
  // needs the clamp. No sum reaches the negative bound, and the imaginary
  // part stays within 20 bits, so it is not clamped.
  function automatic logic [Z_WIDTH-1:0] saturate(input logic signed [ACC_WIDTH-1:0] value);
    if (!value[ACC_WIDTH-1] && value[ACC_WIDTH-2]) begin
      saturate = {1'b0, {(Z_WIDTH-1){1'b1}}};
    end else begin
      saturate = value[Z_SHIFT +: Z_WIDTH];
    end
  endfunction

  // ---------------------------------------------------------------------
  // Product sequencer
  // ---------------------------------------------------------------------
  // The first product of a vector is issued in the cycle that claims it, so
  // busy covers only the remaining fifteen.
  logic       busy;
  logic [3:0] step;
  logic       entry;
  logic       issue;
  logic [3:0] issue_step;
  logic [1:0] row;
  logic [1:0] symbol;

  assign claim      = pending & ~busy;
  assign issue      = claim | busy;
  assign issue_step = busy ? step : 4'd0;
  assign read_entry = busy ? entry : pending_entry;
  assign row        = issue_step[1:0];
  assign symbol     = issue_step[3:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      step  <= 4'd0;
      entry <= 1'b0;
    end else if (claim) begin
      busy  <= 1'b1;
      step  <= 4'd1;
      entry <= pending_entry;
    end else if (busy) begin
      busy  <= (step != 4'd15);
      step  <= step + 4'd1;
    end
  end

  // ---------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------
  logic [IMAGE_RDIAG-1:0]        q_image;
  logic [PRODUCT_WIDTH-1:0]      q_element;
  logic [PRODUCT_WIDTH-1:0]      y_element;

  assign q_image   = read_bank ? bank1_q : bank0_q;
  assign q_element = q_image[PRODUCT_WIDTH * {row, symbol} +: PRODUCT_WIDTH];
  assign y_element = read_y[PRODUCT_WIDTH * row +: PRODUCT_WIDTH];

  logic                           operand_enable;
  logic                           operand_clk;
  logic                           operand_valid;
  logic signed [SAMPLE_WIDTH-1:0] q_re;
  logic signed [SAMPLE_WIDTH-1:0] q_im;
  logic signed [SAMPLE_WIDTH-1:0] y_re;
  logic signed [SAMPLE_WIDTH-1:0] y_im;
  logic                           operand_last;
  logic [1:0]                     operand_symbol;
  logic                           operand_entry;

  assign operand_enable = reset | issue;

  sd_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    q_re           <= q_element[SAMPLE_WIDTH-1:0];
    q_im           <= q_element[PRODUCT_WIDTH-1:SAMPLE_WIDTH];
    y_re           <= y_element[SAMPLE_WIDTH-1:0];
    y_im           <= y_element[PRODUCT_WIDTH-1:SAMPLE_WIDTH];
    operand_last   <= (row == 2'd3);
    operand_symbol <= symbol;
    operand_entry  <= read_entry;
  end

  // ---------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------
  logic                            product_enable;
  logic                            product_clk;
  logic                            product_valid;
  logic signed [PRODUCT_WIDTH-1:0] product_rr;
  logic signed [PRODUCT_WIDTH-1:0] product_ii;
  logic signed [PRODUCT_WIDTH-1:0] product_ri;
  logic signed [PRODUCT_WIDTH-1:0] product_ir;
  logic                            product_last;
  logic [1:0]                      product_symbol;
  logic                            product_entry;

  assign product_enable = reset | operand_valid;

  sd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_rr     <= q_re * y_re;
    product_ii     <= q_im * y_im;
    product_ri     <= q_re * y_im;
    product_ir     <= q_im * y_re;
    product_last   <= operand_last;
    product_symbol <= operand_symbol;
    product_entry  <= operand_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
    end
  end

  // ---------------------------------------------------------------------
  // Accumulate, round and saturate
  // ---------------------------------------------------------------------
  // The accumulator is loaded with the bias after the last product of each
  // symbol, and during reset, so that no select sits ahead of the adder.
  logic                        acc_enable;
  logic                        acc_clk;
  logic signed [ACC_WIDTH-1:0] acc_re;
  logic signed [ACC_WIDTH-1:0] acc_im;
  logic signed [ACC_WIDTH-1:0] sum_re;
  logic signed [ACC_WIDTH-1:0] sum_im;
  logic                        acc_restart;

  assign sum_re      = acc_re + ACC_WIDTH'(product_rr) + ACC_WIDTH'(product_ii);
  assign sum_im      = acc_im + ACC_WIDTH'(product_ri) - ACC_WIDTH'(product_ir);
  assign acc_restart = reset | product_last;
  assign acc_enable  = reset | product_valid;

  sd_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re <= acc_restart ? ROUND_BIAS : sum_re;
    acc_im <= acc_restart ? ROUND_BIAS : sum_im;
  end

  assign z_write = product_valid & product_last;
  assign z_entry = product_entry;
  assign z_index = product_symbol;
  assign z_data  = {sum_im[Z_SHIFT +: Z_WIDTH], saturate(sum_re)};
  assign z_done  = z_write & (product_symbol == 2'd3);

endmodule
