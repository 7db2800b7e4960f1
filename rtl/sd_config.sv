// ----------------------------------------------------------------------
// sd_config.sv    Configuration decoder and block parameters
// ----------------------------------------------------------------------

module sd_config import sd_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  config_write,
  input  logic [BEAT_WIDTH-1:0] config_data,
  input  logic                  matrix_start,
  output logic [PD_WIDTH-1:0]   matrix_radius,
  output logic [6:0]            matrix_cap,
  output logic [8:0]            matrix_length
);

  localparam logic [6:0] CAP_DEFAULT    = 7'(MAX_CAP);
  localparam logic [6:0] CAP_FLOOR      = 7'(FIRST_DESCENT);
  localparam logic [8:0] LENGTH_DEFAULT = 9'd256;

  logic [6:0]          cap_field;
  logic [8:0]          length_field;
  logic [6:0]          cap_value;
  logic [8:0]          length_value;
  logic [PD_WIDTH-1:0] radius;
  logic [6:0]          cap;
  logic [8:0]          length;
  logic                config_clk;
  logic                matrix_clk;

  // ---------------------------------------------------------------------
  // Field clamps
  // ---------------------------------------------------------------------
  assign cap_field    = config_data[30:24];
  assign length_field = config_data[48:40];

  always_comb begin
    if (cap_field == 7'd0 || cap_field > CAP_DEFAULT) begin
      cap_value = CAP_DEFAULT;
    end else if (cap_field < CAP_FLOOR) begin
      cap_value = CAP_FLOOR;
    end else begin
      cap_value = cap_field;
    end
  end

  always_comb begin
    if (length_field == 9'd0 || length_field > LENGTH_DEFAULT) begin
      length_value = LENGTH_DEFAULT;
    end else begin
      length_value = length_field;
    end
  end

  // ---------------------------------------------------------------------
  // Pending configuration
  // ---------------------------------------------------------------------
  sd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      radius <= RADIUS_DEFAULT;
      cap    <= CAP_DEFAULT;
      length <= LENGTH_DEFAULT;
    end else begin
      radius <= config_data[PD_WIDTH-1:0];
      cap    <= cap_value;
      length <= length_value;
    end
  end

  // ---------------------------------------------------------------------
  // Parameters of the matrix in assembly
  // ---------------------------------------------------------------------
  sd_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (matrix_start | reset),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    if (reset) begin
      matrix_radius <= RADIUS_DEFAULT;
      matrix_cap    <= CAP_DEFAULT;
      matrix_length <= LENGTH_DEFAULT;
    end else begin
      matrix_radius <= radius;
      matrix_cap    <= cap;
      matrix_length <= length;
    end
  end

endmodule
