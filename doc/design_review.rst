=============
Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Findings R1 to R13 come from that review
and R14 to R19 from a second pass over the same plan. Each row gives the
failing case, the change made, and the testbench run or flow run that covers
it. Testbench runs are named by their ``+test`` plusarg. The last column is
filled in when the covering run passes, and a row covered by a flow run or a
report stays open until that run is recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 27 20 10

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passed
   * - R1
     - Back-to-back 3-DW headers start at a DW offset that shifts from flit
       to flit, and some span half-flits or flits. A matcher at one fixed
       offset misses most of them.
     - high
     - A boundary stage marks every header start and carries the TLP in
       progress across half-flits and flits. Four matchers compare at every
       marked start, and the sequencer takes the matches in DW order.
     - ``tlp``: dense small TLPs, keys split across half-flits and flits,
       position order, two levels passing in one half-flit
     - passed (bench run ``tlp``, RTL of commit 1377eb1)
   * - R2
     - At x16 every bank port is busy every cycle, and the sequencer result
       comes after the status row has been written, so the mark lands on the
       wrong record.
     - medium
     - The status word is gathered into bank 15, which writes a fixed number
       of cycles behind the others. A record counts as written once bank 15
       has written it.
     - ``workload`` and ``mark``: mark on the record of the triggering flit
       at x16 line rate
     - passed (bench runs ``workload`` and ``mark``, RTL of commit 1377eb1)
   * - R3
     - Three corrections per flit on one lane are 1.5 events per ns, about
       ten times what a handshake to ``hclk`` carries. Configuration changed
       in traffic can match on a half-written value and mask.
     - medium
     - Counters and configuration live in ``core_clk``, counters add 0 to 3
       per flit, reads return a copy from one edge, and matcher settings take
       effect at arming.
     - ``fec``: a correction in every codeword of every flit on one lane,
       counters against the model. ``tlp``: settings written while armed.
       ``core_reset`` and ``hclk_reset``: configuration written in traffic
     - passed (bench runs ``fec``, ``tlp``, ``core_reset`` and ``hclk_reset``,
       RTL of commit 1377eb1)
   * - R4
     - On an x8 to x16 exit the realign dropped words on every lane while
       lanes 0 to 7 still held part of the last x8 flit. On entry the
       deskew FIFOs overflowed while the stopping lanes flushed.
     - high
     - In-band marks, only joining lanes drop words, the new width takes
       effect at the marked pop, the buffer read waits for deskew room, a lane
       in reset leaves the active set, and the PHY forwards four edges after a
       lane's last word.
     - ``width``: x16 to x8 and back. ``l0p``: entry and exit. Both with no
       flit dropped and the latency bound. ``lane_reset``
     - passed (bench runs ``width``, ``l0p`` and ``lane_reset``, RTL of commit
       1377eb1)
   * - R5
     - Two pops are in flight when a fill is read. A lane at fill 2 after
       SSC bubbles and a SKP removal is popped empty and slips one word for
       good.
     - high
     - The top keeps a credit per lane (fill less pops in flight) and pops
       only when every active credit is at least one. The deskew FIFO holds
       five words of skew plus three.
     - ``clocks``: full SSC down-spread on one lane, +300 ppm on another,
       SKP at the longest interval, maximum skew
     - passed (bench run ``clocks``, RTL of commit 1377eb1)
   * - R6
     - With ``hresetn`` released through two flops, the first two address
       phases after release meet a slave still in reset and complete OKAY
       with reset values.
     - high
     - The ``hclk`` domain is released directly by ``hresetn``, which the
       master releases synchronously (assertion as in R18).
     - ``hclk_reset``: an access in the first cycle after ``hresetn`` rises,
       then the register map
     - passed (bench run ``hclk_reset``, RTL of commit 1377eb1)
   * - R7
     - A core reset alone clears the core side's copy of the request toggle.
       If the ``hclk`` toggle is 1, the held access runs again. Gray pointers
       have the same race.
     - high
     - In its reset the register block follows the request toggle without
       executing it for at least 20 cycles, while the slave clears its own
       toggle and answers ERROR. An ``hclk`` reset keeps the request toggle.
       Each side of an elastic buffer zeroes its pointer only while the far
       side ignores it, so either reset empties the buffer.
     - ``lane_reset``, ``core_reset`` and ``hclk_reset``: each reset alone
       in mid-traffic, an access or word in the first cycle after each
     - passed (bench runs ``lane_reset``, ``core_reset`` and ``hclk_reset``, RTL
       of commit 1377eb1)
   * - R8
     - Two equal errors in a codeword give S0 = 0 and S1 non-zero. Log 0 is
       undefined and falls inside the codeword about a third of the time, so
       a good byte is changed and charged.
     - medium
     - A codeword is uncorrectable, and nothing is charged, when exactly one
       syndrome is zero or the position is outside the codeword.
     - ``fec``: both syndrome patterns against the model
     - passed (bench run ``fec``, RTL of commit 1377eb1)
   * - R9
     - An elastic buffer depth of 12, 20 or 24 breaks a binary-reflected
       Gray pointer.
     - medium
     - A cyclic Gray sequence valid for every even depth, and ``EB_DEPTH``
       even.
     - every bench run at ``EB_DEPTH`` 24, which is not a power of two
       (``make depth24``, a CI step since the design is built at 16)
     - passed (bench run ``clocks`` at ``EB_DEPTH`` 24, RTL of commit
       52ecafb; every run at 24 on commit d3d973e)
   * - R10
     - At the cut east of the matchers about 1,240 wires crossed a 45 um
       strip, 76% of its M4 and M6 tracks.
     - medium
     - Boundary stage, matchers and sequencer beside the compressor, so the
       corrected half-flit crosses each cut once. Strip height from a track
       count (64 um, 49% at the worst cut).
     - global-route congestion and overflow of the first placed top
     - passed (run 004: 489 tracks of overflow at the 85.59 um strip, 1.2%
       at the worst cut; runs 011 and 012 routed with 0 router faults)
   * - R11
     - Balancing the whole lane domain puts the capture clock at 250 to 350
       ps against about 50 ps of data, outside the -140 to +150 ps window.
     - medium
     - Capture flops on their own branch of 100 to 150 ps, lane domain
       compact beside the capture strip, hold padding on the capture to
       descramble paths, and both targets in the constraints.
     - per-lane report of the first routed partition and of the signed-off
       database, SS and FF
     - passed on run 015 (flat, every lane: setup at least 198.3 ps, hold
       at least 60.0 ps at SS, spread at most 6.1 ps); the report is in the
       integration notes
   * - R12
     - Seven 1,024-bit registers alone are about 7,700 flops, so the top is
       nearer 30,000 cells, and the partition nearer 3,650 um2.
     - medium
     - Estimates and floorplan redone. Sizes are re-derived at the first
       synthesis, and ``EB_DEPTH`` was set to 24 to bring the partition
       nearest its estimate (16 since release 1.5, V1).
     - cell and area counts of the first synthesis of each level
     - passed (run 001: 11,701 partition cells and 49,831 of the top's
       own; the locked cell limits were set from them)
   * - R13
     - At minimum fill the marked word left before the new width reached the
       partitions. A lane held in reset at x16 stopped every pop, and the
       other lanes overflowed their deskew FIFOs in 8 cycles.
     - high
     - Fill reports carry marks, and the top holds a marked pop until the new
       width, phase and lane set are registered. Buffer reads wait for deskew
       room, writes stop when full and report the loss, and while a lane in
       reset is inside the width the flits are dropped and counted.
     - ``width`` and ``l0p``: mark at minimum fill. ``lane_reset``: lane 5 in
       reset at x16 for 100 cycles, then traffic after the next realign
     - passed (bench runs ``width``, ``l0p`` and ``lane_reset``, RTL of commit
       1377eb1)
   * - R14
     - After EIEOS, training sets and an SDS, a descrambler that holds on
       every ordered set is at least 128 bits behind the transmitter, and
       every flit of that lane is wrong until the next retrain.
     - high
     - Only SKP holds the LFSR. EIEOS reloads the seed, TS1 and TS2 advance
       it and have symbols 1 to 13 descrambled, SDS and EIOS advance it.
     - ``width``, ``l0p`` and ``lane_reset``: retrain and L0p exit through
       EIEOS, TS1, TS2 and SDS, on stimulus scrambled by the model, whose
       scrambler is checked against x^k mod G(x)
     - passed (bench runs ``width``, ``l0p`` and ``lane_reset``, RTL of commit
       1377eb1)
   * - R15
     - With entries A, B and M queued and two pops in flight, the pop of the
       marked word M is issued before its mark reaches the head, so M leaves
       with the old width and lane set.
     - high
     - Fill reports carry the marks of entries 0 to 2, and before each pop
       the top checks the entry whose index is the number of pops in flight.
     - ``clocks`` and ``overflow``: realigns with up to five words of skew,
       so the early lanes hold a backlog behind the mark
     - passed (bench runs ``clocks`` and ``overflow``, RTL of commit 1377eb1)
   * - R16
     - A lane reset in the middle of a long TLP leaves the boundary stage
       counting DWs that never arrive, so it reads payload as headers when the
       flits resume. An uncorrectable length field does the same.
     - medium
     - After a dropped or uncorrectable flit the carried TLP is discarded and
       no header is marked until a flit with the start flag set, parsed from
       DW 0. State is not saved for replays, because the front end does not
       track flit sequence numbers and only the headers before the next start
       flag are lost.
     - ``fec``: uncorrectable flit in mid-TLP. ``lane_reset`` and
       ``overflow``: dropped flits in mid-TLP
     - passed (bench runs ``fec``, ``lane_reset`` and ``overflow``, RTL of
       commit 1377eb1)
   * - R17
     - While one lane's clock is stopped no lane pops, two lanes that overflow
       lose different numbers of words, and they stay out of step for good
       because only joining lanes drop to their marks.
     - high
     - A lane that overflows leaves the active set, sits out every SDS for 63
       cycles and rejoins at a later realign through its mark. A stalled lane
       leaves too, so the others keep popping.
     - ``overflow``
     - passed (bench run ``overflow``, RTL of commit 1377eb1)
   * - R18
     - ``hresetn`` falling inside the setup window of an edge can reset some
       request flops and not the toggle, and the core domain then executes a
       half-cleared write.
     - medium
     - The ``hclk`` reset is ``hresetn`` ORed with its two-flop synchronized
       copy, so assertion lands on an edge and release stays immediate. Its
       minimum low time is three ``hclk`` cycles.
     - ``hclk_reset``: ``hresetn`` during an access. Crossing check of the
       sign-off
     - passed (bench run ``hclk_reset``, RTL of commit 1377eb1). Crossing
       check of the sign-off not yet run
   * - R19
     - A matching header whose first DW ends flit N and whose second DW is in
       flit N+1 could be marked on record N at x16 but only on N+1 at x1, once
       record N's status is written.
     - medium
     - The mark belongs to the flit that holds the DW completing the match,
       at every width.
     - ``mark``: key split across flits at x16 and at x1
     - passed (bench run ``mark``, RTL of commit 1377eb1)

One point was raised and not taken. With a 600 ps ``core_clk`` tree, the
export and cross-trigger outputs would miss their budgets by 200 to 300 ps if
those budgets counted from the clock at the port. They count from the mean
clock arrival at the port registers, so the insertion cancels. What remains is
that every port register sits next to its pin and near that mean, which the
plan requires.


Protocol model findings
=======================

The Murphi models of the lane alignment found fifteen failing cases against
the plan as first written (Lane alignment models, section Counterexamples and
the rules they add). M1 to M15 follow their order there. The RTL was written
at the same time and settles most cases by rules of its own rather than those
the models add. Each row names the rule of the RTL that prevents the case,
says that the RTL still allows it, or names the interface rule it rests on.
Testbench runs are named by their ``+test`` plusarg, and a run is named only
where it reaches the case.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 38 22

   * - Ref
     - Failing case
     - Severity
     - Rule or fix in the design as built
     - Covered by
   * - M1
     - A lane that left the active set after a short reset is neither popped
       nor discarded, fills up, overflows and misses the next SDS.
     - high
     - Prevented. ``cfe_deskew_control`` pops every lane outside the active
       and pending sets whenever it has credit (``drain_pops``), so the lane
       keeps moving and joins at the next SDS.
     - ``lane_reset``: lane 0 waits out about 60 words of flits after the
       SDS it sits out, without an overflow, and joins at the next.
       ``core_reset``: every lane waits about 50 flits for the first SDS
       after the reset
   * - M2
     - A lane clock stops and restarts in mid-flit, and the lane delivers
       later words beside the other lanes' earlier ones.
     - high
     - Interface rule. Missing edges look like a slow lane, so the tap PHY
       must hold ``laneN_rst_n`` low across the restart of a clock that
       stopped other than after EIOS. The lane then leaves through
       ``rx_laneL_in_reset``.
     - ``lane_reset``: lane 13's clock stops for four edges in mid-flit at
       x16 and restarts with its reset held for twelve edges. It is out of
       ``LINK_STATUS`` about 30 cycles later and joins in step at the
       retrain. ``overflow``: lane 15's reset is asserted before its clock
       restarts after 80 cycles
   * - M3
     - A lane reset too short for the top to see flushes the elastic buffer,
       and the lane's next word is popped beside the others' previous one.
     - high
     - Prevented. ``cfe_reset_window`` keeps the window open for at least
       ten lane edges, ``cfe_elastic_buffer`` reads nothing while it sees it
       (``writer_window_seen``), and ``rx_laneL_in_reset`` takes the lane out
       (``leave``) before a later word can arrive.
     - ``lane_reset``: lane 11, reset for one lane clock in mid-flit at x16,
       is out of ``LINK_STATUS`` about 40 cycles later and joins in step at
       the retrain
   * - M4
     - A joining lane that is still discarding shows an unmarked word when
       the others show their marks, and that word is popped as word 0.
     - high
     - Prevented. ``marked_pop`` needs credit and a mark at the entry to be
       popped (``mark_next``) on every lane of the new set, and
       ``cfe_deskew_fifo`` never discards a marked head.
     - ``overflow``: lane 1, disabled and enabled again in traffic, joins at
       an SDS four cycles behind lane 0 while it still discards unmarked
       words, and the flits after it are checked. ``lane_reset``, last x16
       realign: the same at zero skew
   * - M5
     - A lane whose reset ends just after its SDS passed enters the new set,
       never shows a mark, and the other lanes hold until they overflow.
     - high
     - Prevented. A reset lane is reported in reset until its first EIEOS
       and joins no set (P1), and a lane in reset while a realign is pending
       is quarantined (``cfe_link_follower`` ``quiet``). A lane of the new
       set that never shows its mark for another reason stalls out of the
       pending set after two blocked cycles against a full deskew FIFO
       (``stall_exit``, ``leave``), with the margin of M10.
     - ``overflow``: lane 0 leaves reset one edge before its SDS, gets a join,
       shows no mark and is left out of the marked pop after the stall.
       ``LANE_OVERFLOW`` must still read 0, and lane 0 joins at the next
       retrain
   * - M6
     - A lane reset after its marked word entered the deskew FIFO rejoins at
       that stale mark, and a join left from an abandoned realign holds at
       its mark for good.
     - high
     - Prevented. The reset removes the lane from the pending set at once
       (``pending_lanes``, ``usable``) and quarantines it, and ``drain_pops``
       empties its FIFO, stale mark included. A lane that stalled out is
       drained even while its join holds.
     - ``overflow``: lane 2 is reset after its mark reached the top and
       before the marked pop. Its stale mark is drained, and it joins in
       step at the next retrain
   * - M7
     - The only lane at x1 is reset, flits pass unpopped, and the first record
       after the realign has no loss flag.
     - medium
     - Prevented. ``cfe_deskew_control`` raises ``lane_lost`` when an active
       lane leaves other than at a marked pop, through a reset, a cleared
       enable, an overflow or a stall. ``cfe_fec_combine`` delays it by the
       crossbar's stages into ``lost_pending``, so the next delivered flit has
       ``hf_lost``, and does not count it in ``FLITS_DROPPED``. A lane that
       leaves after EIOS raises nothing. It leaves only once its last word is
       popped, and at a narrowing one or two cycles before the marked pop, so
       it would flag the first flit of every narrower width.
     - ``lane_reset``: lane 0, the only lane at x1, is reset at a flit
       boundary for 100 cycles. ``LINK_STATUS`` shows no active lane,
       ``FLITS_DROPPED`` must not change, and the first record after lane 0
       rejoins must have status bit 9
   * - M8
     - A second SDS of another width arrives while the first realign still
       waits for a lane.
     - medium
     - Interface rule. Consecutive SDS must reach each lane at least 48 words
       apart, longer than a realign takes even with a stall. Colliding
       requests in the interface specification gives the outcome otherwise.
     - ``sds_spacing``: SDS exactly 48 words apart, once with a lane that
       joins and stalls out of the first realign
   * - M9
     - A realign time-out no longer than the skew gives up a lane that is
       only late, and one longer than the free buffer lets the others
       overflow.
     - medium
     - Prevented. The stall stands in for the time-out, and a full deskew
       FIFO tells the two cases apart: the FIFO holds the five words of skew,
       so a lane that is only late never meets a full FIFO, and a lane that
       never shows its mark stalls two cycles after one has filled.
     - ``clocks`` and ``overflow``: realigns at five words of skew lose no
       lane that is only late. Upper bound as for M10, and in ``overflow``
       while the other lanes hold for a lane that never shows its mark (M5)
   * - M10
     - While a stopped lane waits out the stall time-out, the other lanes'
       elastic buffers overflow.
     - high
     - Prevented. With ``STALL_LIMIT`` 2 in ``cfe_deskew_control`` a lane
       blocked for two cycles stalls once a lane of the active or pending set
       has a full deskew FIFO, and it is left out of the pops at once, so
       the other lanes' elastic buffers take about six more words, which
       fits ``EB_DEPTH`` 8 (P3).
     - ``overflow``: lane 15's clock stops for 80 cycles at x16, lane 15
       stalls out, and ``LANE_OVERFLOW`` must read 0 after it. ``stall_out``
       the same for lane 5 in mid-flit, at ``EB_DEPTH`` 24 and 8
   * - M11
     - A fill report that does not yet show the pop in flight lets the top
       pop an empty FIFO.
     - high
     - Prevented. The credit is the fill less the pop in flight
       (``credit_ok``). The top has no input register, so one pop is in
       flight.
     - ``clocks`` and ``fec``: a fill of one with a pop in flight occurs in
       every run, no flit is dropped
   * - M12
     - With a pop in flight the mark is checked at the head, and the marked
       word behind it leaves as an ordinary word.
     - high
     - Prevented. ``mark_next`` is the mark of entry 1 when a pop is in
       flight and of entry 0 otherwise.
     - ``overflow``: L0p exit with lanes 0 to 7 still holding the backlog of
       lane 15's clock stop, and the SDS at which lane 1 rejoins. A mark
       check at the head alone fails this run. ``clocks`` reaches the case
       at its L0p entry and exit, but there the late lane's SDS stops the
       pops, so it would not catch that fault
   * - M13
     - A joining lane that carries stale words, one of them marked, stops at
       the stale mark, is never popped and overflows.
     - high
     - Prevented. ``drain_pops`` empties every lane outside the active and
       pending sets, marks included, and pauses only while an SDS arrives
       (``sds_seen``). It relies on the SDS spacing of M8.
     - ``lane_reset``: the mark of the SDS that lane 0 sits out is drained,
       and lane 0 joins at the next SDS
   * - M14
     - The buffer read ignores the pop at its own edge, stalls behind a full
       deskew FIFO, and a three-entry elastic buffer overflows.
     - medium
     - Prevented by structure. ``cfe_lane`` pushes at the edge of the read,
       with no stage register between, so one word waits a cycle in the
       24-entry elastic buffer.
     - ``clocks``: four reads wait behind a full FIFO with a pop under way,
       and no buffer holds more than three entries
   * - M15
     - The last lane's SDS event reaches the follower in the cycle of the
       marked pop and is taken for a new realign.
     - medium
     - Prevented. ``cfe_link_follower`` registers beside ``sds_event``
       whether any of its lanes lies outside the set pending with it
       (``sds_outside``), counting only lanes that a new set could take in.
       If none does, ``realign_done`` closes the realign in the cycle of the
       marked pop and the event opens nothing. The pending
       width and any join pulse still follow the event, which is harmless
       with nothing pending.
     - ``overflow``: lane 1's SDS event meets the marked pop of the retrain
       after the first overflow. Lane 5 is then reset outside any realign
       and must join at the next SDS, about 40 cycles after its reset ends,
       which a reopened realign would prevent by quarantining it.
       ``outside_sds``: the late SDS comes from a lane in quarantine, outside
       the set. Before the lane mask in ``sds_outside`` it reopened the
       realign, and a lane reset meanwhile then dropped every later x16 flit

Scan shift clock structure
--------------------------

The shift clock structure of the Clocking section (the ``scan_clk``
branches to the partitions and the ``hclk`` root, and the partition's core
root delay) was reviewed against the requirements and the plan in the same
way. Each row gives the failing case as found on the plan, the change or the
reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 27 20 10

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passed
   * - S1
     - Buffers at the root of the partition's core tree also sit in the
       functional ``core_clk`` path. At the plan's 550 ps flat target, four
       of them (60 ps) would put the flat insertion at 610 ps, over the 600
       ps limit, and add uncommon clock path to every top-to-partition
       path.
     - high
     - Three buffers, not four, after the ``scan_clk`` line inside the
       partition took most of the lane offset. The partition's core
       insertion is 242 to 250 ps at SS against its 250 ps target, and the
       flat insertion is measured against 600 ps. Release 1.3 takes a
       fourth, for the shift hold of the ``rx_*`` outputs, and moves the
       partition's target to 280 ps; the top's tree has since shrunk, so the
       flat insertion stays well under 600 ps.
     - ``core_clk`` insertion and skew, flat, at SS (``make timing``)
     - passed (run 015: 486.5 ps, skew 41.3 ps; run 021, with four buffers:
       524.0 ps, skew 52.8 ps)
   * - S2
     - The partition's shift port budgets count from the mean over all its
       registers, lane and core, while every ``rx_*`` output leaves a core
       register that the top balances to the core mean. The hold padding
       then serves the budget's reference point rather than a real path.
     - medium
     - The core root delay and the ``scan_clk`` line bring the two means
       within about 20 ps, so the budgets are met without padding the
       ports. The minimum delays of 0 are stated in the shift constraints.
     - sign-off slack of the partition in shift; flat timing in shift
     - passed (run 015: the partition's sign-off run)
   * - S3
     - The three branches separate at the ``scan_clk`` port, so the 5% OCV
       applies to each whole insertion (about 60 ps at SS). Core-to-lane
       and ``hclk``-to-core crossing paths that are only as long as a flop
       and a wire miss hold in shift, inside the partitions where the top's
       repair cannot reach them.
     - medium
     - Run 011 confirmed it (-46.9 ps at FF inside every partition). Each
       partition's ``scan_clk`` pin is now tapped from the core tree at
       its ``core_clk`` pin through an AND gate with ``test_mode``
       (``cfe_clock_tap``), and the partition's shift repair counts the
       gate as source latency.
     - flat timing in shift at SS and FF (``make timing-flat``)
     - passed inside the partitions (run 015); the lane data inputs
       missed by up to 15.8 ps at FF in run 015, passed by +2.9 ps in run
       017 padded inside the partition, and pass by +4,201.5 ps at FF in
       run 018, timed from the tester's window at the pins
   * - S4
     - The ``hclk`` delay line is cell delay only and replaces a core path
       that includes top wire, so at FF the ``hclk`` registers come early
       against the core registers by about half the wire delay.
     - medium
     - The shift hold repair at the top runs at both corners after the
       line is sized, so the ``hclk``-to-core paths are padded at FF as
       well.
     - sign-off slack of the top in shift at FF; flat timing in shift at FF
     - passed (run 015: every shift item of the top's sign-off run)
   * - S5
     - No timing mode covers the capture cycle. ``scan_en`` is held by case
       analysis in both modes, so its tree to the SE pins and the clock
       gates' test enables is never timed against ``scan_clk``.
     - medium
     - ``scan_en`` is an input from the tester in ``shift`` at both levels,
       with the window of the interface specification's Test mode section
       and no case analysis, so the scan enables, the test enables and
       every functional D input are timed at the capture edge. Our
       capture-cycle report (``make timing-capture``) gives their worst
       slack flat, by class.
     - sign-off slack of both levels in ``shift`` at SS and FF; flat timing
       and the capture-cycle report in ``shift``
     - closed (run 018: scan enables hold +4,339.9 ps at SS, test enables
       +4,463.7 ps at FF, functional inputs between domains +17.4 ps at
       FF from ``hclk`` to ``core_clk``)
   * - S6
     - The scan port budgets count from the internal mean clock arrival,
       which the tester never sees, and the partition's and the top's
       2,000 ps shift budgets do not add up.
     - low
     - The interface specification's Test mode section gives the tester's
       timing at the pins (inputs change 5.0 ns after the rising edge of
       ``scan_clk``, outputs strobed 1.0 ns before the next, each within
       0.5 ns). The top's shift constraints take it against ``scan_clk`` at
       the port, and the partition's are the top's share at its own pins
       (inputs 4.0 to 6.5 ns, ``scan_out`` 0.5 to 3.0 ns), derived in the
       same section.
     - sign-off slack and sdc of both levels in ``shift``; flat timing in
       ``shift``
     - closed (run 018: the lane inputs' shift hold +4,041.7 ps at SS and
       +4,201.5 ps at FF flat, and both levels' sign-off passes in shift
       with the budgets at the pins)

Sequencer disarm ECO
--------------------

The proposal for the sequencer disarm ECO (Sequencer disarm ECO, as
committed in eb8ce8c) was reviewed against the requirements, the Sequencer
section of the interface specification and the RTL of commit 0fad8b9 with
the change applied. Every case of its table was worked through cycle by
cycle and simulated on the sequencer alone, the release's RTL beside the
patched one. The cases were a disarm meeting a pass from level 0, 1, 2 and
the final level, a disarm with nothing passing, a disarm while waiting at
level 3, a final pass in the cycle that ends at the write's edge, arming
while levels pass, re-arming after a disarm, and an arm and a disarm eight
edges apart. The table holds in every case, and the disarm wins as the
proposal says. An equivalence check of the release's sequencer against the
patched one finds exactly ``fire_q`` and ``mark`` different, so the cone is
as listed. The rows below are the faults found. A row whose fix is a change
to the proposal's text is closed by that change, and the others stay open
until the run that covers them has passed.
Release 1.3 carries the change in the RTL and lays the top out from it, so
the ECO's own targets, patches and configuration are gone. The rows keep what
the ECO was reviewed and measured against in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 27 20 10

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passed
   * - E1
     - The proposal put ``ctrl_arm`` into the OR3 that also takes
       ``end_state[FIRED]`` (an OR4, x2 at most against the OR3's x4), or
       else into the last gates before ``fire_q`` and ``mark``. Both
       lengthen the longest paths into those registers, which run from
       ``config_q`` through the composition tree and that input. On the
       later build that the proposal names they had +73.3 ps (``mark``) and
       +92.2 ps (``fire_q``) at SS, against +442.2 ps through the reset and
       ``armed`` side, and run 017's top has +29.0 ps of setup overall.
     - medium
     - ``ctrl_arm`` goes in on the ``armed`` side. A new OR2 of ``armed``'s
       QN and ``ctrl_arm``'s QN drives the ``armed`` pin of the gate that
       feeds ``fire_q`` and ``mark``, and that gate keeps its cell. The
       proposal was changed in commit cb9b5c5.
     - the ECO's sign-off run (setup and hold in both modes at SS and FF on
       extracted wires). The ECO's own timing keeps the setup slack of
       ``fire_q`` and ``mark`` within 0.1 ps (Sequencer disarm ECO, Built
       and measured).
     - passed (run 019: the ECO's sign-off on release 1.1's top reads
       +51.7 ps of setup and +9.1 ps of hold over both modes, and the edit's own timing keeps the setup of ``fire_q`` and
       ``mark`` within 0.1 ps)
   * - E2
     - The last step ran the top's sign-off on the changed layout. An ECO
       needs a sign-off configuration of its own with the same limits, a
       ``[frozen]`` table and its own targets. Without it nothing bounds
       what the edit moved, and the planted faults of E4 have no place.
     - medium
     - The ECO's configuration includes the top's limits, names the patched
       RTL, and takes the resynthesized patched top as its synthesis
       netlist. Its ``[frozen]`` table starts from the database that the
       ECO reads and keeps ports, pins and their order, outline, clock tree
       and placement, with the fill beside the new gate as the only named
       exception. Its targets allow one cell added, none removed or resized
       and at most three nets rerouted. The proposal was changed in commit
       cb9b5c5.
     - the ECO's sign-off run (its ``[frozen]`` items and figures). On run
       017's top the router's patch on a neighbour made 4 nets rerouted
       against the bound of 3. The ECO now holds every other net's wires
       as fixed through its detailed route.
     - passed (run 019: the whole sign-off run of ``cfe_top_eco`` passes,
       with 1 cell added, none removed, resized or moved, and 3 nets
       rerouted)
   * - E3
     - The proposal did not say which database the ECO edits or how make
       reaches it. Run after the final stage, the GDS, the SPEF and the
       top's hand-off views would stay the release's. Its frozen list also
       said that no script changes and that every cell outside the cone
       keeps its place, while the Makefile and the tools' make include must
       gain the stage, and fill cells must make room for any new gate.
     - medium
     - The ECO edits the database that the hold and slew ECO stage writes,
       before the final stage, and ``make signoff`` and ``make handoff`` run
       it. The proposal now lists the Makefile, the tools' include, the
       rebuilt top views with their readback, and the moved fill among what
       changes. It was changed in commit cb9b5c5.
     - ``make signoff`` of a clean checkout with the ECO, and the hand-off
       readback of the top's views
     - passed (run 019, and ``make handoff`` on its layouts, 26 of 26
       readback sessions)
   * - E4
     - A quiet trial of the sweep proves that no record is marked only if a
       written flit's half-flit is in the match stage in its pass cycle. The
       proposed rules let a trial with no record at p - 7 or p - 8 pass (a
       SKP gap). If the trial that meets E+1 falls in such a gap, a layout
       that mended ``fire_q`` but not ``mark`` passes the sweep. The
       distances 7 and 8 were also read off the bench rather than taken
       from the specification.
     - medium
     - Every trial must have a written record at p - 7 or p - 8, with p
       taken from the rise of ``xtrig_in`` for the quiet trials too, and the
       model keeps SKP out of the trial's window. A triggered trial needs
       exactly one marked record. The interface specification gives the
       relation from a marked record's timestamp to ``xtrig_out``. Two
       faults in the ECO's sign-off (the release's RTL, and ``mark`` alone
       without ``ctrl_arm``) must each make ``tlp`` fail. The proposal was
       changed in commit c0f3266.
     - the bench's disarm sweep in ``tlp``, and the two faults of the ECO's
       sign-off run. ``make eco-bench`` passes every run on the patched RTL
       and fails ``tlp`` on both faults at offset 7, and the ECO's sign-off
       catches both faults in its bench.
     - passed (run 019: sign-off's bench passes and both faults fail
       ``tlp``; the relation is in the Records and export section of the
       interface specification)
   * - E5
     - Steps 2 to 4 carried the resynthesized cones into the routed
       database, cut at the nets equal in both netlists, such as
       ``end_state[FIRED]``. That net has no name in either netlist (the
       later build calls it ``_062573_``, after a remap), and a fresh
       synthesis groups the cone differently, so the cut could pull in much
       of the composition tree.
     - low
     - The edit is made by function on the routed database. The routed
       netlist is first proved against the patched RTL and must differ at
       ``fire_q`` and ``mark`` alone, and the resynthesized top serves only
       as sign-off's synthesis netlist. The proposal was changed in commit
       cb9b5c5.
     - the ECO's equivalence check before and after the edit. After the
       edit, sign-off's equivalence check passes on run 017's top. Before
       it, only the sequencer is proved (``make eco-equivalence``: exactly
       ``fire_q`` and ``mark`` differ), since the check at the top ran out
       of its budget.
     - closed by two proofs (run 018's RTL check proves release 1.1's
       routed netlist equal to release 1.1's RTL, and ``make
       eco-equivalence`` proves the patched sequencer different from the
       release's at exactly ``fire_q`` and ``mark``); no single proof of
       the whole top before the edit, which ran out of its budget
   * - E6
     - The proposed specification text said that no level passes in any
       cycle after the write's edge, with no end, so that after a later
       arming no level could pass either. It also left out the rule that
       the bench checks, that every pulse and every mark comes with
       ``triggered`` set.
     - low
     - The text now runs until the next arming and ends with that rule.
     - the proposal (Sequencer disarm ECO, Specification text)
     - closed in the proposal (commit c7e0765)
   * - E7
     - A disarm meeting a passing level is two requests on the sequencer,
       and the Colliding requests section of the interface specification,
       which gives the arming case, had no row for it.
     - low
     - A row for ``arm`` = 0 written in the cycle of a passing level goes
       in with the new paragraph.
     - the proposal (Sequencer disarm ECO, Specification text)
     - closed in the proposal (commit c7e0765)
   * - E8
     - Mutant 91 stays caught. With the change, a disarm meeting a pass
       from level 0 leaves level 3, not armed and not triggered, with no
       pulse, which the sweep fails as "expected 0 or 7". Mutant numbers
       belong to one draw, though, and with ``ctrl_arm`` inside ``fire`` a
       mutant of the new term in the ``armed`` or ``triggered`` logic would
       change nothing at a port and count against the bar.
     - low
     - ``ctrl_arm`` joins the ``fire_q`` and ``mark`` updates and ``fire``
       stays as it is, which is proved equivalent on the sequencer. The
       verification plan's mutation table is redone from the ECO's own
       draw. The proposal was changed in commits cb9b5c5 and a5da8d5.
     - the mutation check of the ECO's sign-off run, which passes on the
       patched copy (28 of 30 and 18 of 20 caught, mutant 91 caught by
       ``tlp``)
     - passed (run 019: 28 of 30 and 18 of 20 caught, mutant 91 by
       ``tlp``, the same four survivors as the release; Mutation check in
       the verification plan)
   * - E9
     - The proposal named only the Sequencer paragraph, the open point of
       the verification plan and the README's weakness among the texts
       that change. The verification plan's description of ``tlp`` (the
       link idle, one pulse) and its bench-bad entry would then contradict
       the bench.
     - low
     - Both are listed with the specification text.
     - the proposal (Sequencer disarm ECO, Specification text)
     - closed in the proposal (commit c7e0765)
   * - E10
     - The case table gave ``TRIG_STATUS`` after a final pass at E+1 only
       for level 0 and level 3, while a pass from level 1 or 2 through free
       levels reads 0x1 or 0x2. The reason given for ``armed`` being clear
       in the arming cycle rested on the spacing of accesses, though the
       RTL clears ``armed`` at the arming write's own edge, where the
       sequencer still sees ``ctrl_arm`` at 0.
     - low
     - Both are stated in the proposal.
     - the proposal (Sequencer disarm ECO, Cases for review and Other
       observations)
     - closed in the proposal (commit 608fca7)

Port faults of release 1.2
--------------------------

Three faults of release 1.2 (commit 678e58a) show at its ports with input
that the interface specification allows. Each row gives the input, the cause
in the RTL, the mend and the runs that cover it. Every mend is in the RTL of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 27 20 10

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passed
   * - P1
     - A lane reset in traffic, and a realign after it with no EIEOS on the
       lane (an L0p entry, an L0p exit, or a reset inside a retrain's
       training sets after the lane's EIEOS). The lane joins with its LFSR
       at the seed while the transmitter's has run on, so every record
       after the realign carries wrong bytes in the lane's positions, and
       some read as corrected or good.
     - high
     - ``cfe_descrambler`` keeps an out-of-step flag from the lane's reset
       until the first EIEOS reloads the LFSR, and passes only EIEOS words
       meanwhile. The flag holds the elastic buffer's read side as in the
       writer's reset window, so ``rx_laneL_in_reset`` stays high and the
       lane is left out of every new set, like any lane in reset.
     - ``lane_reset``: lanes 1, 2, 6 and 9 reset in traffic at x8, in L0p
       at x4, at x16 and inside a retrain's TS1s, each with ``LINK_STATUS``
       and the exact ``FLITS_DROPPED`` read before the retrain that lets
       the lane in
     - passed (bench on commit e7d2464, at ``EB_DEPTH`` 24 and 8; run
       021 signs off both levels with the mend)
   * - P2
     - A core reset while the lane clocks are stopped after EIOS. The write
       side zeroes its pointer only at ``laneN_clk`` edges, so it keeps its
       old position, and after its window the read side reads the entries
       written before the reset: a replayed record, and ``LINK_STATUS`` and
       ``FLITS_DROPPED`` taken from old entries.
     - high
     - After its reset window the read side keeps a clear request until it
       has seen the writer's acknowledge for two edges, and reads nothing
       meanwhile. The writer zeroes its pointer while it sees the request,
       so a writer whose clock stopped answers once the clock runs again.
       The partition's crossing list names the request and acknowledge.
     - ``core_reset``: every lane clock stopped six edges after EIOS and a
       core reset of 24 cycles, and a narrowing to x8 with lanes 8 to 15
       stopped before the reset and woken by a later x16 link-up; no
       record, ``RECORDS``, ``FLITS_DROPPED`` and ``LINK_STATUS`` read 0
     - passed (bench on commit e7d2464, at ``EB_DEPTH`` 24 and 8; run
       021 signs off both levels with the mend)
   * - P3
     - At ``EB_DEPTH`` 8, a lane whose clock stops in traffic, or a lane of
       a pending realign that never shows its mark. The other lanes gain an
       elastic buffer entry a cycle from their deskew FIFOs filling until
       the 16-cycle stall limit and four more cycles have passed, and every
       one of them overflows.
     - high
     - A lane stalls once it has been blocked for two cycles while a lane
       of the active or pending set has a full deskew FIFO, and it is left
       out of the pops from the next cycle. The FIFO holds the five words of
       skew, so a lane that is only late never meets a full FIFO.
     - ``stall_out`` in ``make -f tb/bench.mk depth8`` and in the bench at
       ``EB_DEPTH`` 24: lane 5's clock stopped in mid-flit at x16, and the
       x4 case whose L0p entry must then deliver every x2 flit; every run
       at both depths
     - passed (bench on commit e7d2464, at ``EB_DEPTH`` 24 and 8; run
       021 signs off both levels with the mend)

Port faults of release 1.3
--------------------------

Two faults of release 1.3 (commit 973e4bd) show at its ports with input that
the interface specification allows. Both mends are in the RTL of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 27 20 10

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passed
   * - P4
     - A lane reset after its SDS and before its marked word, so that the
       realign loses its only lanes and stays pending, and a retrain about
       500 cycles later whose SDS follows the EIEOS by fewer than 63
       cycles. The quarantine restarted in every cycle of
       ``rx_laneL_in_reset`` while the realign was pending, and that flag
       stays high until the EIEOS, so the lane sat out the retrain's SDS and
       the link stayed down.
     - high
     - ``cfe_link_follower`` starts the quarantine once, in the first cycle
       that reports the reset while a realign is pending. The elastic buffer
       is emptied by the reset and the lane discards every word until its
       EIEOS, so no old SDS or mark can follow.
     - ``reset_pending``: lane 0 at x1 and lanes 0 and 1 at x2, each reset
       for 8 edges after its SDS, ``LINK_STATUS`` and every later flit;
       ``lane_reset``: a lane reset after an SDS and trained again within
       63 cycles sits out that SDS and joins at the next
     - passed (bench on commit d049db9, at ``EB_DEPTH`` 24 and 8; both
       levels signed off in run 024)
   * - P5
     - At ``EB_DEPTH`` 8, a second hold before the backlog of a first stall
       has drained: two lane clocks stopped 143 ns apart at x16, or a lane
       that misses its mark at an x16 retrain and again at the L0p entry to
       x8 after it. The lanes that keep their place gained elastic buffer
       words in the first hold, which drain only at the SKP rate, and the
       second hold overflowed them.
     - high
     - The deskew FIFOs have sixteen entries and count as full at eight, so
       the words of a hold stay in entries 9 to 15 and no elastic buffer
       gains one. While the width covers a lane that left, every pop of the
       link trims one more word from each link lane until each keeps three
       behind the pops in flight, with no mark near, so the lanes are back
       near their working fill and in step. A join drops the words ahead of
       the mark at once.
     - ``second_hold`` and ``second_hold_l0p`` in ``make -f tb/bench.mk
       depth8`` and in the bench at ``EB_DEPTH`` 24; ``lane_reset``,
       ``overflow`` and ``sds_spacing`` now pass at ``EB_DEPTH`` 8 as well
     - passed (bench on commit d049db9, at ``EB_DEPTH`` 24 and 8; both
       levels signed off in run 024)

Port faults of release 1.4
--------------------------

One fault of release 1.4 (commit 1603e4a) shows at its ports with input
that the interface specification allows. The mend is in the RTL of release
1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 27 20 10

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passed
   * - P6
     - At x16 with lane 1's clock stopped in mid-flit, the deskew control
       trims twice at word 0 of a flit while the width covers lane 1. Each
       trim skips the flit's last word, so no pop carries its last index, the
       crossbar never completes it and ``FLITS_DROPPED`` read 39 where 43
       flits were dropped. Every width from x2 to x16 loses one count for
       each such trim.
     - medium
     - A trim at index 32/W - 2 flags its pop as abandoning its own flit, as
       a marked pop that cuts a flit short flags the flit before it, and the
       FEC combine counts one dropped flit for each flagged pop.
     - ``trim_count`` (lanes 1 and 14 at x16 and lane 6 at x8, with exact
       counts); ``lane_reset``, ``ring``, ``sds_spacing``, ``outside_sds``,
       ``second_hold_l0p`` and the final read of ``overflow`` now read the
       counter exactly
     - passed (bench on commit c5686ac, at ``EB_DEPTH`` 16, 8 and 24; both
       levels signed off in run 026)

Review of release 1.4
---------------------

The change of release 1.4 (the quarantine counted from a reset's first
report, and sixteen-entry deskew FIFOs with seeks and trims) was reviewed
against the requirements, the specification and the interface specification
alone. The cases worked were fills and credits through the pop loop, trims
near marks and SDS, one and two holds, L0p entry and exit, skews of up to
five words, a lane reset at each point of a realign, clock stops with the
lane reset, the overflow quarantine at ``EB_DEPTH`` 24, the counters and
``LINK_STATUS``, and the area in the frozen outline. These faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 27 20 10

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passed
   * - V1
     - The outline was sized for 2,929 um2 of cells at 58%. The 1,040 flops
       and 16 clock gates that the larger deskew FIFOs add bring the
       partition to 3,410 um2 at the start, 67.6% of the same core, against
       the 58% of the requirements.
     - high
     - Release 1.5 sets ``EB_DEPTH`` to 16, the depth that the requirements
       plan, which removes 1,110 flops a partition. The cells then take
       2,916 um2 of the frozen core (57.8%) after the scan swap.
     - the floorplan check in CI, ``utilization``
     - passed (floorplan check on commit c5686ac; routed at 63.5% in
       run 026)
   * - V2
     - At x8 a lane reset just after an SDS, while the realign is pending,
       then a retrain whose SDS comes 48 words after the last, about 44
       cycles after the reset's first report. The lane is still in
       quarantine and sits out the retrain, while the Resets table said
       that it joins at the first realign after its EIEOS.
     - medium
     - The Resets table now states the quarantine as the exception, and the
       design keeps the fixed 63 cycles, since a retrain within them is the
       case that the quarantine is for.
     - ``lane_reset`` (a retrain within the quarantine is sat out)
     - closed by the text
   * - V3
     - The quarantine's 63 cycles had three origins in the documents (the
       flag's first cycle, the cycle after it, and "from the first cycle that
       reports"), and "a reset that begins while a realign is pending" was
       judged at the pin in one place and at the report in another.
     - low
     - Every text now counts the 63 cycles that follow the first cycle of
       ``rx_laneL_in_reset``, with the pending realign judged in that cycle.
     - ``lane_reset``
     - closed by the text
   * - V4
     - The fill never passes 15, so the sixteenth entry was said to be
       never written.
     - low
     - None. The FIFO is a ring, so every position is written in turn and
       one of them is free at a fill of 15. The specification now says so.
     - \-
     - closed by the text
   * - V5
     - With fifteen words in a deskew FIFO and a reset of eight edges, the
       top's pops during ``rx_laneL_in_reset`` (about ten cycles) leave up
       to four words, against the rule that the top pops it empty while the
       lane is in reset.
     - low
     - The rule now reads that the top discards the lane's words as they
       come, which empties the FIFO long before the lane can join.
     - ``lane_reset``, ``reset_pending``
     - closed by the text
   * - V6
     - Sentences from before the trims: the mark of entry 2 "not used",
       ``core_join`` "without ``core_pop``", and a late lane's five words
       "so no FIFO is full", where three plus five is the full level.
     - low
     - The texts now describe the trim, and the missing margin at five
       words of skew is a known limitation.
     - \-
     - closed by the text
   * - V7
     - The scan figures were those of the first placement: the longest chain
       under 900 flops and a load in about 9 us. The partition's core chains
       now have 1,394 flops each.
     - low
     - The Test mode section and the chain table give release 1.4's chains.
     - the floorplan check's chain lengths
     - closed by the text

Review of release 1.5
---------------------

The change of release 1.5 (the count of a flit whose last word a trim
skips, and ``EB_DEPTH`` at 16) was reviewed against the requirements, the
specification and the interface specification alone. The cases worked were
trims at every word index from x1 to x16, a trim beside a marked pop or a
realign, two holds, a hold that ends in a stall, the elastic buffer at 16
entries under SSC down-spread and +300 ppm, a lane reset and an overflow at
the new depth, the Gray pointer at 16 entries, and the area and scan figures.
These faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 27 20 10

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passed
   * - V8
     - The text gave one flag, abandoning "the flit in progress", to two
       pops that abandon different flits. At x16 a marked pop and a trim
       both carry index 0, so a trim at index 0 followed by an ordinary pop
       at index 0 could be read as counting nothing, and nothing said what
       becomes of the ring slot of a first half-flit that no second half
       follows.
     - medium
     - The specification defines the two flagged pops apart, with the flit
       that each counts, the cycle of the count and the slot, which the
       compressor allocates only at a second half-flit.
     - ``trim_count`` (trims at index 0 at x16, each followed by an
       ordinary pop)
     - closed by the text
   * - V9
     - ``flit_dropped`` was said to pulse only two cycles after the
       crossbar holds a flit's last half-flit, which a flit whose last word
       a trim skips never reaches.
     - low
     - The sentence now gives the pulse for a flagged pop as well.
     - \-
     - closed by the text
   * - V10
     - The size table set 13,289 cells at ``EB_DEPTH`` 16 with sixteen-entry
       FIFOs against 12,257 cells at 16 with eight-entry FIFOs, fewer than
       the flops added, and the area of 2,916 um2 was not said to include the
       scan flops.
     - low
     - The first synthesis counted an earlier RTL, so the table gives
       release 1.5's own synthesis apart from it, and the partition's
       sizing says that 2,916 um2 is after the scan swap.
     - \-
     - closed by the text
   * - V11
     - The lane chains were given as 925 and 926 flops, the count at
       ``EB_DEPTH`` 24; at 16 each lane has 544 fewer.
     - low
     - The chain table gives 650 and 651 flops and the core chains' 1,389.
     - the floorplan check's chain lengths
     - closed by the text
   * - V12
     - The limitation on the alignment models named only release 1.4's
       rules, while release 1.5's count is a rule on flagging a loss, which
       the models check and cannot reach without trims.
     - low
     - The limitation names both releases.
     - \-
     - closed by the text
