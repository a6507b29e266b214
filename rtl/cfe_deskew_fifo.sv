// Deskew FIFO of one lane, popped by the top
//
// Sixteen entries of data and mark, each behind its own clock gate. The fill and the marks of the
// first three entries are reported from flops after every edge, for the top's pop credits. A join
// request alone drops every word ahead of the next mark at once, and the unmarked words that arrive
// before it. A join request with a pop removes two words, which the top uses to trim a backlog.

module cfe_deskew_fifo
  import cfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_mark,
  input  logic        pop,
  input  logic        join_request,
  output logic [63:0] head_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [3:0]  fill,
  output logic [2:0]  marks
);

  localparam int INDEX_BITS = $clog2(DESKEW_DEPTH);

  typedef logic [INDEX_BITS-1:0] index_t;

  logic [63:0] entry_data [DESKEW_DEPTH];
  logic        entry_mark [DESKEW_DEPTH];
  index_t      write_index_q;
  index_t      read_index_q;
  logic [3:0]  fill_kept;
  logic [3:0]  fill_removed;
  logic [3:0]  fill_trimmed;
  logic [3:0]  fill_jumped;
  logic [2:0]  marks_kept;
  logic [2:0]  marks_removed;
  logic [2:0]  marks_trimmed;
  logic [2:0]  marks_jumped;
  logic        seeking_q;
  logic        not_empty;
  logic        store;
  logic        mark_found;
  index_t      mark_offset;
  logic        jump;
  logic        flush;

  // mark of the entry at position after this edge's push
  function automatic logic entry_mark_after(input index_t position, input logic present);
    if (!present) begin
      return 1'b0;
    end else if (store && (position == write_index_q)) begin
      return push_mark;
    end else begin
      return entry_mark[position];
    end
  endfunction

  for (genvar i = 0; i < DESKEW_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data_q;
    logic        mark_q;

    cfe_clock_gate u_gate (
      .clk      (clk),
      .enable   (store && (write_index_q == index_t'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      mark_q <= push_mark;
    end

    assign entry_data[i] = data_q;
    assign entry_mark[i] = mark_q;
  end

  // first marked entry held
  always_comb begin
    mark_found = 1'b0;
    mark_offset = '0;
    for (int i = DESKEW_DEPTH - 2; i >= 0; i--) begin
      if ((4'(i) < fill) && entry_mark[read_index_q + index_t'(i)]) begin
        mark_found = 1'b1;
        mark_offset = index_t'(i);
      end
    end
  end

  // A seeking lane keeps only a marked word until it holds one.
  assign store = push && (push_mark || !(seeking_q && !mark_found));

  // head and removal
  assign not_empty = (fill != 4'd0);
  assign head_data = entry_data[read_index_q];

  // The top pops a seeking lane only once its mark is at the head, so the
  // jump and the flush need no pop term.
  assign jump = seeking_q && mark_found && (mark_offset != '0);
  assign flush = seeking_q && !mark_found;

  // Fill and marks are formed for every outcome, so the late pop only selects.
  assign fill_kept = fill + 4'(store);
  assign fill_removed = fill_kept - 4'd1;
  assign fill_trimmed = fill_kept - 4'd2;
  assign fill_jumped = fill_kept - 4'(mark_offset);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      marks_kept[i] = entry_mark_after(read_index_q + index_t'(i), 4'(i) < fill_kept);
      marks_removed[i] = entry_mark_after(read_index_q + index_t'(i + 1), 4'(i) < fill_removed);
      marks_trimmed[i] = entry_mark_after(read_index_q + index_t'(i + 2), 4'(i) < fill_trimmed);
      marks_jumped[i] = entry_mark_after(read_index_q + mark_offset + index_t'(i), 4'(i) < fill_jumped);
    end
  end

  // next state without and with a pop, the pop selecting last
  index_t     read_index_idle;
  index_t     read_index_popped;
  logic [3:0] fill_idle;
  logic [3:0] fill_popped;
  logic [2:0] marks_idle;
  logic [2:0] marks_popped;

  always_comb begin
    if (flush) begin
      read_index_idle = write_index_q;
      fill_idle = 4'(store);
      marks_idle = {2'b00, store};
    end else if (jump) begin
      read_index_idle = read_index_q + mark_offset;
      fill_idle = fill_jumped;
      marks_idle = marks_jumped;
    end else begin
      read_index_idle = read_index_q;
      fill_idle = fill_kept;
      marks_idle = marks_kept;
    end

    if (flush || jump || !not_empty) begin
      read_index_popped = read_index_idle;
      fill_popped = fill_idle;
      marks_popped = marks_idle;
    end else if (join_request) begin
      read_index_popped = read_index_q + index_t'(2);
      fill_popped = fill_trimmed;
      marks_popped = marks_trimmed;
    end else begin
      read_index_popped = read_index_q + index_t'(1);
      fill_popped = fill_removed;
      marks_popped = marks_removed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      fill <= 4'd0;
      marks <= 3'b000;
      seeking_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (store) begin
        write_index_q <= write_index_q + 1'b1;
      end
      read_index_q <= pop ? read_index_popped : read_index_idle;
      fill <= pop ? fill_popped : fill_idle;
      marks <= pop ? marks_popped : marks_idle;
      seeking_q <= (join_request && !pop) || flush;
      out_valid <= pop && not_empty;
    end
  end

  // The pop arrives late from the top, so the output word sits behind a clock
  // gate and the pop drives one enable instead of 64 register selects.
  logic out_clk;

  cfe_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (pop && not_empty),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= head_data;
  end

endmodule
