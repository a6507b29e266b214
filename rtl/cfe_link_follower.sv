// The link follower reads the ordered-set events of every lane and keeps the
// rate, the L0p state and the realign that the next SDS asks for. An SDS opens
// a pending realign with its width code and lane set, and the lanes of that set
// that are not active now get a join pulse. The deskew control applies the
// realign at the marked pop and reports it back on realign_done, and its trims
// leave on the join pulses together with a pop.

module cfe_link_follower
  import cfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      os_valid,
  input  logic [3*LANES-1:0]    os_type,
  input  logic [16*LANES-1:0]   os_info,
  input  logic [LANES-1:0]      in_reset,
  input  logic [LANES-1:0]      overflow,
  input  logic [LANES-1:0]      lane_enable,

  input  logic [LANES-1:0]      active,
  input  logic [LANES-1:0]      leave,
  input  logic                  realign_done,
  input  logic [LANES-1:0]      trim_lanes,

  output logic                  sds_seen,
  output logic                  pending_valid,
  output logic [2:0]            pending_width,
  output logic [LANES-1:0]      pending_lanes,
  output logic [LANES-1:0]      eios_seen,
  output logic [LANES-1:0]      join_lanes,
  output logic [7:0]            link_rate,
  output logic                  link_l0p
);

  // event decode
  logic [LANES-1:0] event_ok;
  logic [LANES-1:0] sds_hit;
  logic [LANES-1:0] training_hit;
  logic [LANES-1:0] eios_hit;

  // A partition reports no event while it reports its lane in reset, so the
  // events need no reset term. The reset flag here is a cycle late and would
  // hide the first event after a reset.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      event_ok[lane] = os_valid[lane] & lane_enable[lane];
      sds_hit[lane] = event_ok[lane] & (os_type[3*lane +: 3] == OS_EV_SDS);
      training_hit[lane] = event_ok[lane] & ((os_type[3*lane +: 3] == OS_EV_TS1)
                                           | (os_type[3*lane +: 3] == OS_EV_TS2));
      eios_hit[lane] = event_ok[lane] & (os_type[3*lane +: 3] == OS_EV_EIOS);
    end
  end

  // lowest lane wins when several report at once
  logic [7:0] sds_code;
  logic [7:0] training_rate;
  logic [7:0] training_code;

  always_comb begin
    sds_code = '0;
    training_rate = '0;
    training_code = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANES-1:0] below;
      logic             sds_first;
      logic             training_first;
      below = LANES'((32'd1 << lane) - 32'd1);
      sds_first = sds_hit[lane] & ~|(sds_hit & below);
      training_first = training_hit[lane] & ~|(training_hit & below);
      sds_code = sds_code | ({8{sds_first}} & os_info[16*lane +: 8]);
      training_rate = training_rate | ({8{training_first}} & os_info[16*lane+8 +: 8]);
      training_code = training_code | ({8{training_first}} & os_info[16*lane +: 8]);
    end
  end

  // The SDS is registered before it opens the realign. The drain of idle
  // lanes stops on the raw event already, so no mark behind it is drained.
  logic       sds_event;
  logic [7:0] sds_event_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sds_event <= 1'b0;
    end else begin
      sds_event <= |sds_hit;
    end
  end

  always_ff @(posedge clk) begin
    sds_event_code <= sds_code;
  end

  assign sds_seen = (|sds_hit) | sds_event;

  // A lane that lost a word, or whose reset began during a realign, sits out
  // every SDS for QUIET_CYCLES cycles. The lost words may lie behind an SDS or
  // a mark that is still buffered, and that SDS cannot realign the lane. 63
  // cycles cover a full elastic buffer of the largest depth, the deskew FIFO
  // and the crossing. The count starts with the reset, not after it, because
  // the lane reports its reset on until its first EIEOS, and a retrain's SDS
  // may follow that closely. A reset outside a realign needs no wait, because
  // the lane's deskew FIFO is drained while the lane is in reset.
  localparam int QUIET_CYCLES = 63;

  logic [5:0]       quiet_count [LANES];
  logic [LANES-1:0] quiet;
  logic [LANES-1:0] in_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_reset_q <= '1;
    end else begin
      in_reset_q <= in_reset;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        quiet_count[lane] <= 6'(QUIET_CYCLES);
      end else if (overflow[lane] || (in_reset[lane] && !in_reset_q[lane] && pending_valid)) begin
        quiet_count[lane] <= '0;
      end else if (!quiet[lane]) begin
        quiet_count[lane] <= quiet_count[lane] + 6'd1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      quiet[lane] = quiet_count[lane] == 6'(QUIET_CYCLES);
    end
  end

  // pending realign, with a width code above 4 taken as x16
  logic             sds_wide;
  logic [2:0]       sds_width;
  logic [LANES-1:0] sds_lanes;
  logic [LANES-1:0] joining;

  assign sds_wide = |sds_event_code[7:2];
  assign sds_width = {sds_wide, sds_event_code[1:0] & ~{2{sds_wide}}};
  assign sds_lanes = LANES'((32'd1 << (32'd1 << sds_width)) - 32'd1) & quiet & ~leave;
  assign joining = sds_lanes & ~active & ~(pending_lanes & {LANES{pending_valid}});

  // The last lane's SDS event passes one register more than its marked word,
  // so it can meet the marked pop. An event in that cycle from lanes of the
  // set being realigned belongs to that realign and opens no new one. Beside
  // the event we register whether any of its lanes lies outside the set that
  // will be pending with it. A marked pop in the cycle before is ignored
  // there, because the set it closes is not pending afterwards. A lane in
  // quarantine or leaving can join no set, so its event there is the late
  // SDS of the same realign and opens none either.
  logic sds_outside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sds_outside <= 1'b0;
    end else begin
      sds_outside <= |(sds_hit & quiet & ~leave & ~(sds_event ? sds_lanes : pending_lanes & ~leave));
    end
  end

  // The marked pop enters only as the clear, to keep its load as it was. The
  // width and the join pulses follow every event. An absorbed event leaves
  // them harmless, because the width is read only while a realign is pending,
  // and a lane outside the active and pending sets is drained joined or not.
  logic sds_open;
  logic closing;

  assign sds_open = sds_event & sds_outside;
  assign closing = realign_done & ~sds_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_width <= '0;
      pending_lanes <= '0;
      join_lanes <= '0;
    end else begin
      join_lanes <= (joining & {LANES{sds_event}}) | trim_lanes;
      if (sds_event) begin
        pending_width <= sds_width;
      end
      if (closing) begin
        pending_valid <= 1'b0;
        pending_lanes <= '0;
      end else if (sds_event) begin
        pending_valid <= 1'b1;
        pending_lanes <= sds_lanes;
      end else begin
        pending_lanes <= pending_lanes & ~leave;
      end
    end
  end

  // electrical idle per lane, until the lane sends another ordered set or is
  // reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eios_seen <= '0;
    end else begin
      eios_seen <= (eios_seen & ~event_ok & ~in_reset) | eios_hit;
    end
  end

  // rate from the training sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_rate <= '0;
    end else if (|training_hit) begin
      link_rate <= training_rate;
    end
  end

  // L0p, a width below the one that the last training sets gave
  logic       trained_wide;
  logic [2:0] trained_width;
  logic [2:0] applied_width;
  logic [2:0] width_now;

  assign trained_wide = |training_code[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trained_width <= 3'd4;
    end else if (|training_hit) begin
      trained_width <= {trained_wide, training_code[1:0] & ~{2{trained_wide}}};
    end
  end

  assign width_now = realign_done ? pending_width : applied_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_width <= 3'd4;
      link_l0p <= 1'b0;
    end else begin
      applied_width <= width_now;
      link_l0p <= width_now < trained_width;
    end
  end

endmodule
