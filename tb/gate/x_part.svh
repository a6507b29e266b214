// Partition from an unknown start: resets, an idle stretch, then a short burst on both lanes

localparam time CORE_PERIOD = 1000;
localparam realtime LANE_PERIOD = 999.7;
localparam int IDLE_CYCLES = 400;
localparam int TRAFFIC_CYCLES = 200;
localparam int DATA_WORDS = 40;

int popped_words [2];
int events [2];
int shares;
int checked_cycles;
bit traffic;

// clocks
always #(CORE_PERIOD / 2) core_clk = ~core_clk;
initial begin
  #130;
  forever #(LANE_PERIOD / 2) lane0_clk = ~lane0_clk;
end
initial begin
  #370;
  forever #(LANE_PERIOD / 2) lane1_clk = ~lane1_clk;
end

// lane words, changed between edges
task automatic send_burst(int lane);
  logic [1:0] btype;
  logic [63:0] data;
  // an EIEOS to bring the descrambler into step after the reset, then an SDS and data
  for (int word = 0; word < DATA_WORDS + 4; word++) begin
    if (word == 0 || word == 2) begin
      btype = 2'b01;
      data = (word == 0) ? 64'h0 : {48'h0, 8'h04, 8'hE1};
    end else if (word == 1 || word == 3) begin
      btype = 2'b11;
      data = '0;
    end else begin
      btype = 2'b10;
      data = {$urandom, $urandom};
    end
    if (lane == 0) begin
      @(negedge lane0_clk);
      {lane0_valid, lane0_btype, lane0_data} = {1'b1, btype, data};
    end else begin
      @(negedge lane1_clk);
      {lane1_valid, lane1_btype, lane1_data} = {1'b1, btype, data};
    end
  end
  if (lane == 0) begin
    @(negedge lane0_clk);
    {lane0_valid, lane0_btype, lane0_data} = '0;
  end else begin
    @(negedge lane1_clk);
    {lane1_valid, lane1_btype, lane1_data} = '0;
  end
endtask

// Pops both lanes together whenever both have a word. The pop is driven between edges, so none
// is in flight when the fill is read.
always @(negedge core_clk) begin
  if (traffic) begin
    if (rx_lane0_fill != 0 && rx_lane1_fill != 0) begin
      core_pop = 2'b11;
      core_word_index = core_word_index ^ 5'd1;
    end else begin
      core_pop = 2'b00;
    end
  end
  popped_words[0] += rx_lane0_valid === 1'b1;
  popped_words[1] += rx_lane1_valid === 1'b1;
  events[0] += rx_lane0_os_valid === 1'b1;
  events[1] += rx_lane1_os_valid === 1'b1;
  shares += rx_syn_valid === 1'b1;
  checked_cycles += x_checking;
end

initial begin
  int failures;

  idle_inputs();
  cfg_part_id = 3'd5;
  core_width = 3'd4;
  core_word_index = 5'd1;

  // resets, all asserted from the start with the clocks running
  fork
    begin
      repeat (12) @(posedge lane0_clk);
      @(negedge lane0_clk) lane0_rst_n = 1'b1;
    end
    begin
      repeat (12) @(posedge lane1_clk);
      @(negedge lane1_clk) lane1_rst_n = 1'b1;
    end
    begin
      repeat (24) @(posedge core_clk);
      @(negedge core_clk) core_rst_n = 1'b1;
    end
  join

  // idle
  x_checking = 1'b1;
  repeat (IDLE_CYCLES) @(posedge core_clk);

  // traffic
  traffic = 1'b1;
  fork
    send_burst(0);
    send_burst(1);
  join
  repeat (TRAFFIC_CYCLES) @(posedge core_clk);
  x_checking = 1'b0;

  failures = x_report();
  $display("traffic: %0d and %0d words popped, %0d and %0d events, %0d shares", popped_words[0], popped_words[1],
           events[0], events[1], shares);
  if (popped_words[0] == 0 || popped_words[1] == 0 || events[0] == 0 || events[1] == 0) begin
    $display("the burst did not reach the partition outputs");
    failures++;
  end
  if (failures == 0)
    $display("GATE XCHECK PASS: %0d control signals known for %0d core cycles after reset", X_SIGNALS,
             checked_cycles);
  else
    $display("GATE XCHECK FAIL: %0d finding%s", failures, failures == 1 ? "" : "s");
  $finish;
end
