// ----------------------------------------------------------------------
// sd_search_decide.sv    Child selection against the radius
// ----------------------------------------------------------------------

module sd_search_decide import sd_pkg::*; #(
  parameter int CHILDREN = CHILDREN_PER_CYCLE
) (
  input  logic                                first,
  input  logic [CHILDREN-1:0]                 valid,
  input  logic [CHILDREN-1:0][TERM_WIDTH-1:0] term,
  input  logic [PD_WIDTH-1:0]                 parent,
  input  logic [PD_WIDTH-1:0]                 radius,
  output logic                                take,
  output logic [CHILDREN-1:0]                 select,
  output logic [PD_WIDTH-1:0]                 distance,
  output logic                                first_below
);

  logic [CHILDREN-1:0]               below;
  logic [CHILDREN-1:0]               pass;
  logic [CHILDREN-1:0]               earlier;
  logic [CHILDREN-1:0][PD_WIDTH-1:0] saturated;

  // Radius test
  // parent + term < radius is the carry of parent + term + ~radius + 1 into
  // bit 24, which avoids a compare after the adder. The unsaturated sum is
  // used because a saturated distance can never be below the radius.
  for (genvar i = 0; i < CHILDREN; i++) begin : child
    logic [PD_WIDTH:0]   sum;
    logic [PD_WIDTH+1:0] margin;

    assign sum          = {1'b0, parent} + {2'b0, term[i]};
    assign margin       = {2'b0, parent} + {3'b0, term[i]} + {2'b0, ~radius} + 26'd1;
    assign below[i]     = margin[PD_WIDTH+1:PD_WIDTH] == 2'b00;
    assign pass[i]      = valid[i] && (first ? i == 0 : below[i]);
    assign saturated[i] = sum[PD_WIDTH] ? {PD_WIDTH{1'b1}} : sum[PD_WIDTH-1:0];
  end

  // First passing child
  always_comb begin
    earlier = '0;
    for (int i = 1; i < CHILDREN; i++) begin
      earlier[i] = earlier[i-1] || pass[i-1];
    end
    select = pass & ~earlier;
  end

  // Saturated distance of the chosen child
  always_comb begin
    distance = '0;
    for (int i = 0; i < CHILDREN; i++) begin
      if (select[i]) begin
        distance = saturated[i];
      end
    end
  end

  assign take         = |pass;
  assign first_below = below[0];

endmodule
