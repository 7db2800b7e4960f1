// ----------------------------------------------------------------------
// sd_search_zigzag.sv    Next candidates in zig-zag order
// ----------------------------------------------------------------------

module sd_search_zigzag import sd_pkg::*; #(
  parameter int CHILDREN = CHILDREN_PER_CYCLE
) (
  input  logic                     first,
  input  logic [4:0]               centre,
  input  logic [5:0]               up,
  input  logic [5:0]               down,
  input  logic                     prefer_up,
  output logic [CHILDREN-1:0]      valid,
  output logic [CHILDREN-1:0][4:0] index,
  output logic [5:0]               next_up,
  output logic [5:0]               next_down,
  output logic                     next_prefer_up
);

  // Pointers are symbol indices. An up pointer of 32 or a down pointer of
  // -1 has bit 5 set and marks that side as used up.
  logic take_up;
  logic take_down;

  always_comb begin
    next_up        = first ? {1'b0, centre} + 6'd1 : up;
    next_down      = first ? {1'b0, centre} - 6'd1 : down;
    next_prefer_up = prefer_up;
    valid          = '0;
    index          = '0;
    take_up        = 1'b0;
    take_down      = 1'b0;

    for (int i = 0; i < CHILDREN; i++) begin
      if (first && i == 0) begin
        valid[i] = 1'b1;
        index[i] = centre;
      end else begin
        // Once a side is used up the preference no longer matters, so the
        // preference simply points away from the side just taken.
        take_up   = !next_up[5] && (next_prefer_up || next_down[5]);
        take_down = !take_up && !next_down[5];
        valid[i]  = take_up || take_down;
        index[i]  = take_up ? next_up[4:0] : next_down[4:0];

        if (take_up) begin
          next_up        = next_up + 6'd1;
          next_prefer_up = 1'b0;
        end

        if (take_down) begin
          next_down      = next_down - 6'd1;
          next_prefer_up = 1'b1;
        end
      end
    end
  end

endmodule
