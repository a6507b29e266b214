diff -ruN -x __pycache__ a/tb/cfe_tb.sv b/tb/cfe_tb.sv
--- a/tb/cfe_tb.sv
+++ b/tb/cfe_tb.sv
@@ -5,8 +5,8 @@
 module cfe_tb;
   import cfe_pkg::*;
 
-  localparam int MAX_SLOTS = 4096;
-  localparam int MAX_RECORDS = 1024;
+  localparam int MAX_SLOTS = 16384;
+  localparam int MAX_RECORDS = 2048;
   localparam int LATENCY_BOUND = 24;
   localparam int ACCESS_WAIT_LIMIT = 8;
   localparam int ACCESS_WAIT_MIN = 4;
@@ -655,23 +655,37 @@
 
   // cross-trigger
 
-  // Level 0 waits for xtrig_in and the other levels are disabled, so the sequencer triggers in the
-  // cycle after xtrig_in is sampled high. Each trial arms it, then disarms it with xtrig_in rising a
-  // number of core cycles after the disarming write's address phase, one cycle later in each trial.
-  // The disarm takes effect at some edge before the write is answered, so the early trials trigger
-  // and the late ones do not. Every trial must end disarmed at level 0, or triggered at level 3.
-  task automatic disarm_sweep(input logic [31:0] ctrl_off, input logic [31:0] ctrl_disarm, input int trials);
-    logic [31:0] rdata;
-    logic [31:0] status;
-    bit error;
-    int waits;
-    int taken;
-    int pulses_before;
-    int fired_last = -1;
-    int quiet_first = -1;
-    int answered_cycle;
-    int start_cycle;
+  // Level 0 waits for xtrig_in and the other levels are disabled, so the sequencer passes its final
+  // level in the cycle after xtrig_in is sampled high. Each trial arms it, then disarms it with
+  // xtrig_in rising a number of core cycles after the disarming write's address phase, one cycle
+  // later in each trial. The disarm takes effect at some edge before the write is answered, so the
+  // early trials trigger and the late ones do not. Every trial must end disarmed at level 0, or
+  // triggered at level 3, and its xtrig_out pulses and trigger marks must agree with that.
+  //
+  // Each trial runs in a burst of traffic whose records the export checker hands over with their
+  // mark. A record with timestamp t stands for cycle r + t, r being the release of the core reset,
+  // and the mark of a pass at p, the edge at which xtrig_out rises, is on the record at p - 7 when
+  // the final level passed on the flit's first half-flit, or at p - 8 on its second (interface
+  // specification, Records and export). A quiet trial's p is its xtrig_in edge plus the distance
+  // that the triggered trials show.
+  localparam int MARK_FIRST_HALF = 7;
+  localparam int MARK_SECOND_HALF = 8;
 
+  typedef struct {
+    int offset;
+    int rise;
+    int answered;
+    logic [3:0] status;
+    int pulse_count;
+    int pulse;
+  } sweep_trial_t;
+
+  sweep_trial_t sweep_trials [$];
+  int sweep_fired_last = -1;
+  int sweep_quiet_first = -1;
+
+  task automatic sweep_setup();
+    logic [31:0] rdata;
     if (triggers.size() != 0 || pulses.size() != 0) begin
       fail("disarm sweep: a trigger or an xtrig_out pulse is still outstanding");
       return;
@@ -680,74 +694,170 @@
     for (int level = 1; level < 4; level++) begin
       expect_access(1'b1, 12'(12'h080 + 4 * level), 32'h0, 3'b010, 1'b0, rdata);
     end
+    sweep_trials.delete();
+    sweep_fired_last = -1;
+    sweep_quiet_first = -1;
+  endtask
 
-    for (int offset = 0; offset < trials; offset++) begin
-      expect_access(1'b1, 12'h004, ctrl_off, 3'b010, 1'b0, rdata);
-      expect_access(1'b1, 12'h004, ctrl_off | 32'h1, 3'b010, 1'b0, rdata);
-      repeat (8) @(posedge core_clk);
-      expect_access(1'b0, 12'h010, 32'h0, 3'b010, 1'b0, status);
-      if (status[3:0] !== 4'h8) begin
-        fail($sformatf("disarm sweep, offset %0d: TRIG_STATUS reads %08h after arming, expected armed at level 0",
-                       offset, status));
-        return;
-      end
+  task automatic sweep_arm(input logic [31:0] ctrl_off);
+    logic [31:0] rdata;
+    logic [31:0] status;
+    expect_access(1'b1, 12'h004, ctrl_off, 3'b010, 1'b0, rdata);
+    expect_access(1'b1, 12'h004, ctrl_off | 32'h1, 3'b010, 1'b0, rdata);
+    repeat (8) @(posedge core_clk);
+    expect_access(1'b0, 12'h010, 32'h0, 3'b010, 1'b0, status);
+    if (status[3:0] !== 4'h8) begin
+      fail($sformatf("disarm sweep, trial %0d: TRIG_STATUS reads %08h after arming, expected armed at level 0",
+                     sweep_trials.size(), status));
+    end
+  endtask
+
+  task automatic sweep_trial(input int offset, input logic [31:0] ctrl_disarm, input int late_slot);
+    logic [31:0] rdata;
+    logic [31:0] status;
+    bit error;
+    int waits;
+    int taken;
+    int pulses_before;
+    int start_cycle;
+    sweep_trial_t trial;
+
+    if (lane_progress[0] > late_slot) begin
+      fail($sformatf("disarm sweep, offset %0d: the trial started at slot %0d, after its burst (latest %0d)",
+                     offset, lane_progress[0], late_slot));
+    end
 
-      // the same phase of hclk against core_clk in every trial
+    // the same phase of hclk against core_clk in every trial
+    @(posedge hclk);
+    if (u_ahb.edges % 2 != 0) begin
       @(posedge hclk);
-      if (u_ahb.edges % 2 != 0) begin
-        @(posedge hclk);
+    end
+    pulses_before = pulses.size();
+    start_cycle = core_cycle;
+
+    // xtrig_in changes at a falling edge, so the rising edge that first samples it is never in doubt
+    fork
+      begin
+        repeat (offset) @(negedge core_clk);
+        xtrig_in = 1'b1;
+      end
+      begin
+        u_ahb.transfer(1'b1, 12'h004, ctrl_disarm, 3'b010, 1'b1, rdata, error, waits, taken);
+        trial.answered = core_cycle - start_cycle;
       end
-      pulses_before = pulses.size();
-      start_cycle = core_cycle;
-      fork
-        begin
-          repeat (offset) @(posedge core_clk);
-          xtrig_in <= 1'b1;
-        end
-        begin
-          u_ahb.transfer(1'b1, 12'h004, ctrl_disarm, 3'b010, 1'b1, rdata, error, waits, taken);
-          answered_cycle = core_cycle - start_cycle;
-        end
-      join
-      repeat (8) @(posedge core_clk);
-      xtrig_in <= 1'b0;
-      repeat (2) @(posedge core_clk);
-
-      expect_access(1'b0, 12'h010, 32'h0, 3'b010, 1'b0, status);
-      $display("disarm sweep, xtrig_in %0d cycles after the write (answered after %0d): TRIG_STATUS %01h, %0d xtrig_out pulse(s)",
-               offset, answered_cycle, status[3:0], pulses.size() - pulses_before);
-      if (error || u_ahb.hung) begin
-        fail($sformatf("disarm sweep, offset %0d: the disarming write answered ERROR or never", offset));
-      end
-      if (status[3:0] == 4'h7) begin
-        if (quiet_first >= 0) begin
-          fail($sformatf("disarm sweep: triggered with xtrig_in %0d cycles after the write, but not at %0d",
-                         offset, quiet_first));
-        end
-        if (pulses.size() - pulses_before != 1) begin
-          fail($sformatf("disarm sweep, offset %0d: triggered with %0d xtrig_out pulses", offset,
-                         pulses.size() - pulses_before));
-        end
-        fired_last = offset;
-      end else if (status[3:0] == 4'h0) begin
-        if (quiet_first < 0) begin
-          quiet_first = offset;
+    join
+    repeat (8) @(negedge core_clk);
+    xtrig_in = 1'b0;
+    repeat (2) @(posedge core_clk);
+
+    expect_access(1'b0, 12'h010, 32'h0, 3'b010, 1'b0, status);
+    trial.offset = offset;
+    trial.rise = start_cycle + offset + 1;
+    trial.status = status[3:0];
+    trial.pulse_count = pulses.size() - pulses_before;
+    trial.pulse = trial.pulse_count > 0 ? pulses[pulses_before] : -1;
+    sweep_trials.push_back(trial);
+    $display("disarm sweep, xtrig_in %0d cycles after the write (answered after %0d): TRIG_STATUS %01h, %0d xtrig_out pulse(s)",
+             offset, trial.answered, trial.status, trial.pulse_count);
+    if (error || u_ahb.hung) begin
+      fail($sformatf("disarm sweep, offset %0d: the disarming write answered ERROR or never", offset));
+    end
+    if (trial.status == 4'h7) begin
+      if (sweep_quiet_first >= 0) begin
+        fail($sformatf("disarm sweep: triggered with xtrig_in %0d cycles after the write, but not at %0d",
+                       offset, sweep_quiet_first));
+      end
+      if (trial.pulse_count != 1) begin
+        fail($sformatf("disarm sweep, offset %0d: triggered with %0d xtrig_out pulses", offset, trial.pulse_count));
+      end
+      sweep_fired_last = offset;
+    end else if (trial.status == 4'h0) begin
+      if (sweep_quiet_first < 0) begin
+        sweep_quiet_first = offset;
+      end
+      if (trial.pulse_count != 0) begin
+        fail($sformatf("disarm sweep, offset %0d: TRIG_STATUS 0 with %0d xtrig_out pulse(s)", offset,
+                       trial.pulse_count));
+      end
+    end else begin
+      fail($sformatf("disarm sweep, offset %0d: TRIG_STATUS reads %01h after the disarm, expected 0 or 7",
+                     offset, trial.status));
+    end
+
+    // the write took effect before its answer, so nothing may pass after it
+    if (offset >= trial.answered && (trial.status != 4'h0 || trial.pulse_count != 0)) begin
+      fail($sformatf("disarm sweep: xtrig_in raised %0d cycles after the write, which was answered after %0d, still triggered",
+                     offset, trial.answered));
+    end
+    pulses.delete();
+  endtask
+
+  // After the drain: every trial must have a written record at its pass cycle, a triggered trial
+  // exactly one marked record, there, and a quiet trial none.
+  task automatic sweep_check();
+    int distance;
+    int pass;
+    int written;
+    int marked;
+    int marked_cycle;
+
+    if (sweep_fired_last < 0 || sweep_quiet_first < 0) begin
+      fail("disarm sweep: the trials did not reach both sides of the disarm");
+    end
+    distance = -1;
+    foreach (sweep_trials[t]) begin
+      if (sweep_trials[t].status == 4'h7 && sweep_trials[t].pulse_count == 1) begin
+        if (distance < 0) begin
+          distance = sweep_trials[t].pulse - sweep_trials[t].rise;
+        end else if (sweep_trials[t].pulse - sweep_trials[t].rise != distance) begin
+          fail($sformatf("disarm sweep, offset %0d: xtrig_out rose %0d cycles after xtrig_in, %0d in an earlier trial",
+                         sweep_trials[t].offset, sweep_trials[t].pulse - sweep_trials[t].rise, distance));
         end
-      end else begin
-        fail($sformatf("disarm sweep, offset %0d: TRIG_STATUS reads %01h after the disarm, expected 0 or 7",
-                       offset, status[3:0]));
       end
+    end
+    if (distance < 0) begin
+      fail("disarm sweep: no triggered trial shows the distance from xtrig_in to xtrig_out");
+      return;
+    end
 
-      // the write took effect before its answer, so nothing may pass after it
-      if (offset >= answered_cycle && (status[3:0] != 4'h0 || pulses.size() != pulses_before)) begin
-        fail($sformatf("disarm sweep: xtrig_in raised %0d cycles after the write, which was answered after %0d, still triggered",
-                       offset, answered_cycle));
-        return;
+    foreach (sweep_trials[t]) begin
+      pass = sweep_trials[t].status == 4'h7 && sweep_trials[t].pulse_count == 1 ? sweep_trials[t].pulse
+                                                                                 : sweep_trials[t].rise + distance;
+      written = 0;
+      marked = 0;
+      marked_cycle = -1;
+      foreach (u_export.sweep_records[r]) begin
+        if (u_export.sweep_records[r].trial == sweep_trials[t].offset) begin
+          if (u_export.sweep_records[r].cycle == pass - MARK_FIRST_HALF
+              || u_export.sweep_records[r].cycle == pass - MARK_SECOND_HALF) begin
+            written++;
+          end
+          if (u_export.sweep_records[r].mark) begin
+            marked++;
+            marked_cycle = u_export.sweep_records[r].cycle;
+          end
+        end
+      end
+      $display("disarm sweep, offset %0d: pass cycle %0d, %0d record(s) written at %0d or %0d, %0d marked%s",
+               sweep_trials[t].offset, pass, written, pass - MARK_SECOND_HALF, pass - MARK_FIRST_HALF, marked,
+               marked > 0 ? $sformatf(" (at %0d)", marked_cycle) : "");
+      if (written == 0) begin
+        fail($sformatf("disarm sweep, offset %0d: no record written at cycle %0d or %0d, so the trial cannot show the mark",
+                       sweep_trials[t].offset, pass - MARK_SECOND_HALF, pass - MARK_FIRST_HALF));
+      end
+      if (sweep_trials[t].status == 4'h7) begin
+        if (marked != 1 || (marked_cycle != pass - MARK_FIRST_HALF && marked_cycle != pass - MARK_SECOND_HALF)) begin
+          fail($sformatf("disarm sweep, offset %0d: triggered with %0d marked record(s)%s, expected one at cycle %0d or %0d",
+                         sweep_trials[t].offset, marked, marked > 0 ? $sformatf(", the last at %0d", marked_cycle) : "",
+                         pass - MARK_SECOND_HALF, pass - MARK_FIRST_HALF));
+        end
+      end else if (marked != 0) begin
+        fail($sformatf("disarm sweep, offset %0d: TRIG_STATUS %01h with %0d marked record(s), the last at cycle %0d (pass cycle %0d)",
+                       sweep_trials[t].offset, sweep_trials[t].status, marked, marked_cycle, pass));
       end
-      pulses.delete();
     end
-    if (fired_last < 0 || quiet_first < 0) begin
-      fail("disarm sweep: the trials did not reach both sides of the disarm");
+    if (u_export.sweep_records.size() == 0) begin
+      fail("disarm sweep: the export handed over no record of the sweep");
     end
   endtask
 
@@ -880,8 +990,17 @@
       "test_mode_eios": begin
         test_mode_eios(a[LANES-1:0], b[LANES-1:0], int'(c));
       end
-      "disarm_sweep": begin
-        disarm_sweep(a, b, int'(c));
+      "sweep_setup": begin
+        sweep_setup();
+      end
+      "sweep_arm": begin
+        sweep_arm(a);
+      end
+      "sweep_trial": begin
+        sweep_trial(int'(a), b, int'(c));
+      end
+      "sweep_check": begin
+        sweep_check();
       end
       "hreset_read": begin
         hclk_reset_read(a[11:0], b[11:0], c, int'(d));
diff -ruN -x __pycache__ a/tb/cfe_tb_export.sv b/tb/cfe_tb_export.sv
--- a/tb/cfe_tb_export.sv
+++ b/tb/cfe_tb_export.sv
@@ -75,6 +75,16 @@
   int drain_beats = -1;
   int drain_cycles = 0;
 
+  // Records of the disarm sweep (meta bits 55:48 give the trial plus one). Their trigger mark is
+  // left out of the comparison and handed to the sweep with the cycle that the timestamp stands for.
+  typedef struct {
+    int trial;
+    int cycle;
+    bit mark;
+  } sweep_record_t;
+
+  sweep_record_t sweep_records [$];
+
   int errors = 0;
   int error_prints = 0;
 
@@ -150,6 +160,9 @@
     wanted_status = wanted[2047:2032];
     actual_status = actual[2047:2032];
     care = 16'hFFFF;
+    if (meta[index][55:48] != 8'h0) begin
+      care[8] = 1'b0;
+    end
     if (any_lost || meta[index][33] || meta[index][34]) begin
       care[9] = 1'b0;
     end else if (lost) begin
@@ -269,6 +282,10 @@
     end else begin
       spare_run = 0;
     end
+    if (meta[next][55:48] != 8'h0) begin
+      sweep_records.push_back('{trial: int'(meta[next][55:48]) - 1, cycle: release_cycle + int'(stamp),
+                               mark: actual[2040]});
+    end
     have_stamp = 1'b1;
     last_stamp = stamp;
     burst = int'(meta[next][47:40]);
diff -ruN -x __pycache__ a/model/capture.py b/model/capture.py
--- a/model/capture.py
+++ b/model/capture.py
@@ -45,6 +45,7 @@
         self.after_reset = False
         self.spare = False
         self.burst = 0
+        self.sweep = 0
         self.index = None
 
     def image(self):
@@ -84,6 +85,7 @@
         self.corrections = [0] * LANES
         self.measure = False
         self.burst = 0
+        self.sweep = 0
         self.guard = False
 
     # configuration
@@ -208,6 +210,7 @@
         status |= int(self.lost_pending) << 9
         record = Record(decoded.data, info.serial, status)
         record.burst = self.burst
+        record.sweep = self.sweep
         record.may_skip = spare
         record.spare = spare
         record.index = len(self.records)
diff -ruN -x __pycache__ a/model/casefiles.py b/model/casefiles.py
--- a/model/casefiles.py
+++ b/model/casefiles.py
@@ -7,7 +7,7 @@
 KINDS = {"wait", "by", "write", "read", "read_either", "read_error", "write_size", "read_size", "ready",
          "xtrig_in", "expect_trigger", "core_reset", "core_reset_early", "hreset", "hreset_read", "resume", "drain_measure", "drain",
          "read_records", "read_dropped", "read_ring_overflow", "read_report", "clear_counters", "test_mode_eios",
-         "disarm_sweep", "end"}
+         "sweep_setup", "sweep_arm", "sweep_trial", "sweep_check", "end"}
 
 
 def slot_word(entry):
@@ -37,7 +37,7 @@
         records += [beat_hex(image[64 * b : 64 * b + 64]) for b in range(4)]
         flags = int(record.may_skip) | (int(record.lost_dont_care) << 1) | (int(record.after_reset) << 2) \
             | (int(record.spare) << 3)
-        meta.append("%016x" % ((record.burst << 40) | (flags << 32) | record.serial))
+        meta.append("%016x" % ((record.sweep << 48) | (record.burst << 40) | (flags << 32) | record.serial))
     files["records.hex"] = records
     files["meta.hex"] = meta
 
diff -ruN -x __pycache__ a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -125,6 +125,20 @@
 # its answer (4 or 5 wait states of 2.5 ns)
 DISARM_TRIALS = 20
 
+# Each disarm trial runs in a burst of traffic, so that a half-flit of a written flit is in the match
+# stage in every cycle of the trial. The lead flits reach the match stage before the disarming
+# write, and the tail lasts past the last cycle at which the trial's pass can come. The idle flits
+# between bursts leave no record: the first carry the trial's status read, the others the next
+# arming.
+SWEEP_LEAD_FLITS = 16
+SWEEP_TAIL_FLITS = 32
+SWEEP_READ_FLITS = 30
+SWEEP_ARM_FLITS = 50
+
+# Slots that the bench may start a trial after its burst's planned start before the trial fails as
+# late. The tail leaves the trial about 60 slots.
+SWEEP_LATE_SLOTS = 16
+
 
 def width():
     sc = Scenario("width", 2, 202, "retrain x16 to x8 and back, no flit dropped, trigger latency at each width")
@@ -506,16 +520,38 @@
     sc.put(flitmod.make_tlp(LOOKALIKE_DW[0], int.from_bytes(LOOKALIKE_DW[2:], "big"), bytes(8)), 20)
     sc.mixed(20, traffic)
 
+    sc.mixed(60, None)
+    disarm_sweep(sc, traffic)
+
     sc.finish()
     sc.read(FLITS_DROPPED, 0)
     sc.expected_counters()
-
-    # with the link idle, the disarm raced against xtrig_in at every offset through its crossing
-    sc.cmd("disarm_sweep", sc.ctrl_value(False), sc.ctrl_value(False), DISARM_TRIALS)
+    sc.cmd("sweep_check")
     sc.close()
     return sc
 
 
+def disarm_sweep(sc, traffic):
+    """The disarm raced against xtrig_in at every offset through its crossing, each trial in a burst
+    of traffic with no SKP. The burst's records are tagged with the trial, and the bench takes
+    their trigger marks from the export instead of the model."""
+    sc.disarm()
+    sc.mixed(SWEEP_ARM_FLITS, None)
+    sc.access("sweep_setup")
+    for offset in range(DISARM_TRIALS):
+        sc.mixed(SWEEP_READ_FLITS, None)
+        sc.access("sweep_arm", sc.ctrl_value(False))
+        sc.mixed(SWEEP_ARM_FLITS, None)
+        sc.tx.skp()
+        sc.analyzer.sweep = offset + 1
+        sc.flits(SWEEP_LEAD_FLITS, traffic)
+        sc.cmd("sweep_trial", offset, sc.ctrl_value(False), sc.now + SWEEP_LATE_SLOTS)
+        sc.flits(SWEEP_TAIL_FLITS, traffic)
+        sc.flush()
+        sc.analyzer.sweep = 0
+    sc.mixed(SWEEP_READ_FLITS, None)
+
+
 def mark():
     sc = Scenario("mark", 7, 707, "trigger mark with the key split across flits at x16 and x1, on an idle flit, xtrig_in level")
     aligned_clocks(sc)
@@ -1316,7 +1352,7 @@
 def disarm_left_armed(sc):
     """The disarming write of the sweep leaves arm set."""
     for index, item in enumerate(sc.script):
-        if item[0] == "disarm_sweep":
+        if item[0] == "sweep_trial":
             sc.script[index] = (item[0], item[1], item[2] | 1, item[3])
 
 
