// ----------------------------------------------------------------------
// sd_factor_bank.sv    Two tile banks of the factor image
// ----------------------------------------------------------------------

module sd_factor_bank import sd_pkg::*; (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    write,
  input  logic                    bank,
  input  logic [2:0]              index,
  input  logic [BEAT_WIDTH-1:0]   data,

  output logic [IMAGE_STORED-1:0] bank0_image,
  output logic [IMAGE_STORED-1:0] bank1_image
);

  logic [IMAGE_STORED-1:0] image [2];

  // ---------------------------------------------------------------------
  // One gated register per bank and beat
  // ---------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < IMAGE_BEATS; i++) begin : g_beat
      localparam int LOW   = BEAT_WIDTH * i;
      localparam int WIDTH = (LOW + BEAT_WIDTH > IMAGE_STORED) ? IMAGE_STORED - LOW : BEAT_WIDTH;

      logic             beat_enable;
      logic             beat_clk;
      logic [WIDTH-1:0] beat_q;

      assign beat_enable = reset | (write & (bank == 1'(b)) & (index == 3'(i)));

      sd_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_enable),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= data[WIDTH-1:0];
      end

      assign image[b][LOW +: WIDTH] = beat_q;
    end
  end

  assign bank0_image = image[0];
  assign bank1_image = image[1];

endmodule
