// ----------------------------------------------------------------------
// sd_search_error.sv    Rounded residual of one candidate
// ----------------------------------------------------------------------

module sd_search_error import sd_pkg::*; (
  input  logic signed [TARGET_WIDTH-1:0] target,
  input  logic        [11:0]             diagonal,
  input  logic        [4:0]              index,
  output logic signed [11:0]             error
);

  logic signed [SYMBOL_WIDTH-1:0] symbol;
  logic signed [12:0]             diagonal_signed;
  logic signed [23:0]             target_wide;
  logic signed [23:0]             residual;
  logic signed [21:0]             rounded;

  // Symbol 2u - 31
  assign symbol          = {~index[4], index[3:0], 1'b1};
  assign diagonal_signed = {1'b0, diagonal};

  assign target_wide = {{2{target[TARGET_WIDTH-1]}}, target};
  assign residual    = target_wide - diagonal_signed * symbol + 24'sd2;
  assign rounded     = residual[23:2];

  // Saturate to 12 bits
  always_comb begin
    if (rounded > 22'sd2047) begin
      error = 12'sd2047;
    end else if (rounded < -22'sd2048) begin
      error = -12'sd2048;
    end else begin
      error = rounded[11:0];
    end
  end

endmodule
