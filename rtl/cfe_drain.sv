// Drain: reads each written record as four 512-bit beats, eight banks a cycle,
// and hands them to the export slice, which drives the ports. A read returns
// its data two cycles after it is issued and the drain's stream to the slice
// leaves flops, so two skid entries behind the output register keep one beat
// a cycle going while the slice takes them. A read is issued only when the
// output register and the skid entries have room for it and for the reads in
// flight.

module cfe_drain
  import cfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [6:0]                    written_count,
  output logic [6:0]                    free_count,

  output logic [TRACE_BANKS-1:0]        bank_read_enable,
  output logic [7*TRACE_BANKS-1:0]      bank_read_address,
  input  logic [64*TRACE_BANKS-1:0]     bank_read_data,

  output logic [511:0]                  exp_data,
  output logic                          exp_valid,
  output logic                          exp_last,
  input  logic                          exp_ready
);

  localparam int GROUP = TRACE_BANKS / 2;

  // read issue
  logic [6:0] record_q;
  logic [1:0] beat_q;
  logic       issue;
  logic       consume;
  logic [2:0] occupancy;
  logic       read_valid_q;
  logic [1:0] read_beat_q;
  logic       data_valid_q;
  logic [1:0] data_beat_q;
  logic [1:0] skid_count_q;

  // Both outcomes of the room check are ready before the slice's ready
  // selects one, because that ready came from the exp_ready port before the
  // slice was added, late in the cycle.
  logic       waiting;
  logic       room_taken;
  logic       room_held;
  logic [6:0] record_next;

  assign consume = exp_valid & exp_ready;
  assign occupancy = 3'(exp_valid) + 3'(skid_count_q) + 3'(read_valid_q) + 3'(data_valid_q);
  assign waiting = written_count != record_q;
  assign room_taken = occupancy < 3'd4;
  assign room_held = occupancy < 3'd3;
  assign issue = waiting & (consume ? room_taken : room_held);
  assign record_next = (beat_q == 2'd3) ? record_q + 7'd1 : record_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_q <= '0;
      beat_q <= '0;
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      data_valid_q <= read_valid_q;
      if (issue) begin
        beat_q <= beat_q + 2'd1;
        record_q <= record_next;
      end
    end
  end

  // The slot is free once its last read is in the address register, because
  // a write to it reaches the banks at least one cycle after that read.
  assign free_count = record_q;

  always_ff @(posedge clk) begin
    read_beat_q <= beat_q;
    data_beat_q <= read_beat_q;
  end

  // address registers, one set per group of eight banks
  logic [1:0] group_enable_q;
  logic [6:0] group_address_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_enable_q <= '0;
    end else begin
      group_enable_q[0] <= issue & ~beat_q[0];
      group_enable_q[1] <= issue & beat_q[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (issue && (beat_q[0] == 1'(g))) begin
        group_address_q[g] <= {record_q[5:0], beat_q[1]};
      end
    end
  end

  for (genvar b = 0; b < TRACE_BANKS; b++) begin : g_bank
    assign bank_read_enable[b] = group_enable_q[b / GROUP];
    assign bank_read_address[7*b +: 7] = group_address_q[b / GROUP];
  end

  // returning beat
  logic [511:0] arriving;
  logic         arriving_last;

  assign arriving = data_beat_q[0] ? bank_read_data[512 +: 512] : bank_read_data[0 +: 512];
  assign arriving_last = data_beat_q == 2'd3;

  // output register and skid entries
  logic         take;
  logic         output_load;
  logic         output_clk;
  logic         head_load;
  logic         head_clk;
  logic         tail_load;
  logic         tail_clk;
  logic [511:0] head_data_q;
  logic         head_last_q;
  logic [511:0] tail_data_q;
  logic         tail_last_q;

  assign take = ~exp_valid | exp_ready;
  assign output_load = take & ((skid_count_q != 2'd0) | data_valid_q);
  assign head_load = take ? ((skid_count_q == 2'd2) | ((skid_count_q == 2'd1) & data_valid_q))
                          : ((skid_count_q == 2'd0) & data_valid_q);
  assign tail_load = data_valid_q & (take ? (skid_count_q == 2'd2) : (skid_count_q == 2'd1));

  cfe_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_load),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  cfe_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  cfe_clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_load),
    .scan_en  (scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge output_clk) begin
    exp_data <= (skid_count_q != 2'd0) ? head_data_q : arriving;
  end

  // The head entry takes the tail entry when the output takes the head.
  always_ff @(posedge head_clk) begin
    if (take & (skid_count_q == 2'd2)) begin
      head_data_q <= tail_data_q;
      head_last_q <= tail_last_q;
    end else begin
      head_data_q <= arriving;
      head_last_q <= arriving_last;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data_q <= arriving;
    tail_last_q <= arriving_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
      exp_last <= 1'b0;
      skid_count_q <= '0;
    end else begin
      if (output_load) begin
        exp_last <= (skid_count_q != 2'd0) ? head_last_q : arriving_last;
      end
      if (take) begin
        exp_valid <= (skid_count_q != 2'd0) | data_valid_q;
        skid_count_q <= (skid_count_q != 2'd0) ? skid_count_q - 2'd1 + 2'(data_valid_q) : 2'd0;
      end else begin
        skid_count_q <= skid_count_q + 2'(data_valid_q);
      end
    end
  end

endmodule
