// Elastic buffer from a lane clock to core_clk
//
// Entries are flops written through one clock gate each and read through a mux on core_clk. Positions
// count modulo 2*DEPTH and cross as the middle 2*DEPTH codes of a reflected Gray sequence, which is
// cyclic with one bit changing per step for any depth. The writer drops a word when the buffer is full
// and reports the loss by a request and acknowledge pair. A reset of either side empties the buffer by
// the reset windows below, and after its own reset the read side waits until the writer has answered
// that it zeroed its pointer, which also holds when the lane clock is stopped.

module cfe_elastic_buffer
  import cfe_pkg::*;
#(
  parameter int DEPTH = EB_DEPTH,
  parameter int WIDTH = 66
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_hold,
  input  logic             write_request,
  input  logic [WIDTH-1:0] write_entry,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_take,
  output logic             read_available,
  output logic [WIDTH-1:0] read_entry,
  output logic             read_writer_in_reset,
  output logic             read_overflow
);

  localparam int POSITIONS = 2 * DEPTH;
  localparam int POINTER_BITS = $clog2(POSITIONS);
  localparam int GRAY_OFFSET = ((1 << POINTER_BITS) - POSITIONS) / 2;
  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef logic [POINTER_BITS-1:0] position_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic position_t to_gray(input position_t position);
    position_t biased;
    biased = position + position_t'(GRAY_OFFSET);
    return biased ^ (biased >> 1);
  endfunction

  function automatic position_t step_position(input position_t position);
    return (position == position_t'(POSITIONS - 1)) ? '0 : position + 1'b1;
  endfunction

  function automatic position_t opposite_position(input position_t position);
    return (position >= position_t'(DEPTH)) ? position - position_t'(DEPTH) : position + position_t'(DEPTH);
  endfunction

  function automatic index_t step_index(input index_t index);
    return (index == index_t'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // write side state
  logic      write_window;
  logic      write_clear;
  logic      reader_window_seen;
  logic      clear_request_seen;
  logic      reader_hold_seen;
  logic      clear_ack_q;
  logic      writer_hold_seen;
  position_t read_gray_seen;
  position_t write_position_q;
  position_t write_gray_q;
  position_t write_full_gray_q;
  position_t write_position_step;
  index_t    write_index_q;
  logic      write_blocked;
  logic      write_full;
  logic      write_enable;
  logic      write_lost;
  logic      loss_pending_q;
  logic      loss_request_q;
  logic      loss_request_raise;
  logic      loss_ack_seen;

  // read side state
  logic      read_window;
  logic      read_clear;
  logic      writer_window_seen;
  logic      writer_flag_seen;
  logic      writer_reset_n_seen;
  logic      clear_request_q;
  logic      clear_ack_seen;
  logic      clear_ack_held_q;
  position_t write_gray_seen;
  position_t read_position_q;
  position_t read_gray_q;
  position_t read_position_step;
  index_t    read_index_q;
  logic      loss_request_seen;
  logic      loss_ack_q;

  logic [WIDTH-1:0] entries [DEPTH];

  // A reset of either side opens a window that the far side sees through a synchronizer. While a
  // side sees either window it neither writes nor reads, and it zeroes its own position late in its
  // own window and whenever it sees the far one. Each jump then happens while the far side ignores
  // that pointer, and settles before the windows close. The read side also sees the writer's reset
  // itself, which is known before the lane clock first runs.
  cfe_reset_window u_write_window (
    .clk          (write_clk),
    .rst_n        (write_rst_n),
    .active       (write_window),
    .clear_pointer(write_clear)
  );

  cfe_reset_window u_read_window (
    .clk          (read_clk),
    .rst_n        (read_rst_n),
    .active       (read_window),
    .clear_pointer(read_clear)
  );

  cfe_sync u_reader_window_sync (
    .clk(write_clk),
    .d  (read_window),
    .q  (reader_window_seen)
  );

  cfe_sync u_writer_window_sync (
    .clk(read_clk),
    .d  (write_window),
    .q  (writer_flag_seen)
  );

  cfe_sync u_writer_reset_sync (
    .clk(read_clk),
    .d  (write_rst_n),
    .q  (writer_reset_n_seen)
  );

  // The writer's hold keeps the read side as in the writer's window, for as long as the lane's
  // words must not be used (from its reset until its descrambler is back in step).
  cfe_sync u_writer_hold_sync (
    .clk(read_clk),
    .d  (write_hold),
    .q  (writer_hold_seen)
  );

  assign writer_window_seen = writer_flag_seen || !writer_reset_n_seen || writer_hold_seen;

  // Clear handshake. The read side raises its request in its reset window and keeps it until it has
  // seen the writer's acknowledge for two edges, so the zeroed write pointer has settled through its
  // synchronizer. The writer zeroes its pointer and writes nothing while it sees the request. A
  // writer whose clock is stopped answers once its clock runs again, and until then nothing is read.
  cfe_sync u_clear_request_sync (
    .clk(write_clk),
    .d  (clear_request_q),
    .q  (clear_request_seen)
  );

  cfe_sync u_clear_ack_sync (
    .clk(read_clk),
    .d  (clear_ack_q),
    .q  (clear_ack_seen)
  );

  always_ff @(posedge read_clk) begin
    clear_ack_held_q <= clear_ack_seen;
    if (read_window) begin
      clear_request_q <= 1'b1;
    end else if (clear_ack_seen && clear_ack_held_q) begin
      clear_request_q <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    clear_ack_q <= clear_request_seen;
  end

  assign reader_hold_seen = reader_window_seen || clear_request_seen;

  // pointer crossings
  cfe_sync #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk(write_clk),
    .d  (read_gray_q),
    .q  (read_gray_seen)
  );

  cfe_sync #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk(read_clk),
    .d  (write_gray_q),
    .q  (write_gray_seen)
  );

  // loss report crossings
  cfe_sync u_loss_request_sync (
    .clk(read_clk),
    .d  (loss_request_q),
    .q  (loss_request_seen)
  );

  cfe_sync u_loss_ack_sync (
    .clk(write_clk),
    .d  (loss_ack_q),
    .q  (loss_ack_seen)
  );

  // write side
  assign write_blocked = write_window || reader_hold_seen;
  assign write_full = (read_gray_seen == write_full_gray_q);
  assign write_enable = write_request && !write_blocked && !write_full;
  assign write_lost = write_request && !write_blocked && write_full;

  // Next codes are formed from the registers alone, so the enable only selects them.
  assign write_position_step = step_position(write_position_q);

  // Positions are not reset with the domain: they move only by the zeroing rules above.
  always_ff @(posedge write_clk) begin
    if (write_clear || reader_hold_seen) begin
      write_position_q <= '0;
      write_index_q <= '0;
      write_gray_q <= to_gray('0);
      write_full_gray_q <= to_gray(position_t'(DEPTH));
    end else if (write_enable) begin
      write_position_q <= write_position_step;
      write_index_q <= step_index(write_index_q);
      write_gray_q <= to_gray(write_position_step);
      write_full_gray_q <= to_gray(opposite_position(write_position_step));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    cfe_clock_gate u_gate (
      .clk      (write_clk),
      .enable   (write_enable && (write_index_q == index_t'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_entry;
    end

    assign entries[i] = entry_q;
  end

  // loss report, one request per batch of lost words
  assign loss_request_raise = !loss_request_q && !loss_ack_seen && (loss_pending_q || write_lost);

  always_ff @(posedge write_clk) begin
    if (write_blocked) begin
      loss_pending_q <= 1'b0;
      loss_request_q <= 1'b0;
    end else begin
      loss_pending_q <= (loss_pending_q || write_lost) && !loss_request_raise;
      if (loss_request_raise) begin
        loss_request_q <= 1'b1;
      end else if (loss_ack_seen) begin
        loss_request_q <= 1'b0;
      end
    end
  end

  // read side
  assign read_available = !read_window && !clear_request_q && !writer_window_seen && (write_gray_seen != read_gray_q);
  assign read_entry = entries[read_index_q];

  assign read_position_step = step_position(read_position_q);

  always_ff @(posedge read_clk) begin
    if (read_clear || writer_window_seen) begin
      read_position_q <= '0;
      read_index_q <= '0;
      read_gray_q <= to_gray('0);
    end else if (read_take) begin
      read_position_q <= read_position_step;
      read_index_q <= step_index(read_index_q);
      read_gray_q <= to_gray(read_position_step);
    end
  end

  // The acknowledge follows the request in reset too, so no old request is reported after it.
  // Nothing is reported while the writer's window is seen, when its request is held low anyway.
  always_ff @(posedge read_clk) begin
    loss_ack_q <= loss_request_seen;
    if (!read_rst_n) begin
      read_overflow <= 1'b0;
    end else begin
      read_overflow <= loss_request_seen && !loss_ack_q && !writer_window_seen;
    end
  end

  assign read_writer_in_reset = writer_window_seen;

endmodule
