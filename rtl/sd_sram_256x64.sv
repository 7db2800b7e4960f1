// ----------------------------------------------------------------------
// sd_sram_256x64.sv    Single-port 256x64 SRAM wrapper
// ----------------------------------------------------------------------

module sd_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // The macro's clock pin draws its full energy at every edge, enabled or
  // not, so its clock runs only in cycles that may access it. clock_enable
  // must be high whenever enable is.
  sd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
