// Top datapath with the link follower, deskew control, crossbar and FEC decoder

module cfe_datapath
  import cfe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // from the partitions
  input  logic [LANES-1:0]              rx_valid,
  input  logic [WORD_BITS*LANES-1:0]    rx_data,
  input  logic [4*LANES-1:0]            rx_fill,
  input  logic [3*LANES-1:0]            rx_marks,
  input  logic [LANES-1:0]              rx_os_valid,
  input  logic [3*LANES-1:0]            rx_os_type,
  input  logic [16*LANES-1:0]           rx_os_info,
  input  logic [PARTS-1:0]              rx_syn_valid,
  input  logic [48*PARTS-1:0]           rx_syn,
  input  logic [LANES-1:0]              rx_in_reset,
  input  logic [LANES-1:0]              rx_overflow,

  // to the partitions
  output logic [LANES-1:0]              core_pop,
  output logic [5*PARTS-1:0]            core_word_index,
  output logic [3*PARTS-1:0]            core_width,
  output logic [LANES-1:0]              core_join,

  // corrected half-flits
  output logic                          hf_valid,
  output logic                          hf_second,
  output logic [HALF_FLIT_BITS-1:0]     hf_data,
  output logic [(SECOND_HALF_TLP_DWS+1)/2-1:0] hf_tlp_zero,
  output logic [1:0]                    hf_corrections,
  output logic [2:0]                    hf_uncorrectable,
  output logic [2:0]                    hf_width,
  output logic                          hf_lost,

  // lane charges and drops
  output logic                          charge_valid,
  output logic [2:0]                    charge_enable,
  output logic [3:0]                    charge_lane0,
  output logic [3:0]                    charge_lane1,
  output logic [3:0]                    charge_lane2,
  output logic                          flit_dropped,

  // link status and configuration
  output logic [2:0]                    link_width,
  output logic [7:0]                    link_rate,
  output logic                          link_l0p,
  output logic [LANES-1:0]              link_active,
  input  logic [LANES-1:0]              cfg_lane_enable
);

  // The lanes' reset and overflow flags change slowly, so we register them
  // before the pop decision reads them and keep the far partitions' wires out
  // of it. A lane then leaves one cycle later, but its deskew FIFO takes no
  // word while its partition reports the reset, so that cycle only pops words
  // from before the reset.
  logic [LANES-1:0] lane_in_reset_q;
  logic [LANES-1:0] lane_overflow_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_in_reset_q <= '1;
      lane_overflow_q <= '0;
    end else begin
      lane_in_reset_q <= rx_in_reset;
      lane_overflow_q <= rx_overflow;
    end
  end

  // link follower and deskew control
  logic             sds_seen;
  logic             pending_valid;
  logic [2:0]       pending_width;
  logic [LANES-1:0] pending_lanes;
  logic [LANES-1:0] eios_seen;
  logic [LANES-1:0] leave;
  logic             realign_done;

  logic             pop_valid;
  logic [4:0]       pop_index;
  logic [2:0]       pop_width;
  logic [LANES-1:0] pop_lanes;
  logic             pop_broken;
  logic             pop_abandon;
  logic             lane_lost;
  logic [LANES-1:0] trim_lanes;

  cfe_link_follower u_link_follower (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .os_valid     (rx_os_valid),
    .os_type      (rx_os_type),
    .os_info      (rx_os_info),
    .in_reset     (lane_in_reset_q),
    .overflow     (lane_overflow_q),
    .lane_enable  (cfg_lane_enable),
    .active       (link_active),
    .leave        (leave),
    .realign_done (realign_done),
    .trim_lanes   (trim_lanes),
    .sds_seen     (sds_seen),
    .pending_valid(pending_valid),
    .pending_width(pending_width),
    .pending_lanes(pending_lanes),
    .eios_seen    (eios_seen),
    .join_lanes   (core_join),
    .link_rate    (link_rate),
    .link_l0p     (link_l0p)
  );

  cfe_deskew_control u_deskew_control (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fill           (rx_fill),
    .marks          (rx_marks),
    .in_reset       (lane_in_reset_q),
    .overflow       (lane_overflow_q),
    .lane_enable    (cfg_lane_enable),
    .sds_seen       (sds_seen),
    .pending_valid  (pending_valid),
    .pending_width  (pending_width),
    .pending_lanes  (pending_lanes),
    .eios_seen      (eios_seen),
    .core_pop       (core_pop),
    .core_word_index(core_word_index),
    .core_width     (core_width),
    .active         (link_active),
    .width          (link_width),
    .leave          (leave),
    .realign_done   (realign_done),
    .pop_valid      (pop_valid),
    .pop_index      (pop_index),
    .pop_width      (pop_width),
    .pop_lanes      (pop_lanes),
    .pop_broken     (pop_broken),
    .pop_abandon    (pop_abandon),
    .lane_lost      (lane_lost),
    .trim_lanes     (trim_lanes)
  );

  // crossbar
  logic [HALF_FLIT_BITS-1:0] half_flit;
  logic                      half_valid;
  logic                      half_second;
  logic                      flit_last;
  logic                      flit_bad;
  logic                      flit_abandon;
  logic [2:0]                flit_width;

  cfe_crossbar u_crossbar (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pop_valid   (pop_valid),
    .pop_index   (pop_index),
    .pop_width   (pop_width),
    .pop_lanes   (pop_lanes),
    .pop_broken  (pop_broken),
    .pop_abandon (pop_abandon),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .half_flit   (half_flit),
    .half_valid  (half_valid),
    .half_second (half_second),
    .flit_last   (flit_last),
    .flit_bad    (flit_bad),
    .flit_abandon(flit_abandon),
    .flit_width  (flit_width)
  );

  // FEC decoder
  logic                   syndrome_valid;
  logic [47:0]            syndrome;
  logic [2:0]             syndrome_width;
  logic                   syndrome_lost;

  logic                   locate_valid;
  logic [9*CODEWORDS-1:0] locate_difference;
  logic [CODEWORDS-1:0]   locate_s0_zero;
  logic [CODEWORDS-1:0]   locate_s1_zero;
  logic [8*CODEWORDS-1:0] locate_magnitude;
  logic [2:0]             locate_width;
  logic                   locate_lost;

  cfe_fec_combine u_fec_combine (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .flit_last     (flit_last),
    .flit_bad      (flit_bad),
    .flit_abandon  (flit_abandon),
    .flit_width    (flit_width),
    .lane_lost     (lane_lost),
    .rx_syn_valid  (rx_syn_valid),
    .rx_syn        (rx_syn),
    .syndrome_valid(syndrome_valid),
    .syndrome      (syndrome),
    .syndrome_width(syndrome_width),
    .syndrome_lost (syndrome_lost),
    .flit_dropped  (flit_dropped)
  );

  cfe_fec_locate u_fec_locate (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .syndrome_valid      (syndrome_valid),
    .syndrome            (syndrome),
    .syndrome_width      (syndrome_width),
    .syndrome_lost       (syndrome_lost),
    .locate_valid        (locate_valid),
    .locate_difference   (locate_difference),
    .locate_s0_zero      (locate_s0_zero),
    .locate_s1_zero      (locate_s1_zero),
    .locate_magnitude    (locate_magnitude),
    .locate_width        (locate_width),
    .locate_lost         (locate_lost)
  );

  cfe_fec_correct u_fec_correct (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .half_flit           (half_flit),
    .half_valid          (half_valid),
    .half_second         (half_second),
    .locate_valid        (locate_valid),
    .locate_difference   (locate_difference),
    .locate_s0_zero      (locate_s0_zero),
    .locate_s1_zero      (locate_s1_zero),
    .locate_magnitude    (locate_magnitude),
    .locate_width        (locate_width),
    .locate_lost         (locate_lost),
    .hf_valid            (hf_valid),
    .hf_second           (hf_second),
    .hf_data             (hf_data),
    .hf_tlp_zero         (hf_tlp_zero),
    .hf_corrections      (hf_corrections),
    .hf_uncorrectable    (hf_uncorrectable),
    .hf_width            (hf_width),
    .hf_lost             (hf_lost),
    .charge_valid        (charge_valid),
    .charge_enable       (charge_enable),
    .charge_lane0        (charge_lane0),
    .charge_lane1        (charge_lane1),
    .charge_lane2        (charge_lane2)
  );

endmodule
