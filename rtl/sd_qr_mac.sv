// ----------------------------------------------------------------------
// sd_qr_mac.sv    Pipelined complex multiply-accumulate for the QR
// ----------------------------------------------------------------------

module sd_qr_mac (
  input  logic               clk,
  input  logic signed [17:0] x_re,
  input  logic signed [17:0] x_im,
  input  logic signed [17:0] y_re,
  input  logic signed [17:0] y_im,
  input  logic               accumulate,
  input  logic               conjugate,
  input  logic               update,
  input  logic signed [17:0] base_re,
  input  logic signed [17:0] base_im,
  output logic signed [39:0] sum_re,
  output logic signed [39:0] sum_im
);

  // ---------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------
  logic signed [17:0] operand_x_re;
  logic signed [17:0] operand_x_im;
  logic signed [17:0] operand_y_re;
  logic signed [17:0] operand_y_im;
  logic               operand_accumulate;
  logic               operand_conjugate;
  logic               operand_update;

  always_ff @(posedge clk) begin
    operand_x_re       <= x_re;
    operand_x_im       <= x_im;
    operand_y_re       <= y_re;
    operand_y_im       <= y_im;
    operand_accumulate <= accumulate;
    operand_conjugate  <= conjugate;
    operand_update     <= update;
  end

  // ---------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------
  // Each 18 x 18 product is split on y into a signed upper half of nine
  // bits and an unsigned lower half, so that one stage holds only an
  // 18 x 10 multiply.
  logic signed [8:0]  y_re_high;
  logic signed [8:0]  y_im_high;
  logic signed [9:0]  y_re_low;
  logic signed [9:0]  y_im_low;

  assign y_re_high = operand_y_re[17:9];
  assign y_im_high = operand_y_im[17:9];
  assign y_re_low  = $signed({1'b0, operand_y_re[8:0]});
  assign y_im_low  = $signed({1'b0, operand_y_im[8:0]});

  logic signed [26:0] part_rr_high;
  logic signed [27:0] part_rr_low;
  logic signed [26:0] part_ii_high;
  logic signed [27:0] part_ii_low;
  logic signed [26:0] part_ri_high;
  logic signed [27:0] part_ri_low;
  logic signed [26:0] part_ir_high;
  logic signed [27:0] part_ir_low;
  logic               partial_accumulate;
  logic               partial_conjugate;
  logic               partial_update;

  always_ff @(posedge clk) begin
    part_rr_high       <= operand_x_re * y_re_high;
    part_rr_low        <= operand_x_re * y_re_low;
    part_ii_high       <= operand_x_im * y_im_high;
    part_ii_low        <= operand_x_im * y_im_low;
    part_ri_high       <= operand_x_re * y_im_high;
    part_ri_low        <= operand_x_re * y_im_low;
    part_ir_high       <= operand_x_im * y_re_high;
    part_ir_low        <= operand_x_im * y_re_low;
    partial_accumulate <= operand_accumulate;
    partial_conjugate  <= operand_conjugate;
    partial_update     <= operand_update;
  end

  // ---------------------------------------------------------------------
  // Complex product
  // ---------------------------------------------------------------------
  // The conjugate of y flips the sign of its imaginary terms here, so the
  // operand path carries no negation.
  logic signed [37:0] full_rr;
  logic signed [37:0] full_ii;
  logic signed [37:0] full_ri;
  logic signed [37:0] full_ir;

  assign full_rr = (38'(part_rr_high) <<< 9) + 38'(part_rr_low);
  assign full_ii = (38'(part_ii_high) <<< 9) + 38'(part_ii_low);
  assign full_ri = (38'(part_ri_high) <<< 9) + 38'(part_ri_low);
  assign full_ir = (38'(part_ir_high) <<< 9) + 38'(part_ir_low);

  logic signed [37:0] product_re;
  logic signed [37:0] product_im;
  logic signed [17:0] product_base_re;
  logic signed [17:0] product_base_im;
  logic               product_accumulate;
  logic               product_update;

  always_ff @(posedge clk) begin
    if (partial_conjugate) begin
      product_re <= full_rr + full_ii;
      product_im <= full_ir - full_ri;
    end else begin
      product_re <= full_rr - full_ii;
      product_im <= full_ir + full_ri;
    end
    product_base_re    <= base_re;
    product_base_im    <= base_im;
    product_accumulate <= partial_accumulate;
    product_update     <= partial_update;
  end

  // ---------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------
  // An update subtracts its product from the old entry times 2^11 plus
  // 1023, so that the upper bits of the sum are the entry minus the
  // rounded product with ties toward plus infinity.
  logic signed [39:0] start_re;
  logic signed [39:0] start_im;

  always_comb begin
    if (product_update) begin
      start_re = {{11{product_base_re[17]}}, product_base_re, 11'h3FF};
      start_im = {{11{product_base_im[17]}}, product_base_im, 11'h3FF};
    end else if (product_accumulate) begin
      start_re = sum_re;
      start_im = sum_im;
    end else begin
      start_re = '0;
      start_im = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_update) begin
      sum_re <= start_re - 40'(product_re);
      sum_im <= start_im - 40'(product_im);
    end else begin
      sum_re <= start_re + 40'(product_re);
      sum_im <= start_im + 40'(product_im);
    end
  end

endmodule
