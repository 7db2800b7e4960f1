// ----------------------------------------------------------------------
// sd_reset_sync.sv    Reset synchronizer and distribution stages
// ----------------------------------------------------------------------

module sd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic tile_rst_n,
  output logic reset
);

  logic sync_first;
  logic sync_second;

  // ---------------------------------------------------------------------
  // Two-flop synchronizer
  // ---------------------------------------------------------------------
  // Neither stage has a reset, because the reset is the signal being
  // synchronized and ASAP7 has no scan flop with an asynchronous clear.
  always_ff @(posedge clk) begin
    sync_first  <= rst_n;
    sync_second <= sync_first;
  end

  // ---------------------------------------------------------------------
  // Distribution and local stages
  // ---------------------------------------------------------------------
  // Every tile registers tile_rst_n once more, so the top takes its own
  // reset one register later as well and all partitions see it together.
  always_ff @(posedge clk) begin
    tile_rst_n <= sync_second;
    reset      <= ~tile_rst_n;
  end

endmodule
