// ----------------------------------------------------------------------
// scan_in_cut.v    State cut points for the scan_in proof
// ----------------------------------------------------------------------

// Each state element is replaced by a free current state (cut_state) and
// two compare points, its next state (cut_next) and its clock or enable
// (cut_clock). The proof script turns them into ports.

// ----------------------------------------------------------------------
// Flip-flops and latches
// ----------------------------------------------------------------------
(* techmap_celltype = "$_DFF_P_ $_DFF_N_" *)
module cut_flop (input C, input D, output Q);
  wire cut_next  = D;
  wire cut_clock = C;
  wire cut_state;

  assign Q = cut_state;
endmodule

(* techmap_celltype = "$_DLATCH_P_ $_DLATCH_N_" *)
module cut_latch (input E, input D, output Q);
  wire cut_next  = D;
  wire cut_clock = E;
  wire cut_state;

  assign Q = cut_state;
endmodule

// ----------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------
// The kit describes its clock gates by a state table, which read_liberty
// cannot import, so the table is written out here. The enable latch
// follows ENA or SE while CLK is low, and GCLK is CLK and the latch.
(* techmap_celltype = "cut_clock_gate" *)
module cut_clock_gate (input CLK, input ENA, input SE, output GCLK);
  wire cut_next  = ENA | SE;
  wire cut_clock = ~CLK;
  wire cut_state;

  assign GCLK = CLK & cut_state;
endmodule
