`timescale 1ps / 1ps

// One tap PHY lane: forwarded clock and word stream

module cfe_tb_lane #(
  parameter int LANE = 0,
  parameter int MAX_SLOTS = 4096
) (
  input  logic        hold,
  output logic        clk,
  output logic        rst_n,
  output logic        valid,
  output logic [1:0]  btype,
  output logic [63:0] data,
  output int          progress,
  output int          pin_slot
);

  localparam logic [3:0] KIND_WORD = 4'd0;
  localparam logic [3:0] KIND_IDLE = 4'd1;
  localparam logic [3:0] KIND_STOP = 4'd2;

  logic [79:0] stream [MAX_SLOTS];

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    valid = 1'b0;
    btype = 2'b00;
    data = '0;
    progress = 0;
    pin_slot = -1;
  end

  // A triangle from the base period up to ppm slower, for SSC down-spread.
  function automatic real period_at(input real base_ps, input real ppm, input real triangle_ps,
                                    input real offset_ps, input real time_ps);
    real phase;
    if (ppm == 0.0 || triangle_ps == 0.0) begin
      return base_ps;
    end
    phase = (time_ps + offset_ps) / triangle_ps;
    phase = phase - $floor(phase);
    phase = (phase < 0.5) ? 2.0 * phase : 2.0 - 2.0 * phase;
    return base_ps * (1.0 + ppm * 1.0e-6 * phase);
  endfunction

  // Edge times are kept in real picoseconds and each delay is rounded to the next picosecond, so
  // the average period is exact.
  task automatic wait_until(input real time_ps);
    real now_ps;
    now_ps = $realtime;
    if (time_ps > now_ps) begin
      #(time_ps - now_ps);
    end
  endtask

  // Plays the lane's slots, one per clock edge. STOP slots pass a period with no edge. A paced
  // lane runs on its own clock and presents the next slot only once the link partner's clock
  // (the pace profile) has sent it, leaving valid low on the edges in between. While hold is
  // high the clock is parked low, and the edges resume one period after its release.
  task automatic play(input string folder, input int slots, input real phase_ps,
                      input real base_ps, input real ppm, input real triangle_ps, input real offset_ps,
                      input bit paced, input real pace_base_ps, input real pace_ppm,
                      input real pace_triangle_ps, input real pace_offset_ps);
    real edge_ps;
    real due_ps;
    real period_ps;
    logic [79:0] entry;
    bit present;
    int slot;

    $readmemh($sformatf("%s/lane%02d.hex", folder, LANE), stream, 0, slots - 1);
    edge_ps = 1000.0 + phase_ps;
    due_ps = edge_ps;
    slot = 0;
    forever begin
      if (hold) begin
        wait (!hold);
        due_ps += $realtime + base_ps - edge_ps;
        edge_ps = $realtime + base_ps;
      end
      period_ps = period_at(base_ps, ppm, triangle_ps, offset_ps, edge_ps);
      wait_until(edge_ps - period_ps / 2.0);

      // slot for the coming edge
      if (slot < slots) begin
        entry = stream[slot];
      end else begin
        entry = stream[slots - 1];
        if (entry[79:76] == KIND_WORD) begin
          entry[79:76] = KIND_IDLE;
        end
      end
      present = !paced || edge_ps + 0.5 >= due_ps;
      if (present) begin
        rst_n = !entry[73];
        valid = entry[79:76] == KIND_WORD;
        btype = entry[75:74];
        data = entry[63:0];
        pin_slot = (entry[79:76] == KIND_STOP || slot >= slots) ? -1 : slot;
      end else begin
        valid = 1'b0;
        pin_slot = -1;
      end

      // clock stopped for this slot
      if (present && entry[79:76] == KIND_STOP) begin
        slot++;
        progress = slot;
        due_ps += period_at(pace_base_ps, pace_ppm, pace_triangle_ps, pace_offset_ps, due_ps);
        edge_ps += period_ps;
        continue;
      end

      wait_until(edge_ps);
      clk = 1'b1;
      wait_until(edge_ps + period_ps / 2.0);
      clk = 1'b0;
      if (present) begin
        slot++;
        progress = slot;
        due_ps += period_at(pace_base_ps, pace_ppm, pace_triangle_ps, pace_offset_ps, due_ps);
      end
      edge_ps += period_ps;
    end
  endtask

endmodule
