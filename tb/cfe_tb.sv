`timescale 1ns / 1ps

// Draa-CFE top-level testbench

module cfe_tb;
  import cfe_pkg::*;

  localparam int MAX_SLOTS = 16384;
  localparam int MAX_RECORDS = 2048;
  localparam int LATENCY_BOUND = 24;
  localparam int ACCESS_WAIT_LIMIT = 8;
  localparam int ACCESS_WAIT_MIN = 4;
  localparam int CORE_RESET_CYCLES = 20;
  localparam real HCLK_NS = 2.5;

  // clocks, resets and the core cycle count
  real core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  int core_cycle = 0;

  // lanes
  logic lane_clk [LANES];
  logic lane_rst_n [LANES];
  logic lane_valid [LANES];
  logic [1:0] lane_btype [LANES];
  logic [63:0] lane_data [LANES];
  int lane_progress [LANES];
  int lane_pin_slot [LANES];
  int capture_cycle [LANES][MAX_SLOTS];

  // lane clock settings
  real lane_phase [LANES];
  real lane_period [LANES];
  real lane_ssc_ppm [LANES];
  real lane_ssc_period [LANES];
  real lane_ssc_offset [LANES];
  bit lane_paced [LANES];
  int lane_skew [LANES];
  real pace_period;
  real pace_ssc_ppm;
  real pace_ssc_period;
  real pace_ssc_offset;
  bit lanes_go = 1'b0;

  // AHB-Lite
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // export, cross-trigger, test
  logic [511:0] exp_data;
  logic exp_valid;
  logic exp_last;
  logic exp_ready;
  logic xtrig_in = 1'b0;
  logic xtrig_out;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Lane pins; in test mode the bench drives them itself while the lane players are held.
  logic pin_valid [LANES];
  logic [1:0] pin_btype [LANES];
  logic [63:0] pin_data [LANES];
  bit pins_driven = 1'b0;
  logic [LANES-1:0] driven_valid = '0;
  logic [1:0] driven_btype = 2'b00;
  logic [63:0] driven_data = '0;
  bit clocks_held = 1'b0;

  // the run
  string test;
  string folder;
  longint param [string];
  int slots = 0;
  int errors = 0;
  int error_prints = 0;
  bit monitoring = 1'b0;
  bit xtrig_high = 1'b0;
  int pulses [$];
  typedef struct {
    int serial;
    int last_slot;
    int lanes;
    bit measure;
  } trigger_t;
  trigger_t triggers [$];
  int triggers_expected = 0;
  int triggers_seen = 0;
  int worst_latency = -1;
  int access_waits_worst = 0;

  cfe_top dut (
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_valid (pin_valid[0]),
    .lane0_btype (pin_btype[0]),
    .lane0_data  (pin_data[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_valid (pin_valid[1]),
    .lane1_btype (pin_btype[1]),
    .lane1_data  (pin_data[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_valid (pin_valid[2]),
    .lane2_btype (pin_btype[2]),
    .lane2_data  (pin_data[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_valid (pin_valid[3]),
    .lane3_btype (pin_btype[3]),
    .lane3_data  (pin_data[3]),
    .lane4_clk   (lane_clk[4]),
    .lane4_rst_n (lane_rst_n[4]),
    .lane4_valid (pin_valid[4]),
    .lane4_btype (pin_btype[4]),
    .lane4_data  (pin_data[4]),
    .lane5_clk   (lane_clk[5]),
    .lane5_rst_n (lane_rst_n[5]),
    .lane5_valid (pin_valid[5]),
    .lane5_btype (pin_btype[5]),
    .lane5_data  (pin_data[5]),
    .lane6_clk   (lane_clk[6]),
    .lane6_rst_n (lane_rst_n[6]),
    .lane6_valid (pin_valid[6]),
    .lane6_btype (pin_btype[6]),
    .lane6_data  (pin_data[6]),
    .lane7_clk   (lane_clk[7]),
    .lane7_rst_n (lane_rst_n[7]),
    .lane7_valid (pin_valid[7]),
    .lane7_btype (pin_btype[7]),
    .lane7_data  (pin_data[7]),
    .lane8_clk   (lane_clk[8]),
    .lane8_rst_n (lane_rst_n[8]),
    .lane8_valid (pin_valid[8]),
    .lane8_btype (pin_btype[8]),
    .lane8_data  (pin_data[8]),
    .lane9_clk   (lane_clk[9]),
    .lane9_rst_n (lane_rst_n[9]),
    .lane9_valid (pin_valid[9]),
    .lane9_btype (pin_btype[9]),
    .lane9_data  (pin_data[9]),
    .lane10_clk   (lane_clk[10]),
    .lane10_rst_n (lane_rst_n[10]),
    .lane10_valid (pin_valid[10]),
    .lane10_btype (pin_btype[10]),
    .lane10_data  (pin_data[10]),
    .lane11_clk   (lane_clk[11]),
    .lane11_rst_n (lane_rst_n[11]),
    .lane11_valid (pin_valid[11]),
    .lane11_btype (pin_btype[11]),
    .lane11_data  (pin_data[11]),
    .lane12_clk   (lane_clk[12]),
    .lane12_rst_n (lane_rst_n[12]),
    .lane12_valid (pin_valid[12]),
    .lane12_btype (pin_btype[12]),
    .lane12_data  (pin_data[12]),
    .lane13_clk   (lane_clk[13]),
    .lane13_rst_n (lane_rst_n[13]),
    .lane13_valid (pin_valid[13]),
    .lane13_btype (pin_btype[13]),
    .lane13_data  (pin_data[13]),
    .lane14_clk   (lane_clk[14]),
    .lane14_rst_n (lane_rst_n[14]),
    .lane14_valid (pin_valid[14]),
    .lane14_btype (pin_btype[14]),
    .lane14_data  (pin_data[14]),
    .lane15_clk   (lane_clk[15]),
    .lane15_rst_n (lane_rst_n[15]),
    .lane15_valid (pin_valid[15]),
    .lane15_btype (pin_btype[15]),
    .lane15_data  (pin_data[15]),
    .exp_data     (exp_data),
    .exp_valid    (exp_valid),
    .exp_last     (exp_last),
    .exp_ready    (exp_ready),
    .xtrig_in     (xtrig_in),
    .xtrig_out    (xtrig_out),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // the slave is alone on the bus
  assign hready = hreadyout;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    cfe_tb_lane #(
      .LANE     (lane),
      .MAX_SLOTS(MAX_SLOTS)
    ) u_lane (
      .hold    (clocks_held),
      .clk     (lane_clk[lane]),
      .rst_n   (lane_rst_n[lane]),
      .valid   (lane_valid[lane]),
      .btype   (lane_btype[lane]),
      .data    (lane_data[lane]),
      .progress(lane_progress[lane]),
      .pin_slot(lane_pin_slot[lane])
    );

    assign pin_valid[lane] = pins_driven ? driven_valid[lane] : lane_valid[lane];
    assign pin_btype[lane] = pins_driven ? driven_btype : lane_btype[lane];
    assign pin_data[lane] = pins_driven ? driven_data : lane_data[lane];

    initial begin
      wait (lanes_go);
      u_lane.play(folder, slots, lane_phase[lane], lane_period[lane], lane_ssc_ppm[lane], lane_ssc_period[lane],
                  lane_ssc_offset[lane], lane_paced[lane], pace_period, pace_ssc_ppm, pace_ssc_period,
                  pace_ssc_offset);
    end

    always @(posedge lane_clk[lane]) begin
      if (lane_pin_slot[lane] >= 0) begin
        capture_cycle[lane][lane_pin_slot[lane]] = core_cycle;
      end
    end
  end

  cfe_tb_ahb #(
    .HCLK_NS(HCLK_NS)
  ) u_ahb (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hreadyout(hreadyout),
    .hresp    (hresp),
    .hrdata   (hrdata)
  );

  cfe_tb_export #(
    .MAX_RECORDS(MAX_RECORDS)
  ) u_export (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .exp_data  (exp_data),
    .exp_valid (exp_valid),
    .exp_last  (exp_last),
    .exp_ready (exp_ready)
  );

  // clocks
  initial begin
    #0.5;
    forever begin
      if (clocks_held) begin
        wait (!clocks_held);
      end
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  // hclk_shift stretches one low phase, which moves hclk against core_clk from then on.
  real hclk_shift = 0.0;

  initial begin
    #0.37;
    forever begin
      if (clocks_held) begin
        wait (!clocks_held);
      end
      hclk = 1'b1;
      #(HCLK_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_NS / 2.0 + hclk_shift);
      hclk_shift = 0.0;
    end
  end

  // core cycles and xtrig_out pulses; a pulse is recorded at the edge that raised it
  int reset_cycles = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    reset_cycles = core_rst_n === 1'b0 ? reset_cycles + 1 : 0;
    if (reset_cycles > 4 && lanes_go && xtrig_out !== 1'b0) begin
      fail("xtrig_out not low in core reset");
    end
    if (monitoring) begin
      if (xtrig_out === 1'b1) begin
        if (xtrig_high) begin
          fail("xtrig_out high for more than one cycle");
        end
        pulses.push_back(core_cycle - 1);
        xtrig_high = 1'b1;
      end else begin
        if (xtrig_out !== 1'b0) begin
          fail("xtrig_out unknown");
        end
        xtrig_high = 1'b0;
      end
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (error_prints < 30) begin
      error_prints++;
      $display("[%0t] ERROR %s", $realtime, message);
    end
  endfunction

  // settings

  function automatic longint setting(input string key);
    if (!param.exists(key)) begin
      fail($sformatf("setting %s missing from params.txt", key));
      return 0;
    end
    return param[key];
  endfunction

  task automatic load_settings();
    int fd;
    int count;
    string key;
    longint value;
    string line;
    fd = $fopen({folder, "/params.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/params.txt", folder));
      return;
    end
    void'($fgets(line, fd));
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s %d\n", key, value);
      if (count != 2) begin
        break;
      end
      param[key] = value;
    end
    $fclose(fd);

    slots = int'(setting("slots"));
    if (slots > MAX_SLOTS || int'(setting("records")) > MAX_RECORDS) begin
      fail("case larger than the bench's memories");
    end
    pace_period = real'(setting("tx_period_fs")) / 1000.0;
    pace_ssc_ppm = real'(setting("tx_ssc_ppm"));
    pace_ssc_period = real'(setting("tx_ssc_period_ns")) * 1000.0;
    pace_ssc_offset = real'(setting("tx_ssc_offset_ns")) * 1000.0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = real'(setting($sformatf("lane%0d_period_fs", lane))) / 1000.0;
      lane_ssc_ppm[lane] = real'(setting($sformatf("lane%0d_ssc_ppm", lane)));
      lane_ssc_period[lane] = real'(setting($sformatf("lane%0d_ssc_period_ns", lane))) * 1000.0;
      lane_ssc_offset[lane] = real'(setting($sformatf("lane%0d_ssc_offset_ns", lane))) * 1000.0;
      lane_phase[lane] = real'(setting($sformatf("lane%0d_phase_ps", lane)));
      lane_paced[lane] = setting($sformatf("lane%0d_paced", lane)) != 0;
      lane_skew[lane] = int'(setting($sformatf("lane%0d_skew", lane)));
    end
  endtask

  // register accesses

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int waits;
    int taken;
    u_ahb.transfer(write, address, wdata, size, 1'b0, rdata, error, waits, taken);
    if (u_ahb.hung) begin
      fail($sformatf("access to %03h never completed", address));
      finish_run();
    end
    if (!error && waits > access_waits_worst) begin
      access_waits_worst = waits;
    end
    if (!error && waits > ACCESS_WAIT_LIMIT) begin
      fail($sformatf("access to %03h took %0d wait states", address, waits));
    end
  endtask

  task automatic expect_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               input logic [2:0] size, input bit want_error, output logic [31:0] rdata);
    bit error;
    access(write, address, wdata, size, rdata, error);
    if (error != want_error) begin
      fail($sformatf("%s of %03h answered %s", write ? "write" : "read", address, error ? "ERROR" : "OKAY"));
    end
  endtask

  // resets

  task automatic core_reset(input int cycles, input logic [11:0] pending_address,
                            input logic [11:0] first_address, input logic [31:0] first_data);
    bit pending_done;

    // a write in flight when the reset falls must be answered, and never carried out after it
    pending_done = 1'b0;
    fork
      begin
        logic [31:0] pending_rdata;
        bit pending_error;
        int pending_waits;
        int pending_taken;
        u_ahb.transfer(1'b1, pending_address, 32'hDEAD0000 | 32'(pending_address), 3'b010, 1'b0,
                       pending_rdata, pending_error, pending_waits, pending_taken);
        pending_done = 1'b1;
      end
    join_none
    @(posedge hclk);
    @(posedge hclk);
    #0.37;
    core_rst_n = 1'b0;
    monitoring = 1'b0;
    u_export.core_reset();
    repeat (cycles) @(posedge core_clk);
    for (int wait_cycles = 0; wait_cycles < 100 && !pending_done; wait_cycles++) begin
      @(posedge hclk);
    end
    if (!pending_done) begin
      fail("access pending at the core reset was never answered");
      finish_run();
    end
    core_release(first_address, first_data);
  endtask

  // cycle count at the fall of core_rst_n, for a fall forked off beside an access
  int fall_cycle = -1;

  // core_rst_n falls lead_ps before the hclk edge that takes a write's address phase. The slave may see
  // the reset before, in or after the write's launch cycle, and the write must get ERROR in each case.
  task automatic core_reset_early(input int lead_ps, input logic [11:0] launched_address,
                                  input logic [11:0] first_address, input logic [31:0] first_data);
    logic [31:0] rdata;
    bit error;
    int waits;
    int taken;
    real lead_ns;

    lead_ns = real'(lead_ps) / 1000.0;
    if (lead_ns <= 0.0 || lead_ns >= 4.0 * HCLK_NS) begin
      fail($sformatf("core reset lead of %0d ps out of range", lead_ps));
      return;
    end
    @(posedge hclk);
    fall_cycle = -1;
    fork
      begin
        #(4.0 * HCLK_NS - lead_ns);
        core_rst_n = 1'b0;
        monitoring = 1'b0;
        u_export.core_reset();
        fall_cycle = core_cycle;
      end
    join_none
    repeat (3) @(posedge hclk);
    if (hreadyout !== 1'b1) begin
      fail("bus not idle before the write launched into the core reset");
    end
    u_ahb.transfer(1'b1, launched_address, 32'hDEAD0000 | 32'(launched_address), 3'b010, 1'b1, rdata, error,
                   waits, taken);
    if (u_ahb.hung) begin
      fail("write launched into the core reset never completed");
      finish_run();
    end
    $display("write of %03h with core_rst_n falling %0d ps before its address phase: %s after %0d wait states",
             launched_address, lead_ps, error ? "ERROR" : "OKAY", waits);
    if (!error) begin
      fail($sformatf("write of %03h with core_rst_n falling %0d ps before its address phase answered OKAY",
                     launched_address, lead_ps));
    end

    wait (fall_cycle >= 0);
    while (core_cycle - fall_cycle < CORE_RESET_CYCLES) begin
      @(posedge core_clk);
    end
    core_release(first_address, first_data);
  endtask

  // Releases core_rst_n at an hclk edge with a write's address phase at the next edge, which must get
  // ERROR and change nothing. Reads then repeat until one completes, at the sixth edge at the latest.
  task automatic core_release(input logic [11:0] first_address, input logic [31:0] first_data);
    bit error;
    logic [31:0] rdata;
    int waits;
    int taken;
    int release_edge;
    int tries;

    @(posedge hclk);
    core_rst_n <= 1'b1;
    release_edge = u_ahb.edges;
    u_ahb.transfer(1'b1, first_address, ~first_data, 3'b010, 1'b1, rdata, error, waits, taken);
    if (!error) begin
      fail("write in the first hclk cycle after core_rst_n rose answered OKAY");
    end
    tries = 0;
    do begin
      u_ahb.transfer(1'b0, first_address, 32'h0, 3'b010, 1'b0, rdata, error, waits, taken);
      if (error && taken - release_edge >= 6) begin
        fail($sformatf("read at hclk edge %0d after core_rst_n rose answered ERROR", taken - release_edge));
      end
      tries++;
    end while (error && tries < 20);
    if (error || rdata !== 32'h0) begin
      fail($sformatf("after the core reset %03h reads %08h (%s), expected the reset value 0", first_address,
                     rdata, error ? "ERROR" : "OKAY"));
    end
    expect_access(1'b1, first_address, first_data, 3'b010, 1'b0, rdata);
    repeat (3) @(posedge core_clk);
    xtrig_high = 1'b0;
    monitoring = 1'b1;
  endtask

  task automatic hclk_reset(input int cycles, input logic [11:0] pending_address,
                            input logic [11:0] first_address, input logic [31:0] first_data);
    bit error;
    int waits;
    u_ahb.reset_during_write(cycles, pending_address, 32'h5A5A5A5A, first_address, first_data, error, waits);
    if (u_ahb.hung) begin
      fail("first access after hresetn never completed");
      finish_run();
    end
    if (error) begin
      fail("write in the first hclk cycle after hresetn rose answered ERROR");
    end
  endtask

  // Variant bit 0 picks the parity of the hclk edge, and so the phase against core_clk, bit 1 drops
  // hresetn late in the cycle instead of early, and bit 2 first moves hclk by a quarter core period.
  task automatic hclk_reset_read(input logic [11:0] first_address, input logic [11:0] second_address,
                                 input logic [31:0] second_value, input int variant);
    logic [31:0] rdata;
    bit error;
    int waits;
    string answer;
    if (variant[2]) begin
      hclk_shift = core_period_ns / 4.0;
      repeat (2) @(posedge hclk);
    end
    @(posedge hclk);
    if ((u_ahb.edges % 2) != (variant % 2)) begin
      @(posedge hclk);
    end
    u_ahb.reset_during_read(first_address, second_address, variant[1] ? HCLK_NS - 0.1 : 0.2, rdata, error,
                            waits);
    if (u_ahb.hung) begin
      fail("read after a three-cycle hresetn never completed");
      finish_run();
    end
    answer = error ? "ERROR" : "OKAY";
    $display("read of %03h after a three-cycle hresetn (variant %0d): %s %08h after %0d wait states", second_address,
             variant, answer, rdata, waits);
    if (error || rdata !== second_value) begin
      fail($sformatf("read of %03h in the first cycle after a three-cycle hresetn (variant %0d) answered %s %08h, expected OKAY %08h",
                     second_address, variant, answer, rdata, second_value));
    end
    if (waits < ACCESS_WAIT_MIN) begin
      fail($sformatf("read of %03h in the first cycle after a three-cycle hresetn (variant %0d) answered after %0d wait states, before its request can have crossed",
                     second_address, variant, waits));
    end
  endtask

  // test mode

  localparam real SCAN_NS = 10.0;
  localparam logic [63:0] EIOS_WORD = {8{8'h66}};

  task automatic scan_cycle();
    #(SCAN_NS / 2.0);
    scan_clk = 1'b1;
    #(SCAN_NS / 2.0);
    scan_clk = 1'b0;
  endtask

  // With the functional clocks stopped and test_mode high, every clock root runs on scan_clk, so an
  // EIOS played on the lane pins at scan_clk must take each of those lanes out of the active set.
  // The lanes must all be active before, so that every partition's lane roots are shown to move.
  task automatic test_mode_eios(input logic [LANES-1:0] eios_lanes, input logic [LANES-1:0] active_after,
                                input int cycles);
    logic [31:0] status;
    bit stopped;

    expect_access(1'b0, 12'h00C, 32'h0, 3'b010, 1'b0, status);
    if ((status[27:12] & eios_lanes) !== eios_lanes) begin
      fail($sformatf("test mode: LINK_STATUS shows lanes %04h active before the EIOS, expected at least %04h",
                     status[27:12], eios_lanes));
      return;
    end

    // test_mode changes only with the clocks stopped
    clocks_held = 1'b1;
    #(4.0 * HCLK_NS);
    stopped = core_clk === 1'b0 && hclk === 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      stopped &= lane_clk[lane] === 1'b0;
    end
    if (!stopped) begin
      fail("test mode: the functional clocks did not stop low");
    end
    driven_valid = '0;
    pins_driven = 1'b1;
    test_mode = 1'b1;
    repeat (4) scan_cycle();

    for (int half = 0; half < 2; half++) begin
      driven_valid = eios_lanes;
      driven_btype = half == 0 ? 2'b01 : 2'b11;
      driven_data = EIOS_WORD;
      scan_cycle();
    end
    driven_valid = '0;
    repeat (cycles) scan_cycle();

    #(SCAN_NS / 2.0);
    test_mode = 1'b0;
    pins_driven = 1'b0;
    #(SCAN_NS / 2.0);
    clocks_held = 1'b0;
    repeat (4) @(posedge hclk);

    expect_access(1'b0, 12'h00C, 32'h0, 3'b010, 1'b0, status);
    $display("test mode: EIOS on lanes %04h at scan_clk, then LINK_STATUS shows lanes %04h active", eios_lanes,
             status[27:12]);
    if (status[27:12] !== active_after) begin
      fail($sformatf("test mode: LINK_STATUS shows lanes %04h active after EIOS on lanes %04h, expected %04h",
                     status[27:12], eios_lanes, active_after));
    end
  endtask

  // cross-trigger

  // Level 0 waits for xtrig_in and the other levels are disabled, so the sequencer passes its final
  // level in the cycle after xtrig_in is sampled high. Each trial arms it, then disarms it with
  // xtrig_in rising a number of core cycles after the disarming write's address phase, one cycle
  // later in each trial. The disarm takes effect at some edge before the write is answered, so the
  // early trials trigger and the late ones do not. Every trial must end disarmed at level 0, or
  // triggered at level 3, and its xtrig_out pulses and trigger marks must agree with that.
  //
  // Each trial runs in a burst of traffic whose records the export checker hands over with their
  // mark. A record with timestamp t stands for cycle r + t, r being the release of the core reset,
  // and the mark of a pass at p, the edge at which xtrig_out rises, is on the record at p - 7 when
  // the final level passed on the flit's first half-flit, or at p - 8 on its second (interface
  // specification, Records and export). A quiet trial's p is its xtrig_in edge plus the distance
  // that the triggered trials show.
  localparam int MARK_FIRST_HALF = 7;
  localparam int MARK_SECOND_HALF = 8;

  typedef struct {
    int offset;
    int rise;
    int answered;
    logic [3:0] status;
    int pulse_count;
    int pulse;
  } sweep_trial_t;

  sweep_trial_t sweep_trials [$];
  int sweep_fired_last = -1;
  int sweep_quiet_first = -1;

  task automatic sweep_setup();
    logic [31:0] rdata;
    if (triggers.size() != 0 || pulses.size() != 0) begin
      fail("disarm sweep: a trigger or an xtrig_out pulse is still outstanding");
      return;
    end
    expect_access(1'b1, 12'h080, 32'h30, 3'b010, 1'b0, rdata);
    for (int level = 1; level < 4; level++) begin
      expect_access(1'b1, 12'(12'h080 + 4 * level), 32'h0, 3'b010, 1'b0, rdata);
    end
    sweep_trials.delete();
    sweep_fired_last = -1;
    sweep_quiet_first = -1;
  endtask

  task automatic sweep_arm(input logic [31:0] ctrl_off);
    logic [31:0] rdata;
    logic [31:0] status;
    expect_access(1'b1, 12'h004, ctrl_off, 3'b010, 1'b0, rdata);
    expect_access(1'b1, 12'h004, ctrl_off | 32'h1, 3'b010, 1'b0, rdata);
    repeat (8) @(posedge core_clk);
    expect_access(1'b0, 12'h010, 32'h0, 3'b010, 1'b0, status);
    if (status[3:0] !== 4'h8) begin
      fail($sformatf("disarm sweep, trial %0d: TRIG_STATUS reads %08h after arming, expected armed at level 0",
                     sweep_trials.size(), status));
    end
  endtask

  task automatic sweep_trial(input int offset, input logic [31:0] ctrl_disarm, input int late_slot);
    logic [31:0] rdata;
    logic [31:0] status;
    bit error;
    int waits;
    int taken;
    int pulses_before;
    int start_cycle;
    sweep_trial_t trial;

    if (lane_progress[0] > late_slot) begin
      fail($sformatf("disarm sweep, offset %0d: the trial started at slot %0d, after its burst (latest %0d)",
                     offset, lane_progress[0], late_slot));
    end

    // the same phase of hclk against core_clk in every trial
    @(posedge hclk);
    if (u_ahb.edges % 2 != 0) begin
      @(posedge hclk);
    end
    pulses_before = pulses.size();
    start_cycle = core_cycle;

    // xtrig_in changes at a falling edge, so the rising edge that first samples it is never in doubt
    fork
      begin
        repeat (offset) @(negedge core_clk);
        xtrig_in = 1'b1;
      end
      begin
        u_ahb.transfer(1'b1, 12'h004, ctrl_disarm, 3'b010, 1'b1, rdata, error, waits, taken);
        trial.answered = core_cycle - start_cycle;
      end
    join
    repeat (8) @(negedge core_clk);
    xtrig_in = 1'b0;
    repeat (2) @(posedge core_clk);

    expect_access(1'b0, 12'h010, 32'h0, 3'b010, 1'b0, status);
    trial.offset = offset;
    trial.rise = start_cycle + offset + 1;
    trial.status = status[3:0];
    trial.pulse_count = pulses.size() - pulses_before;
    trial.pulse = trial.pulse_count > 0 ? pulses[pulses_before] : -1;
    sweep_trials.push_back(trial);
    $display("disarm sweep, xtrig_in %0d cycles after the write (answered after %0d): TRIG_STATUS %01h, %0d xtrig_out pulse(s)",
             offset, trial.answered, trial.status, trial.pulse_count);
    if (error || u_ahb.hung) begin
      fail($sformatf("disarm sweep, offset %0d: the disarming write answered ERROR or never", offset));
    end
    if (trial.status == 4'h7) begin
      if (sweep_quiet_first >= 0) begin
        fail($sformatf("disarm sweep: triggered with xtrig_in %0d cycles after the write, but not at %0d",
                       offset, sweep_quiet_first));
      end
      if (trial.pulse_count != 1) begin
        fail($sformatf("disarm sweep, offset %0d: triggered with %0d xtrig_out pulses", offset, trial.pulse_count));
      end
      sweep_fired_last = offset;
    end else if (trial.status == 4'h0) begin
      if (sweep_quiet_first < 0) begin
        sweep_quiet_first = offset;
      end
      if (trial.pulse_count != 0) begin
        fail($sformatf("disarm sweep, offset %0d: TRIG_STATUS 0 with %0d xtrig_out pulse(s)", offset,
                       trial.pulse_count));
      end
    end else begin
      fail($sformatf("disarm sweep, offset %0d: TRIG_STATUS reads %01h after the disarm, expected 0 or 7",
                     offset, trial.status));
    end

    // the write took effect before its answer, so nothing may pass after it
    if (offset >= trial.answered && (trial.status != 4'h0 || trial.pulse_count != 0)) begin
      fail($sformatf("disarm sweep: xtrig_in raised %0d cycles after the write, which was answered after %0d, still triggered",
                     offset, trial.answered));
    end
    pulses.delete();
  endtask

  // After the drain: every trial must have a written record at its pass cycle, a triggered trial
  // exactly one marked record, there, and a quiet trial none.
  task automatic sweep_check();
    int distance;
    int pass;
    int written;
    int marked;
    int marked_cycle;

    if (sweep_fired_last < 0 || sweep_quiet_first < 0) begin
      fail("disarm sweep: the trials did not reach both sides of the disarm");
    end
    distance = -1;
    foreach (sweep_trials[t]) begin
      if (sweep_trials[t].status == 4'h7 && sweep_trials[t].pulse_count == 1) begin
        if (distance < 0) begin
          distance = sweep_trials[t].pulse - sweep_trials[t].rise;
        end else if (sweep_trials[t].pulse - sweep_trials[t].rise != distance) begin
          fail($sformatf("disarm sweep, offset %0d: xtrig_out rose %0d cycles after xtrig_in, %0d in an earlier trial",
                         sweep_trials[t].offset, sweep_trials[t].pulse - sweep_trials[t].rise, distance));
        end
      end
    end
    if (distance < 0) begin
      fail("disarm sweep: no triggered trial shows the distance from xtrig_in to xtrig_out");
      return;
    end

    foreach (sweep_trials[t]) begin
      pass = sweep_trials[t].status == 4'h7 && sweep_trials[t].pulse_count == 1 ? sweep_trials[t].pulse
                                                                                 : sweep_trials[t].rise + distance;
      written = 0;
      marked = 0;
      marked_cycle = -1;
      foreach (u_export.sweep_records[r]) begin
        if (u_export.sweep_records[r].trial == sweep_trials[t].offset) begin
          if (u_export.sweep_records[r].cycle == pass - MARK_FIRST_HALF
              || u_export.sweep_records[r].cycle == pass - MARK_SECOND_HALF) begin
            written++;
          end
          if (u_export.sweep_records[r].mark) begin
            marked++;
            marked_cycle = u_export.sweep_records[r].cycle;
          end
        end
      end
      $display("disarm sweep, offset %0d: pass cycle %0d, %0d record(s) written at %0d or %0d, %0d marked%s",
               sweep_trials[t].offset, pass, written, pass - MARK_SECOND_HALF, pass - MARK_FIRST_HALF, marked,
               marked > 0 ? $sformatf(" (at %0d)", marked_cycle) : "");
      if (written == 0) begin
        fail($sformatf("disarm sweep, offset %0d: no record written at cycle %0d or %0d, so the trial cannot show the mark",
                       sweep_trials[t].offset, pass - MARK_SECOND_HALF, pass - MARK_FIRST_HALF));
      end
      if (sweep_trials[t].status == 4'h7) begin
        if (marked != 1 || (marked_cycle != pass - MARK_FIRST_HALF && marked_cycle != pass - MARK_SECOND_HALF)) begin
          fail($sformatf("disarm sweep, offset %0d: triggered with %0d marked record(s)%s, expected one at cycle %0d or %0d",
                         sweep_trials[t].offset, marked, marked > 0 ? $sformatf(", the last at %0d", marked_cycle) : "",
                         pass - MARK_SECOND_HALF, pass - MARK_FIRST_HALF));
        end
      end else if (marked != 0) begin
        fail($sformatf("disarm sweep, offset %0d: TRIG_STATUS %01h with %0d marked record(s), the last at cycle %0d (pass cycle %0d)",
                       sweep_trials[t].offset, sweep_trials[t].status, marked, marked_cycle, pass));
      end
    end
    if (u_export.sweep_records.size() == 0) begin
      fail("disarm sweep: the export handed over no record of the sweep");
    end
  endtask

  initial begin : trigger_check
    trigger_t expected;
    int captured;
    int latency;
    int pulse;
    forever begin
      wait (triggers.size() > 0);
      expected = triggers.pop_front();
      captured = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected.lanes[lane]) begin
          while (capture_cycle[lane][expected.last_slot + lane_skew[lane]] < 0) begin
            @(posedge core_clk);
          end
          if (capture_cycle[lane][expected.last_slot + lane_skew[lane]] > captured) begin
            captured = capture_cycle[lane][expected.last_slot + lane_skew[lane]];
          end
        end
      end
      while (pulses.size() == 0 && core_cycle < captured + 300) begin
        @(posedge core_clk);
      end
      if (pulses.size() == 0) begin
        fail($sformatf("no xtrig_out pulse for the trigger on flit %0d", expected.serial));
        continue;
      end
      pulse = pulses.pop_front();
      latency = pulse - captured;
      triggers_seen++;
      $display("trigger on flit %0d: xtrig_out at cycle %0d, %0d cycles after its last word", expected.serial,
               pulse, latency);
      if (latency <= 0) begin
        fail($sformatf("xtrig_out before the last word of flit %0d", expected.serial));
      end
      if (expected.measure) begin
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > LATENCY_BOUND) begin
          fail($sformatf("xtrig_out %0d cycles after flit %0d, bound %0d", latency, expected.serial,
                         LATENCY_BOUND));
        end
      end
    end
  end

  // the script

  task automatic drain();
    int last_next;
    int still;
    wait (lane_progress[0] >= slots);
    last_next = -1;
    still = 0;
    while (u_export.next < u_export.total && still < 3000) begin
      @(posedge core_clk);
      if (u_export.next == last_next) begin
        still++;
      end else begin
        still = 0;
        last_next = u_export.next;
      end
    end
    if (u_export.next < u_export.total) begin
      fail($sformatf("%0d of %0d expected records never came", u_export.total - u_export.next,
                     u_export.total));
    end
  endtask

  task automatic execute(input string name, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                         input logic [31:0] d);
    logic [31:0] rdata;
    case (name)
      "wait": begin
        wait (lane_progress[0] >= int'(a));
      end
      "by": begin
        if (lane_progress[0] > int'(a)) begin
          fail($sformatf("accesses planned to end by slot %0d ended at slot %0d", a, lane_progress[0]));
        end
      end
      "write": begin
        expect_access(1'b1, a[11:0], b, 3'b010, 1'b0, rdata);
      end
      "read": begin
        expect_access(1'b0, a[11:0], 32'h0, 3'b010, 1'b0, rdata);
        if ((rdata & c) !== (b & c)) begin
          fail($sformatf("%03h reads %08h, expected %08h under mask %08h", a[11:0], rdata, b, c));
        end
      end
      "read_link": begin
        expect_access(1'b0, a[11:0], 32'h0, 3'b010, 1'b0, rdata);
        if ((rdata[27:12] & d[15:0]) != 16'h0) begin
          fail($sformatf("LINK_STATUS shows lanes %04h active, expected %04h; lanes %04h had no EIEOS since their reset",
                         rdata[27:12], b[27:12], rdata[27:12] & d[15:0]));
        end else if ((rdata & c) !== (b & c)) begin
          fail($sformatf("%03h reads %08h, expected %08h under mask %08h", a[11:0], rdata, b, c));
        end
      end
      "read_either": begin
        expect_access(1'b0, a[11:0], 32'h0, 3'b010, 1'b0, rdata);
        if (rdata !== b && rdata !== c) begin
          fail($sformatf("%03h reads %08h, expected %08h or %08h", a[11:0], rdata, b, c));
        end
      end
      "read_error": begin
        expect_access(1'b0, a[11:0], 32'h0, 3'b010, 1'b1, rdata);
      end
      "write_size": begin
        expect_access(1'b1, a[11:0], b, c[2:0], 1'b1, rdata);
      end
      "read_size": begin
        expect_access(1'b0, a[11:0], 32'h0, c[2:0], 1'b1, rdata);
      end
      "ready": begin
        u_export.mode = int'(a);
        u_export.stall_cycles = int'(b);
      end
      "xtrig_in": begin
        @(posedge core_clk);
        xtrig_in <= a[0];
      end
      "expect_trigger": begin
        triggers.push_back('{serial: int'(a), last_slot: int'(b), lanes: int'(c), measure: d[0]});
        triggers_expected++;
      end
      "core_reset": begin
        core_reset(int'(a), b[11:0], c[11:0], d);
      end
      "core_reset_early": begin
        core_reset_early(int'(a), b[11:0], c[11:0], d);
      end
      "hreset": begin
        hclk_reset(int'(a), b[11:0], c[11:0], d);
      end
      "test_mode_eios": begin
        test_mode_eios(a[LANES-1:0], b[LANES-1:0], int'(c));
      end
      "sweep_setup": begin
        sweep_setup();
      end
      "sweep_arm": begin
        sweep_arm(a);
      end
      "sweep_trial": begin
        sweep_trial(int'(a), b, int'(c));
      end
      "sweep_check": begin
        sweep_check();
      end
      "hreset_read": begin
        hclk_reset_read(a[11:0], b[11:0], c, int'(d));
      end
      "resume": begin
        u_export.resume(int'(a));
      end
      "drain_measure": begin
        u_export.measure(int'(a));
      end
      "drain": begin
        drain();
      end
      "clear_counters": begin
        expect_access(1'b1, 12'h004, a | 32'h4, 3'b010, 1'b0, rdata);
        u_export.received_since_reset = 0;
        u_export.skipped_since_clear = 0;
      end
      "read_records": begin
        expect_access(1'b0, a[11:0], 32'h0, 3'b010, 1'b0, rdata);
        if (rdata !== 32'(u_export.received_since_reset)) begin
          fail($sformatf("RECORDS reads %0d, %0d records were exported since the last reset or clear", rdata,
                         u_export.received_since_reset));
        end
      end
      "read_dropped": begin
        expect_access(1'b0, a[11:0], 32'h0, 3'b010, 1'b0, rdata);
        if (b == 0 && rdata !== 32'(u_export.skipped_since_clear) + c) begin
          fail($sformatf("FLITS_DROPPED reads %0d, expected %0d dropped and %0d flits missing from the export", rdata,
                         c, u_export.skipped_since_clear));
        end
        if (b != 0 && rdata == 0) begin
          fail("FLITS_DROPPED reads 0 after flits were lost");
        end
        $display("FLITS_DROPPED %0d, flits missing from the export %0d", rdata, u_export.skipped);
      end
      "read_ring_overflow": begin
        expect_access(1'b0, a[11:0], 32'h0, 3'b010, 1'b0, rdata);
        if (rdata !== b - 32'(u_export.spare_kept)) begin
          fail($sformatf("RING_OVERFLOW reads %0d, expected %0d with %0d record(s) kept in a slot freed by a read ahead",
                         rdata, b - 32'(u_export.spare_kept), u_export.spare_kept));
        end
      end
      "read_report": begin
        expect_access(1'b0, a[11:0], 32'h0, 3'b010, 1'b0, rdata);
        $display("register %03h reads %08h", a[11:0], rdata);
      end
      "end": begin
      end
      default: begin
        fail($sformatf("unknown command %s", name));
      end
    endcase
  endtask

  task automatic run_script();
    int fd;
    int count;
    string line;
    string name;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    fd = $fopen({folder, "/script.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/script.txt", folder));
      return;
    end
    void'($fgets(line, fd));
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s %h %h %h %h\n", name, a, b, c, d);
      if (count != 5) begin
        fail("unreadable line in script.txt");
        break;
      end
      execute(name, a, b, c, d);
      if (errors > 200 || name == "end") begin
        break;
      end
    end
    $fclose(fd);
  endtask

  // figures and verdict

  task automatic finish_run();
    int rate;
    int worst_rate;
    worst_rate = -1;
    if (triggers_seen != triggers_expected || triggers.size() != 0) begin
      fail($sformatf("%0d of %0d expected triggers seen", triggers_seen, triggers_expected));
    end
    if (pulses.size() != 0) begin
      fail($sformatf("%0d xtrig_out pulses with no trigger", pulses.size()));
    end
    errors += u_export.errors;
    $display("records exported %0d of %0d expected, %0d skipped as lost, %0d offered into an idle stream; worst access %0d wait states",
             u_export.received, u_export.total, u_export.skipped, u_export.offers_checked, access_waits_worst);
    if (u_export.spare_kept + u_export.spare_left > 0) begin
      $display("records that met a full ring: %0d kept in a slot freed by a read ahead, %0d left out",
               u_export.spare_kept, u_export.spare_left);
    end
    if (setting("print_throughput") != 0) begin
      for (int burst = 1; burst < u_export.BURSTS; burst++) begin
        if (u_export.burst_count[burst] > 1) begin
          rate = (u_export.burst_count[burst] - 1) * 1000 / int'(u_export.burst_last[burst] -
                                                                u_export.burst_first[burst]);
          $display("burst %0d: %0d records over %0d cycles", burst, u_export.burst_count[burst],
                   u_export.burst_last[burst] - u_export.burst_first[burst]);
          if (worst_rate < 0 || rate < worst_rate) begin
            worst_rate = rate;
          end
        end
      end
      if (worst_rate < 0 || u_export.drain_beats < 0) begin
        fail("throughput not measured");
      end else begin
        $display("FIGURE flits_per_kcycle %0d", worst_rate);
        $display("FIGURE drain_beats_per_kcycle %0d", u_export.drain_beats * 1000 / u_export.drain_cycles);
      end
    end
    if (setting("print_latency") != 0) begin
      if (worst_latency < 0) begin
        fail("no trigger latency measured");
      end else begin
        $display("FIGURE xtrig_latency_cycles %0d", worst_latency);
      end
    end
    if (setting("print_dropped") != 0) begin
      $display("FIGURE dropped_flits %0d", u_export.total - u_export.received);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : run
    real period;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < MAX_SLOTS; slot++) begin
        capture_cycle[lane][slot] = -1;
      end
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period < 0.99 || period > 1.01) begin
        $display("note: +period_ns=%0f ignored, core_clk runs at 1.0 ns", period);
      end
    end
    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    folder = {folder, "/", test};
    $display("run %s", test);
    load_settings();
    if (errors != 0) begin
      finish_run();
    end
    u_export.load(folder, int'(setting("records")));
    lanes_go = 1'b1;

    fork
      u_ahb.reset_release();
      begin
        #12.3;
        core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        monitoring = 1'b1;
      end
    join
    run_script();
    finish_run();
  end

  initial begin : watchdog
    wait (slots > 0);
    #(real'(slots) * 1.01 + 12000.0);
    fail($sformatf("watchdog: run still going at slot %0d", lane_progress[0]));
    finish_run();
  end

endmodule
