// One lane of the partition, from the capture flops to the north output flops
//
// The lane clock side captures, descrambles, finds ordered sets and writes the elastic buffer. On
// core_clk a word leaves the buffer whenever one is there and, for data, the deskew FIFO has room:
// ordered sets become events at once and data words go to the deskew FIFO, which the top pops.

module cfe_lane
  import cfe_pkg::*;
#(
  parameter int LOCAL_LANE = 0
) (
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  cfg_part_id,

  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_valid,
  input  logic [1:0]  lane_btype,
  input  logic [63:0] lane_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_pop,
  input  logic        core_join,

  output logic        rx_valid,
  output logic [63:0] rx_data,
  output logic [3:0]  rx_fill,
  output logic [2:0]  rx_marks,
  output logic        rx_os_valid,
  output logic [2:0]  rx_os_type,
  output logic [15:0] rx_os_info,
  output logic        rx_in_reset,
  output logic        rx_overflow,

  // deskew head, for the partition's FEC share
  output logic [63:0] head_data
);

  logic [3:0]  lane_number;
  logic        lane_reset_n;

  logic        captured_valid;
  logic [1:0]  captured_btype;
  logic [63:0] captured_data;
  logic        descrambled_valid;
  logic [1:0]  descrambled_btype;
  logic [2:0]  descrambled_event;
  logic [63:0] descrambled_data;
  logic        descrambler_out_of_step;
  logic        write_request;
  logic [2:0]  write_event;
  logic        write_mark;
  logic [63:0] write_data;

  logic        buffer_available;
  logic [67:0] buffer_entry;
  logic [2:0]  buffer_event;
  logic        buffer_take;
  logic        buffer_is_os;
  logic        writer_in_reset;
  logic        deskew_push;

  assign lane_number = {cfg_part_id, 1'(LOCAL_LANE)};

  cfe_reset_sync u_lane_reset_sync (
    .clk      (lane_clk),
    .rst_n_in (lane_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_reset_n)
  );

  // lane clock side
  cfe_lane_capture u_capture (
    .clk       (lane_clk),
    .rst_n     (lane_reset_n),
    .lane_valid(lane_valid),
    .lane_btype(lane_btype),
    .lane_data (lane_data),
    .word_valid(captured_valid),
    .word_btype(captured_btype),
    .word_data (captured_data)
  );

  cfe_descrambler u_descrambler (
    .clk        (lane_clk),
    .rst_n      (lane_reset_n),
    .lane_number(lane_number),
    .in_valid   (captured_valid),
    .in_btype   (captured_btype),
    .in_data    (captured_data),
    .out_valid  (descrambled_valid),
    .out_btype  (descrambled_btype),
    .out_event  (descrambled_event),
    .out_data   (descrambled_data),
    .out_of_step(descrambler_out_of_step)
  );

  cfe_os_finder u_os_finder (
    .clk          (lane_clk),
    .rst_n        (lane_reset_n),
    .in_valid     (descrambled_valid),
    .in_btype     (descrambled_btype),
    .in_event     (descrambled_event),
    .in_data      (descrambled_data),
    .write_request(write_request),
    .write_event  (write_event),
    .write_mark   (write_mark),
    .write_data   (write_data)
  );

  // crossing
  cfe_elastic_buffer #(
    .DEPTH(EB_DEPTH),
    .WIDTH(68)
  ) u_elastic_buffer (
    .scan_en             (scan_en),
    .write_clk           (lane_clk),
    .write_rst_n         (lane_reset_n),
    .write_hold          (descrambler_out_of_step),
    .write_request       (write_request),
    .write_entry         ({write_event, write_mark, write_data}),
    .read_clk            (core_clk),
    .read_rst_n          (core_rst_n),
    .read_take           (buffer_take),
    .read_available      (buffer_available),
    .read_entry          (buffer_entry),
    .read_writer_in_reset(writer_in_reset),
    .read_overflow       (rx_overflow)
  );

  // core side: ordered sets leave at once, data waits for deskew room
  assign buffer_event = buffer_entry[67:65];
  assign buffer_is_os = (buffer_event != OS_EV_NONE);
  assign buffer_take = buffer_available && (buffer_is_os || (rx_fill < 4'(DESKEW_DEPTH - 1)));
  assign deskew_push = buffer_take && !buffer_is_os;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_os_valid <= 1'b0;
      rx_os_type <= OS_EV_NONE;
      rx_os_info <= 16'h0000;
      rx_in_reset <= 1'b1;
    end else begin
      rx_os_valid <= buffer_take && buffer_is_os;
      if (buffer_take && buffer_is_os) begin
        rx_os_type <= buffer_event;
        rx_os_info <= {buffer_entry[39:32], buffer_entry[15:8]};
      end
      rx_in_reset <= writer_in_reset;
    end
  end

  cfe_deskew_fifo u_deskew (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push        (deskew_push),
    .push_data   (buffer_entry[63:0]),
    .push_mark   (buffer_entry[64]),
    .pop         (core_pop),
    .join_request(core_join),
    .head_data   (head_data),
    .out_valid   (rx_valid),
    .out_data    (rx_data),
    .fill        (rx_fill),
    .marks       (rx_marks)
  );

endmodule
