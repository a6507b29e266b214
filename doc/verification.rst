============
Verification
============

Draa-CFE is verified at the top level by a self-checking testbench that drives
all sixteen lanes on their own forwarded clocks and checks everything the
design shows at its ports: every exported record, the counters and status
registers over AHB-Lite, the trigger marks and ``xtrig_out``. The stimulus and
every expected result come from a reference model written in Python from the
interface specification, not from the RTL.


Reference model
===============

The model (``model/``) builds each run as the link partner would send it and
works out, flit by flit, what the front end must make of it.

* The transmit side scrambles each lane with the serial LFSR of the interface
  specification (one bit at a time, symbol 0 first, LSB first), follows the
  per-word rules for SKP, EIEOS, TS1, TS2, SDS and EIOS, stripes flits over the
  active lanes, inserts SKP at the longest interval and builds the training,
  retrain and L0p sequences.
* Flits are packed from TLPs that run on from one flit to the next, with the
  DLP start flag set only where no TLP continues into the flit. Bytes 238 to
  241 carry a serial number, so every record is unique and a lost record shows
  as a gap rather than as a wrong match.
* The receive side decodes the FEC per codeword, charges corrections to
  lanes, tracks TLP boundaries with the resynchronization rule, runs the four
  matchers and the sequencer, applies the keep rule and the ring, and builds
  every record with its status word. A flit sent while no lane can take it
  leaves no expected record, and the next record then has status bit 9.

``python3 -m model generate`` writes each run into ``tests/cases/RUN/``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``laneNN.hex``
     - One 80-bit entry per lane clock slot: ``[79:76]`` kind (0 word, 1 valid
       low, 2 clock stopped), ``[75:74]`` btype, ``[73]`` lane reset asserted,
       ``[63:0]`` data.
   * - ``records.hex``
     - Every expected record as four 512-bit beats, timestamp bytes zero.
   * - ``meta.hex``
     - Per record: ``[31:0]`` flit serial, ``[32]`` may be lost, ``[33]``
       status bit 9 not compared, ``[34]`` first record after a core reset,
       ``[35]`` met a full ring and is kept only in a slot freed by a read
       ahead, ``[47:40]`` burst number.
   * - ``script.txt``
     - The bench's commands, each tied to a lane slot: register accesses with
       their expected values, resets, ``exp_ready`` patterns, ``xtrig_in``,
       expected triggers and the drain.
   * - ``params.txt``
     - Lane clock periods, SSC, phases and skews, and which figures the run
       prints.

Every generated file says so in its first line. ``python3 -m model check``
regenerates into a scratch folder and fails if a committed case differs.

``python3 -m model selftest`` checks the model against forms that do not
share its code. The keystream is compared with the x^22 term of
s * x^k mod G(x), and G(x) is shown to be primitive. The GF(2^8) tables are
compared with shift-and-add products. A single error in every one of the 256
bytes is corrected and charged to the right lane at every width, and agrees
with a trial decoder. Each uncorrectable pattern gives its syndromes and changes
nothing. The striping follows the example of the specification, and a hand-built
pair of flits parses to known header positions. Finally, the lane streams of eight
runs are decoded back by a separate receiver into the expected records. The
receiver takes a lane's first word at the third edge after its reset rises,
counts no SDS on a lane until an EIEOS has reloaded its LFSR since its reset,
and a segment in which a lane of the width shows no mark gives no flit, as a
realign with a lane that stalls out drops them.
``--fault`` feeds one of these checks a deliberately wrong input (a flipped FEC
check byte, a bit flipped on one lane, two lanes swapped, a changed expected
record, reserved words sent as data words), and the self-test must then fail.


Testbench
=========

``tb/cfe_tb.sv`` instantiates ``cfe_top`` as ``dut`` with the simulation model
of the trace bank macro. Its parts are:

* ``cfe_tb_lane``, one per lane, plays the lane's slots on its own clock.
  Edge times are kept in real picoseconds, so a 999.7 ps period is exact on
  average. SSC is a triangle down-spread. A paced lane runs on its own steady
  clock and leaves ``valid`` low on the edges where the link partner has not
  sent a word yet, so that every lane keeps the partner's average word rate.
  Lane resets come from the stream, at an exact edge.
* ``cfe_tb_ahb`` is an AHB-Lite master. It counts wait states, gives up after
  200 cycles and can drop ``hresetn`` 1 ps before the edge that samples a
  write's data, or during a read's address phase for exactly three cycles.
* ``cfe_tb_export`` drives ``exp_ready`` (always high, always low, low one
  cycle in eight, or low for a set number of cycles after each record's second
  beat is taken, which holds its third beat at the port), checks that a beat
  offered is held until taken and that ``exp_last`` marks beat 3, and compares
  each record with the next expected one. Bytes 0 to 249 and the status word
  must match exactly. Where flits may be lost, a record the stream does not
  show is skipped and the next record must then have status bit 9 set.
  Timestamps must rise by at least two cycles from one record to the next. The
  timestamp also gives the edge at which the record counts as written (for
  timestamp t, edge t+10 after ``core_rst_n`` rises, from the Records and
  export and the Trace banks sections of the interface specification), and a
  record written while the stream is idle must offer its first beat exactly as
  the Export stream section gives it. Flits that meet a full ring are expected
  as records that may be left out, of which the stream may show at most one
  for each held stream (see the choices below), and the final
  ``RING_OVERFLOW`` must count the others. ``exp_valid`` must be low in every
  core reset, and from the release until checking resumes.
* The top runs the script, checks each access's answer, value and wait
  states (at most eight with both domains out of reset), and checks every
  ``xtrig_out`` pulse against the expected trigger: one pulse of one cycle,
  never before the trigger flit's last word, and within 24 cycles of it where
  the run measures latency.
* For test mode the bench parks ``core_clk``, ``hclk`` and every lane clock
  low, raises ``test_mode`` with ``scan_en`` low and clocks ``scan_clk`` at
  10 ns. The lane players are held meanwhile, so the bench drives the lane
  pins itself. It does not look at ``scan_out``, which the RTL ties low and
  the netlists connect to the chains.

Each run ends in ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog of its
length in slots plus 12 us.

The sign-off command runs the bench with at most 12 runs, so the design
files list the first twelve. The nine directed runs (``core_reset_early``,
``reserved_word``, ``sds_spacing``, ``outside_sds``, ``stall_out``,
``reset_pending``, ``second_hold``, ``second_hold_l0p`` and ``trim_count``) run only in our
own bench and coverage targets, and the sign-off mutation check does not use
them.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Figure
     - Measured as
   * - ``flits_per_kcycle``
     - Per burst of back-to-back non-idle x16 flits (the ``workload`` run has
       three, of 60 to 100 flits, each started right after a SKP so that no
       ordered set splits it): (records - 1) * 1000 / (last timestamp - first
       timestamp). The lowest burst is printed.
   * - ``drain_beats_per_kcycle``
     - Beats accepted over 150 cycles from the first edge at which
       ``exp_ready`` is high again, while the ring holds a backlog of about
       20 records built with ``exp_ready`` low, times 1000 / 150.
   * - ``xtrig_latency_cycles``
     - For each trigger, the ``core_clk`` edges after the lane clock edge
       that captures the trigger flit's last word at the pins (the latest
       over its lanes), up to and including the edge that raises
       ``xtrig_out``. The worst is printed, from runs with aligned lanes at
       minimum fill.
   * - ``dropped_flits``
     - Expected records never exported. Not printed by ``lane_reset``,
       ``core_reset``, ``ring``, ``overflow``, ``core_reset_early``,
       ``sds_spacing``, ``outside_sds``, ``stall_out``, ``reset_pending``,
       ``second_hold``, ``second_hold_l0p`` and ``trim_count``, which lose
       flits on purpose.
   * - ``cycles``
     - ``core_clk`` cycles of the run.

Case counters
-------------

Several alignment cases happen inside the design, for example a marked word
waiting behind a pop in flight, and leave nothing at the ports that tells
whether a run reached them. The sign-off bench may not look inside the
design, so we count them in a separate build only. ``tb/cfe_tb_cover.sv`` is
bound into ``cfe_datapath``, watches the partition interface (fills, marks,
ordered-set events, pops, joins) and the active set, and prints a ``COVER``
line per case at the end of the run, with a ``cover:`` line and the cycle for
the rarer ones. A second part is bound into ``cfe_export_slice`` and counts
the slice's cases, because its line and branch points are all reached by any
run that exports a record and say nothing about whether the slice was ever
full or reset while holding a beat. Each run lists the least count it is
built to reach as ``cover_`` lines in its ``params.txt``, which the bench
ignores, and the cover build fails a run that falls short.

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - Case
     - Counted when
     - Finding
   * - ``mark_behind_pop``
     - An active lane has a pop in flight, an unmarked head and a marked
       entry 1.
     - M12
   * - ``sds_at_marked_pop``
     - An SDS event leaves a partition two cycles before the ``core_pop``
       edge of a marked pop.
     - M15
   * - ``empty_at_boundary``
     - The active set empties other than at a marked pop, and the last pop
       took the last word of a flit (``empty_in_flit`` otherwise).
     - M7
   * - ``reset_after_mark``
     - A lane's ``rx_laneL_in_reset`` rises after the lane showed its mark
       and before the marked pop.
     - M6
   * - ``joiner_unmarked_lagging``
     - A lane that got ``core_join`` has credit and an unmarked entry next
       while another lane shows its mark, and its SDS event came two or more
       cycles after the first of the realign (``joiner_unmarked`` at any
       lag).
     - M4
   * - ``joined_stalled_out``
     - An enabled lane that got ``core_join`` and was not reset is left out
       of the marked pop.
     - M5
   * - ``active_stalled_out``
     - An active lane leaves without a reset, a lost word, a disable or EIOS.
     - M10
   * - ``realign_spread_max``
     - The largest spread, in cycles, of the SDS events of a realign's lanes.
     - M9
   * - ``fill_one_in_flight``
     - An active lane reports a fill of one with a pop in flight.
     - M11
   * - ``full_with_pop``
     - A lane reports a deskew FIFO at or above the full level of eight
       entries with a pop in flight.
     - M14
   * - ``stale_mark_drained``
     - A marked entry is popped from a lane that stays outside the active
       set.
     - M6, M13
   * - ``trim_skips_last``
     - A trim pops word (words a flit - 2), so the word it skips is the last
       of its flit: word 0 at x16, 2 at x8, 6 at x4.
       ``trim_skips_last_narrow`` counts those below x16.
     -
   * - ``slice_full_held``
     - The export slice holds both entries while ``exp_ready`` is low.
     -
   * - ``slice_push_pop``
     - The export slice takes a beat and gives one in the same cycle with one
       entry held.
     -
   * - ``slice_full_refill``
     - The drain offers a beat to the full export slice after offering none
       in the cycle before, so its output register is loaded while the slice
       refuses beats.
     -
   * - ``slice_reset_one``
     - The core reset reaches the export slice while it holds one entry, so
       its read and write pointers differ.
     -
   * - ``slice_reset_full``
     - The core reset reaches the export slice while it holds both entries.
     -


Runs
====

The runs are named by their ``+test`` plusarg. The review column names the
findings of the design review (R1 to R19) and of the protocol models (M1 to
M15) that the run covers. An M finding is named only where the run checks
it at the ports or the case counters show that the run reaches it.

.. list-table::
   :header-rows: 1
   :widths: 12 52 16 20

   * - Run
     - What it does and checks
     - Figures
     - Review
   * - ``workload``
     - x16 at +300 ppm, aligned lanes. Three bursts of back-to-back non-idle
       flits with idle flits between them, a backlog with ``exp_ready`` low
       and three triggers (key in the first half-flit, in the second, split
       across flits). Its activity is the one for power.
     - all four
     - R2
   * - ``width``
     - x16, a retrain to x8 (training on all lanes, SDS on lanes 0 to 7,
       EIOS on 8 to 15), a retrain back to x16. No flit lost, a trigger at
       each width, ``LINK_STATUS`` at each width. Last, with the functional
       clocks stopped and ``test_mode`` high, one EIOS on every lane at
       ``scan_clk``. ``LINK_STATUS`` must show all sixteen lanes active
       before it and none after, so the lane roots of every partition are
       seen to run on ``scan_clk``.
     - latency, dropped
     - R4, R13, R14
   * - ``l0p``
     - L0p entry to x8 (SDS on 0 to 7, EIOS on 8 to 15) and exit (lanes 8 to
       15 wake with EIEOS, TS1, TS2 while 0 to 7 carry flits, then SDS on
       all). No flit lost, a trigger in each state, L0p in ``LINK_STATUS``.
       Right after the link-up, and before any SKP, words of the reserved
       block type that look like an x1 SDS are sent on every odd lane in
       mid-flit and on lanes 1, 7 and 13 between flits, and must change
       nothing.
     - latency, dropped
     - R4, R13, R14
   * - ``clocks``
     - The link partner at +300 ppm with full 5,000 ppm down-spread. Lanes 8
       to 15 forward its clock, lanes 0 to 7 run at a steady +300 ppm with
       ``valid`` low where no word is due. Skews of 0 to 5 words (lane 1 five
       words behind lane 0), random phases, SKP at the longest interval,
       ``exp_ready`` low one cycle in eight. Then an L0p entry to x8 and exit
       to x16 at that skew with flits on the lanes that stay, no flit lost,
       and ``LINK_STATUS`` in each state. Last, 300 flits of sparse traffic
       with ``exp_ready`` low for ten cycles from each record's third beat,
       so the export slice often fills with a record's last beat while the
       drain holds nothing behind it, and a record written during the stall
       must then reach the drain's output while the slice is still full.
     - dropped
     - R5, R15, M9, M11, M14
   * - ``fec``
     - A correction in every codeword of every flit on lane 3 (every ninth
       flit one of them on lane 12), idle flits recorded while compression
       is off, the two uncorrectable syndrome patterns and a position outside
       the codeword, each beside a correctable codeword. An idle flit with an
       uncorrectable codeword is kept with compression on. A key whose second
       DW lies in an uncorrectable flit never matches, and after the last
       uncorrectable flit, in mid-TLP with a look-alike header behind it,
       only the header after the next start flag may trigger. Then every
       byte of the flit is corrected once with log S1 - log S0 in range and
       once with it wrapped modulo 255 (all but bytes 0 to 2, where it cannot
       wrap), and each corrected flit is followed by two slots with no word,
       so no flit comes right behind it. Then retrains to x2 and x4, each
       with 12 flits that carry a correction in every codeword on lane 1
       (x2) or lane 3 (x4), and a retrain back to x16. ``CORR_COUNT``,
       ``UNCORRECTABLE`` and ``clear_counters``.
     - latency, dropped
     - R3, R8, R16, M11
   * - ``tlp``
     - Dense small TLPs and a 1,024-DW one. Levels met in position order (a
       level 1 key before the level 0 key in one half-flit does not count),
       two levels met in one half-flit, four levels with keys split across
       half-flits and flits, a partial mask, and settings written while armed.
       Four levels on four matchers: level 0 on a key at DW 28 behind a TLP
       from DW 17 (the one before it ends at DW 16), level 1 on a key
       completed at DW 24, and levels 2 and 3 on keys right behind TLPs that
       run from DW 34 into a flit without the start flag (27 and 43 DWs, so
       the next start is DW 2 and DW 18 of that flit). Then matcher 0
       compares only a header's first DW, with a value that every payload
       DW carries, so no payload DW may be taken for a start: neither in
       TLPs that enter DW 16 to 23 and end at DW 29 or 31, nor in 120 flits
       of random traffic. The real header at the end triggers.
       ``TRIG_STATUS`` on the way. Last, the disarm sweep races a
       disarming write against ``xtrig_in`` in twenty trials, each in a
       burst of traffic, and checks ``TRIG_STATUS``, the ``xtrig_out``
       pulses and the trigger marks of every trial (see Disarm sweep).
     - latency, dropped
     - R1, R3
   * - ``mark``
     - A key split across flits at x16 and, after a retrain to x1, at x1: the
       mark goes to the flit holding the completing DW. Level 0 waits on
       ``xtrig_in``. A key whose second DW is zero opens an otherwise empty
       flit, which carries the mark and must be kept although it is idle.
       All four matchers armed with masks that leave the type byte open
       (one mask zero) while only idle flits flow: no NOP at any DW position
       may match, and the first real header then triggers.
     - latency, dropped
     - R2, R19
   * - ``lane_reset``
     - Lanes 1, 3, 5, 6, 9, 10, 12 and 15 (a lane of every partition, both
       local lanes among them) held in reset for 100 cycles at x16, released
       two edges before the EIEOS of a retrain, which must be their first
       word taken. Flits are lost until the realign, ``FLITS_DROPPED``
       matches the records lost, the lanes are out of ``LINK_STATUS``
       meanwhile, and only the header after the next start flag may trigger.
       Meanwhile lane 11 is reset for one lane clock, and lane 13's clock
       stops for four edges in mid-flit and restarts with its reset held for
       twelve edges. Both must be out of ``LINK_STATUS`` 30 to 40 cycles
       later and rejoin at the retrain. Then lanes 0 and 10 are reset for
       eight edges after an SDS and before their marked words, so their
       resets begin while the realign is pending, and train again at once.
       The retrain's SDS reaches the link follower 59 cycles after the
       resets are first reported, inside the quarantine of 63 cycles but
       after a quarantine eight cycles short would have ended. Both lanes
       stay out of ``LINK_STATUS``, their stale marks are drained, and they
       join at the bare SDS after. Each then holds one old unmarked word
       ahead of its marked word, so its join jumps one entry. Lane 2 is
       then reset for one lane clock twelve words after an SDS, while its
       elastic buffer still holds that SDS and the marked word, and must
       join at the next SDS. Four retrains follow in which lane 5 is sent a set
       of an unknown identifier in place of its SDS. It stays in step but
       never shows its mark, so it stalls out while the others hold at their
       marks with full deskew FIFOs, as an active lane in the first retrain
       and as a joining lane in the other three. Lane 0's marked word waits at
       FIFO entry 6, 0, 2 and 4 in turn, and ``LINK_STATUS`` must show every
       lane but 5 each time. Four lanes are then reset in traffic for 12
       edges before a realign that brings them no EIEOS: lane 1 at x8 before
       an L0p entry to x4, lane 2 at x4 before an L0p exit to x8, lane 6 at
       x16 before an L0p entry to x8, and lane 9 inside a retrain's TS1, two
       edges after its EIEOS. Each lane must stay out of the new set
       (``read_link`` fails naming it), every flit of the width is dropped
       and counted, and the lane joins at the retrain after. Then lane 0
       is reset in traffic and released one edge before a retrain's EIEOS,
       so the EIEOS starts at the second edge after the release. The lane
       takes only the EIEOS's second word, which reloads nothing, and it must
       stay out of that realign in the same way until the retrain after.
       Last, the link retrains to x1 and lane 0, its only lane, is reset
       at a flit boundary for 100 cycles. ``LINK_STATUS`` shows no active lane,
       ``FLITS_DROPPED`` must not change, and the first record after lane 0
       rejoins must have status bit 9. Then lane 0's clock stops between
       flits for 60 slots, and its reset falls five slots into the stop and
       is held for 30 running edges after it. ``LINK_STATUS`` read while the
       clock is still stopped must show no active lane. Lane 0 then trains
       with the rate identifier 0xFE (speed change set), which
       ``LINK_STATUS`` must show after the SDS. At the end ``FLITS_DROPPED``
       must equal the flits dropped for sure plus those missing from the
       export. The flits lost at x1 while no lane is active are in neither.
     - latency
     - R4, R13, R16, M1, M2, M3, M4, M7, M13
   * - ``core_reset``
     - First a link-up at rate 3 with two TS1 and two TS2, six flits, EIOS
       on every lane and every lane clock stopped six edges later, then a
       24-cycle ``core_rst_n`` with the clocks stopped for 300 cycles more.
       No beat may be offered, and ``RECORDS``, ``FLITS_DROPPED`` and
       ``LINK_STATUS`` must read 0. The x16 link-up after must be as clean as
       after power-up, status bit 9 included. Then ``core_rst_n`` in traffic
       with a write pending, and with ``exp_ready``
       low for the last 20 flits before it, so the reset finds a backlog and
       both entries of the export slice held. The pending write is
       answered and never carried out after the reset, the write in the first
       ``hclk`` cycle after release is answered ERROR and changes nothing,
       accesses from the sixth edge on complete. Capture resumes at the next
       retrain. Last, the link-up at rate 3 again, a narrowing to x8 whose
       lanes 8 to 15 stop after EIOS, flits at x8 and a core reset, with the
       same reads as 0, and an x16 retrain that wakes lanes 8 to 15 and must
       drop nothing.
     - latency
     - R6, R7, M1
   * - ``hclk_reset``
     - The register map (reset values, unmapped and unaligned addresses,
       wrong ``hsize``, a write to a read-only register answered OKAY and
       ignored, unlisted bits, read-back), then ``hresetn`` falling 1 ps
       before the edge that samples a write's data. That write is carried
       out whole or not at all, nothing runs twice, and a write in the first
       cycle after release completes. Then, four times, ``hresetn`` falls
       during a read's address phase and stays low for exactly three cycles,
       and a read of another register follows in the first cycle after
       release. It must return its own register with at least four wait
       states. Between them they cover both phases of ``hclk`` against
       ``core_clk``, each also with ``hclk`` moved by a quarter ``core_clk``
       period, and an early and a late fall. Traffic is not disturbed.
     - latency, dropped
     - R6, R7, R18
   * - ``ring``
     - Lane 0 five words behind the others. 80 non-idle flits with
       ``exp_ready`` low: 64 records kept, or 65 if the drain has read ahead
       into the first, the rest in ``RING_OVERFLOW``, status bit 9 on the
       next record written, and ``FLITS_DROPPED`` still 0. Then lane 0 is
       disabled and enabled again in traffic and joins at a bare SDS. Its
       join comes while the old words in front of its SDS still arrive, so
       it must drop them and every unmarked word before its mark, and
       ``LINK_STATUS`` must then show all sixteen lanes. At the end
       ``FLITS_DROPPED`` must equal the flits missing from the export.
     - none
     - M4
   * - ``overflow``
     - Lane 1 five words behind lane 0, lane 14 four, the others two. Lane
       15 falls 48
       words behind (valid low on every other edge), more than an elastic
       buffer and a deskew FIFO hold, every other lane overflows
       (``LANE_OVERFLOW`` = 0x7FFF), lane 15 then relocks, losing 48 words,
       and all lanes must be in step after the next retrain. The lanes come
       out of the overflow with a backlog, which every ordered set of the
       training shortens by a word. At ``EB_DEPTH`` 24 some is left, and
       lane 1's SDS event meets the marked pop of that retrain. Lane 5 is
       then reset outside any
       realign and must join at the next SDS, about 40 cycles after its
       reset ends. Next, lane 0 is sent a set of an unknown identifier in place of
       its SDS at a bare SDS and at the retrain after, so it stalls out of the
       first as an active lane and joins the second and stalls out again.
       Lane 2 is reset between its mark and the marked pop of the second.
       Every flit after the first of these SDS is dropped. ``LANE_OVERFLOW`` must stay 0, and both lanes join in step at the
       retrain after. Lanes 1 to 15 are then disabled in traffic, lane 0
       realigns alone at a retrain, and the others are enabled again and
       join at a bare SDS. Lane 0's marked word is at the head by then, while
       lanes 1 and 14, four and three cycles behind, still hold unmarked
       words to discard. Next, lane 1 is reset while the realign of a bare
       SDS is pending, so the SDS after a short training 48 words later finds
       it in quarantine. Lane 14 is the last lane of that realign, and lane
       1's SDS event, one word later, meets its marked pop. Lane 1 joins at
       the retrain after. Lane 0 then falls 48 words behind twice, with
       ``clear_counters`` before each time, and both times every other lane
       must show in ``LANE_OVERFLOW`` (0xFFFE). Finally lane 15's clock stops
       for 80 cycles in mid-flit with its reset asserted before the restart.
       Lane 15 stalls out, ``LANE_OVERFLOW`` must read 0, and an L0p entry to
       x8 and exit to x16 follow while lanes 0 to 7 still hold the backlog of
       the stop. ``FLITS_DROPPED`` is read after the first overflow only for
       a count above zero, because the words that an elastic buffer drops
       are not counted, and exactly at the end, after the last
       ``clear_counters``.
     - none
     - R15, R16, R17, M2, M4, M5, M6, M9, M10, M12, M15
   * - ``core_reset_early``
     - ``core_rst_n`` falls 3.5, 4.5, 5.5 and 6.5 ns before the ``hclk``
       edge that takes a write's address phase. The leads span more than an
       ``hclk`` period, so for at least one of them the slave first sees the
       reset in the write's launch cycle. Each write must be answered ERROR
       and never carried out, and the write in the first ``hclk`` cycle after
       each release must be answered ERROR and change nothing. The first
       reset falls while a backlog built with ``exp_ready`` low drains, so the
       export slice holds one entry. Capture resumes at the retrain after the
       last reset.
     - latency
     - R6, R7
   * - ``reserved_word``
     - Words of the reserved block type (2'b00) on valid edges: right after
       the EIEOS that loads the LFSR, look-alikes of TS1 (another width and
       rate), SKP and SDS in and after the training, on one lane in
       mid-flit and on all lanes between half-flits at x16, in the trigger
       flit, before the marked word of an L0p entry and after EIOS on the
       lanes that leave, and random words on random lanes. Each must be
       ignored and leave the scrambler as it is, so records, triggers and
       ``LINK_STATUS`` are what they would be without the words.
     - latency, dropped
     -
   * - ``sds_spacing``
     - An L0p entry from x16 to x8 and, exactly 48 words later on every lane,
       a second entry to x4, at skews of 0 to 3 words. No flit may be lost.
       The same after a retrain, but lane 5 is sent a set of an unknown
       identifier in place of its SDS at a bare SDS before the pair and at
       the first SDS of the pair. It joins the first realign of the pair,
       never shows a mark and stalls out, so that realign lasts as long as
       the interface allows. The x16 and x8 flits are dropped and
       ``FLITS_DROPPED`` must count exactly them, ``LANE_OVERFLOW`` must stay
       0, and every x4 flit after the second SDS must arrive.
     - none
     - M5, M8
   * - ``outside_sds``
     - Lane 6 is reset for eight edges after an SDS and before its marked
       word, so its reset begins while that realign is pending and the next
       SDS, 48 words later, finds it in quarantine. Its SDS comes one word
       after the others' and reaches the link follower in the cycle of their
       marked pop. That SDS belongs to the realign just completed, so lane 9,
       reset for six flits after it, is reset outside any realign and must
       join at the next SDS about 40 cycles after its reset ends, together
       with lane 6. ``LINK_STATUS`` must then read 0xFFFF, and every flit
       after that SDS must arrive. Every flit that may be lost carries a TLP,
       so it is either recorded or missing from the export, and
       ``FLITS_DROPPED`` must equal the missing ones.
     - none
     - M15
   * - ``stall_out``
     - Lane 5's clock stops between the two words of an x16 flit for 250
       slots, with its reset asserted before the restart. 150 slots into the
       stop ``LINK_STATUS`` must show every lane but 5 and ``LANE_OVERFLOW``
       must read 0. Then, at x4, lane 2 leaves reset at the edge that drives
       its SDS, seven flits later an L0p entry to x2 (SDS on lanes 0 and 1,
       EIOS on 2 and 3) follows, and all 12 flits at x2 must arrive with
       ``LANE_OVERFLOW`` still 0 and the seven x4 flits counted in
       ``FLITS_DROPPED``. It runs at both elastic buffer depths.
     - none
     - R9, M5, M10
   * - ``reset_pending``
     - A link-up at x1 with two TS1 and two TS2 at rate 4. Lane 0 leaves
       ``valid`` low for eight edges after its SDS and is then reset for
       eight edges from the first word of the flits, so its SDS reaches the
       top and its marked word never does. The realign loses its only lane
       and stays pending. About 500 ns later lane 0 trains again, and it must join at
       that SDS, which reaches the link follower ten cycles after its EIEOS
       event. ``LINK_STATUS`` must read 0x0000_1040 and every flit after the
       SDS must arrive, the first without the loss flag, since no lane was
       active before. Then the same at a retrain to x2 with lanes 0 and 1
       both reset, where ``LINK_STATUS`` must read 0x0000_3041 and the first
       record after the join has the loss flag, because lane 0 left the
       active set through its reset.
     - none
     - M7
   * - ``second_hold``
     - x16 at rate 1 with skews of up to four words. Lane 12's clock stops
       in mid-flit, and 70 ns later ``LINK_STATUS`` must show lanes 0xEFFF
       active and ``LANE_OVERFLOW`` must read 0. Lane 15's clock stops in
       mid-flit 143 ns after lane 12's, with no SKP in between, so the other
       lanes still hold the backlog of the first stall. 70 ns later
       ``LINK_STATUS`` must show 0x6FFF and ``LANE_OVERFLOW`` still 0. Both
       resets are asserted before the clocks restart, and both lanes join at
       the retrain after.
     - none
     - R9, M10
   * - ``second_hold_l0p``
     - x16 at rate 1 with the skews of ``second_hold``. Lane 4 is sent a set
       of an unknown identifier in place of its SDS at a retrain, stalls out
       as an active lane, and the x16 flits after it are dropped. At the L0p
       entry to x8 after it, lane 4 again gets such a set, joins, and stalls
       out on the backlog of the first stall. 48 words later an L0p entry to
       x4 follows, and lanes 0 to 3 must stay active with their
       ``LANE_OVERFLOW`` bits clear and every x4 flit recorded.
       ``FLITS_DROPPED`` must count exactly the dropped x16 and x8 flits.
     - none
     - R9, M5
   * - ``trim_count``
     - x16 at rate 8 with two TS1 and two TS2, skews of up to three words,
       an SKP every 60 words (one flit in thirty) and lanes 8 to 15 at
       +1,000 ppm with ``valid`` low where no word is due. Lane 1's clock
       stops in mid-flit right after an SKP and stays stopped for 200 slots.
       70 ns later ``LINK_STATUS`` must show lanes 0xFFFD active and
       ``LANE_OVERFLOW`` must read 0. The backlog is trimmed at word 0 of a
       flit, which drops that flit's last word. After the traffic lane 1 is
       reset for eight edges of its restarted clock, every lane trains
       again, and every flit after the SDS must arrive. The same with lane
       14, and at x8 with lane 6, whose clock stops at the start of the
       second flit after an SKP, so the trim comes at word 2. At the end
       ``FLITS_DROPPED`` must equal the flits missing from the export, and
       the case counters must show three trims that skip a last word, one of
       them at x8.
     - none
     - M10

``outside_sds`` failed on the RTL before the last change to the link
follower. It counted lane 6's SDS as outside the set being realigned
(``sds_outside``), so the event opened a new realign in the cycle in which
the marked pop closed the old one, and it stayed pending until the next SDS.
Lane 9 was reset meanwhile and quarantined, the realign at the next SDS left
it out, and every x16 flit after it was dropped:

.. code-block:: text

   [380370] ERROR 00c reads 0fdff7e4, expected 0ffff7e4 under mask ffffffff
   [665500] ERROR no xtrig_out pulse for the trigger on flit 111
   [3460500] ERROR 51 of 72 expected records never came
   FLITS_DROPPED 109, flits missing from the export 0

The case counters confirm that the run reaches the case (``SDS event of lanes
0040 in the cycle of the marked pop of lanes ffbf``). A lane in quarantine or
leaving can join no new set, so ``sds_outside`` now counts only the other
lanes, and the interface specification says so. All sixteen runs pass with
that change.

``make -f tb/bench.mk bench-bad`` writes four runs with a planted fault and
passes only when the bench fails each with the error that names it:
``reserved_word`` with every reserved word sent as a data word (record 0
differs on every lane), ``core_reset_early`` expecting each launched write
to have been carried out (``070 reads 00000000, expected dead0070``),
``width`` with the test-mode EIOS left off lanes 14 and 15 (``LINK_STATUS
shows lanes c000 active``), and ``tlp`` with every disarming write of the
sweep keeping ``arm`` set (``disarm sweep: xtrig_in raised 15 cycles after
the write, which was answered after 15, still triggered``).

The design is built at ``EB_DEPTH`` 16, and R9 asks for a build at a depth
that is not a power of two. The depth is a package constant, so ``make
depth8`` and ``make depth24`` copy ``rtl/`` to ``build/depth8/rtl`` or
``build/depth24/rtl``, set ``EB_DEPTH`` there to 8, the least depth that the
specification allows, or to 24, the most, and build and run the bench on the
copy. Each runs every run of the bench in a few seconds and is a CI step.

Every run passes at depths 16, 8 and 24, and ``BENCH_MISSES``,
``DEPTH8_MISSES`` and ``DEPTH24_MISSES`` in ``tb/bench.mk`` are empty. A run listed there with the text of its first
error must fail on exactly that error, and a listed run that passes or fails
in another way fails the target, so a miss cannot move unseen. Release 1.3
failed six runs at depth 8. In ``lane_reset``, ``overflow`` and
``sds_spacing`` a lane that never shows its mark stalls out of a realign
while the other lanes hold at their marks, and in ``second_hold`` and
``second_hold_l0p`` two lane clocks stop 143 ns apart at x16, or a lane
misses its mark at an x16 retrain and again at the L0p entry after it. The
backlog of the first hold stayed in the elastic buffers, and the second
overflowed buffers of 8 entries (``LANE_OVERFLOW`` read 0x4EBD in
``second_hold`` and 0xA5 in ``second_hold_l0p``, where every x4 flit was
lost). ``reset_pending`` failed at both depths, because the quarantine
restarted until the lane's first EIEOS and still covered the SDS ten cycles
later:

.. code-block:: text

   lane_reset       [3810370] ERROR 020 reads 00000020, expected 00000000 under mask ffffffff
   overflow         [1015370] ERROR 020 reads 00000001, expected 00000000 under mask ffffffff
   sds_spacing      [955370] ERROR 00c reads 0000e7ea, expected 0000f7ea under mask ffffffff
   reset_pending    [650370] ERROR 00c reads 00000040, expected 00001040 under mask ffffffff
   second_hold      [370370] ERROR 00c reads 02142014, expected 06fff014 under mask ffffffff
   second_hold_l0p  [390370] ERROR 00c reads 0000a01a, expected 0000f01a under mask ffffffff

Release 1.4 passes all six at both depths. Four runs changed with it,
because the rules they check changed. ``lane_reset`` reset lane 0 before an
SDS and expected it to sit out the SDS after its EIEOS, which the mended
quarantine no longer asks, so lane 0 is now reset after the SDS, while the
realign is pending, and trained again within the 63 cycles. The slow lanes
of ``overflow`` fell 30 and 36 words behind, which the 16-entry deskew FIFOs
and the elastic buffers now absorb, so they fall 48 behind to overflow as
before. ``lane_reset`` and ``second_hold_l0p`` read ``FLITS_DROPPED`` for a
count above zero instead of the exact count, because a flit whose last word
a trim dropped is not counted. ``outside_sds`` held lane 6 in reset from
before an SDS, which no longer quarantines it, so lane 6 joined the next
realign and no SDS reached the link follower in the cycle of a marked pop
(``sds_at_marked_pop`` read 0). Lane 6 is now reset while that realign is
pending.

A trim pops one word and skips the next. In release 1.4 a flit whose last
word a trim skipped was neither completed nor abandoned, so it was never
counted in ``FLITS_DROPPED``. The deskew control now abandons it, and we
added ``trim_count`` and made the checks of ``FLITS_DROPPED`` exact in
``lane_reset``, ``ring``, ``sds_spacing``, ``outside_sds``,
``second_hold_l0p`` and at the end of ``overflow``. The figures below are
from commit bbbcb9a, with the bench built once on ``rtl/`` and once on a
scratch copy of ``rtl/`` from commit 0bbd0ee (release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Run
     - Release 1.4
     - Current RTL
     - Trims that skip a last word
   * - ``lane_reset``
     - 426
     - 442
     - 16, all at x16
   * - ``ring``
     - 31
     - 32
     - 1
   * - ``sds_spacing``
     - 44
     - 46
     - 2, one at x8
   * - ``second_hold_l0p``
     - 40
     - 42
     - 2, one at x8
   * - ``trim_count``
     - 259
     - 262
     - 3, one at x8

Each count now matches the flits dropped, and each run fails on release 1.4
with its first error at that read:

.. code-block:: text

   lane_reset       [3775370] ERROR FLITS_DROPPED reads 426, expected 166 dropped and 276 flits missing from the export
   ring             [1005370] ERROR FLITS_DROPPED reads 31, expected 0 dropped and 32 flits missing from the export
   sds_spacing      [1205370] ERROR FLITS_DROPPED reads 44, expected 46 dropped and 0 flits missing from the export
   second_hold_l0p  [595370] ERROR FLITS_DROPPED reads 40, expected 42 dropped and 0 flits missing from the export
   trim_count       [1330370] ERROR FLITS_DROPPED reads 259, expected 0 dropped and 262 flits missing from the export

``outside_sds`` (28) and the final read of ``overflow`` (52) are the same on
both, because no trim there skips a last word after the last clear. The
three that ``overflow`` reaches fall in the part that ``clear_counters``
ends. ``outside_sds`` read 28 where 19 flits were missing before its
idle flits were given a TLP, since an idle flit that is dropped is counted
but leaves no record to miss. The read after the overflow in ``overflow``
stays a check above zero (44 with 68 flits missing), because the flits that
lose words in an elastic buffer are not counted and the model cannot tell
which they are. On commit bbbcb9a all 21 runs pass at ``EB_DEPTH`` 8, 16
and 24.

With the elastic buffers at 16 entries, ``overflow`` still passed the bench
but fell short of two case floors in the cover build
(``sds_at_marked_pop`` and ``joiner_unmarked_lagging`` read 0). Every ordered
set of the training after an overflow takes one word off the backlog in the
elastic buffers, and only at 24 entries was some left at the SDS. Since
commit c6ab03d lane 0 realigns alone before the other lanes join at a bare
SDS, and lane 1 sits out a realign in quarantine while its SDS meets the
marked pop. Neither depends on the depth. The counts of the cover build,
with the copies of ``rtl/`` from ``make depth8`` and ``make depth24``, are:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ``EB_DEPTH``
     - ``sds_at_marked_pop`` before
     - ``sds_at_marked_pop`` after
     - ``joiner_unmarked_lagging`` before
     - ``joiner_unmarked_lagging`` after
   * - 8
     - 0
     - 1
     - 0
     - 4
   * - 16
     - 0
     - 1
     - 0
     - 4
   * - 24
     - 3
     - 4
     - 2
     - 8

The final read of ``FLITS_DROPPED`` in ``overflow`` is still 52.

R10 to R12 are covered by flow runs.

Disarm sweep
------------

The ``tlp`` run ends with a sweep of disarming writes against a final pass
of the sequencer, which looks at both the ``xtrig_out`` pulses and the
trigger marks of the records.

Level 0 waits for ``xtrig_in`` and the other levels are disabled, so the
sequencer passes its final level in the cycle after it samples ``xtrig_in``
high. Each of the twenty trials arms the sequencer, checks that
``TRIG_STATUS`` reads 0x8, and then disarms it while ``xtrig_in`` rises a
number of core cycles after the disarming write's address phase, one more in
each trial, from the address phase to past the answer. ``xtrig_in`` changes at
a falling edge of ``core_clk``, so the rising edge that first samples it is
never in doubt. The trial whose pass falls in the cycle that begins at the
write's edge is offset 7. The old sweep raised ``xtrig_in`` at the rising edge
that also samples it, so trials 0 and 1 came out alike and that trial was
offset 8.

A trial can show the mark only if a half-flit of a written flit is in the
match stage in its pass cycle. The model therefore lays a burst of ordinary
TLP traffic at x16 for each trial, with compression on: a SKP, then 16 flits
before the trial's start slot and 32 after it, with no SKP or other gap among
them. None of this traffic can pass level 0, which selects only ``xtrig_in``.
Between the bursts, 30 idle flits carry the status read and 50 the next
arming, and because compression leaves them out, the ring drains. The bench
waits on lane progress for each burst before its disarming write, and a trial
that starts more than 16 slots after its burst's start slot fails. With the
sweep, ``tlp`` has 8,620 slots and 1,546 records, and the bench's memories
hold 16,384 slots and 2,048 records.

The model tags each burst's records with the trial plus one in bits 55:48 of
their meta word. The export checker leaves status bit 8 of a tagged record out
of its comparison and hands the record's timestamp t and bit 8 to the sweep,
which puts the record at cycle r + t, r being the first edge after
``core_rst_n`` rises. Let p be the edge at which the trial's pulse rises. The
Records and export section of the interface specification puts that edge at
the (t + 8)-th edge after the rise when the final level passed on the flit's
first half-flit, and at the (t + 9)-th on its second, so the marked record
lies at p - 7 or p - 8. The pass cycle is set by ``xtrig_in`` alone, not by
the disarm. Every triggered trial must therefore show the same distance from
the rise of ``xtrig_in`` to p, and a quiet trial takes as its p the edge at
that distance from its own rise, where its pulse would have come.

.. list-table:: What the sweep requires of each trial
   :header-rows: 1
   :widths: 22 78

   * - ``TRIG_STATUS[3:0]``
     - Pulses and marks
   * - any
     - A record of the trial's burst is written at p - 7 or p - 8. A trial
       without one fails, because it cannot show the mark.
   * - 0x7 (triggered, level 3)
     - Exactly one pulse, at p, and exactly one marked record in the burst,
       at p - 7 or p - 8.
   * - 0x0 (not armed, level 0)
     - No pulse and no marked record in the burst.
   * - anything else
     - The trial fails.

The rules of the old sweep stay. The outcome must change once, from triggered
to not, both sides must be reached, and nothing may pass once the write is
answered. The pulses are checked as each trial ends, and the records after
the drain.

Two faults showed that the sweep sees the pulse and the mark apart, when
release 1.2 made the change as an ECO (run 019): the sequencer of release
1.1, and ``ctrl_arm`` taken out of the ``mark`` update alone. Each made
``tlp`` fail at offset 7, the first with a pulse and the second with a marked
record and no pulse, while ``TRIG_STATUS`` read 0. Both were patches of the
ECO and are not applied any more; sign-off's mutation check and the
``disarm_left_armed`` case of ``bench-bad`` cover the sweep now.


Choices where the specification is open
=======================================

* SKP comes at most every 750 words per lane, the 375-block bound of the
  128b/130b rule, at flit boundaries.
* The SSC triangle has a 2 us period, about sixteen times faster than a
  real 31.5 kHz down-spread, so that a full sweep fits in a short run.
* Training is EIEOS, eight TS1 and eight TS2 (rate identifier 0x7E), then
  SDS. A retrain to a narrower width sends TS1 and TS2 with the new width on
  every lane, then the narrowing sequence, so the trained width equals the
  width in use and ``LINK_STATUS`` shows no L0p.
* After a core reset nothing is captured until the next SDS, and the first
  record then is not compared on status bit 9.
* A trigger is armed, settings are changed and ``xtrig_in`` moves only where
  no header that could match is within reach of the change. The model checks
  this, and the bench checks that every access ended by the slot the model
  planned (30 ``core_clk`` cycles per access).
* The quarantine of a lane reset during a realign counts from the first
  cycle that reports the reset (Alignment mark and link changes, in the
  interface specification). In ``lane_reset`` lane 0's reset begins while a
  realign is pending, and the retrain's SDS comes within the 63 cycles. In
  ``overflow`` lane 2, reset during a realign, leaves reset about 80 cycles
  before the next SDS reaches the link follower, beyond the quarantine. Lane
  5, reset outside any realign, is not quarantined and joins at the next
  SDS. In ``reset_pending`` the SDS comes about 500 cycles after the reset
  and ten after the lane's first EIEOS.
* An SDS that a lane in quarantine reports in the cycle of the marked pop
  is taken as part of the realign just completed (``outside_sds``), as the
  Alignment mark and link changes section of the interface specification
  gives it.
* An access answered OKAY takes at least four wait states, because its
  request must cross to ``core_clk`` and its answer back. The bench holds
  only the read after a three-cycle ``hresetn`` to that lower bound. The
  upper bound of eight leaves room for an access that must first let the
  answer of one sent before the reset arrive.
* The PHY fault of the ``overflow`` run in which a lane falls 48 words
  behind and relocks lies outside the tap PHY interface. The checks after it
  use only the rule that a lane which left the active set rejoins at the
  next realign. The clock stops in ``overflow`` and ``lane_reset`` keep to
  the interface, because the lane's reset is asserted before its clock
  restarts.
* A lane whose LFSR has not been reloaded by an EIEOS since its reset stays
  out of every new set and joins at the first realign after such an EIEOS.
  The model refuses to build a run that expects a flit whole on such a lane.
  Lanes that leave reset before a retrain are therefore released two edges
  before its EIEOS, so a late first word misses the reload. A first word
  taken one edge early shows only when the EIEOS starts at the second edge
  after the release, as it does for lane 0 near the end of ``lane_reset``.
  There a lane that keeps the rule misses the reload, and one that takes
  the word at the second edge joins at once and exports flits that must be
  dropped.
* A lane that never shows its mark is made by sending it a set of an
  unknown identifier in place of its SDS (lane 5 of ``lane_reset``'s four
  stalled retrains, lane 0 of ``overflow`` and lane 5 of ``sds_spacing``).
  The set advances its LFSR and gives no event, so the lane stays in step,
  is counted in the new set and stalls out. A lane reset between its EIEOS
  and its SDS would instead be left out of the set, because it is still in
  reset for the link follower.
* The one-edge reset of lane 11 in ``lane_reset`` is shorter than the eight
  edges of the port table. The Resets section gives the outcome, and the run
  checks only that the lane leaves the active set and rejoins at the next
  realign.
* Lane 1 of ``overflow`` joins at a bare SDS at x16, with no training sets
  before it, as lane 0 does in ``lane_reset``. Its scrambler stays in step
  because it was only disabled, not reset.
* A first beat offered four cycles after the record is written (Export
  stream section) is read as ``exp_valid`` rising at the fourth edge after
  the edge at which the record counts as written, so the beat can be taken
  at the fifth. The same reading gives three cycles on the RTL before the
  export slice, when the section said three. The stream counts as idle when
  the last beat of the record before was taken at an earlier edge than the
  write. A record written at the very edge that takes that beat, or while
  beats are still waiting, is not held to a delay, because the section gives
  none for it.
* The Export stream section bounds the drain's read ahead from above only,
  and never requires it. With the stream held from idle, five beats cover the
  first record and one beat of the second, so the drain may free the first
  record's slot at any time while the stream is held, or not at all. In
  ``ring`` every flit that meets the full ring may thus be the one kept in
  that slot, with every other one counted as overflow. The bench accepts
  none or one of them, carries a left-out one into status bit 9 of the next
  record as for a lost flit, reads ``RING_OVERFLOW`` during the hold as
  either count, and at the end expects the flits that met the full ring less
  the record it was shown. Whether the five beats include the one being read
  makes no difference here, since neither count reaches the second record's
  last beat. The present RTL frees the slot at once and keeps 65 records. A
  drain that reads far enough ahead to free a second slot fails the run, but
  one that reads a little more than five beats ahead, short of the second
  record's last beat, cannot be told apart at the ports.
* The interface specification gives the edge at which a write takes effect,
  but the bench cannot tell which ``core_clk`` edge that is. The disarm
  sweep in ``tlp`` therefore expects no given trial to be the last one that
  triggers. It requires that the outcome changes once, from triggered to
  not, and that nothing passes once the write is answered.
* In the trial where the outcome changes, release 1.1's RTL gives one
  ``xtrig_out`` pulse while ``TRIG_STATUS`` reads level 0, not triggered and
  not armed, and a record in that cycle gets the trigger mark. The sequencer
  sees the cleared ``arm`` bit one edge after the write, and ``fire_q`` and
  ``mark`` still load a final pass of that cycle. Release 1.2 decides the
  point. The disarm wins, as the Sequencer and Colliding requests sections
  of the interface specification now give it, and ``ctrl_arm`` joins the
  ``fire_q`` and ``mark`` updates of ``cfe_trigger_seq``. On release 1.1's
  RTL ``tlp`` failed with ``disarm sweep, offset 7: TRIG_STATUS 0 with 1
  xtrig_out pulse(s)``, and with ``ctrl_arm`` out of the ``mark`` update
  alone with ``disarm sweep, offset 7: TRIG_STATUS 0 with 1 marked
  record(s), the last at cycle 5332 (pass cycle 5340)`` (run 019).


Mutation check
==============

Sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, and each must make some run of the first twelve fail. The
bars are 26 of 30 and 14 of 20. The partition's check runs the top's bench
with the mutant in every ``cfe_part`` instance, so a partition mutant must
show at the top's ports too. The bench may not look inside the design, so
a unit check of ours can catch a mutant in our own build only, and
sign-off's figures do not count it.

The RTL changes of release 1.3 gave new draws, with new numbers. The
figures below are sign-off's mutation check in run 020 (commit e7d2464) and
run 021 (commit 973e4bd, release 1.3). The draws are the same in both,
since the RTL is, and run 021's bench has the ``lane_reset`` step that
catches 7 and 22. Mutants set aside or shown equivalent by sign-off are not
counted.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Level
     - Caught, run 020
     - Caught, run 021
     - Survivors of run 021, and what catches them in our own checks
   * - ``cfe_part``
     - 28 of 30, 17 of 20
     - 29 of 30 and 17 of 20
     - 6 (window check), 93, 102, 103
   * - ``cfe_top``
     - 27 of 30, 18 of 20
     - 28 of 30 and 18 of 20
     - 8 (proved equivalent), 19 (share check), 107 (handshake check), 108
       (window check)

Before commit
e7d2464 the draws had other numbers. Release 1.1's sign-off (run 018) caught
29 of 30 and 19 of 20 in the partition and 28 of 30 and 18 of 20 in the top,
and release 1.2's ECO top (``cfe_top_eco``, run 019) 28 of 30 and 18 of 20.
Both left the survivors 6 and 93 of the partition and 8, 19, 104 and 106 of
the top, which are 8, 19, 107 and 108 of the new draw. Two of run 019's mutants lay in the sequencer, and
``tlp`` caught both: 13 (line 97, a level's position map stuck at 0) and 91
(line 170, ``ctrl_arm`` stuck at 1 as the condition of the disarm), the case
that the design review's row E8 names.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 8 24 40 28

   * - Mutant
     - Place
     - Change
     - Result
   * - 6
     - ``cfe_reset_window`` line 33
     - ``age_q[2]`` stuck at 1 in ``clear_pointer`` of lane 1's write
       window
     - survives sign-off, fails our window check in ``lane_reset``
   * - 7
     - ``cfe_lane_capture`` line 25
     - lane 0's ``enabled_q`` stuck at 1
     - survives sign-off, fails ``lane_reset`` since
   * - 93
     - ``cfe_fec_share`` line 336
     - ``|adding`` stuck at 1, so the sums load in every cycle
     - survives
   * - 102
     - ``cfe_sync`` line 14
     - ``stage2_q`` of lane 0's ``u_writer_window_sync`` stuck at 0, so
       the reader never sees the writer's reset window
     - survives
   * - 103
     - ``cfe_deskew_fifo`` line 61
     - lane 0's deskew entry 4 written in every cycle that the write
       pointer is at it, push or not
     - survives

Since every instance holds the mutant, a lane 0 mutant acts on every even
lane and a lane 1 mutant on every odd lane.

Mutant 7 lets lane 0's capture pass a word before the third edge after the
lane's reset rises. Every lane that the draw's runs release before a
retrain was released two edges before its EIEOS, so the mutant took the
same whole EIEOS and nothing showed. ``lane_reset`` now also releases lane 0
one edge before a retrain's EIEOS (see Runs). The RTL takes only the
EIEOS's second word and keeps the lane out of that realign, while the
mutant takes the first word at the second edge, is reloaded and joins at
once. The flits that must be dropped are then exported, and ``LINK_STATUS``
shows the lane active a few cycles later:

.. code-block:: text

   [2772500] ERROR export: record 594 (flit serial 760): byte 2 is 02, expected 00; status 0280, expected 0280; lanes ffff differ at x16
   [2785370] ERROR LINK_STATUS shows lanes ffff active, expected fffe; lanes 0001 had no EIEOS since their reset

Mutant 6 zeroes lane 1's write pointer at the first edge of the write
window instead of the fourth. The window opens only on the writer's own
reset, which the reader sees through its own synchronizer, and that reset
falls before the edge that moves the pointer. So the reader is blocked no
later than the zeroed pointer reaches it, and both pointers are zero when
the window closes. Our window check (``make -f tb/bench.mk
assertions-bad``) catches it in ``lane_reset``:

.. code-block:: text

   [164000] %Error: cfe_tb_assert.sv:83: Assertion failed in cfe_tb.dut.u_part2.u_lane1.u_elastic_buffer.u_write_window.u_check.pointer_cleared_four_edges_into_window: pointer cleared after edge 1 of the reset window

A proof of the elastic buffer with the mutant, on two clocks, had no answer
after five minutes and was stopped.

Mutant 93 zeroes the partition's sums in a cycle that adds no word, when the
index that came with it is 0. The top sends index 0 with no pop only between
flits, and the next pop there is a word 0, which starts the sums afresh
anyway. At the partition's ports the index is free in a cycle without a pop,
so there the mutant shows, and no proof of the unit can hold. Only a top
that sends index 0 without a pop inside a flit would show it.

Mutant 102 leaves the reader with the writer's reset and the writer's hold
(``write_hold``, the descrambler's ``out_of_step``) and takes away the
writer's window. We show by reasoning that no input inside the port table
can tell, and by simulation that no run does. The hold rises with the lane
reset and falls only after the second word of an EIEOS, which the lane can
take no sooner than the fourth edge after the release. After a reset of at
least eight edges the window is at least eight edges old at the release and
closes by the second edge after it, so the synchronized reset and then the
hold cover the window on the read side. While the window is open the writer
writes nothing and zeroes its pointer from its fourth edge, so the read side,
which zeroes its own pointer while it sees the hold, finds both pointers at
zero once the hold falls. The zeroed write pointer and the hold cross on
synchronizers of the same depth, and the pointer is zeroed no later than the
hold falls, so the reader never sees the old pointer. ``rx_laneL_in_reset`` follows the same
signals and can fall earlier only after a reset shorter than about six
edges, and then by at most a few cycles in which the lane has written no
word and reports no event. The bench with the mutant (``python3
tb/mutants.py 102``) passes all seventeen runs, the one-edge resets of
lanes 2 and 11 in ``lane_reset`` included. An earlier draw's mutant 98,
the first stage of the same synchronizer held at 0, was caught by sign-off
in ``lane_reset`` before the RTL added the hold. It is the same change as
102 now, and ``tb/mutants.py`` keeps it as 102.

Mutant 103 overwrites entry 4 while the FIFO is full and its head is entry
4. That happens in the hold before a marked pop, where the head is the
marked word. A FIFO fills to eight there only while a realign waits for a
lane that never shows its mark. ``lane_reset`` has four such realigns, with
lane 0's marked word at entry 6, 0, 2 and 4 in turn, and in the fourth the
mutant does overwrite the marked word of every even lane one cycle after its
FIFO fills. The link follower decides the marked pop from the marks reported
one cycle earlier, so it still pops the even lanes with the others, and the
wrong word lands in word 0 of a flit at x16, which is dropped anyway because
lane 5 stalled out. This we have shown by simulation, and every other run
passes with the mutant too. A flit that is kept after such a hold would need
a full FIFO with its marked word at the head on a lane that waits for lanes
outside the width, which the current rules do not give, so by reasoning no
legal input shows mutant 103 at the ports.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 8 24 40 28

   * - Mutant
     - Place
     - Change
     - Result
   * - 8
     - ``cfe_deskew_control`` line 111
     - ``word_index != '0`` stuck at 1 in ``broken_now``
     - proved equivalent
   * - 19
     - ``cfe_fec_combine`` line 93
     - ``share_valid_q[7]`` stuck at 1 in ``shares_missing``
     - survives sign-off, fails our share check in ``overflow``
   * - 22
     - ``cfe_lane_capture`` line 33
     - ``enabled_q`` stuck at 1 in ``valid_q & enabled_q`` of partition
       0's lane 0
     - survives sign-off, fails ``lane_reset`` since
   * - 107
     - ``cfe_reg_block`` line 98
     - ``core_in_reset`` inverted in ``clear_answer``
     - survives sign-off, fails our handshake check in ``core_reset``
   * - 108
     - ``cfe_reset_window`` line 27
     - ``in_reset_q`` stuck at 1 in the read window of lane 11's elastic
       buffer
     - survives sign-off, fails our window check in ``core_reset``

Mutant 22 is mutant 7 of the partition in partition 0 alone, and
``lane_reset`` fails on it with the same two lines.

Mutants 8, 19, 107 and 108 change nothing that a legal stimulus can show at
the ports.

* Mutant 8 carries the broken flag of a flit into word 0 of the next one. A
  flit is broken only while a lane of its width is outside the active set.
  The active set grows only at a marked pop, because a lane that stops being
  usable leaves it at the same edge, and the marked pop sets the flag afresh.
  Every flit between the two is broken anyway. This holds for any input
  from reset, and ``make mutant-equivalence`` proves ``cfe_deskew_control``
  with the mutant equal to the design's from its reset, with registers
  matched by what they hold rather than by name, in 7 seconds. The same
  proof reports a difference when
  ``normal_uncovered`` is dropped from that line instead.
* Mutant 19 ignores a missing share of partition 7. The partition withholds
  its share only when lane 14 or 15 of the flit's width brought no word at
  the flit's last word, and the crossbar has then marked the flit bad
  already, so the share check never decides a drop on its own. At the unit
  it is not equivalent, since its inputs are free there. Our share check
  asks that ``shares_missing`` be set exactly when a partition holding a
  lane below the flit's width gave no share. In ``overflow`` lane 15 stalls
  out at x16 alone, and the mutant counts such a flit complete:

  .. code-block:: text

     [2171000] %Error: cfe_tb_assert.sv:25: Assertion failed in cfe_tb.dut.u_datapath.u_fec_combine.u_check.share_of_every_partition_below_width: flit of width code 4 with shares 7f counted as complete

* Mutant 107 clears the answer toggle in the first cycle after the
  handshake reset instead of in its tenth cycle. The slave sees the end of
  the reset and the cleared toggle through its synchronizers at most one
  ``hclk`` edge apart. At worst an access launched at that edge waits one
  edge longer, which falls at the third or fourth ``hclk`` edge after
  ``core_rst_n`` rises, where the Resets section lets either answer come.
  From the fifth edge on both are settled. In ``core_reset`` and
  ``core_reset_early`` the first read after each release is taken at the
  fifth edge with 4 or 5 wait states, with and without the mutant. The
  Clocks, resets and modes section of the specification has the toggle
  cleared after the tenth cycle of the handshake reset, and our handshake
  check looks for it from the twelfth. It fails only when the toggle is 1
  at the reset, as it is at the reset in ``core_reset``:

  .. code-block:: text

     [861000] %Error: cfe_tb_assert.sv:56: Assertion failed in cfe_tb.dut.u_reg_block.u_check.answer_cleared_in_handshake_reset: answer toggle still 1 in cycle 13 of the handshake reset

* Mutant 108 stops lane 11's read-side reset window from starting its age
  afresh. With a core reset of at least 16 cycles, as the port table
  requires, the age is full long before the release either way, so the
  window still lasts exactly as long as the reset. What changes is that the
  read pointer is zeroed at the window's first edges instead of its fourth.
  The writer sees the open window and the zeroed pointer through
  synchronizers of the same depth, so it is blocked from the cycle in which
  it could first misread the pointer, and the reader takes nothing while its
  window is open. A shorter core reset would show it, which the port table
  rules out, so no unit proof can hold. Our window check asks for the
  pointer to be zeroed four edges into each window, as the Clocks, resets
  and modes section of the specification has it:

  .. code-block:: text

     [124000] %Error: cfe_tb_assert.sv:83: Assertion failed in cfe_tb.dut.u_part5.u_lane1.u_elastic_buffer.u_read_window.u_check.pointer_cleared_four_edges_into_window: pointer cleared after edge 1 of the reset window

Release 1.4
-----------

The deskew FIFO and the link follower changed in release 1.4, so the draws
changed again. The top's 107 and 108 above are 108 and 109 of the new draw,
and 8 and 19 keep their numbers. Sign-off's first check of the release left
the top one mutant short of its bar, and two runs were extended for it (see
Runs): ``lane_reset`` now resets lane 10 with lane 0 while a realign is
pending and brings the retrain's SDS 59 cycles into the quarantine, and
``ring`` makes lane 0 rejoin five words behind the other lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Level
     - Caught before
     - Caught now
     - Survivors now
   * - ``cfe_part``
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
     - 0, 6, 22, 26, 93, 103
   * - ``cfe_top``
     - 25 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 8, 12, 19, 108, 109

The four mutants now caught fail these runs:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - First error
   * - top 4
     - the jump of partition 5's lane 0 to a mark at entry 1 goes to entry 9
     - ``lane_reset``: ``00c reads 0fbff7e4, expected 0ffff7e4``, lane 10
       does not join at the SDS after its quarantine
   * - top 7
     - bit 3 of lane 0's quarantine count stuck at 1, so the quarantine ends
       after 55 cycles
     - ``lane_reset``: ``00c reads 0fbff7e4, expected 0fbfe7e4``, lane 0
       joins at the SDS it must sit out
   * - partition 95
     - lane 0 never flushes while it seeks its mark
     - ``ring``: ``00c reads 0fffe7e4, expected 0ffff7e4``, the old words
       stay ahead of the mark and lane 0 stalls out
   * - partition 106
     - lane 0 reports a mark found whenever entries 3 and later hold none,
       and none found when only they hold one
     - ``ring``, with the same line as 95

Partition mutants 0, 22 and 26 lie in the deskew FIFO and show at no port
in the runs we know of.

* Mutant 0 ignores an entry 14 of lane 1. A seeking lane would have to hold
  14 old words ahead of its marked word. A lane that left the link keeps at
  most the backlog of the stall, and the fullest FIFO met at a join in the
  twenty runs of release 1.4 held nine words. ``trim_count``, added since,
  was not measured for it.
* Mutant 22 loses the mark of a word stored at the edge of a trim when that
  word becomes the head. That needs a FIFO of two words at the trim. The top
  trims a lane only while it reports five words beyond those in flight, and
  a join pulse comes with a pop only on a disabled lane, whose marks the top
  does not read.
* Mutant 26 takes the third mark after a jump from the entry instead of
  from the word stored at that edge. The top reads the third mark only
  with a trim in flight, and a lane that has just jumped is joining a
  pending realign, which nothing trims.

Top mutant 12 keeps lane 13's ordered-set information through a core reset.
The link follower reads that information only together with a valid event,
which the lane gives only after the reset, so no port shows it.

Release 1.5
-----------

The deskew control's word index, the elastic buffer depth and the bench
changed in release 1.5, and sign-off's draws of run 026 (commit c5686ac)
give these figures. Mutant 8 keeps its number and stands at line 158, where
``make mutant-equivalence`` still proves it equivalent. The top's 108 of
release 1.4 (``cfe_reg_block`` line 98, 107 in ``tb/mutants.py``) is 109
of this draw, and the partition's 103 (the writer's window flag in
``cfe_sync`` line 14) is 102. Top mutant 12, which keeps lane 13's
ordered-set information through a core reset and which no run showed in
release 1.4, is now caught, with ``overflow`` as the run that sign-off
names for it. That run gained two phases in release 1.5; which of its
checks fails on the mutant was not traced. The top's 109 of
release 1.4 (``cfe_reset_window`` line 27) is not in this draw.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Level
     - Release 1.4, run 024
     - Run 026
     - Survivors in run 026
   * - ``cfe_part``
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 0, 6, 22, 26, 93, 102
   * - ``cfe_top``
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 8, 19, 109

Mutants of earlier draws
------------------------

Some runs were extended for mutants of earlier draws (10, 14, 30 and 96 of
the partition, 27 and 91 of the top), and ``tb/mutants.py`` keeps those of
the partition under their old numbers. The draw of commit e7d2464 holds similar
changes (11, 14, 31 and 96 of the partition, 27 and 91 of the top), and
sign-off catches each of them. The failing lines below are the first error
of each mutant's run in sign-off's own log of its draw.

Mutant 10 delays a lane reset to the next edge of the lane clock. With the
clock running, one more word reaches the descrambler, which is then reset.
It shows when the clock is stopped, because the interface specification
makes the reset asynchronous and the only lane of an x1 link then leaves
the link at once. ``lane_reset`` now stops lane 0's clock at x1 and drops
its reset meanwhile:

.. code-block:: text

   [3275370] ERROR 00c reads 000017e0, expected 00000000 under mask 0ffff000

Mutant 14 clears bit 7 of symbol 4, the rate identifier, which
``LINK_STATUS`` shows from the lowest lane that reports. Our rate
identifier was 0x7E in every run. Lane 0 now trains with 0xFE after that
clock stop, the speed change bit of the PCI Express rate identifier set:

.. code-block:: text

   [3500370] ERROR 00c reads 000017e0, expected 00001fe0 under mask ffffffff

Mutant 30 changes a weight that only x2 uses, and no sign-off run went
below x8 except to x1. ``fec`` now retrains to x2 and x4 with a correction
in every codeword, and lane 1's share at x2 is wrong:

.. code-block:: text

   [1845500] ERROR export: record 319 (flit serial 678): byte 191 is bf, expected dd; status 0032, expected 0023; lanes 0002 differ at x2

``tb/mutants.py`` does not hold sign-off's exact bit. Its version of mutant 30
sets bit 0 of lane 1's class 0 weight at x2, and ``fec`` passes with it, so
that bit may already be 1 in the table. The line above is sign-off's.

Mutant 96 needs a word of the reserved block type, which only
``reserved_word`` sent, and it needs the last ordered set on the lane to
be one that advances the scrambler. ``l0p`` now sends SDS look-alikes of
the reserved type on the odd lanes right after the link-up, before any
SKP:

.. code-block:: text

   [104500] ERROR export: record 2 (flit serial 2): byte 129 is c2, expected 36; status 009c, expected 0080; lanes aaaa differ at x16

Mutant 27 needs test mode. The RTL ties ``scan_out`` low, so a shift sequence
shows nothing of the taps, but the interface specification says that
``test_mode`` selects ``scan_clk`` at every clock root, and an EIOS takes its
lane out of the active set. ``width`` therefore ends with the EIOS in test
mode described under Runs. With partition 6's tap stuck, lanes 12 and 13
never see their EIOS:

.. code-block:: text

   [1847870] ERROR test mode: LINK_STATUS shows lanes 3000 active after EIOS on lanes ffff, expected 0000

Mutant 91 lets the level move on in the cycle in which the sequencer first
sees ``arm`` = 0, while ``armed`` and ``triggered`` act on the disarm. It shows
only when a level passes in that very cycle, and the bench cannot put a
write on a chosen ``core_clk`` edge. The disarm sweep at the end of ``tlp``
moves ``xtrig_in`` across the write one cycle at a time instead, so one trial
meets that cycle. There the mutant leaves level 3 without a trigger:

.. code-block:: text

   [4625370] ERROR disarm sweep, offset 8: TRIG_STATUS reads 3 after the disarm, expected 0 or 7

An earlier draw left one more survivor that the bench still cannot catch. In
lane 13's elastic buffer a word dropped while an earlier loss is still being
reported is forgotten. Only the last ``rx_laneL_overflow`` pulse of a burst
of losses is missing, which moves the end of the lane's quarantine by a few
cycles and decides whether a ``clear_counters`` in those cycles leaves its
``LANE_OVERFLOW`` bit set. The interface specification times the report only
to about eight cycles, so no SDS or clear can be planned into that window.

Our own checks
--------------

``tb/cfe_tb_assert.sv`` binds three checks into our own build of the bench,
each written from the unit's description in the interface specification
or the Clocks, resets and modes section of the specification:

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Check
     - Unit
     - Rule
   * - ``share_of_every_partition_below_width``
     - ``cfe_fec_combine``
     - a flit misses a share exactly when a partition holding a lane below
       its width gave none with its last word
   * - ``answer_cleared_in_handshake_reset``,
       ``handshake_reset_twenty_cycles``
     - ``cfe_reg_block``
     - the answer toggle is 0 from the twelfth cycle of a handshake reset,
       and the handshake reset lasts at least 20 cycles
   * - ``pointer_cleared_four_edges_into_window``
     - ``cfe_reset_window``
     - a side zeroes its pointer no sooner than four edges into its window

The first window and handshake reset after power-up are left out, since
their state settles only during that reset. ``make -f tb/bench.mk
assertions`` runs every run with the checks, which must all pass.
``make -f tb/bench.mk assertions-bad`` applies mutants 6, 19, 107 and 108
to scratch copies of ``rtl/`` with ``tb/mutants.py``, which gives each the
change that sign-off made and in the same instances, and passes only when
each fails its run on its check. ``make mutant-equivalence`` runs the proof
of mutant 8. All three are CI steps.

There is no mutation check of our own beside sign-off's. The four directed
runs stay in our bench, coverage and assertion targets, and no mutant
figure counts them.

Coverage
========

We measure line and branch coverage of the RTL with Verilator's
``--coverage-line`` over the runs. The bench is built once with
coverage on, every run writes its own coverage file, and
``verilator_coverage`` merges them. Coverage is counted per module, not per
instance, so a line of ``cfe_elastic_buffer`` counts as run when any of the
sixteen lanes ran it.

The scope is every file in ``rtl/``. The register file model in
``rtl/macros/`` is left out because it stands in for a macro and is not
design code, and so are the testbench files.

How it is counted
-----------------

Verilator places a point on every block of statements and on every arm of a
decision, each with the source lines it spans. ``tb/coverage_check.py``
reads the merged file and counts:

* Lines: every source line spanned by a point. A line counts as run when a
  point that spans it ran at least once. These are the per-line counts that
  ``verilator_coverage --annotate --annotate-min 1`` writes (a line marked
  ``%`` is missed), and the totals agree with it.
* Branches: every arm point. An ``if`` has two arms, also when it has no
  ``else``. Each arm of an ``if``/``else if`` chain, each ``case`` item
  including ``default``, and both arms of every ``?:`` count once, in
  procedural code and in continuous assignments alike.

Continuous assignments and declarations carry no line point, so the line
figure is over statements in ``always`` blocks and functions only. About
1,100 of the RTL's 5,500 lines are counted.

The check compares the total line and branch figures against 90% and exits
with 1 below it. It exits with 2, and the make target fails, when it cannot
give a figure: no coverage file or one it cannot read, an exclusion whose
source line no longer reads as recorded, an exclusion that matches no point,
or an excluded point that ran.

Exclusions
----------

``tb/coverage_exclusions.txt`` lists every excluded point with the source
text it expects and the reason. There are 37 points in three groups.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Points
     - Reason
   * - ``cfe_descrambler`` lines 27 to 58, ``cfe_fec_share`` lines 38 to
       118 and 162 to 170
     - Functions that compute localparams (the LFSR and GF(2^8) masks). They
       run in the compiler and never in simulation.
   * - ``cfe_deskew_fifo`` lines 45 to 50, ``cfe_reg_block`` line 251
     - Arms that leave their function by ``return``. Verilator 5.046 never
       counts such an arm. ``make -f tb/bench.mk coverage-return-arm`` shows
       this on ``tests/coverage/return_arm.sv``, where the arm is taken 8
       times and reads 0. In ``cfe_deskew_fifo`` the function ran 1,440 times
       while none of its three arms was counted, although every call takes
       one. The ``clear_counters`` arm of ``cfe_reg_block`` is checked at the
       ports by ``fec``, which reads every ``CORR_COUNT`` as zero after the
       clear.
   * - ``cfe_reg_block`` line 255, ``cfe_tlp_boundary`` line 134
     - Out of reach. A counter saturates after 2^32 - 1 events, at most three
       a cycle, and the longest run has about 3,600 cycles. The boundary
       walk's entry 0 would need a TLP of two DWs, and a TLP is a NOP of one
       DW, a header of 3 or 4 DWs, or 4 DWs and more with a payload.

Results
-------

On release 1.3's RTL and bench (commit 2fa341e), ``make coverage`` over
all seventeen runs reads 1,151 of 1,151 lines and 446 of 447 branches (100.0%
and 99.8%), with 37 points excluded as listed above. The tables below come
from ``make -f tb/bench.mk coverage`` over all sixteen runs of that time, on
the RTL of commit 3704472 with the bench of commit 8d2df9c (the test-mode
EIOS in ``width``), with Verilator 5.046. All sixteen runs passed.
The ``test_mode`` arms of ``cfe_clock_mux`` and ``cfe_reset_sync``, excluded
before, now count and are reached.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Runs
     - Lines
     - Branches
   * - The first twelve
     - 1,138 of 1,140 (99.8%)
     - 439 of 442 (99.3%)
   * - All sixteen
     - 1,140 of 1,140 (100%)
     - 441 of 442 (99.8%)

Per module, over the sixteen runs:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Module
     - Lines
     - Branches
   * - ``cfe_ahb_slave``
     - 44 of 44
     - 24 of 25 (96.0%)
   * - ``cfe_clock_mux``
     - 1 of 1
     - 2 of 2
   * - ``cfe_compressor``
     - 84 of 84
     - 28 of 28
   * - ``cfe_crossbar``
     - 34 of 34
     - 6 of 6
   * - ``cfe_datapath``
     - 7 of 7
     - 2 of 2
   * - ``cfe_descrambler``
     - 50 of 50
     - 32 of 32
   * - ``cfe_deskew_control``
     - 74 of 74
     - 37 of 37
   * - ``cfe_deskew_fifo``
     - 30 of 30
     - 6 of 6
   * - ``cfe_drain``
     - 54 of 54
     - 28 of 28
   * - ``cfe_elastic_buffer``
     - 48 of 48
     - 19 of 19
   * - ``cfe_export_slice``
     - 26 of 26
     - 16 of 16
   * - ``cfe_fec_combine``
     - 38 of 38
     - 8 of 8
   * - ``cfe_fec_correct``
     - 59 of 59
     - 11 of 11
   * - ``cfe_fec_locate``
     - 29 of 29
     - 8 of 8
   * - ``cfe_fec_share``
     - 88 of 88
     - 18 of 18
   * - ``cfe_header_match``
     - 20 of 20
     - 6 of 6
   * - ``cfe_lane``
     - 12 of 12
     - 4 of 4
   * - ``cfe_lane_capture``
     - 9 of 9
     - 2 of 2
   * - ``cfe_link_follower``
     - 84 of 84
     - 27 of 27
   * - ``cfe_os_finder``
     - 7 of 7
     - 4 of 4
   * - ``cfe_reg_block``
     - 120 of 120
     - 62 of 62
   * - ``cfe_reset_sync``
     - 8 of 8
     - 4 of 4
   * - ``cfe_reset_window``
     - 5 of 5
     - 2 of 2
   * - ``cfe_sync``
     - 3 of 3
     - none
   * - ``cfe_tlp_boundary``
     - 131 of 131
     - 60 of 60
   * - ``cfe_top``
     - 2 of 2
     - none
   * - ``cfe_trigger_seq``
     - 73 of 73
     - 25 of 25
   * - **Total**
     - **1,140 of 1,140 (100%)**
     - **441 of 442 (99.8%)**

Without the exclusions the totals are 1,140 of 1,227 lines (92.9%) and 441
of 450 branches (98.0%). Verilator places no points in the two packages, and
``cfe_part``, ``cfe_clock_gate`` and ``cfe_trace_bank`` hold no procedural
code, so these five files do not appear.

Every line and arm of ``cfe_export_slice`` is reached by any run that
exports records, so these figures do not show whether the slice was ever
full, passing beats through or reset while holding one. The case counters
do (``slice_full_held`` in ``workload`` and ``ring``, ``slice_push_pop`` in
every run, ``slice_full_refill`` in ``clocks``, ``slice_reset_one`` in
``core_reset_early`` and ``slice_reset_full`` in ``core_reset``), and the
slice needs no exclusion. Before ``clocks`` held ``exp_ready`` behind each
record's third beat, no run reached ``slice_full_refill``, and a drain that
loads its output register only when the slice takes a beat (``~exp_valid``
stuck at 0 in ``cfe_drain`` line 128) passed every run. It now fails
``clocks``.

``core_reset_early`` reaches ``cfe_ahb_slave`` line 142, a core reset seen
while an access is in its launch cycle, and ``reserved_word`` reaches the
implicit else of ``cfe_descrambler`` line 127, a valid word of the reserved
block type. One arm is still never taken. It is the implicit else of
``cfe_ahb_slave`` line 144, where an access waits to be sent because the
answer to one sent before an ``hclk`` reset is still on its way (hresetn row
of the table of first transfers in the interface specification). No run
reaches it, and neither did a scratch copy of ``hclk_reset`` in which the
quarter-period move of ``hclk`` was replaced by 15 moves from 0 to 0.9 ns.
With a 2,500 ps ``hclk`` and the three-cycle minimum of ``hresetn``, the
earlier answer was back each time before the next access was launched.

The bar is easy to reach with statement and arm points. Since release 1.4
every run alone passes it (``ring`` at 95.7% of lines and 90.8% of branches,
``workload`` at 97.7% and 95.1%), so the list of missed points in
``missed.txt`` says more than the totals. ``make -f tb/bench.mk
coverage-bad`` runs the check on ``workload``'s coverage with every point of
six units set to zero (``tests/coverage/cut_units.py``: the elastic buffer,
deskew FIFO, deskew control, link follower, descrambler and FEC correction,
which leaves 65.4% of lines and 63.4% of branches) and on a coverage file
that does not exist, and passes only when the check fails on the first and
cannot run on the second.

.. code-block:: sh

   make -f tb/bench.mk coverage             # build, all runs, merge, check; output in build/coverage
   make -f tb/bench.mk coverage-bad         # the check fails on a run with six units cut
   make -f tb/bench.mk coverage-return-arm  # the uncounted return arm

``build/coverage`` holds each run's coverage file and log, ``merged.dat``,
the report ``coverage.txt``, the missed points in ``missed.txt`` and the
annotated sources in ``annotated/``. ``COVERAGE_DIR`` moves it and
``COVERAGE_BAR`` sets another bar. The build uses two compile jobs and the
runs go one at a time.

Running
=======

From the repository root:

.. code-block:: sh

   make -f tb/bench.mk model-selftest      # the model's own checks
   make -f tb/bench.mk model-selftest-bad  # each planted fault fails its check
   make -f tb/bench.mk cases               # regenerate tests/cases
   make -f tb/bench.mk cases-check         # committed cases up to date
   make -f tb/bench.mk bench               # all runs in Verilator, logs in build/bench
   make -f tb/bench.mk cover               # the same with the case counters
   make -f tb/bench.mk bench-sim           # all runs in the four-state simulator
   make -f tb/bench.mk bench-bad           # the bench fails four runs with planted faults
   make -f tb/bench.mk assertions          # all runs with the unit checks bound in
   make -f tb/bench.mk assertions-bad      # mutants 6, 19, 107 and 108 fail their unit checks
   make mutant-equivalence                 # the proof of mutant 8

One run alone: ``build/bench/obj/cfe_tb +test=fec``. ``+cases=DIR`` takes
the cases from another folder than ``tests/cases``. ``RTL_DIR=DIR`` builds
the bench on another copy of the RTL, and ``BENCH_DIR`` keeps its build and
logs apart.
