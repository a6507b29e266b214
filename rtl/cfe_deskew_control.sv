// Deskew pop control for the sixteen lane FIFOs in the partitions. We keep a
// credit per lane (reported fill less the pop still in flight) and pop every
// active lane together once each has a word that is not marked. A marked word
// waits for the pending realign and is then popped on every lane of the new
// set as word 0 of a flit at the new width. Lanes in reset, overflowed,
// stalled or emptied after EIOS leave the active set, and while the width
// still covers them the flits are popped and marked broken. A lane stalls
// when it holds up the others beyond what their deskew FIFOs are sized for.
// Their FIFOs take the words of that hold, so no elastic buffer backs up, and
// while the width covers a lane that left, every pop also trims a word until
// the lanes are back near their working fill.

module cfe_deskew_control
  import cfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [4*LANES-1:0]    fill,
  input  logic [3*LANES-1:0]    marks,
  input  logic [LANES-1:0]      in_reset,
  input  logic [LANES-1:0]      overflow,
  input  logic [LANES-1:0]      lane_enable,

  input  logic                  sds_seen,
  input  logic                  pending_valid,
  input  logic [2:0]            pending_width,
  input  logic [LANES-1:0]      pending_lanes,
  input  logic [LANES-1:0]      eios_seen,

  output logic [LANES-1:0]      core_pop,
  output logic [5*PARTS-1:0]    core_word_index,
  output logic [3*PARTS-1:0]    core_width,

  output logic [LANES-1:0]      active,
  output logic [2:0]            width,
  output logic [LANES-1:0]      leave,
  output logic                  realign_done,

  output logic                  pop_valid,
  output logic [4:0]            pop_index,
  output logic [2:0]            pop_width,
  output logic [LANES-1:0]      pop_lanes,
  output logic                  pop_broken,
  output logic                  pop_abandon,
  output logic                  lane_lost,
  output logic [LANES-1:0]      trim_lanes
);

  // A lane that is only late never meets a full deskew FIFO on another lane,
  // because the FIFO holds five words of skew above its working fill. A full
  // FIFO while a lane is blocked therefore means that the lane has stopped or
  // missed its mark, and the two cycles only ride out a pop in flight. From
  // here the full lanes' FIFOs take the words that arrive until their pops
  // resume, four cycles later, in the entries above DESKEW_FULL.
  localparam int STALL_LIMIT = 2;
  localparam int STALL_BITS = $clog2(STALL_LIMIT);

  // A trim keeps at least this many words behind the pop in flight, which is
  // about the working fill of the latest lane.
  localparam int TRIM_KEEP = 3;

  // per-lane view of the FIFO, with two words in flight after a trim
  logic [LANES-1:0] usable;
  logic [LANES-1:0] credit_ok;
  logic [LANES-1:0] mark_next;
  logic [LANES-1:0] full;
  logic [LANES-1:0] roomy;
  logic [LANES-1:0] unmarked;
  logic [LANES-1:0] trim_flight;
  logic [1:0]       in_flight [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      usable[lane] = lane_enable[lane] & ~in_reset[lane];
      in_flight[lane] = {trim_flight[lane], core_pop[lane] & ~trim_flight[lane]};
      credit_ok[lane] = fill[4*lane +: 4] > {2'b00, in_flight[lane]};
      mark_next[lane] = trim_flight[lane] ? marks[3*lane + 2]
                                          : (core_pop[lane] ? marks[3*lane + 1] : marks[3*lane]);
      full[lane] = fill[4*lane +: 4] >= 4'(DESKEW_FULL);
      roomy[lane] = fill[4*lane +: 4] >= 4'(in_flight[lane]) + 4'(2 + TRIM_KEEP);
      unmarked[lane] = marks[3*lane +: 3] == 3'b000;
    end
  end

  // pop decision
  logic [LANES-1:0] link_lanes;
  logic [LANES-1:0] target_lanes;
  logic             link_any;
  logic             any_mark;
  logic             normal_pop;
  logic             marked_pop;

  // A lane that stalled is left out of the pops at once, a cycle before it
  // leaves the active set, so that the others resume as early as possible.
  logic [LANES-1:0] stall_exit;

  assign link_lanes = active & usable & ~stall_exit;
  assign target_lanes = (pending_valid ? pending_lanes : active) & usable & ~stall_exit;
  assign link_any = |link_lanes;
  assign any_mark = |(link_lanes & credit_ok & mark_next);

  assign marked_pop = pending_valid & (|target_lanes)
                    & (&(~target_lanes | (credit_ok & mark_next)));
  assign normal_pop = link_any & ~marked_pop
                    & (&(~link_lanes | (credit_ok & ~mark_next)));

  // A backlog that a stall left in the other lanes is trimmed while the width
  // covers a lane that left, so every flit is dropped anyway. Every link lane
  // loses the same word, so the lanes stay in step for the next realign. No
  // mark can be near, because trims stop at the first SDS event and while a
  // realign is pending, and each lane's mark follows its SDS.
  logic trim_now;

  assign trim_now = normal_pop & normal_uncovered & ~pending_valid & ~sds_seen
                  & (&(~link_lanes | (roomy & unmarked)));
  assign trim_lanes = link_lanes & {LANES{trim_now}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_flight <= '0;
    end else begin
      trim_flight <= trim_lanes;
    end
  end

  // flit position and drop tracking
  logic [4:0]       word_index;
  logic [5:0]       step_one;
  logic [5:0]       step_two;
  logic [5:0]       index_one;
  logic [5:0]       index_two;
  logic [5:0]       flit_words;
  logic             flit_last;
  logic             flit_broken;
  logic [2:0]       send_width;
  logic [4:0]       send_index;
  logic [LANES-1:0] send_lanes;
  logic             normal_uncovered;
  logic             marked_uncovered;
  logic             broken_now;

  assign flit_last = word_index == 5'((32 >> width) - 1);
  assign flit_words = 6'(32 >> width);

  // The next index after a pop and after a trim, both ready before the
  // trim decision, which comes late from the lanes' fills and marks
  assign step_one = {1'b0, word_index} + 6'd1;
  assign step_two = {1'b0, word_index} + 6'd2;
  assign index_one = (step_one >= flit_words) ? step_one - flit_words : step_one;
  assign index_two = (step_two >= flit_words) ? step_two - flit_words : step_two;
  assign send_width = marked_pop ? pending_width : width;
  assign send_index = marked_pop ? 5'd0 : word_index;
  assign send_lanes = marked_pop ? target_lanes : link_lanes;
  assign normal_uncovered = |(LANES'((32'd1 << (32'd1 << width)) - 32'd1) & ~link_lanes);
  assign marked_uncovered = |(LANES'((32'd1 << (32'd1 << pending_width)) - 32'd1) & ~target_lanes);
  assign broken_now = marked_pop ? marked_uncovered
                                 : ((flit_broken & (word_index != '0)) | normal_uncovered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= '0;
      word_index <= '0;
      flit_broken <= 1'b0;
    end else if (marked_pop) begin
      width <= pending_width;
      word_index <= 5'd1;
      flit_broken <= broken_now;
    end else if (normal_pop) begin
      word_index <= 5'(trim_now ? index_two : index_one);
      flit_broken <= broken_now;
    end
  end

  // stall detection
  logic             hold_mode;
  logic             any_full;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] stalled;
  logic [STALL_BITS-1:0] stall_count [LANES];

  assign hold_mode = any_mark | ~link_any;
  assign any_full = |((link_lanes | target_lanes) & full);
  assign blocked = hold_mode ? (target_lanes & ~(credit_ok & mark_next))
                             : (link_lanes & ~credit_ok & ~eios_seen);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stalled[lane] = blocked[lane] & any_full & (stall_count[lane] == STALL_BITS'(STALL_LIMIT - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_exit <= '0;
    end else begin
      stall_exit <= stalled;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || !blocked[lane]) begin
        stall_count[lane] <= '0;
      end else if (stall_count[lane] != STALL_BITS'(STALL_LIMIT - 1)) begin
        stall_count[lane] <= stall_count[lane] + 1'b1;
      end
    end
  end

  // active set
  logic [LANES-1:0] drained;

  assign drained = active & eios_seen & ~credit_ok;
  assign leave = ~usable | overflow | stall_exit | drained;
  assign realign_done = marked_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= (marked_pop ? target_lanes : active) & ~leave;
    end
  end

  // Lanes outside the link are popped empty, in reset too, so that their
  // elastic buffers keep moving and no old mark stays behind. A lane in the
  // pending set is left to its join instead, and no lane is drained while an
  // SDS arrives, because its mark may follow.
  logic [LANES-1:0] link_pops;
  logic [LANES-1:0] drain_pops;

  assign link_pops = marked_pop ? target_lanes : (normal_pop ? link_lanes : '0);
  assign drain_pops = ~active & credit_ok
                    & ~(pending_lanes & {LANES{pending_valid}})
                    & ~(lane_enable & {LANES{sds_seen}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_pop <= '0;
    end else begin
      core_pop <= link_pops | drain_pops;
    end
  end

  // index and width, one copy per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_word_index <= '0;
      core_width <= '0;
    end else begin
      core_word_index <= {PARTS{send_index}};
      core_width <= {PARTS{send_width}};
    end
  end

  // A marked pop cuts the flit in progress short, and a trim that skips the
  // last word of a flit leaves no pop to complete it. Either way the flit is
  // abandoned here, so that it is counted as dropped.
  logic flit_cut;

  assign flit_cut = (marked_pop & (word_index != '0)) | (trim_now & (step_two == flit_words));

  // the same pop, for the crossbar and the flit tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_abandon <= 1'b0;
    end else begin
      pop_valid <= marked_pop | normal_pop;
      pop_abandon <= flit_cut;
    end
  end

  // A lane that leaves other than at the marked pop can take flits with it
  // that no pop sees, when it was the last one, so the loss goes down the flit
  // stream on its own. A lane drained after EIOS is left out. It has given its
  // last word, and at a narrowing it leaves a cycle or two before the marked
  // pop, where a flag would be false.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_lost <= 1'b0;
    end else begin
      lane_lost <= ~marked_pop & (|(active & (~usable | overflow | stall_exit)));
    end
  end

  always_ff @(posedge clk) begin
    pop_index <= send_index;
    pop_width <= send_width;
    pop_lanes <= send_lanes;
    pop_broken <= broken_now;
  end

endmodule
