// ----------------------------------------------------------------------
// sd_fwd_stage.sv    Forward ring stage of a tile
// ----------------------------------------------------------------------

module sd_fwd_stage import sd_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [FWD_WIDTH-1:0]  fwd_in,
  output logic [FWD_WIDTH-1:0]  fwd_out,

  output logic                  vector_take,
  output logic [BEAT_WIDTH-1:0] vector_y,
  output logic                  vector_bank,
  output logic [SEQ_WIDTH-1:0]  vector_seq,

  output logic                  factor_write,
  output logic                  factor_bank,
  output logic [2:0]            factor_index,
  output logic [BEAT_WIDTH-1:0] factor_data
);

  logic [FWD_WIDTH-1:0] in_q;
  logic [FWD_WIDTH-1:0] out_d;
  logic [FWD_WIDTH-1:0] out_q;
  logic                 beat_valid;
  logic                 beat_factor;
  logic [3:0]           hop;
  logic                 hop_zero;

  // ---------------------------------------------------------------------
  // Input pin register
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      in_q[FWD_VALID] <= 1'b0;
    end else begin
      in_q[FWD_VALID] <= fwd_in[FWD_VALID];
    end
  end

  always_ff @(posedge clk) begin
    in_q[FWD_VALID-1:0]         <= fwd_in[FWD_VALID-1:0];
    in_q[FWD_WIDTH-1:FWD_KIND]  <= fwd_in[FWD_WIDTH-1:FWD_KIND];
  end

  // ---------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------
  assign beat_valid  = in_q[FWD_VALID];
  assign beat_factor = in_q[FWD_KIND];
  assign hop         = in_q[FWD_HOP +: 4];
  assign hop_zero    = (hop == 4'd0);

  assign vector_take = beat_valid & ~beat_factor & hop_zero;
  assign vector_y    = in_q[BEAT_WIDTH-1:0];
  assign vector_bank = in_q[FWD_BANK];
  assign vector_seq  = in_q[FWD_SEQ +: SEQ_WIDTH];

  assign factor_write = beat_valid & beat_factor;
  assign factor_bank  = in_q[FWD_BANK];
  assign factor_index = in_q[FWD_SEQ +: 3];
  assign factor_data  = in_q[BEAT_WIDTH-1:0];

  // ---------------------------------------------------------------------
  // Forwarded beat
  // ---------------------------------------------------------------------
  // A taken vector leaves its payload behind with valid low, because only
  // the valid bit of an idle beat has a meaning downstream.
  always_comb begin
    out_d = in_q;
    if (vector_take) begin
      out_d[FWD_VALID] = 1'b0;
    end
    if (beat_valid && !beat_factor && !hop_zero) begin
      out_d[FWD_HOP +: 4] = hop - 4'd1;
    end
  end

  // ---------------------------------------------------------------------
  // Output pin register
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      out_q[FWD_VALID] <= 1'b0;
    end else begin
      out_q[FWD_VALID] <= out_d[FWD_VALID];
    end
  end

  always_ff @(posedge clk) begin
    out_q[FWD_VALID-1:0]        <= out_d[FWD_VALID-1:0];
    out_q[FWD_WIDTH-1:FWD_KIND] <= out_d[FWD_WIDTH-1:FWD_KIND];
  end

  assign fwd_out = out_q;

endmodule
