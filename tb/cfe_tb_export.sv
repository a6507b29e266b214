`timescale 1ns / 1ps

// Export stream sink: exp_ready patterns, handshake rules and the record check

module cfe_tb_export #(
  parameter int MAX_RECORDS = 1024
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [511:0] exp_data,
  input  logic         exp_valid,
  input  logic         exp_last,
  output logic         exp_ready
);

  localparam int BURSTS = 16;

  // A record with timestamp t counts as written at edge t + 10 after core_rst_n rises, and its first
  // beat comes four cycles later when the stream is idle.
  localparam int WRITE_EDGE = 10;
  localparam int OFFER_CYCLES = 4;

  // With the stream held, the drain may read this many beats ahead and so free the slots of the
  // whole records among them, which a full ring may then fill.
  localparam int READ_AHEAD_BEATS = 5;
  localparam int SPARE_SLOTS = READ_AHEAD_BEATS / 4;

  logic [511:0] expected [4 * MAX_RECORDS];
  logic [63:0] meta [MAX_RECORDS];
  int total = 0;

  // progress through the expected records
  int next = 0;
  int received = 0;
  int received_since_reset = 0;
  int skipped = 0;
  int skipped_since_clear = 0;
  int spare_kept = 0;
  int spare_left = 0;
  int spare_run = 0;
  bit gap = 1'b0;
  bit after_reset = 1'b0;
  bit checking = 1'b0;
  // reported once per core reset, since the beat stays offered
  bit early_valid = 1'b0;

  // timestamps and bursts
  bit have_stamp = 1'b0;
  logic [31:0] last_stamp = '0;
  int burst_count [BURSTS];
  logic [31:0] burst_first [BURSTS];
  logic [31:0] burst_last [BURSTS];

  // handshake
  int mode = 1;
  int stall_cycles = 0;
  int stall_left = 0;
  int cycle = 0;
  int reset_cycles = 0;
  bit held = 1'b0;
  logic [511:0] held_data;
  logic held_last;
  int beat = 0;
  logic [511:0] beats [4];

  // offer timing, in cycles of this module
  int release_cycle = -1;
  int offer_cycle = -1;
  int last_cycle = -1;
  int record_offer_cycle = -1;
  int previous_last_cycle = -1;
  int offers_checked = 0;

  // drain measurement
  int measure_skip = 0;
  int measure_left = 0;
  int measure_beats = 0;
  int drain_beats = -1;
  int drain_cycles = 0;

  // Records of the disarm sweep (meta bits 55:48 give the trial plus one). Their trigger mark is
  // left out of the comparison and handed to the sweep with the cycle that the timestamp stands for.
  typedef struct {
    int trial;
    int cycle;
    bit mark;
  } sweep_record_t;

  sweep_record_t sweep_records [$];

  int errors = 0;
  int error_prints = 0;

  initial begin
    exp_ready = 1'b0;
    for (int b = 0; b < BURSTS; b++) begin
      burst_count[b] = 0;
      burst_first[b] = '0;
      burst_last[b] = '0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (error_prints < 20) begin
      error_prints++;
      $display("[%0t] ERROR export: %s", $realtime, message);
    end
  endfunction

  task automatic load(input string folder, input int records);
    total = records;
    if (records > 0) begin
      $readmemh({folder, "/records.hex"}, expected, 0, 4 * records - 1);
      $readmemh({folder, "/meta.hex"}, meta, 0, records - 1);
    end
    checking = 1'b1;
  endtask

  // Records in the ring are lost; the next record checked is the one named by resume.
  task automatic core_reset();
    early_valid = 1'b0;
    beat = 0;
    held = 1'b0;
    have_stamp = 1'b0;
    received_since_reset = 0;
    skipped_since_clear = 0;
    checking = 1'b0;
  endtask

  task automatic resume(input int index);
    next = index;
    gap = 1'b0;
    after_reset = 1'b1;
    checking = 1'b1;
  endtask

  task automatic measure(input int cycles);
    drain_cycles = cycles;
    measure_beats = 0;
    measure_skip = 1;
    measure_left = cycles;
    mode = 1;
  endtask

  function automatic logic [7:0] byte_of(input logic [2047:0] image, input int index);
    return image[8 * index +: 8];
  endfunction

  // Bytes 0 to 249 and the status word; the timestamp is checked apart and status bit 9 follows
  // the gaps that the stream itself shows where flits may be lost. Returns the first byte that
  // differs (254 for the status word), or -1.
  function automatic int first_difference(input logic [2047:0] actual, input int index, input bit lost,
                                          input bit any_lost);
    logic [2047:0] wanted;
    logic [15:0] wanted_status;
    logic [15:0] actual_status;
    logic [15:0] care;
    wanted = {expected[4 * index + 3], expected[4 * index + 2], expected[4 * index + 1], expected[4 * index]};
    for (int i = 0; i < 250; i++) begin
      if (byte_of(actual, i) !== byte_of(wanted, i)) begin
        return i;
      end
    end
    wanted_status = wanted[2047:2032];
    actual_status = actual[2047:2032];
    care = 16'hFFFF;
    if (meta[index][55:48] != 8'h0) begin
      care[8] = 1'b0;
    end
    if (any_lost || meta[index][33] || meta[index][34]) begin
      care[9] = 1'b0;
    end else if (lost) begin
      wanted_status[9] = 1'b1;
    end
    if (((actual_status ^ wanted_status) & care) !== 16'h0) begin
      return 254;
    end
    return -1;
  endfunction

  // Lanes (at the expected record's width) whose bytes differ, to tell a lane slip from a bad flit.
  function automatic string lanes_differing(input logic [2047:0] actual, input logic [2047:0] wanted);
    int width;
    logic [15:0] lanes;
    logic [15:0] status;
    status = wanted[2047:2032];
    width = 1 << status[7:5];
    lanes = '0;
    for (int i = 0; i < 250; i++) begin
      if (byte_of(actual, i) !== byte_of(wanted, i)) begin
        lanes[i % width] = 1'b1;
      end
    end
    return $sformatf("lanes %04h differ at x%0d", lanes, width);
  endfunction

  task automatic check_record(input logic [2047:0] actual);
    int difference;
    logic [31:0] stamp;
    int burst;
    int found;
    int written;
    logic [2047:0] wanted;

    // skip records that may be lost until one matches
    forever begin
      if (next >= total) begin
        fail($sformatf("record %0d beyond the %0d expected (flit serial %0d)", received, total,
                       {byte_of(actual, 241), byte_of(actual, 240), byte_of(actual, 239), byte_of(actual, 238)}));
        received++;
        return;
      end
      difference = first_difference(actual, next, gap, 1'b0);
      if (difference < 0 || !meta[next][32]) begin
        break;
      end
      if (meta[next][35]) begin
        spare_left++;
      end else begin
        skipped++;
        skipped_since_clear++;
        spare_run = 0;
      end
      next++;
      gap = 1'b1;
    end

    if (difference >= 0) begin
      // a record that should be there is missing if a later one matches
      found = -1;
      for (int later = next + 1; later < total && later <= next + 16 && found < 0; later++) begin
        if (first_difference(actual, later, 1'b0, 1'b1) < 0) begin
          found = later;
        end
      end
      if (found >= 0) begin
        for (int missing = next; missing < found; missing++) begin
          fail($sformatf("record %0d (flit serial %0d) missing from the export", missing, meta[missing][31:0]));
        end
        next = found;
        difference = -1;
      end
    end

    if (difference >= 0) begin
      wanted = {expected[4 * next + 3], expected[4 * next + 2], expected[4 * next + 1], expected[4 * next]};
      if (difference == 254) begin
        fail($sformatf("record %0d (flit serial %0d): status %04h, expected %04h%s", next, meta[next][31:0],
                       actual[2047:2032], wanted[2047:2032], gap ? " with bit 9 after a gap" : ""));
      end else begin
        fail($sformatf("record %0d (flit serial %0d): byte %0d is %02h, expected %02h; status %04h, expected %04h; %s",
                       next, meta[next][31:0], difference, byte_of(actual, difference), byte_of(wanted, difference),
                       actual[2047:2032], wanted[2047:2032], lanes_differing(actual, wanted)));
      end
      next++;
      received++;
      received_since_reset++;
      gap = 1'b0;
      return;
    end

    stamp = actual[2031:2000];
    if (have_stamp && !meta[next][34] && stamp - last_stamp < 32'd2) begin
      fail($sformatf("record %0d: timestamp %0d after %0d", next, stamp, last_stamp));
    end

    // First beat of a record written while the stream is idle. A beat put out at one edge is first
    // seen at the next, hence the extra cycle. A record written at the edge that takes the last beat
    // of the one before is not counted as written into an idle stream.
    written = release_cycle + WRITE_EDGE - 1 + int'(stamp);
    if (release_cycle >= 0 && record_offer_cycle > previous_last_cycle && previous_last_cycle < written) begin
      offers_checked++;
      if (record_offer_cycle != written + OFFER_CYCLES + 1) begin
        fail($sformatf("record %0d (timestamp %0d) written at cycle %0d into an idle stream, first beat offered %0d cycles later, expected %0d",
                       next, stamp, written, record_offer_cycle - 1 - written, OFFER_CYCLES));
      end
    end

    // records in a full ring, at most one for each slot a read ahead can free
    if (meta[next][35]) begin
      spare_kept++;
      spare_run++;
      if (spare_run > SPARE_SLOTS) begin
        fail($sformatf("record %0d (flit serial %0d) kept in a full ring beyond the %0d slot(s) a read ahead can free",
                       next, meta[next][31:0], SPARE_SLOTS));
      end
    end else begin
      spare_run = 0;
    end
    if (meta[next][55:48] != 8'h0) begin
      sweep_records.push_back('{trial: int'(meta[next][55:48]) - 1, cycle: release_cycle + int'(stamp),
                               mark: actual[2040]});
    end
    have_stamp = 1'b1;
    last_stamp = stamp;
    burst = int'(meta[next][47:40]);
    if (burst > 0 && burst < BURSTS) begin
      if (burst_count[burst] == 0) begin
        burst_first[burst] = stamp;
      end
      burst_last[burst] = stamp;
      burst_count[burst]++;
    end
    next++;
    received++;
    received_since_reset++;
    gap = 1'b0;
  endtask

  function automatic bit ready_pattern(input int pattern, input int count);
    case (pattern)
      0: return 1'b0;
      2: return count % 8 != 3;
      3: return stall_left == 0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    reset_cycles = core_rst_n === 1'b0 ? reset_cycles + 1 : 0;
    if (stall_left > 0) begin
      stall_left--;
    end

    if (core_rst_n !== 1'b1) begin
      held = 1'b0;
      beat = 0;
      release_cycle = -1;
      offer_cycle = -1;
      last_cycle = -1;
      if (reset_cycles > 4 && exp_valid !== 1'b0) begin
        fail("exp_valid not low in core reset");
      end
    end else if (release_cycle < 0) begin
      release_cycle = cycle;
    end

    // Nothing is written after a core reset before the run resumes checking.
    if (core_rst_n === 1'b1 && !checking && exp_valid !== 1'b0 && !early_valid) begin
      fail("exp_valid high after a core reset before a record was written");
      early_valid = 1'b1;
    end

    if (core_rst_n === 1'b1 && checking) begin
      if (exp_valid === 1'b1 && !held && beat == 0) begin
        offer_cycle = cycle;
      end
      if (held && (exp_valid !== 1'b1 || exp_data !== held_data || exp_last !== held_last)) begin
        fail("beat withdrawn or changed before it was accepted");
      end
      held = exp_valid === 1'b1 && exp_ready === 1'b0;
      held_data = exp_data;
      held_last = exp_last;
      if (exp_valid === 1'b1 && exp_ready === 1'b1) begin
        if (exp_last !== (beat == 3)) begin
          fail($sformatf("exp_last is %b on beat %0d", exp_last, beat));
        end
        beats[beat] = exp_data;
        if (measure_left > 0 && measure_skip == 0) begin
          measure_beats++;
        end
        if (beat == 3) begin
          record_offer_cycle = offer_cycle;
          previous_last_cycle = last_cycle;
          last_cycle = cycle;
          check_record({beats[3], beats[2], beats[1], beats[0]});
          beat = 0;
        end else begin
          beat++;
        end

        // Holding a record's third beat at the port lets the slice take the last one and fill while
        // the drain may have nothing behind it, so a record written during the stall must refill it.
        if (mode == 3 && beat == 2) begin
          stall_left = stall_cycles;
        end
      end else if (exp_valid !== 1'b0 && exp_valid !== 1'b1) begin
        fail("exp_valid unknown");
      end
    end

    // exp_ready rises one edge after the measurement starts, so that edge is not counted
    if (measure_skip > 0) begin
      measure_skip--;
    end else if (measure_left > 0) begin
      measure_left--;
      if (measure_left == 0) begin
        drain_beats = measure_beats;
      end
    end
    exp_ready <= ready_pattern(measure_left > 0 || measure_skip > 0 ? 1 : mode, cycle);
  end

endmodule
