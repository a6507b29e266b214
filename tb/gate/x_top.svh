// Top from an unknown start: resets, an idle stretch, register accesses and a short burst on all lanes

localparam time CORE_PERIOD = 1000;
localparam time HCLK_PERIOD = 2500;
localparam realtime LANE_PERIOD = 999.7;
localparam int IDLE_CYCLES = 400;
localparam int DRAIN_CYCLES = 300;
localparam int DATA_WORDS = 40;
localparam int AHB_WAIT_LIMIT = 200;

int register_failures;
int beats;
int events;
int checked_cycles;
bit data_phase;

// clocks, each lane on its own phase
always #(CORE_PERIOD / 2) core_clk = ~core_clk;
initial begin
  #300;
  forever #(HCLK_PERIOD / 2) hclk = ~hclk;
end

`define LANE_CLOCK(n) initial begin #(60 * n + 20); forever #(LANE_PERIOD / 2) lane``n``_clk = ~lane``n``_clk; end
`LANE_CLOCK(0)
`LANE_CLOCK(1)
`LANE_CLOCK(2)
`LANE_CLOCK(3)
`LANE_CLOCK(4)
`LANE_CLOCK(5)
`LANE_CLOCK(6)
`LANE_CLOCK(7)
`LANE_CLOCK(8)
`LANE_CLOCK(9)
`LANE_CLOCK(10)
`LANE_CLOCK(11)
`LANE_CLOCK(12)
`LANE_CLOCK(13)
`LANE_CLOCK(14)
`LANE_CLOCK(15)

`define LANE_RESET(n) begin repeat (12) @(posedge lane``n``_clk); @(negedge lane``n``_clk) lane``n``_rst_n = 1'b1; end

// An EIEOS, which brings the lane's descrambler into step after its reset, an SDS to x16, then
// data words. The data is random, so most flits carry uncorrectable codewords, which are kept
// and written.
function automatic logic [66:0] burst_word(int word);
  if (word == 0) return {1'b1, 2'b01, 64'h0};
  if (word == 1) return {1'b1, 2'b11, 64'h0};
  if (word == 2) return {1'b1, 2'b01, 48'h0, 8'h04, 8'hE1};
  if (word == 3) return {1'b1, 2'b11, 64'h0};
  return {1'b1, 2'b10, $urandom, $urandom};
endfunction

`define LANE_BURST(n) \
  begin \
    for (int word = 0; word < DATA_WORDS + 4; word++) begin \
      @(negedge lane``n``_clk); \
      {lane``n``_valid, lane``n``_btype, lane``n``_data} = burst_word(word); \
    end \
    @(negedge lane``n``_clk); \
    {lane``n``_valid, lane``n``_btype, lane``n``_data} = '0; \
  end

// AHB-Lite master, the only one on the bus
always @(hreadyout or data_phase) hready = data_phase ? hreadyout : 1'b1;

task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                   input logic [2:0] size, output logic [31:0] read_data, output logic error);
  int waits;
  @(negedge hclk);
  {hsel, htrans, haddr, hwrite, hsize} = {1'b1, 2'b10, address, write, size};
  @(negedge hclk);
  {hsel, htrans, haddr, hwrite, hsize} = '0;
  hwdata = write ? write_data : '0;
  data_phase = 1'b1;
  waits = 0;
  while (hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
    @(negedge hclk);
    waits++;
  end
  read_data = hrdata;
  error = (waits == AHB_WAIT_LIMIT) ? 1'bx : hresp;
  @(posedge hclk);
  #1;
  data_phase = 1'b0;
  hwdata = '0;
endtask

task automatic expect_read(string name, logic [11:0] address, logic [31:0] expected);
  logic [31:0] value;
  logic error;
  ahb(1'b0, address, '0, 3'b010, value, error);
  if (error !== 1'b0 || value !== expected) begin
    $display("register %s read %h (response %b), expected %h", name, value, error, expected);
    register_failures++;
  end
endtask

task automatic expect_error(string name, bit write, logic [11:0] address, logic [2:0] size);
  logic [31:0] value;
  logic error;
  ahb(write, address, 32'hFFFF_FFFF, size, value, error);
  if (error !== 1'b1) begin
    $display("register %s answered %b, expected ERROR", name, error);
    register_failures++;
  end
endtask

task automatic show_read(string name, logic [11:0] address);
  logic [31:0] value;
  logic error;
  ahb(1'b0, address, '0, 3'b010, value, error);
  $display("register %s reads %h after the burst (response %b)", name, value, error);
  if (error !== 1'b0 || $isunknown(value)) register_failures++;
endtask

always @(negedge core_clk) begin
  beats += (exp_valid === 1'b1 && exp_ready === 1'b1);
  events += (dut.u_part0.rx_lane0_os_valid === 1'b1);
  checked_cycles += x_checking;
end

initial begin
  logic [31:0] value;
  logic error;
  int failures;

  idle_inputs();
  hready = 1'b1;
  exp_ready = 1'b1;

  // resets, all asserted from the start with the clocks running
  fork
    `LANE_RESET(0)
    `LANE_RESET(1)
    `LANE_RESET(2)
    `LANE_RESET(3)
    `LANE_RESET(4)
    `LANE_RESET(5)
    `LANE_RESET(6)
    `LANE_RESET(7)
    `LANE_RESET(8)
    `LANE_RESET(9)
    `LANE_RESET(10)
    `LANE_RESET(11)
    `LANE_RESET(12)
    `LANE_RESET(13)
    `LANE_RESET(14)
    `LANE_RESET(15)
    begin
      repeat (4) @(posedge hclk);
      #100 hresetn = 1'b1;
    end
    begin
      repeat (24) @(posedge core_clk);
      @(negedge core_clk) core_rst_n = 1'b1;
    end
  join

  // idle
  x_checking = 1'b1;
  repeat (IDLE_CYCLES) @(posedge core_clk);

  // register accesses
  expect_read("ID", 12'h000, 32'h4452_4346);
  expect_read("CTRL", 12'h004, 32'h0000_0002);
  expect_read("LANE_ENABLE", 12'h008, 32'h0000_FFFF);
  expect_read("LINK_STATUS", 12'h00C, 32'h0);
  expect_read("TRIG_STATUS", 12'h010, 32'h0);
  expect_read("FLITS_DROPPED", 12'h014, 32'h0);
  expect_read("RING_OVERFLOW", 12'h018, 32'h0);
  expect_read("UNCORRECTABLE", 12'h01C, 32'h0);
  expect_read("LANE_OVERFLOW", 12'h020, 32'h0);
  expect_read("RECORDS", 12'h024, 32'h0);
  expect_read("MATCH_VALUE_LO", 12'h040, 32'h0);
  ahb(1'b1, 12'h040, 32'hA5A5_0F0F, 3'b010, value, error);
  expect_read("MATCH_VALUE_LO", 12'h040, 32'hA5A5_0F0F);
  expect_error("at 0x028", 1'b0, 12'h028, 3'b010);
  expect_error("with a byte size", 1'b0, 12'h000, 3'b000);
  expect_error("write of ID", 1'b1, 12'h000, 3'b010);

  // lane traffic
  fork
    `LANE_BURST(0)
    `LANE_BURST(1)
    `LANE_BURST(2)
    `LANE_BURST(3)
    `LANE_BURST(4)
    `LANE_BURST(5)
    `LANE_BURST(6)
    `LANE_BURST(7)
    `LANE_BURST(8)
    `LANE_BURST(9)
    `LANE_BURST(10)
    `LANE_BURST(11)
    `LANE_BURST(12)
    `LANE_BURST(13)
    `LANE_BURST(14)
    `LANE_BURST(15)
  join
  repeat (DRAIN_CYCLES) @(posedge core_clk);
  show_read("LINK_STATUS", 12'h00C);
  show_read("RECORDS", 12'h024);
  show_read("UNCORRECTABLE", 12'h01C);
  x_checking = 1'b0;

  failures = x_report() + register_failures;
  $display("traffic: %0d ordered-set events on lane 0, %0d export beats", events, beats);
  if (events == 0) begin
    $display("the burst did not reach the partitions' outputs");
    failures++;
  end
  if (failures == 0)
    $display("GATE XCHECK PASS: %0d control signals known for %0d core cycles after reset", X_SIGNALS,
             checked_cycles);
  else
    $display("GATE XCHECK FAIL: %0d finding%s", failures, failures == 1 ? "" : "s");
  $finish;
end
