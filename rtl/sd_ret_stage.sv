// ----------------------------------------------------------------------
// sd_ret_stage.sv    Return ring stage of a tile
// ----------------------------------------------------------------------

module sd_ret_stage import sd_pkg::*; (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [RET_WIDTH-1:0]      ret_in,
  output logic [RET_WIDTH-1:0]      ret_out,

  input  logic                      result_valid,
  output logic                      result_ready,
  input  logic [DECISION_WIDTH-1:0] result_decisions,
  input  logic                      result_cap_hit,
  input  logic                      result_bank,
  input  logic [SEQ_WIDTH-1:0]      result_seq
);

  logic [RET_WIDTH-1:0] in_q;
  logic [RET_WIDTH-1:0] out_d;
  logic [RET_WIDTH-1:0] out_q;
  logic                 slot_busy;

  // ---------------------------------------------------------------------
  // Input pin register
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      in_q[RET_VALID] <= 1'b0;
    end else begin
      in_q[RET_VALID] <= ret_in[RET_VALID];
    end
  end

  always_ff @(posedge clk) begin
    in_q[RET_VALID-1:0]           <= ret_in[RET_VALID-1:0];
    in_q[RET_WIDTH-1:RET_VALID+1] <= ret_in[RET_WIDTH-1:RET_VALID+1];
  end

  // ---------------------------------------------------------------------
  // Insert or forward
  // ---------------------------------------------------------------------
  assign slot_busy    = in_q[RET_VALID];
  assign result_ready = ~slot_busy;

  always_comb begin
    out_d = in_q;
    if (slot_busy) begin
      out_d[RET_PASS +: 4] = in_q[RET_PASS +: 4] + 4'd1;
    end else if (result_valid) begin
      out_d[DECISION_WIDTH-1:0]   = result_decisions;
      out_d[RET_VALID]            = 1'b1;
      out_d[RET_CAP]              = result_cap_hit;
      out_d[RET_BANK]             = result_bank;
      out_d[RET_SEQ +: SEQ_WIDTH] = result_seq;
      out_d[RET_PASS +: 4]        = 4'd0;
    end
  end

  // ---------------------------------------------------------------------
  // Output pin register
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      out_q[RET_VALID] <= 1'b0;
    end else begin
      out_q[RET_VALID] <= out_d[RET_VALID];
    end
  end

  always_ff @(posedge clk) begin
    out_q[RET_VALID-1:0]           <= out_d[RET_VALID-1:0];
    out_q[RET_WIDTH-1:RET_VALID+1] <= out_d[RET_WIDTH-1:RET_VALID+1];
  end

  assign ret_out = out_q;

endmodule
