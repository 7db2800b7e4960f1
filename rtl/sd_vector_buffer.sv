// ----------------------------------------------------------------------
// sd_vector_buffer.sv    Input vector buffer over two 256x64 SRAMs
// ----------------------------------------------------------------------

module sd_vector_buffer import sd_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [BEAT_WIDTH-1:0] write_vector,
  input  logic [TAG_WIDTH-1:0]  write_tag,

  input  logic                  read_request,
  output logic                  read_valid,
  output logic [BEAT_WIDTH-1:0] read_vector,
  output logic [TAG_WIDTH-1:0]  read_tag,

  output logic                  read_blocked,
  output logic [8:0]            count,
  output logic [9:0]            write_count
);

  logic [7:0]  read_pointer;
  logic        read_go;
  logic        enable;
  logic [7:0]  address;
  logic [63:0] low_write;
  logic [63:0] high_write;
  logic [63:0] low_read;
  logic [63:0] high_read;

  // ---------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------
  // A write always takes the port, because the input register cannot
  // hold a beat. A read that meets it is granted in a later cycle, and
  // read_blocked drops the input ready so that a burst of vectors
  // leaves the read a free cycle.
  assign read_go      = read_request & ~write_valid & (count != 9'd0);
  assign read_blocked = read_request & write_valid & (count != 9'd0);
  assign enable  = write_valid | read_go;
  assign address = write_valid ? write_count[7:0] : read_pointer;

  assign low_write  = write_vector[63:0];
  assign high_write = {25'd0, write_tag, write_vector[95:64]};

  // ---------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------
  sd_sram_256x64 u_low (
    .clk        (clk),
    .scan_en      (scan_en),
    .clock_enable (enable),
    .enable       (enable),
    .write      (write_valid),
    .address    (address),
    .write_data (low_write),
    .read_data  (low_read)
  );

  sd_sram_256x64 u_high (
    .clk        (clk),
    .scan_en      (scan_en),
    .clock_enable (enable),
    .enable       (enable),
    .write      (write_valid),
    .address    (address),
    .write_data (high_write),
    .read_data  (high_read)
  );

  assign read_vector = {high_read[31:0], low_read};
  assign read_tag    = high_read[38:32];

  // ---------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      write_count  <= '0;
      read_pointer <= '0;
      count        <= '0;
      read_valid   <= 1'b0;
    end else begin
      read_valid <= read_go;
      if (write_valid) begin
        write_count <= write_count + 1'b1;
      end
      if (read_go) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_valid) begin
        count <= count + 1'b1;
      end else if (read_go) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
