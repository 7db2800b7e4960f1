// ----------------------------------------------------------------------
// sd_slot_queue.sv    Two-entry vector queue of a tile
// ----------------------------------------------------------------------

module sd_slot_queue import sd_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [BEAT_WIDTH-1:0] push_y,
  input  logic                  push_bank,
  input  logic [SEQ_WIDTH-1:0]  push_seq,

  output logic                  pending,
  output logic                  pending_entry,
  input  logic                  claim,
  input  logic                  read_entry,
  output logic [BEAT_WIDTH-1:0] read_y,
  output logic                  read_bank,

  input  logic                  z_write,
  input  logic                  z_entry,
  input  logic [1:0]            z_index,
  input  logic [2*Z_WIDTH-1:0]  z_data,
  input  logic                  z_done,

  output logic                  vec_valid,
  input  logic                  vec_ready,
  output logic [8*Z_WIDTH-1:0]  vec_z,
  output logic                  vec_bank,
  output logic [SEQ_WIDTH-1:0]  vec_seq
);

  // Pointers count modulo 4 over two entries, so that a full queue and an
  // empty one differ. The order is always head <= done <= claimed <= tail.
  // The dispatcher's two credits a tile keep a push off a full queue, so
  // there is no overflow check.
  logic [1:0] tail_ptr;
  logic [1:0] claim_ptr;
  logic [1:0] done_ptr;
  logic [1:0] head_ptr;

  logic [BEAT_WIDTH-1:0] entry_y    [2];
  logic                  entry_bank [2];
  logic [SEQ_WIDTH-1:0]  entry_seq  [2];
  logic [8*Z_WIDTH-1:0]  entry_z    [2];

  logic                  pop;
  logic                  bypass;

  // ---------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------
  assign pop = vec_valid & vec_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_ptr  <= 2'd0;
      claim_ptr <= 2'd0;
      done_ptr  <= 2'd0;
      head_ptr  <= 2'd0;
    end else begin
      if (push) begin
        tail_ptr <= tail_ptr + 2'd1;
      end
      if (claim) begin
        claim_ptr <= claim_ptr + 2'd1;
      end
      if (z_done) begin
        done_ptr <= done_ptr + 2'd1;
      end
      if (pop) begin
        head_ptr <= head_ptr + 2'd1;
      end
    end
  end

  assign pending       = (claim_ptr != tail_ptr) | push;
  assign pending_entry = claim_ptr[0];
  assign vec_valid     = (head_ptr != done_ptr);

  // ---------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                  arrival_enable;
    logic                  arrival_clk;
    logic [BEAT_WIDTH-1:0] y_q;
    logic                  bank_q;
    logic [SEQ_WIDTH-1:0]  seq_q;

    assign arrival_enable = reset | (push & (tail_ptr[0] == 1'(e)));

    sd_clock_gate u_arrival_gate (
      .clk         (clk),
      .enable      (arrival_enable),
      .test_enable (scan_en),
      .gated_clk   (arrival_clk)
    );

    always_ff @(posedge arrival_clk) begin
      y_q    <= push_y;
      bank_q <= push_bank;
      seq_q  <= push_seq;
    end

    assign entry_y[e]    = y_q;
    assign entry_bank[e] = bank_q;
    assign entry_seq[e]  = seq_q;

    for (genvar k = 0; k < 4; k++) begin : g_symbol
      logic                 z_enable;
      logic                 z_clk;
      logic [2*Z_WIDTH-1:0] z_q;

      assign z_enable = reset | (z_write & (z_entry == 1'(e)) & (z_index == 2'(k)));

      sd_clock_gate u_z_gate (
        .clk         (clk),
        .enable      (z_enable),
        .test_enable (scan_en),
        .gated_clk   (z_clk)
      );

      always_ff @(posedge z_clk) begin
        z_q <= z_data;
      end

      assign entry_z[e][2*Z_WIDTH*k +: 2*Z_WIDTH] = z_q;
    end
  end

  // ---------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------
  // An arriving vector can be claimed in the cycle that writes it, so the
  // read port passes the push data around its own entry.
  assign bypass    = push & (read_entry == tail_ptr[0]);
  assign read_y    = bypass ? push_y : entry_y[read_entry];
  assign read_bank = bypass ? push_bank : entry_bank[read_entry];

  assign vec_z     = entry_z[head_ptr[0]];
  assign vec_bank  = entry_bank[head_ptr[0]];
  assign vec_seq   = entry_seq[head_ptr[0]];

endmodule
