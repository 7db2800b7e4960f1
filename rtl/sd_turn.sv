// ----------------------------------------------------------------------
// sd_turn.sv    Ring turn registers between the tile rows
// ----------------------------------------------------------------------

module sd_turn import sd_pkg::*; (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [FWD_WIDTH-1:0] fwd_in,
  input  logic [RET_WIDTH-1:0] ret_in,
  output logic [FWD_WIDTH-1:0] fwd_out,
  output logic [RET_WIDTH-1:0] ret_out
);

  logic                 fwd_valid;
  logic                 ret_valid;
  logic [FWD_WIDTH-1:0] fwd_beat;
  logic [RET_WIDTH-1:0] ret_beat;

  // ---------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_valid <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      fwd_valid <= fwd_in[FWD_VALID];
      ret_valid <= ret_in[RET_VALID];
    end
  end

  // ---------------------------------------------------------------------
  // Payload and fields
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    fwd_beat <= fwd_in;
    ret_beat <= ret_in;
  end

  always_comb begin
    fwd_out            = fwd_beat;
    fwd_out[FWD_VALID] = fwd_valid;
    ret_out            = ret_beat;
    ret_out[RET_VALID] = ret_valid;
  end

endmodule
