// ----------------------------------------------------------------------
// sd_top.sv    Sphere detector top level
// ----------------------------------------------------------------------

module sd_top import sd_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [BEAT_WIDTH-1:0] s_axis_tdata,
  input  logic [1:0]            s_axis_tuser,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  output logic [OUT_WIDTH-1:0]  m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic                    tile_rst_n;
  logic                    reset;

  logic [BEAT_WIDTH-1:0]   beat_data;
  logic                    config_write;
  logic                    matrix_start;
  logic                    row_write;
  logic [1:0]              row_index;
  logic                    matrix_complete;
  logic                    vector_write;
  logic [TAG_WIDTH-1:0]    block_tag;
  logic [PD_WIDTH-1:0]     matrix_radius;
  logic [6:0]              matrix_cap;
  logic [8:0]              matrix_length;

  logic [8:0]              buffer_count;
  logic                    read_blocked;
  logic [9:0]              write_count;
  logic                    read_request;
  logic                    read_valid;
  logic [BEAT_WIDTH-1:0]   read_vector;
  logic [TAG_WIDTH-1:0]    read_tag;

  logic                    staging_full;
  logic                    qr_load_valid;
  logic [1:0]              qr_load_row;
  logic [BEAT_WIDTH-1:0]   qr_load_data;
  logic                    qr_start;
  logic                    qr_busy;
  logic                    qr_done;
  logic [FACTOR_WIDTH-1:0] qr_factors;
  logic [11:0]             qr_shifts;

  logic                    broadcast_allowed;
  logic                    broadcast_bank;
  logic                    beat_valid;
  logic                    beat_last;
  logic                    beat_bank;
  logic [2:0]              beat_index;
  logic [BEAT_WIDTH-1:0]   beat_payload;
  logic                    map_write;
  logic                    map_bank;
  logic [TAG_WIDTH-1:0]    map_tag;

  logic                    result_valid;
  logic [2:0]              result_tile;
  logic                    result_bank;
  logic [8:0]              output_count;

  logic [FWD_WIDTH-1:0]    dispatch_fwd;
  logic [FWD_WIDTH-1:0]    ring_fwd [TILES];
  logic [RET_WIDTH-1:0]    ring_ret [TILES];
  logic [FWD_WIDTH-1:0]    turn_fwd;
  logic [RET_WIDTH-1:0]    turn_ret;
  logic [7:0]              scan_chain [TILES];

  // ---------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------
  sd_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_rst_n (tile_rst_n),
    .reset      (reset)
  );

  // ---------------------------------------------------------------------
  // Input stream and configuration
  // ---------------------------------------------------------------------
  sd_stream_in u_stream_in (
    .clk             (clk),
    .reset           (reset),
    .tile_rst_n      (tile_rst_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .buffer_count    (buffer_count),
    .read_blocked    (read_blocked),
    .staging_full    (staging_full),
    .matrix_length   (matrix_length),
    .beat_data       (beat_data),
    .config_write    (config_write),
    .matrix_start    (matrix_start),
    .row_write       (row_write),
    .row_index       (row_index),
    .matrix_complete (matrix_complete),
    .vector_write    (vector_write),
    .block_tag       (block_tag)
  );

  sd_config u_config (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .config_write  (config_write),
    .config_data   (beat_data),
    .matrix_start  (matrix_start),
    .matrix_radius (matrix_radius),
    .matrix_cap    (matrix_cap),
    .matrix_length (matrix_length)
  );

  // ---------------------------------------------------------------------
  // Input vector buffer
  // ---------------------------------------------------------------------
  sd_vector_buffer u_vector_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_valid  (vector_write),
    .write_vector (beat_data),
    .write_tag    (block_tag),
    .read_request (read_request),
    .read_valid   (read_valid),
    .read_vector  (read_vector),
    .read_tag     (read_tag),
    .read_blocked (read_blocked),
    .count        (buffer_count),
    .write_count  (write_count)
  );

  // ---------------------------------------------------------------------
  // Factor store and QR unit
  // ---------------------------------------------------------------------
  sd_factor_store u_factor_store (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .row_write         (row_write),
    .row_index         (row_index),
    .row_data          (beat_data),
    .matrix_complete   (matrix_complete),
    .staging_full      (staging_full),
    .matrix_radius     (matrix_radius),
    .matrix_cap        (matrix_cap),
    .qr_load_valid     (qr_load_valid),
    .qr_load_row       (qr_load_row),
    .qr_load_data      (qr_load_data),
    .qr_start          (qr_start),
    .qr_busy           (qr_busy),
    .qr_done           (qr_done),
    .qr_factors        (qr_factors),
    .qr_shifts         (qr_shifts),
    .broadcast_allowed (broadcast_allowed),
    .broadcast_bank    (broadcast_bank),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_bank         (beat_bank),
    .beat_index        (beat_index),
    .beat_data         (beat_payload)
  );

  sd_qr u_qr (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .load_valid (qr_load_valid),
    .load_row   (qr_load_row),
    .load_data  (qr_load_data),
    .start      (qr_start),
    .busy       (qr_busy),
    .done       (qr_done),
    .factors    (qr_factors),
    .shifts     (qr_shifts)
  );

  // ---------------------------------------------------------------------
  // Dispatcher and collector
  // ---------------------------------------------------------------------
  sd_dispatcher u_dispatcher (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .read_request      (read_request),
    .read_valid        (read_valid),
    .read_vector       (read_vector),
    .read_tag          (read_tag),
    .matrix_complete   (matrix_complete),
    .block_tag         (block_tag),
    .write_count       (write_count),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_bank         (beat_bank),
    .beat_index        (beat_index),
    .beat_data         (beat_payload),
    .broadcast_allowed (broadcast_allowed),
    .broadcast_bank    (broadcast_bank),
    .map_write         (map_write),
    .map_bank          (map_bank),
    .map_tag           (map_tag),
    .result_valid      (result_valid),
    .result_tile       (result_tile),
    .result_bank       (result_bank),
    .output_count      (output_count),
    .fwd_out           (dispatch_fwd)
  );

  sd_collector u_collector (
    .clk           (clk),
    .reset         (reset),
    .tile_rst_n    (tile_rst_n),
    .scan_en       (scan_en),
    .ret_in        (ring_ret[TILES-1]),
    .map_write     (map_write),
    .map_bank      (map_bank),
    .map_tag       (map_tag),
    .result_valid  (result_valid),
    .result_tile   (result_tile),
    .result_bank   (result_bank),
    .output_count  (output_count),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ---------------------------------------------------------------------
  // Tile ring
  // ---------------------------------------------------------------------
  // North row, west to east
  sd_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .fwd_in    (dispatch_fwd),
    .fwd_out   (ring_fwd[0]),
    .ret_in    (RET_WIDTH'(0)),
    .ret_out   (ring_ret[0]),
    .scan_in   (scan_in),
    .scan_out  (scan_chain[0])
  );

  sd_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .fwd_in    (ring_fwd[0]),
    .fwd_out   (ring_fwd[1]),
    .ret_in    (ring_ret[0]),
    .ret_out   (ring_ret[1]),
    .scan_in   (scan_chain[0]),
    .scan_out  (scan_chain[1])
  );

  sd_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .fwd_in    (ring_fwd[1]),
    .fwd_out   (ring_fwd[2]),
    .ret_in    (ring_ret[1]),
    .ret_out   (ring_ret[2]),
    .scan_in   (scan_chain[1]),
    .scan_out  (scan_chain[2])
  );

  sd_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .fwd_in    (ring_fwd[2]),
    .fwd_out   (ring_fwd[3]),
    .ret_in    (ring_ret[2]),
    .ret_out   (ring_ret[3]),
    .scan_in   (scan_chain[2]),
    .scan_out  (scan_chain[3])
  );

  // row turn at the east end
  sd_turn u_turn (
    .clk     (clk),
    .reset   (reset),
    .fwd_in  (ring_fwd[3]),
    .ret_in  (ring_ret[3]),
    .fwd_out (turn_fwd),
    .ret_out (turn_ret)
  );

  // South row, east to west
  sd_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .fwd_in    (turn_fwd),
    .fwd_out   (ring_fwd[4]),
    .ret_in    (turn_ret),
    .ret_out   (ring_ret[4]),
    .scan_in   (scan_chain[3]),
    .scan_out  (scan_chain[4])
  );

  sd_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .fwd_in    (ring_fwd[4]),
    .fwd_out   (ring_fwd[5]),
    .ret_in    (ring_ret[4]),
    .ret_out   (ring_ret[5]),
    .scan_in   (scan_chain[4]),
    .scan_out  (scan_chain[5])
  );

  sd_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .fwd_in    (ring_fwd[5]),
    .fwd_out   (ring_fwd[6]),
    .ret_in    (ring_ret[5]),
    .ret_out   (ring_ret[6]),
    .scan_in   (scan_chain[5]),
    .scan_out  (scan_chain[6])
  );

  sd_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .fwd_in    (ring_fwd[6]),
    .fwd_out   (ring_fwd[7]),
    .ret_in    (ring_ret[6]),
    .ret_out   (ring_ret[7]),
    .scan_in   (scan_chain[6]),
    .scan_out  (scan_chain[7])
  );

  // The strip's own chains are stitched in front of u_tile0 by the flow.
  // scan_out is held low outside shift, so that the chains' last flops
  // never reach the pins in functional mode.
  assign scan_out = scan_chain[TILES-1] & {8{scan_en}};

endmodule
