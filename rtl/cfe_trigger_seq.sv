// Four-level trigger sequencer. Each cycle it takes the matches of one
// half-flit in position order, and a level can pass at most once per position,
// so several levels can pass in one half-flit. A level that is disabled, or
// whose selected cross-trigger input is high, passes without a match. Each
// position is a map from the waiting level to the next one, and the maps of
// the 32 positions are composed in a tree of five steps.

module cfe_trigger_seq
  import cfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          xtrig_in,
  output logic                          xtrig_out,

  input  logic                          match_valid,
  input  logic [HALF_DWS*MATCHERS-1:0]  match,

  // CTRL arm bit, arming pulse and the written level settings
  input  logic                          ctrl_arm,
  input  logic                          config_load,
  input  logic [6*SEQ_LEVELS-1:0]       level_config,

  // trigger fired on the half-flit in this stage, one cycle after it
  output logic                          mark,

  output logic [1:0]                    level,
  output logic                          triggered,
  output logic                          armed
);

  // States are one-hot: levels 0 to 3 waiting, then fired.
  localparam int STATES = SEQ_LEVELS + 1;
  localparam int FIRED = SEQ_LEVELS;

  typedef logic [STATES-1:0] state_t;
  typedef state_t map_t [SEQ_LEVELS];

  // cross-trigger input register
  logic xtrig_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xtrig_q <= 1'b0;
    end else begin
      xtrig_q <= xtrig_in;
    end
  end

  // level shadows, loaded with the matcher shadows
  logic [6*SEQ_LEVELS-1:0] config_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_q <= '0;
    end else if (config_load) begin
      config_q <= level_config;
    end
  end

  // Arming waits until the half-flits compared with the new matcher shadows
  // reach this stage.
  logic [2:0] arm_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_delay_q <= '0;
    end else begin
      arm_delay_q <= {arm_delay_q[1:0], config_load};
    end
  end

  // levels that pass without a match, and where a pass from each level leads
  logic [SEQ_LEVELS-1:0] free;
  state_t                after [STATES];

  always_comb begin
    for (int l = 0; l < SEQ_LEVELS; l++) begin
      free[l] = ~config_q[6*l + 5] | (config_q[6*l + 4] & xtrig_q);
    end
    after[FIRED] = state_t'(1 << FIRED);
    for (int l = SEQ_LEVELS - 1; l >= 0; l--) begin
      after[l] = free[l] ? after[l + 1] : state_t'(1 << l);
    end
  end

  // one map per position (match bits are zero without a half-flit)
  map_t position_map [HALF_DWS];

  always_comb begin
    for (int p = 0; p < HALF_DWS; p++) begin
      for (int l = 0; l < SEQ_LEVELS; l++) begin
        logic hit;
        hit = 1'b0;
        for (int m = 0; m < MATCHERS; m++) begin
          hit = hit | (config_q[6*l + m] & match[HALF_DWS*m + p]);
        end
        position_map[p][l] = hit ? after[l + 1] : state_t'(1 << l);
      end
    end
  end

  // composition tree, earlier positions first
  function automatic map_t compose(input map_t first, input map_t second);
    map_t result;
    for (int l = 0; l < SEQ_LEVELS; l++) begin
      result[l] = first[l][FIRED] ? state_t'(1 << FIRED) : '0;
      for (int t = 0; t < SEQ_LEVELS; t++) begin
        result[l] = result[l] | (first[l][t] ? second[t] : '0);
      end
    end
    return result;
  endfunction

  map_t tree [2*HALF_DWS-1];

  always_comb begin
    for (int p = 0; p < HALF_DWS; p++) begin
      tree[HALF_DWS - 1 + p] = position_map[p];
    end
    for (int n = HALF_DWS - 2; n >= 0; n--) begin
      tree[n] = compose(tree[2*n + 1], tree[2*n + 2]);
    end
  end

  // state after this cycle
  state_t begin_state;
  state_t end_state;
  logic   fire;

  assign begin_state = after[{1'b0, level}];
  assign fire = armed & end_state[FIRED];

  always_comb begin
    end_state = begin_state[FIRED] ? state_t'(1 << FIRED) : '0;
    for (int l = 0; l < SEQ_LEVELS; l++) begin
      end_state = end_state | (begin_state[l] ? tree[0][l] : '0);
    end
  end

  logic [1:0] end_level;

  always_comb begin
    end_level = 2'd3;
    for (int l = SEQ_LEVELS - 1; l >= 0; l--) begin
      if (end_state[l]) begin
        end_level = 2'(l);
      end
    end
  end

  // The output register sits at the pin, one cycle after the fire register.
  logic fire_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      triggered <= 1'b0;
      level <= '0;
      fire_q <= 1'b0;
      mark <= 1'b0;
      xtrig_out <= 1'b0;
    end else begin
      // A disarm wins over a final pass in its first cycle: no pulse and no mark.
      fire_q <= fire & ctrl_arm;
      mark <= fire & ctrl_arm & match_valid;
      xtrig_out <= fire_q;
      if (!ctrl_arm) begin
        armed <= 1'b0;
      end else if (arm_delay_q[2]) begin
        armed <= 1'b1;
        triggered <= 1'b0;
        level <= '0;
      end else if (armed) begin
        level <= end_level;
        if (fire) begin
          armed <= 1'b0;
          triggered <= 1'b1;
        end
      end
    end
  end

endmodule
