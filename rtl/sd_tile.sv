// ----------------------------------------------------------------------
// sd_tile.sv    Detector tile on the forward and return rings
// ----------------------------------------------------------------------

module sd_tile import sd_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [FWD_WIDTH-1:0] fwd_in,
  output logic [FWD_WIDTH-1:0] fwd_out,
  input  logic [RET_WIDTH-1:0] ret_in,
  output logic [RET_WIDTH-1:0] ret_out,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // Scan chains are stitched by the flow after synthesis.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------
  // Local reset stage
  // ---------------------------------------------------------------------
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // ---------------------------------------------------------------------
  // Forward ring and factor banks
  // ---------------------------------------------------------------------
  logic                    vector_take;
  logic [BEAT_WIDTH-1:0]   vector_y;
  logic                    vector_bank;
  logic [SEQ_WIDTH-1:0]    vector_seq;
  logic                    factor_write;
  logic                    factor_bank;
  logic [2:0]              factor_index;
  logic [BEAT_WIDTH-1:0]   factor_data;
  logic [IMAGE_STORED-1:0] bank0_image;
  logic [IMAGE_STORED-1:0] bank1_image;

  sd_fwd_stage u_fwd (
    .clk          (clk),
    .reset        (reset),
    .fwd_in       (fwd_in),
    .fwd_out      (fwd_out),
    .vector_take  (vector_take),
    .vector_y     (vector_y),
    .vector_bank  (vector_bank),
    .vector_seq   (vector_seq),
    .factor_write (factor_write),
    .factor_bank  (factor_bank),
    .factor_index (factor_index),
    .factor_data  (factor_data)
  );

  sd_factor_bank u_banks (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write       (factor_write),
    .bank        (factor_bank),
    .index       (factor_index),
    .data        (factor_data),
    .bank0_image (bank0_image),
    .bank1_image (bank1_image)
  );

  // ---------------------------------------------------------------------
  // Slot queue and rotation
  // ---------------------------------------------------------------------
  logic                  pending;
  logic                  pending_entry;
  logic                  claim;
  logic                  read_entry;
  logic [BEAT_WIDTH-1:0] read_y;
  logic                  read_bank;
  logic                  z_write;
  logic                  z_entry;
  logic [1:0]            z_index;
  logic [2*Z_WIDTH-1:0]  z_data;
  logic                  z_done;
  logic                  vec_valid;
  logic                  vec_ready;
  logic [8*Z_WIDTH-1:0]  vec_z;
  logic                  vec_bank;
  logic [SEQ_WIDTH-1:0]  vec_seq;

  sd_slot_queue u_slots (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push          (vector_take),
    .push_y        (vector_y),
    .push_bank     (vector_bank),
    .push_seq      (vector_seq),
    .pending       (pending),
    .pending_entry (pending_entry),
    .claim         (claim),
    .read_entry    (read_entry),
    .read_y        (read_y),
    .read_bank     (read_bank),
    .z_write       (z_write),
    .z_entry       (z_entry),
    .z_index       (z_index),
    .z_data        (z_data),
    .z_done        (z_done),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_z         (vec_z),
    .vec_bank      (vec_bank),
    .vec_seq       (vec_seq)
  );

  sd_rotation u_rotation (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .pending       (pending),
    .pending_entry (pending_entry),
    .claim         (claim),
    .read_entry    (read_entry),
    .read_y        (read_y),
    .read_bank     (read_bank),
    .bank0_q       (bank0_image[IMAGE_RDIAG-1:0]),
    .bank1_q       (bank1_image[IMAGE_RDIAG-1:0]),
    .z_write       (z_write),
    .z_entry       (z_entry),
    .z_index       (z_index),
    .z_data        (z_data),
    .z_done        (z_done)
  );

  // ---------------------------------------------------------------------
  // Search
  // ---------------------------------------------------------------------
  logic                      res_valid;
  logic                      res_ready;
  logic [DECISION_WIDTH-1:0] res_decisions;
  logic                      res_cap_hit;
  logic                      res_bank;
  logic [SEQ_WIDTH-1:0]      res_seq;

  sd_search u_search (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .bank0_image   (bank0_image),
    .bank1_image   (bank1_image),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_z         (vec_z),
    .vec_bank      (vec_bank),
    .vec_seq       (vec_seq),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_decisions (res_decisions),
    .res_cap_hit   (res_cap_hit),
    .res_bank      (res_bank),
    .res_seq       (res_seq)
  );

  // ---------------------------------------------------------------------
  // Return ring
  // ---------------------------------------------------------------------
  sd_ret_stage u_ret (
    .clk              (clk),
    .reset            (reset),
    .ret_in           (ret_in),
    .ret_out          (ret_out),
    .result_valid     (res_valid),
    .result_ready     (res_ready),
    .result_decisions (res_decisions),
    .result_cap_hit   (res_cap_hit),
    .result_bank      (res_bank),
    .result_seq       (res_seq)
  );

endmodule
