`timescale 1ns / 1ps

// Case counters for the cover build only: alignment cases on the partition interface, bound into the
// datapath, and the export slice's cases, bound into the slice

package cfe_tb_cover_pkg;

  typedef enum int {
    MARK_BEHIND_POP,
    SDS_AT_MARKED_POP,
    EMPTY_AT_BOUNDARY,
    EMPTY_IN_FLIT,
    RESET_AFTER_MARK,
    JOINER_UNMARKED,
    JOINER_UNMARKED_LAGGING,
    JOINER_LAG_MAX,
    JOINED_STALLED_OUT,
    ACTIVE_STALLED_OUT,
    REALIGNS,
    REALIGN_SPREAD_MAX,
    FILL_ONE_IN_FLIGHT,
    FULL_WITH_POP,
    STALE_MARK_DRAINED,
    TRIM_SKIPS_LAST,
    TRIM_SKIPS_LAST_NARROW,
    SLICE_FULL_HELD,
    SLICE_PUSH_POP,
    SLICE_FULL_REFILL,
    SLICE_RESET_ONE,
    SLICE_RESET_FULL,
    CASES
  } case_t;

  string names [CASES] = '{"mark_behind_pop", "sds_at_marked_pop", "empty_at_boundary", "empty_in_flit",
                           "reset_after_mark", "joiner_unmarked", "joiner_unmarked_lagging", "joiner_lag_max",
                           "joined_stalled_out", "active_stalled_out", "realigns", "realign_spread_max",
                           "fill_one_in_flight", "full_with_pop", "stale_mark_drained", "trim_skips_last",
                           "trim_skips_last_narrow", "slice_full_held",
                           "slice_push_pop", "slice_full_refill", "slice_reset_one", "slice_reset_full"};
  int count [CASES];

endpackage

module cfe_tb_cover
  import cfe_pkg::*;
  import cfe_tb_cover_pkg::*;
(
  input logic               core_clk,
  input logic               core_rst_n,
  input logic [4*LANES-1:0] rx_fill,
  input logic [3*LANES-1:0] rx_marks,
  input logic [LANES-1:0]   rx_os_valid,
  input logic [3*LANES-1:0] rx_os_type,
  input logic [LANES-1:0]   rx_in_reset,
  input logic [LANES-1:0]   rx_overflow,
  input logic [LANES-1:0]   cfg_lane_enable,
  input logic [LANES-1:0]   core_pop,
  input logic [5*PARTS-1:0] core_word_index,
  input logic [3*PARTS-1:0] core_width,
  input logic [LANES-1:0]   core_join,
  input logic [LANES-1:0]   link_active,
  input logic [LANES-1:0]   trim_lanes
);

  // the cycle before, and the one before that
  int               cycle = 0;
  bit               started = 1'b0;
  logic [LANES-1:0] last_mark_next;
  logic [LANES-1:0] last_active;
  logic [LANES-1:0] last_in_reset;
  logic [LANES-1:0] last_overflow;
  logic [LANES-1:0] before_last_overflow;
  bit               last_sds;
  bit               before_last_sds;
  logic [LANES-1:0] last_sds_lanes;
  logic [LANES-1:0] before_last_sds_lanes;

  // the realign under way: from the first SDS event to the marked pop
  bit               open_realign = 1'b0;
  int               first_sds;
  int               sds_cycle [LANES];
  logic [LANES-1:0] sds_seen;
  logic [LANES-1:0] joined;
  logic [LANES-1:0] mark_seen;
  logic [LANES-1:0] reset_seen;
  logic [LANES-1:0] unmarked;
  logic [LANES-1:0] eios;

  // last pop of the active lanes
  int               pop_index = 0;
  int               pop_width = 0;

  // a trim decided in the cycle before, whose pop carries its index now
  bit               last_trim = 1'b0;

  initial begin
    for (int i = 0; i < CASES; i++) begin
      count[i] = 0;
    end
  end

  function automatic logic [2:0] marks_of(input int lane);
    return rx_marks[3*lane +: 3];
  endfunction

  function automatic bit is_event(input int lane, input logic [2:0] kind);
    return rx_os_valid[lane] && cfg_lane_enable[lane] && rx_os_type[3*lane +: 3] == kind;
  endfunction

  always @(posedge core_clk) begin
    logic [LANES-1:0] mark_next;
    logic [LANES-1:0] credit;
    logic [LANES-1:0] sds_now;
    logic [LANES-1:0] popped_marks;
    logic [LANES-1:0] marked_set;
    bit               marked_pop;
    int               spread;
    int               lag;

    cycle++;
    if (core_rst_n !== 1'b1) begin
      started = 1'b0;
      last_trim = 1'b0;
      open_realign = 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        mark_next[lane] = core_pop[lane] ? marks_of(lane)[1] : marks_of(lane)[0];
        credit[lane] = rx_fill[4*lane +: 4] > 4'(core_pop[lane]);
        sds_now[lane] = is_event(lane, OS_EV_SDS);
      end

      if (started) begin
        // marked pop decided in the cycle before: every lane it leaves active popped a marked entry
        popped_marks = core_pop & last_mark_next;
        marked_pop = popped_marks != '0 && link_active != '0 && (link_active & ~popped_marks) == '0;
        marked_set = popped_marks;

        if (marked_pop) begin
          count[REALIGNS]++;
          if (before_last_sds) begin
            count[SDS_AT_MARKED_POP]++;
            $display("cover: SDS event of lanes %04h in the cycle of the marked pop of lanes %04h at cycle %0d",
                     before_last_sds_lanes, marked_set, cycle);
          end
          spread = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (marked_set[lane] && sds_seen[lane] && sds_cycle[lane] - first_sds > spread) begin
              spread = sds_cycle[lane] - first_sds;
            end
            if (marked_set[lane] && unmarked[lane]) begin
              lag = sds_seen[lane] ? sds_cycle[lane] - first_sds : cycle - first_sds;
              count[JOINER_UNMARKED]++;
              $display("cover: lane %0d joined %0d cycles late with an unmarked word to discard, marked pop at cycle %0d",
                       lane, lag, cycle);
              if (lag >= 2) begin
                count[JOINER_UNMARKED_LAGGING]++;
              end
              if (lag > count[JOINER_LAG_MAX]) begin
                count[JOINER_LAG_MAX] = lag;
              end
            end
            if (joined[lane] && !marked_set[lane] && !reset_seen[lane] && cfg_lane_enable[lane]) begin
              count[JOINED_STALLED_OUT]++;
              $display("cover: lane %0d joined and was left out of the marked pop at cycle %0d", lane, cycle);
            end
          end
          if (open_realign && spread > count[REALIGN_SPREAD_MAX]) begin
            count[REALIGN_SPREAD_MAX] = spread;
          end
          open_realign = 1'b0;
        end

        // marked entries popped from lanes outside the link
        for (int lane = 0; lane < LANES; lane++) begin
          if (popped_marks[lane] && !last_active[lane] && !link_active[lane]) begin
            count[STALE_MARK_DRAINED]++;
            $display("cover: marked entry drained from lane %0d outside the link at cycle %0d", lane, cycle);
          end
        end

        // pops of the lanes that were active, and the active set emptying
        if ((core_pop & last_active) != '0) begin
          pop_index = int'(core_word_index[4:0]);
          pop_width = int'(core_width[2:0]);
        end
        if (last_active != '0 && link_active == '0 && !marked_pop) begin
          if (pop_index == (32 >> pop_width) - 1) begin
            count[EMPTY_AT_BOUNDARY]++;
            $display("cover: the active set emptied at a flit boundary at cycle %0d", cycle);
          end else begin
            count[EMPTY_IN_FLIT]++;
            $display("cover: the active set emptied in mid-flit at cycle %0d", cycle);
          end
        end

        // active lanes leaving without a reset, a loss, a disable or EIOS
        for (int lane = 0; lane < LANES; lane++) begin
          if (last_active[lane] && !link_active[lane] && !marked_pop && !last_in_reset[lane] && !rx_in_reset[lane]
              && !before_last_overflow[lane] && !last_overflow[lane] && !rx_overflow[lane] && cfg_lane_enable[lane]
              && !eios[lane]) begin
            count[ACTIVE_STALLED_OUT]++;
            $display("cover: lane %0d left the active set at cycle %0d without a reset, a loss or EIOS", lane, cycle);
          end
        end
      end

      // the pop loop at its limits, and the marked word behind a pop in flight
      for (int lane = 0; lane < LANES; lane++) begin
        if (link_active[lane] && core_pop[lane] && rx_fill[4*lane +: 4] == 4'd1) begin
          count[FILL_ONE_IN_FLIGHT]++;
        end
        if (core_pop[lane] && rx_fill[4*lane +: 4] >= 4'(DESKEW_FULL)) begin
          count[FULL_WITH_POP]++;
        end
        if (link_active[lane] && core_pop[lane] && !marks_of(lane)[0] && marks_of(lane)[1]) begin
          count[MARK_BEHIND_POP]++;
        end
      end

      // trims that skip the last word of a flit
      if (last_trim && int'(core_word_index[4:0]) == (32 >> int'(core_width[2:0])) - 2) begin
        count[TRIM_SKIPS_LAST]++;
        if (core_width[2:0] != 3'd4) begin
          count[TRIM_SKIPS_LAST_NARROW]++;
        end
        $display("cover: a trim at word %0d of an x%0d flit skipped its last word at cycle %0d", core_word_index[4:0],
                 1 << core_width[2:0], cycle);
      end

      // realign progress
      if (sds_now != '0 && !open_realign) begin
        open_realign = 1'b1;
        first_sds = cycle;
        sds_seen = '0;
        joined = '0;
        mark_seen = '0;
        reset_seen = '0;
        unmarked = '0;
      end
      if (open_realign) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (sds_now[lane] && !sds_seen[lane]) begin
            sds_seen[lane] = 1'b1;
            sds_cycle[lane] = cycle;
          end
          if (core_join[lane]) begin
            joined[lane] = 1'b1;
          end
          if (rx_in_reset[lane] && !last_in_reset[lane]) begin
            reset_seen[lane] = 1'b1;
            if (mark_seen[lane]) begin
              count[RESET_AFTER_MARK]++;
              $display("cover: lane %0d reset after its mark at cycle %0d", lane, cycle);
            end
          end
          if (sds_seen[lane] && marks_of(lane) != '0 && !rx_in_reset[lane]) begin
            mark_seen[lane] = 1'b1;
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (joined[lane] && credit[lane] && !mark_next[lane]) begin
            for (int other = 0; other < LANES; other++) begin
              if (other != lane && credit[other] && mark_next[other] && (link_active[other] || joined[other])) begin
                unmarked[lane] = 1'b1;
              end
            end
          end
        end
      end

      // electrical idle, until another ordered set or a reset
      for (int lane = 0; lane < LANES; lane++) begin
        if (rx_in_reset[lane]) begin
          eios[lane] = 1'b0;
        end else if (rx_os_valid[lane]) begin
          eios[lane] = rx_os_type[3*lane +: 3] == OS_EV_EIOS;
        end
      end

      started = 1'b1;
      last_trim = trim_lanes != '0;
      last_mark_next = mark_next;
      last_active = link_active;
      last_in_reset = rx_in_reset;
      before_last_overflow = last_overflow;
      last_overflow = rx_overflow;
      before_last_sds = last_sds;
      last_sds = sds_now != '0;
      before_last_sds_lanes = last_sds_lanes;
      last_sds_lanes = sds_now;
    end
  end

  // counts, and the run's floors from its params.txt
  final begin
    string test;
    string folder;
    string key;
    string line;
    int fd;
    int value;
    int floor [string];
    int short;
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    fd = $fopen({folder, "/", test, "/params.txt"}, "r");
    if (fd != 0) begin
      void'($fgets(line, fd));
      while (!$feof(fd)) begin
        if ($fscanf(fd, "%s %d\n", key, value) != 2) begin
          break;
        end
        if (key.substr(0, 5) == "cover_") begin
          floor[key.substr(6, key.len() - 1)] = value;
        end
      end
      $fclose(fd);
    end
    short = 0;
    foreach (floor[name]) begin
      bit known = 1'b0;
      for (int i = 0; i < CASES; i++) begin
        known |= names[i] == name;
      end
      if (!known) begin
        $display("COVER unknown case %s in params.txt", name);
        short++;
      end
    end
    for (int i = 0; i < CASES; i++) begin
      if (floor.exists(names[i])) begin
        $display("COVER %s %0d (at least %0d)", names[i], count[i], floor[names[i]]);
        if (count[i] < floor[names[i]]) begin
          short++;
        end
      end else begin
        $display("COVER %s %0d", names[i], count[i]);
      end
    end
    if (fd == 0) begin
      $display("COVER FAIL: no params.txt for run %s", test);
    end else if (short != 0) begin
      $display("COVER FAIL: %0d cases below their floor", short);
    end else begin
      $display("COVER PASS");
    end
  end

endmodule

// Export slice: both entries held while exp_ready is low, a push and a pop with one entry held, and
// the core reset reaching the slice with one entry held (the pointers differ) or both.
module cfe_tb_cover_slice
  import cfe_tb_cover_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] count_q,
  input logic       in_valid,
  input logic       push,
  input logic       pop,
  input logic       exp_ready
);

  int cycle = 0;
  logic [1:0] last_count = '0;
  logic last_in_valid = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (count_q != 2'd0) begin
        count[count_q == 2'd1 ? SLICE_RESET_ONE : SLICE_RESET_FULL]++;
        $display("cover: core reset with %0d beat(s) in the export slice at cycle %0d", count_q, cycle);
      end
    end else begin
      if (count_q == 2'd2 && exp_ready !== 1'b1) begin
        count[SLICE_FULL_HELD]++;
      end
      if (count_q == 2'd1 && push && pop) begin
        count[SLICE_PUSH_POP]++;
      end
      if (count_q == 2'd2 && last_count == 2'd2 && in_valid && !last_in_valid) begin
        count[SLICE_FULL_REFILL]++;
      end
    end
    last_count = count_q;
    last_in_valid = in_valid;
  end

endmodule

bind cfe_datapath cfe_tb_cover u_cover (.*);
bind cfe_export_slice cfe_tb_cover_slice u_cover (.*);
