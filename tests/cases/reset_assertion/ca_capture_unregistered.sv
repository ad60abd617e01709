// ============================================================================
// ca_capture_unregistered.sv
// CA capture before registered reset copies, kept as bad input
// ============================================================================

module ca_capture (
  input  logic        ca_clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ca_rst_n,
  input  logic        scan_mode,
  input  logic [63:0] ca_word,
  input  logic        ca_valid,
  input  logic        half_first,
  input  logic        clear,
  output logic        word_valid,
  output logic [63:0] word,
  output logic        in_sync,
  output logic [15:0] fifo_errors
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic fifo_rst_n;
  logic write_sync_rst_n;
  logic read_sync_rst_n;
  logic write_rst_n;
  logic read_rst_n;
  logic block_rst_n;

  // either reset clears the FIFO on both sides
  assign fifo_rst_n = rst_n & ca_rst_n;

  reset_sync u_write_reset (
    .clk       (ca_clk),
    .rst_n_in  (fifo_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (write_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (core_clk),
    .rst_n_in  (fifo_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (read_rst_n)
  );

  // separate copies for the synchronizers, which are reset asynchronously
  reset_sync u_write_sync_reset (
    .clk       (ca_clk),
    .rst_n_in  (fifo_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (write_sync_rst_n)
  );

  reset_sync u_read_sync_reset (
    .clk       (core_clk),
    .rst_n_in  (fifo_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (read_sync_rst_n)
  );

  reset_sync u_block_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (block_rst_n)
  );

  // --------------------------------------------------------------------------
  // Capture at the pins
  // --------------------------------------------------------------------------

  logic [63:0] capture_word;
  logic        capture_valid;

  always_ff @(posedge ca_clk) begin
    capture_word <= ca_word;
  end

  always_ff @(posedge ca_clk) begin
    if (!write_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= ca_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  logic             reader_released;
  logic             write_running;
  logic [2:0]       write_pointer;
  logic [2:0]       write_pointer_next;
  logic [2:0]       write_gray;
  logic [3:0][64:0] entries;

  // the writer holds at 0 until it has seen the reader leave reset
  sync_2ff u_reader_released_sync (
    .clk   (ca_clk),
    .rst_n (write_sync_rst_n),
    .d     (read_rst_n),
    .q     (reader_released)
  );

  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge ca_clk) begin
    if (!write_rst_n) begin
      write_running <= 1'b0;
    end else if (reader_released) begin
      write_running <= 1'b1;
    end
  end

  // No full check, the reader drains one word every core cycle. The
  // pointers are cleared asynchronously, because a reset while ca_clk is
  // stopped would otherwise leave the old Gray pointer for the reader to
  // take when it leaves reset.
  always_ff @(posedge ca_clk or negedge write_sync_rst_n) begin
    if (!write_sync_rst_n) begin
      write_pointer <= 3'd0;
      write_gray    <= 3'd0;
    end else if (write_running) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge ca_clk) begin
    if (write_running) begin
      entries[write_pointer[1:0]] <= {capture_valid, capture_word};
    end
  end

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------

  logic [2:0] write_gray_sync;
  logic [2:0] write_seen;
  logic       read_running;
  logic [2:0] read_pointer;
  logic [2:0] read_index;

  sync_2ff #(.WIDTH(3)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (read_sync_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Gray to binary
  assign write_seen[2] = write_gray_sync[2];
  assign write_seen[1] = write_gray_sync[2] ^ write_gray_sync[1];
  assign write_seen[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];

  // The reader starts one entry behind the first pointer it sees, so every
  // read lands two to three ca_clk cycles after its write, at any phase.
  assign read_index = read_running ? read_pointer : (write_seen - 3'd1);

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_running <= 1'b0;
    end else if (write_seen != 3'd0) begin
      read_running <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 3'd0;
    end else begin
      read_pointer <= read_index + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read check
  // --------------------------------------------------------------------------

  logic [1:0]       read_taken;
  logic [1:0][2:0]  taken_index;
  logic [1:0][64:0] taken_entry;
  logic [2:0]       occupancy;
  logic             occupancy_ok;
  logic             sync_lost;
  logic             sync_next;
  logic             fifo_error;

  // A read is judged two cycles later, when the synchronizer shows how many
  // writes had been made at the edge of the read. Two to four means that the
  // entry was written at least a cycle before and not yet overwritten, so a
  // drift past the FIFO's range is caught on the very word that it spoils.
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_taken <= 2'b00;
    end else begin
      read_taken <= {read_taken[0], read_running | (write_seen != 3'd0)};
    end
  end

  always_ff @(posedge core_clk) begin
    taken_index <= {taken_index[0], read_index};
    taken_entry <= {taken_entry[0], entries[read_index[1:0]]};
  end

  assign occupancy    = write_seen - taken_index[1];
  assign occupancy_ok = (occupancy >= 3'd2) && (occupancy <= 3'd4);
  assign sync_next    = read_taken[1] & occupancy_ok & ~sync_lost;
  assign fifo_error   = read_rst_n & read_taken[1] & ~occupancy_ok & ~sync_lost;

  // out of sync until the next reset
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      sync_lost <= 1'b0;
    end else if (fifo_error) begin
      sync_lost <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      in_sync <= 1'b0;
    end else begin
      in_sync <= sync_next;
    end
  end

  // a word with valid low reads as an idle bus
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      word_valid <= 1'b0;
      word       <= '1;
    end else begin
      word_valid <= taken_entry[1][64] & sync_next;
      word       <= taken_entry[1][64] ? taken_entry[1][63:0] : '1;
    end
  end

  // --------------------------------------------------------------------------
  // Error counter
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!block_rst_n) begin
      fifo_errors <= 16'd0;
    end else if (clear && half_first) begin
      fifo_errors <= 16'd0;
    end else if (fifo_error && (fifo_errors != 16'hFFFF)) begin
      fifo_errors <= fifo_errors + 16'd1;
    end
  end

endmodule
