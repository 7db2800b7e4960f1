// ----------------------------------------------------------------------
// sd_dispatcher.sv    Factor broadcast, credits and vector dispatch
// ----------------------------------------------------------------------

module sd_dispatcher import sd_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  output logic                  read_request,
  input  logic                  read_valid,
  input  logic [BEAT_WIDTH-1:0] read_vector,
  input  logic [TAG_WIDTH-1:0]  read_tag,

  input  logic                  matrix_complete,
  input  logic [TAG_WIDTH-1:0]  block_tag,
  input  logic [9:0]            write_count,

  input  logic                  beat_valid,
  input  logic                  beat_last,
  input  logic                  beat_bank,
  input  logic [2:0]            beat_index,
  input  logic [BEAT_WIDTH-1:0] beat_data,
  output logic                  broadcast_allowed,
  output logic                  broadcast_bank,
  output logic                  map_write,
  output logic                  map_bank,
  output logic [TAG_WIDTH-1:0]  map_tag,

  input  logic                  result_valid,
  input  logic [2:0]            result_tile,
  input  logic                  result_bank,
  input  logic [8:0]            output_count,

  output logic [FWD_WIDTH-1:0]  fwd_out
);

  localparam logic [1:0] CREDITS_FULL = 2'(CREDITS_PER_TILE);

  logic                  head_valid;
  logic [BEAT_WIDTH-1:0] head_vector;
  logic [TAG_WIDTH-1:0]  head_tag;
  logic [TAG_WIDTH-1:0]  head_age;
  logic                  head_ready;
  logic                  head_clk;

  logic [1:0]            credit [TILES];
  logic                  any_full;
  logic                  any_free;
  logic [2:0]            first_full;
  logic [2:0]            first_free;
  logic [2:0]            chosen;

  logic [9:0]            sent_count;
  logic [8:0]            unsent;
  logic                  window_open;
  logic                  send_vector;
  logic [4:0]            outstanding [2];

  logic [TAG_WIDTH-1:0]  next_broadcast;
  logic [TAG_WIDTH-1:0]  oldest;
  logic [TAG_WIDTH-1:0]  bank_span;
  logic [9:0]            end_count [8];
  logic [9:0]            end_distance;
  logic                  retire;

  logic                  fwd_valid;
  logic [FWD_WIDTH-1:0]  fwd_beat;
  logic [FWD_WIDTH-1:0]  fwd_next;
  logic                  fwd_clk;

  // ---------------------------------------------------------------------
  // Head vector
  // ---------------------------------------------------------------------
  assign read_request = ~head_valid & ~read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (read_valid) begin
      head_valid <= 1'b1;
    end else if (send_vector) begin
      head_valid <= 1'b0;
    end
  end

  sd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_vector <= read_vector;
    head_tag    <= read_tag;
  end

  // A buffered block is at most two behind the next broadcast one, so a
  // distance of one or two means that its factors have been sent.
  assign head_age   = next_broadcast - head_tag;
  assign head_ready = head_valid & ((head_age == 7'd1) | (head_age == 7'd2));

  // ---------------------------------------------------------------------
  // Tile choice
  // ---------------------------------------------------------------------
  always_comb begin
    any_full   = 1'b0;
    any_free   = 1'b0;
    first_full = '0;
    first_free = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (credit[t] == CREDITS_FULL) begin
        any_full   = 1'b1;
        first_full = 3'(t);
      end
      if (credit[t] != 2'd0) begin
        any_free   = 1'b1;
        first_free = 3'(t);
      end
    end
  end

  assign chosen = any_full ? first_full : first_free;

  // ---------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------
  // Sequence numbers stop while 256 decisions are unsent, so a result can
  // never land on a reorder entry that is still waiting for the output.
  assign unsent      = sent_count[8:0] - output_count;
  assign window_open = ~unsent[8];
  assign send_vector = head_ready & window_open & any_free & ~beat_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_count <= '0;
    end else if (send_vector) begin
      sent_count <= sent_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < TILES; t++) begin
        credit[t] <= CREDITS_FULL;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        credit[t] <= credit[t]
                     + {1'b0, result_valid & (result_tile == 3'(t))}
                     - {1'b0, send_vector & (chosen == 3'(t))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding[0] <= '0;
      outstanding[1] <= '0;
    end else begin
      outstanding[0] <= outstanding[0]
                        + {4'd0, send_vector & ~head_tag[0]}
                        - {4'd0, result_valid & ~result_bank};
      outstanding[1] <= outstanding[1]
                        + {4'd0, send_vector & head_tag[0]}
                        - {4'd0, result_valid & result_bank};
    end
  end

  // ---------------------------------------------------------------------
  // Block retirement
  // ---------------------------------------------------------------------
  // A block is closed when the next matrix completes, and its vectors
  // are those written before that moment. It retires once every one of
  // them has been sent and every result of its bank has come back.
  always_ff @(posedge clk) begin
    if (matrix_complete) begin
      end_count[block_tag[2:0]] <= write_count;
    end
  end

  assign end_distance = sent_count - end_count[oldest[2:0]];
  assign retire       = (oldest != next_broadcast) & (oldest != block_tag)
                        & ~end_distance[9] & (outstanding[oldest[0]] == 5'd0);

  assign bank_span         = next_broadcast - oldest;
  assign broadcast_allowed = bank_span[TAG_WIDTH-1:1] == '0;
  assign broadcast_bank    = next_broadcast[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      next_broadcast <= 7'd1;
      oldest         <= 7'd1;
    end else begin
      if (beat_valid && beat_last) begin
        next_broadcast <= next_broadcast + 1'b1;
      end
      if (retire) begin
        oldest <= oldest + 1'b1;
      end
    end
  end

  assign map_write = beat_valid & beat_last;
  assign map_bank  = beat_bank;
  assign map_tag   = next_broadcast;

  // ---------------------------------------------------------------------
  // Forward register
  // ---------------------------------------------------------------------
  always_comb begin
    fwd_next = '0;
    if (beat_valid) begin
      fwd_next[BEAT_WIDTH-1:0]       = beat_data;
      fwd_next[FWD_KIND]             = 1'b1;
      fwd_next[FWD_BANK]             = beat_bank;
      fwd_next[FWD_SEQ +: 3]         = beat_index;
      fwd_next[FWD_LAST]             = beat_last;
    end else begin
      fwd_next[BEAT_WIDTH-1:0]       = head_vector;
      fwd_next[FWD_BANK]             = head_tag[0];
      fwd_next[FWD_HOP +: 4]         = {1'b0, chosen};
      fwd_next[FWD_SEQ +: SEQ_WIDTH] = sent_count[SEQ_WIDTH-1:0];
      fwd_next[FWD_LAST]             = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= beat_valid | send_vector;
    end
  end

  sd_clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (beat_valid | send_vector | reset),
    .test_enable (scan_en),
    .gated_clk   (fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fwd_beat <= fwd_next;
  end

  always_comb begin
    fwd_out            = fwd_beat;
    fwd_out[FWD_VALID] = fwd_valid;
  end

endmodule
