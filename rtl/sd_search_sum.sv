// ----------------------------------------------------------------------
// sd_search_sum.sv    Carry-save sum of rows with one final adder
// ----------------------------------------------------------------------

module sd_search_sum #(
  parameter int                          ROWS     = 3,
  parameter int                          WIDTH    = 24,
  parameter logic [WIDTH-1:0]            CONSTANT = '0,
  parameter logic [ROWS-1:0][WIDTH-1:0]  LIVE     = '1,
  parameter int                          LOW      = 0
) (
  input  logic [$countones(LIVE)-1:0] row_bits,
  output logic [WIDTH-1:LOW]          sum
);

  // Products are written out as rows and reduced here by 3:2 compressors,
  // because the synthesis flow maps a Verilog multiply into a chain of
  // adders that ripples through the full-adder cells. Synthesis keeps this
  // module apart from its user, so LIVE marks the bits that a row can set,
  // and row_bits carries only those, row 0 and bit 0 first. The compressors
  // of bits that are always 0 are then dropped here, and no tie cell of the
  // user drives an input that this module ignores. For the same reason a
  // user that reads only the upper bits sets LOW, and the sum bits below it
  // are left out.
  localparam int                    TOTAL     = ROWS + (CONSTANT != '0 ? 1 : 0);
  localparam logic [ROWS*WIDTH-1:0] LIVE_FLAT = LIVE;

  function automatic int rows_after(int levels);
    int count;
    count = TOTAL;
    for (int l = 0; l < levels; l++) begin
      if (count > 2) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  function automatic int depth();
    int count;
    int levels;
    count  = TOTAL;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  logic [WIDTH-1:0] tree [LEVELS+1][TOTAL];

  // Inputs
  for (genvar n = 0; n < ROWS * WIDTH; n++) begin : load
    if (LIVE_FLAT[n]) begin : live
      assign tree[0][n / WIDTH][n % WIDTH] = row_bits[$countones(LIVE_FLAT[n:0]) - 1];
    end else begin : zero
      assign tree[0][n / WIDTH][n % WIDTH] = 1'b0;
    end
  end

  if (TOTAL > ROWS) begin : offset
    assign tree[0][ROWS] = CONSTANT;
  end

  // Compressor levels
  for (genvar l = 1; l <= LEVELS; l++) begin : level
    localparam int IN     = rows_after(l - 1);
    localparam int GROUPS = IN / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = tree[l-1][3*g];
      assign b = tree[l-1][3*g+1];
      assign c = tree[l-1][3*g+2];

      assign tree[l][2*g]   = a ^ b ^ c;
      assign tree[l][2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : pass
      assign tree[l][2*GROUPS+r-3*GROUPS] = tree[l-1][r];
    end
  end

  // Final adder
  // A Kogge-Stone prefix tree, written out because the flow's first ABC
  // pass turns an inferred adder into a ripple chain.
  localparam int PREFIX = $clog2(WIDTH);

  logic [WIDTH-1:0] left_row;
  logic [WIDTH-1:0] right_row;

  if (rows_after(LEVELS) == 1) begin : single
    assign left_row  = tree[LEVELS][0];
    assign right_row = '0;
  end else begin : pair
    assign left_row  = tree[LEVELS][0];
    assign right_row = tree[LEVELS][1];
  end

  for (genvar l = 0; l <= PREFIX; l++) begin : prefix
    logic [WIDTH-1:0] generate_raw;
    logic [WIDTH-1:0] propagate_raw;
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;

    if (l == 0) begin : bits
      assign generate_raw  = left_row & right_row;
      assign propagate_raw = left_row ^ right_row;
    end else begin : span
      localparam int DISTANCE = 1 << (l - 1);

      for (genvar i = 0; i < WIDTH; i++) begin : column
        if (i >= DISTANCE) begin : merge
          assign generate_raw[i]  = prefix[l-1].generate_bits[i] | (prefix[l-1].propagate_bits[i] & prefix[l-1].generate_bits[i-DISTANCE]);
          assign propagate_raw[i] = prefix[l-1].propagate_bits[i] & prefix[l-1].propagate_bits[i-DISTANCE];
        end else begin : pass
          assign generate_raw[i]  = prefix[l-1].generate_bits[i];
          assign propagate_raw[i] = prefix[l-1].propagate_bits[i];
        end
      end
    end

    assign generate_bits  = generate_raw;
    assign propagate_bits = propagate_raw;
  end

  logic [WIDTH-1:0] total;

  assign total = prefix[0].propagate_bits ^ {prefix[PREFIX].generate_bits[WIDTH-2:0], 1'b0};
  assign sum   = total[WIDTH-1:LOW];

endmodule
