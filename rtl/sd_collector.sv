// ----------------------------------------------------------------------
// sd_collector.sv    Result collector, reorder buffer and output
// ----------------------------------------------------------------------

module sd_collector import sd_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  tile_rst_n,
  input  logic                  scan_en,

  input  logic [RET_WIDTH-1:0]  ret_in,

  input  logic                  map_write,
  input  logic                  map_bank,
  input  logic [TAG_WIDTH-1:0]  map_tag,

  output logic                  result_valid,
  output logic [2:0]            result_tile,
  output logic                  result_bank,
  output logic [8:0]            output_count,

  output logic [OUT_WIDTH-1:0]  m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready
);

  logic                      ret_valid;
  logic [DECISION_WIDTH-1:0] ret_decisions;
  logic                      ret_cap_hit;
  logic                      ret_bank;
  logic [SEQ_WIDTH-1:0]      ret_seq;
  logic [2:0]                ret_pass;
  logic                      ret_clk;

  logic [TAG_WIDTH-1:0]      bank_tag [2];
  logic [OUT_WIDTH-1:0]      entry;

  logic [255:0]              valid_map;
  logic [8:0]                read_pointer;
  logic                      bypass;
  logic                      write;
  logic                      read_go;
  logic                      in_flight;
  logic                      enable;
  logic                      clock_enable;
  logic [7:0]                address;
  logic [63:0]               read_data;

  logic                      drain;
  logic                      out_free;
  logic                      skid_valid;
  logic [OUT_WIDTH-1:0]      skid_data;
  logic                      out_load;
  logic                      skid_load;
  logic [OUT_WIDTH-1:0]      out_next;
  logic                      out_clk;
  logic                      skid_clk;

  // ---------------------------------------------------------------------
  // Return register
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= ret_in[RET_VALID];
    end
  end

  sd_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (ret_in[RET_VALID] | reset),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_decisions <= ret_in[DECISION_WIDTH-1:0];
    ret_cap_hit   <= ret_in[RET_CAP];
    ret_bank      <= ret_in[RET_BANK];
    ret_seq       <= ret_in[RET_SEQ +: SEQ_WIDTH];
    ret_pass      <= ret_in[RET_PASS +: 3];
  end

  // The pass count is the number of tiles after the inserting one.
  assign result_valid = ret_valid;
  assign result_tile  = 3'(TILES - 1) - ret_pass;
  assign result_bank  = ret_bank;

  // ---------------------------------------------------------------------
  // Bank to tag map
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (map_write) begin
      bank_tag[map_bank] <= map_tag;
    end
  end

  assign entry = {ret_cap_hit, bank_tag[ret_bank], ret_decisions};

  // ---------------------------------------------------------------------
  // Reorder buffer port
  // ---------------------------------------------------------------------
  // A result that is the next one due while the output path is empty
  // goes straight to the output register. Any other result is written,
  // and a write always wins the port because the return ring cannot
  // wait. The output read then follows in a later cycle.
  assign drain    = m_axis_tvalid & m_axis_tready;
  assign out_free = ~m_axis_tvalid | drain;

  assign bypass  = ret_valid & (ret_seq == read_pointer[7:0]) & ~in_flight & ~skid_valid & out_free;
  assign write   = ret_valid & ~bypass;
  assign read_go = ~write & valid_map[read_pointer[7:0]] & ~in_flight & ~skid_valid;

  assign enable  = write | read_go;
  assign address = write ? ret_seq : read_pointer[7:0];

  // The macro's clock gate opens for every returned result and every
  // possible read. This covers enable without the output handshake, which
  // comes from m_axis_tready too late for the gate.
  assign clock_enable = ret_valid | (valid_map[read_pointer[7:0]] & ~in_flight & ~skid_valid);

  sd_sram_256x64 u_reorder (
    .clk        (clk),
    .scan_en      (scan_en),
    .clock_enable (clock_enable),
    .enable       (enable),
    .write      (write),
    .address    (address),
    .write_data ({16'd0, entry}),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_map    <= '0;
      read_pointer <= '0;
      in_flight    <= 1'b0;
    end else begin
      in_flight <= read_go;
      if (write) begin
        valid_map[ret_seq] <= 1'b1;
      end
      if (read_go) begin
        valid_map[read_pointer[7:0]] <= 1'b0;
      end
      if (read_go || bypass) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Output register and skid entry
  // ---------------------------------------------------------------------
  // A read is issued only while the skid entry is empty, so the word
  // that lands finds room in the output register or in the skid entry.
  always_comb begin
    out_load  = 1'b0;
    skid_load = 1'b0;
    out_next  = skid_data;
    if (out_free) begin
      if (skid_valid) begin
        out_load = 1'b1;
      end else if (in_flight) begin
        out_load = 1'b1;
        out_next = read_data[OUT_WIDTH-1:0];
      end else if (bypass) begin
        out_load = 1'b1;
        out_next = entry;
      end
    end else begin
      skid_load = in_flight;
    end
  end

  // The valid register clears from the distribution stage, one edge ahead
  // of the local reset, so that no decision leaves at the edge where the
  // collector enters reset.
  always_ff @(posedge clk) begin
    if (reset || !tile_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= 1'b1;
    end else if (drain) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid   <= 1'b0;
      output_count <= '0;
    end else begin
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_load) begin
        skid_valid <= 1'b0;
      end
      if (drain) begin
        output_count <= output_count + 1'b1;
      end
    end
  end

  sd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= out_next;
  end

  sd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data[OUT_WIDTH-1:0];
  end

endmodule
