// ----------------------------------------------------------------------
// sd_stream_in.sv    Input stream register, beat decode and drop rules
// ----------------------------------------------------------------------

module sd_stream_in import sd_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  tile_rst_n,
  input  logic                  scan_en,

  input  logic [BEAT_WIDTH-1:0] s_axis_tdata,
  input  logic [1:0]            s_axis_tuser,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  input  logic [8:0]            buffer_count,
  input  logic                  read_blocked,
  input  logic                  staging_full,
  input  logic [8:0]            matrix_length,

  output logic [BEAT_WIDTH-1:0] beat_data,
  output logic                  config_write,
  output logic                  matrix_start,
  output logic                  row_write,
  output logic [1:0]            row_index,
  output logic                  matrix_complete,
  output logic                  vector_write,
  output logic [TAG_WIDTH-1:0]  block_tag
);

  logic                 accept;
  logic                 waiting;
  logic                 beat_valid;
  logic [1:0]           beat_kind;
  logic                 beat_clk;

  logic                 is_vector;
  logic                 is_row_first;
  logic                 is_row_next;
  logic                 is_config;
  logic [1:0]           row_count;
  logic [1:0]           row_count_next;
  logic                 have_matrix;
  logic [8:0]           vector_count;
  logic [8:0]           block_length;

  logic                 incoming_vector;
  logic                 incoming_last_row;
  logic [9:0]           room_after_beat;
  logic [9:0]           room_after_two;
  logic                 staging_clear;
  logic                 ready_next;

  // ---------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------
  assign accept  = s_axis_tvalid & s_axis_tready;
  assign waiting = s_axis_tvalid & ~s_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  sd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_kind <= s_axis_tuser;
    beat_data <= s_axis_tdata;
  end

  // ---------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------
  assign is_vector    = beat_valid & (beat_kind == KIND_VECTOR);
  assign is_row_first = beat_valid & (beat_kind == KIND_ROW_FIRST);
  assign is_row_next  = beat_valid & (beat_kind == KIND_ROW_NEXT);
  assign is_config    = beat_valid & (beat_kind == KIND_CONFIG);

  assign config_write    = is_config;
  assign matrix_start    = is_row_first;
  assign row_write       = is_row_first | (is_row_next & (row_count != 2'd0));
  assign row_index       = is_row_first ? 2'd0 : row_count;
  assign matrix_complete = is_row_next & (row_count == 2'd3);
  assign vector_write    = is_vector & have_matrix & (vector_count < block_length);

  // A vector or configuration beat discards an incomplete matrix, and a
  // following row outside a matrix leaves the count at zero.
  always_comb begin
    row_count_next = row_count;
    if (is_row_first) begin
      row_count_next = 2'd1;
    end else if (is_row_next && row_count != 2'd0) begin
      row_count_next = row_count + 2'd1;
    end else if (is_vector || is_config) begin
      row_count_next = 2'd0;
    end
  end

  // ---------------------------------------------------------------------
  // Matrix and block state
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      row_count    <= 2'd0;
      have_matrix  <= 1'b0;
      block_tag    <= '0;
      vector_count <= '0;
      block_length <= 9'd256;
    end else begin
      row_count <= row_count_next;
      if (matrix_complete) begin
        have_matrix  <= 1'b1;
        block_tag    <= block_tag + 1'b1;
        vector_count <= '0;
        block_length <= matrix_length;
      end else if (vector_write) begin
        vector_count <= vector_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------
  // The ready register looks one beat ahead. A beat that waits with ready
  // low is stable, so its own kind decides. After an accepted beat the
  // next kind is unknown, so room is kept for a vector and the staged
  // area must be free for a first row. A buffer read that lost the port
  // to a vector write takes ready low for one cycle.
  assign incoming_vector   = accept & (s_axis_tuser == KIND_VECTOR);
  assign incoming_last_row = accept & (s_axis_tuser == KIND_ROW_NEXT) & (row_count_next == 2'd3);

  assign room_after_beat = {1'b0, buffer_count} + {9'd0, vector_write};
  assign room_after_two  = room_after_beat + {9'd0, incoming_vector};
  assign staging_clear   = ~staging_full & ~matrix_complete;

  always_comb begin
    if (read_blocked) begin
      ready_next = 1'b0;
    end else if (waiting) begin
      case (s_axis_tuser)
        KIND_VECTOR:    ready_next = room_after_beat < 10'd256;
        KIND_ROW_FIRST: ready_next = staging_clear;
        default:        ready_next = 1'b1;
      endcase
    end else begin
      ready_next = (room_after_two < 10'd256) & staging_clear & ~incoming_last_row;
    end
  end

  // The ready register clears from the distribution stage, one edge ahead
  // of the local reset, so that no beat is taken at the edge where the
  // logic behind it enters reset.
  always_ff @(posedge clk) begin
    if (reset || !tile_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

endmodule
