// Export register slice: two entries between the drain and the export
// ports. The entries are loaded from the drain's registered stream and the
// slice's own count, so exp_ready reaches only the count and the read
// pointer, never a clock gate enable. The ports read the head entry through
// a two-way select. With one entry held, a beat can go in and one come out
// in every cycle, so the stream keeps one beat a cycle.

module cfe_export_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] in_data,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [511:0] exp_data,
  output logic         exp_valid,
  output logic         exp_last,
  input  logic         exp_ready
);

  logic [1:0]   count_q;
  logic         write_q;
  logic         read_q;
  logic         push;
  logic         pop;
  logic [511:0] entry0_data_q;
  logic [511:0] entry1_data_q;
  logic         entry0_last_q;
  logic         entry1_last_q;
  logic         entry0_load;
  logic         entry1_load;
  logic         entry0_clk;
  logic         entry1_clk;

  assign in_ready = ~count_q[1];
  assign push = in_valid & in_ready;
  assign pop = exp_valid & exp_ready;

  assign exp_valid = count_q != 2'd0;
  assign exp_data = read_q ? entry1_data_q : entry0_data_q;
  assign exp_last = read_q ? entry1_last_q : entry0_last_q;

  // count and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      count_q <= count_q + 2'(push) - 2'(pop);
      if (push) begin
        write_q <= ~write_q;
      end
      if (pop) begin
        read_q <= ~read_q;
      end
    end
  end

  // entries
  assign entry0_load = push & ~write_q;
  assign entry1_load = push & write_q;

  cfe_clock_gate u_entry0_gate (
    .clk      (clk),
    .enable   (entry0_load),
    .scan_en  (scan_en),
    .gated_clk(entry0_clk)
  );

  cfe_clock_gate u_entry1_gate (
    .clk      (clk),
    .enable   (entry1_load),
    .scan_en  (scan_en),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_data_q <= in_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_data_q <= in_data;
  end

  // The last bits are cleared by the core reset, so that exp_last is known
  // from reset on, as the drain's output register made it before the slice.
  // Their clock is the free one, since a gated clock would not pass the
  // reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry0_last_q <= 1'b0;
      entry1_last_q <= 1'b0;
    end else begin
      if (entry0_load) begin
        entry0_last_q <= in_last;
      end
      if (entry1_load) begin
        entry1_last_q <= in_last;
      end
    end
  end

endmodule
