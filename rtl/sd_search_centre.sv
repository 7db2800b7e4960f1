// ----------------------------------------------------------------------
// sd_search_centre.sv    First zig-zag symbol of one level
// ----------------------------------------------------------------------

module sd_search_centre import sd_pkg::*; (
  input  logic signed [TARGET_WIDTH-1:0] target,
  input  logic        [11:0]             inverse,
  output logic        [4:0]              centre,
  output logic                           prefer_up
);

  // The centre rounding (2^15), the ceiling to the odd grid (7 * 2^16) and
  // the offset from symbol to index (15 * 2^19) are added as one constant,
  // so the product needs a single carry-propagate adder. Bit 18 of the sum
  // is then set exactly when the centre lies above the first symbol.
  localparam logic [35:0] OFFSET = 36'd8355840;

  // Bit 0 of the product is alone in its column and below the bits that
  // are read, so it never carries and is left out.
  function automatic logic [11:0][35:0] live_bits();
    logic [11:0][35:0] live;
    for (int k = 0; k < 12; k++) begin
      live[k] = '1 << k;
    end
    live[0][0] = 1'b0;
    return live;
  endfunction

  localparam logic [11:0][35:0] LIVE      = live_bits();
  localparam logic [431:0]      LIVE_FLAT = LIVE;

  logic [11:0][35:0]           rows;
  logic [$countones(LIVE)-1:0] row_bits;
  logic [35:18]                scaled;
  logic [16:0]                 index_raw;

  // Product rows
  for (genvar k = 0; k < 12; k++) begin : product
    assign rows[k] = inverse[k] ? 36'(signed'(target)) << k : '0;
  end

  for (genvar n = 0; n < 432; n++) begin : pack
    if (LIVE_FLAT[n]) begin : live
      assign row_bits[$countones(LIVE_FLAT[n:0]) - 1] = rows[n / 36][n % 36];
    end
  end

  sd_search_sum #(
    .ROWS     (12),
    .WIDTH    (36),
    .CONSTANT (OFFSET),
    .LIVE     (LIVE),
    .LOW      (18)
  ) u_sum (
    .row_bits (row_bits),
    .sum      (scaled)
  );

  assign index_raw = scaled[35:19];
  assign prefer_up = scaled[18];

  // Clamp to the 32-PAM range
  always_comb begin
    if (index_raw[16]) begin
      centre = 5'd0;
    end else if (|index_raw[15:5]) begin
      centre = 5'd31;
    end else begin
      centre = index_raw[4:0];
    end
  end

endmodule
