// ----------------------------------------------------------------------
// sd_factor_store.sv    Factor store, QR loading and broadcast reads
// ----------------------------------------------------------------------

module sd_factor_store import sd_pkg::*; (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    row_write,
  input  logic [1:0]              row_index,
  input  logic [BEAT_WIDTH-1:0]   row_data,
  input  logic                    matrix_complete,
  output logic                    staging_full,

  input  logic [PD_WIDTH-1:0]     matrix_radius,
  input  logic [6:0]              matrix_cap,

  output logic                    qr_load_valid,
  output logic [1:0]              qr_load_row,
  output logic [BEAT_WIDTH-1:0]   qr_load_data,
  output logic                    qr_start,
  input  logic                    qr_busy,
  input  logic                    qr_done,
  input  logic [FACTOR_WIDTH-1:0] qr_factors,
  input  logic [11:0]             qr_shifts,

  input  logic                    broadcast_allowed,
  input  logic                    broadcast_bank,
  output logic                    beat_valid,
  output logic                    beat_last,
  output logic                    beat_bank,
  output logic [2:0]              beat_index,
  output logic [BEAT_WIDTH-1:0]   beat_data
);

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_LOAD,
    JOB_STORE,
    JOB_BROADCAST
  } job_t;

  localparam logic [3:0] ROW_WORDS   = 4'd4;
  localparam logic [3:0] IMAGE_WORDS = 4'd14;

  job_t                   job;
  logic [3:0]             word;
  logic                   job_bank;
  logic                   rows_taken;
  logic                   rows_loaded;
  logic                   result_pending;
  logic [1:0]             area_full;
  logic                   store_bank;
  logic                   land_load;
  logic                   land_broadcast;
  logic [3:0]             land_word;

  logic                   start_load;
  logic                   store_ready;
  logic                   start_store;
  logic                   start_broadcast;
  logic                   words_left;
  logic                   issue;
  logic                   load_end;
  logic                   store_end;
  logic                   broadcast_end;
  logic                   last_row_loaded;
  logic                   start_ready;

  logic                   enable;
  logic                   write;
  logic [6:0]             address;
  logic [63:0]            write_data;
  logic [63:0]            read_data;

  logic [31:0]            stage_high [4];
  logic [PD_WIDTH-1:0]    job_radius;
  logic [6:0]             job_cap;
  logic [IMAGE_WIDTH-1:0] image;
  logic [BEAT_WIDTH-1:0]  image_beat;
  logic [63:0]            image_word;

  logic                   stage_clk;
  logic                   load_clk;
  logic                   job_clk;
  logic                   beat_clk;

  // ---------------------------------------------------------------------
  // Job selection
  // ---------------------------------------------------------------------
  // The QR unit idles from done until the next start, and that gap holds
  // the load and store jobs, so both go ahead of a broadcast. The next
  // rows are loaded first, while the result still waits at the QR
  // outputs, and start follows the last store write. Broadcasts run while
  // the next matrix is being factored.
  assign start_load      = (job == JOB_IDLE) & staging_full & ~rows_taken & ~qr_busy;
  assign store_ready     = result_pending & ~area_full[store_bank];
  assign start_store     = (((job == JOB_IDLE) & ~start_load) | load_end) & store_ready;
  assign start_broadcast = (job == JOB_IDLE) & ~start_load & ~start_store
                           & area_full[broadcast_bank] & broadcast_allowed;

  // Staged row writes come straight from the input register and cannot
  // wait, so every job access yields the port to them.
  always_comb begin
    case (job)
      JOB_LOAD: words_left = word < ROW_WORDS;
      JOB_IDLE: words_left = 1'b0;
      default:  words_left = word < IMAGE_WORDS;
    endcase
  end

  assign issue         = words_left & ~row_write;
  assign load_end      = (job == JOB_LOAD) & issue & (word == ROW_WORDS - 1);
  assign store_end     = (job == JOB_STORE) & issue & (word == IMAGE_WORDS - 1);
  assign broadcast_end = beat_valid & beat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      job      <= JOB_IDLE;
      word     <= '0;
      job_bank <= 1'b0;
    end else begin
      if (start_load) begin
        job <= JOB_LOAD;
      end else if (start_store) begin
        job      <= JOB_STORE;
        job_bank <= store_bank;
      end else if (start_broadcast) begin
        job      <= JOB_BROADCAST;
        job_bank <= broadcast_bank;
      end else if (load_end || store_end || broadcast_end) begin
        job <= JOB_IDLE;
      end

      if (job == JOB_IDLE || load_end || store_end) begin
        word <= '0;
      end else if (issue) begin
        word <= word + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Staging, result and area state
  // ---------------------------------------------------------------------
  // The staged area stays full until start, so the next matrix streams
  // in while the QR unit runs and not across the load and store jobs.
  always_ff @(posedge clk) begin
    if (reset) begin
      staging_full   <= 1'b0;
      rows_taken     <= 1'b0;
      rows_loaded    <= 1'b0;
      result_pending <= 1'b0;
      area_full      <= '0;
      store_bank     <= 1'b1;
    end else begin
      if (matrix_complete) begin
        staging_full <= 1'b1;
      end else if (qr_start) begin
        staging_full <= 1'b0;
      end

      if (start_load) begin
        rows_taken <= 1'b1;
      end else if (qr_start) begin
        rows_taken <= 1'b0;
      end

      if (last_row_loaded) begin
        rows_loaded <= 1'b1;
      end else if (start_ready) begin
        rows_loaded <= 1'b0;
      end

      if (qr_done) begin
        result_pending <= 1'b1;
      end else if (store_end) begin
        result_pending <= 1'b0;
      end

      if (store_end) begin
        area_full[job_bank] <= 1'b1;
        store_bank          <= ~store_bank;
      end else if (broadcast_end) begin
        area_full[job_bank] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Factor image words
  // ---------------------------------------------------------------------
  sd_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (qr_start | reset),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_radius <= matrix_radius;
    job_cap    <= matrix_cap;
  end

  assign image = {5'd0, qr_shifts, job_cap, job_radius, qr_factors};

  always_comb begin
    image_beat = image[BEAT_WIDTH-1:0];
    for (int b = 1; b < IMAGE_BEATS; b++) begin
      if (word[3:1] == 3'(b)) begin
        image_beat = image[BEAT_WIDTH*b +: BEAT_WIDTH];
      end
    end
  end

  assign image_word = word[0] ? {32'd0, image_beat[95:64]} : image_beat[63:0];

  // ---------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------
  // Rows sit at words 0 to 3, and the image of bank b at 16 * (b + 1).
  always_comb begin
    if (row_write) begin
      address = {5'd0, row_index};
    end else if (job == JOB_LOAD) begin
      address = {5'd0, word[1:0]};
    end else begin
      address = {1'b0, job_bank, ~job_bank, word};
    end
  end

  assign enable     = row_write | issue;
  assign write      = row_write | (issue & (job == JOB_STORE));
  assign write_data = row_write ? row_data[63:0] : image_word;

  sd_sram_128x64 u_store (
    .clk        (clk),
    .scan_en      (scan_en),
    .clock_enable (enable),
    .enable       (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // upper row halves
  sd_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (row_write | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (row_write) begin
      stage_high[row_index] <= row_data[95:64];
    end
  end

  // ---------------------------------------------------------------------
  // Read landing
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      land_load      <= 1'b0;
      land_broadcast <= 1'b0;
    end else begin
      land_load      <= issue & (job == JOB_LOAD);
      land_broadcast <= issue & (job == JOB_BROADCAST);
    end
  end

  always_ff @(posedge clk) begin
    land_word <= word;
  end

  // QR rows and start
  assign last_row_loaded = qr_load_valid & (qr_load_row == 2'd3);
  assign start_ready     = rows_loaded & (~result_pending | store_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      qr_load_valid <= 1'b0;
      qr_start      <= 1'b0;
    end else begin
      qr_load_valid <= land_load;
      qr_start      <= start_ready;
    end
  end

  sd_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (land_load | reset),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    qr_load_row  <= land_word[1:0];
    qr_load_data <= {stage_high[land_word[1:0]], read_data};
  end

  // broadcast beats
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= land_broadcast & land_word[0];
    end
  end

  sd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (land_broadcast | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (land_word[0]) begin
      beat_data[95:64] <= read_data[31:0];
      beat_index       <= land_word[3:1];
    end else begin
      beat_data[63:0] <= read_data;
    end
  end

  assign beat_last = beat_index == 3'(IMAGE_BEATS - 1);
  assign beat_bank = job_bank;

endmodule
