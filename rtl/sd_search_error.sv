// ----------------------------------------------------------------------
// sd_search_error.sv    Rounded residual of one candidate
// ----------------------------------------------------------------------

module sd_search_error import sd_pkg::*; #(
  parameter int STEP = 0
) (
  input  logic        [23:1] base,
  input  logic        [11:0] diagonal,
  input  logic        [4:0]  index,
  output logic               sign,
  output logic        [10:0] magnitude,
  output logic               overflow
);

  // The symbol of this unit is 2 (index + STEP) - 31, and base holds
  // t + 2 - 31 r. The residual t - r s + 2 is then base + 2 r (31 - index)
  // - 2 r STEP, so every product row is positive and the rounding constant
  // is already in base. Every other row and the constant are even, so bit 0
  // of base never carries into the bits that are read and is not taken.
  localparam int SHIFT    = STEP < 0 ? -STEP : STEP;
  localparam bit NEGATIVE = STEP > 0;
  localparam int ROWS     = STEP == 0 ? 6 : 7;

  // The negative offset row is ~r << SHIFT, and the ones that the full
  // complement would hold above and below it go into the constant.
  localparam logic [23:0] FIELD    = 24'hFFF << SHIFT;
  localparam logic [23:0] CONSTANT = NEGATIVE ? ~FIELD + 24'd1 : 24'd0;

  function automatic logic [ROWS-1:0][23:0] live_bits();
    logic [ROWS-1:0][23:0] live;
    for (int k = 0; k < 5; k++) begin
      live[k] = 24'hFFF << (k + 1);
    end
    live[5] = '1 << 1;
    if (ROWS > 6) begin
      live[ROWS-1] = FIELD;
    end
    return live;
  endfunction

  localparam logic [ROWS-1:0][23:0] LIVE      = live_bits();
  localparam logic [ROWS*24-1:0]    LIVE_FLAT = LIVE;

  logic [ROWS-1:0][23:0]       rows;
  logic [$countones(LIVE)-1:0] row_bits;
  logic [23:2]                 residual;
  logic signed [21:0]          rounded;

  // Product rows
  for (genvar k = 0; k < 5; k++) begin : product
    assign rows[k] = index[k] ? '0 : 24'(diagonal) << (k + 1);
  end

  assign rows[5] = {base, 1'b0};

  // Neighbour offset
  if (STEP != 0) begin : neighbour
    assign rows[6] = NEGATIVE ? 24'(~diagonal) << SHIFT : 24'(diagonal) << SHIFT;
  end

  for (genvar n = 0; n < ROWS * 24; n++) begin : pack
    if (LIVE_FLAT[n]) begin : live
      assign row_bits[$countones(LIVE_FLAT[n:0]) - 1] = rows[n / 24][n % 24];
    end
  end

  sd_search_sum #(
    .ROWS     (ROWS),
    .WIDTH    (24),
    .CONSTANT (CONSTANT),
    .LIVE     (LIVE),
    .LOW      (2)
  ) u_sum (
    .row_bits (row_bits),
    .sum      (residual)
  );

  assign rounded = residual[23:2];

  // The error leaves as sign, one's complement magnitude and an overflow
  // flag. Saturation to [-2048, 2047] then only sets every magnitude bit,
  // which the square stage does, so this stage ends at the adder.
  assign sign      = rounded[21];
  assign magnitude = rounded[10:0] ^ {11{rounded[21]}};
  assign overflow  = rounded[21:11] != {11{rounded[21]}};

endmodule
