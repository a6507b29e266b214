=======================
Draa-CFE specification
=======================

Draa-CFE is the capture front end of a PCIe/CXL protocol analyzer. It taps one
direction of a 64 GT/s x16 link running in flit mode and turns the traffic into
timestamped trace records. The analyzer chip carries two of them, one per
direction. Sixteen lanes arrive on the south edge, each 64 bits wide with its
own forwarded clock. Eight identical partitions capture, descramble and align
two lanes each. The top de-stripes the aligned lanes into 1,024-bit half-flits,
corrects them with the flit FEC, finds the TLP headers for four matchers and a
four-level trigger sequencer, and writes every non-idle flit as a 256-byte
record into 16 two-port trace banks. The banks drain to the capture memory
controller over a 512-bit valid/ready stream.

The process is ASAP7. Setup is closed at SS, 0.63 V, 100 C and hold at SS and
FF, both with 5% OCV. The core clock and the lane clocks run at 1.0 GHz. At x16
the front end takes one flit every two core cycles into the banks without
dropping any, and the stream drains at half that rate, so the ring of 64 records
absorbs bursts.

What is seen at the ports and registers (signals, formats, registers, resets
and the outcome of colliding requests) is given in the interface
specification. This document covers the structure, the budgets and the
physical plan.


Levels and units
================

The design is hardened at two levels. The partition is hardened once and placed
eight times, all in R0. Partition ``u_partP`` takes chip lanes 2P (its local
lane 0) and 2P+1 (local lane 1).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``cfe_part``
     - Two ``cfe_lane`` pipelines, the ``cfe_fec_share`` of both lanes and a
       ``cfe_clock_mux`` at each lane clock pin. Its ``core_clk`` arrives
       already muxed from the top.
   * - ``cfe_lane``
     - ``cfe_lane_capture``, ``cfe_descrambler`` and ``cfe_os_finder`` on the
       lane clock, ``cfe_elastic_buffer`` across, ``cfe_deskew_fifo`` on
       ``core_clk``, and the lane's ``cfe_reset_sync``.
   * - ``cfe_top``
     - The eight partitions, the ``core_clk`` and ``hclk`` root muxes, the core
       reset synchronizer and its distribution flop, ``cfe_datapath``, the back
       end, 16 ``cfe_trace_bank`` and the register path.
   * - ``cfe_datapath``
     - ``cfe_link_follower``, ``cfe_deskew_control``, ``cfe_crossbar``,
       ``cfe_fec_combine``, ``cfe_fec_locate`` and ``cfe_fec_correct``.
   * - back end
     - ``cfe_tlp_boundary``, ``cfe_header_match``, ``cfe_trigger_seq``,
       ``cfe_compressor`` and ``cfe_drain``.
   * - register path
     - ``cfe_ahb_slave`` on ``hclk`` and ``cfe_reg_block`` on ``core_clk``.

Shared constants live in the packages ``cfe_pkg`` and ``cfe_gf_pkg``. Every
SRAM, clock gate, clock mux and synchronizer sits behind a wrapper
(``cfe_trace_bank``, ``cfe_clock_gate``, ``cfe_clock_mux``, ``cfe_sync`` and
``cfe_reset_sync``).

.. list-table:: Size
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - Requirement
     - First synthesis
     - Notes
   * - partition
     - 23,000 cells
     - 14,444 cells at ``EB_DEPTH`` = 24 (12,257 cells at 16), with deskew
       FIFOs of 8 entries
     - Each lane's elastic buffer is 16 entries of 68 bits and its deskew
       FIFO 16 entries of 65 bits. The first synthesis counted the RTL of
       that time; release 1.5's synthesis gives 13,289 cells (release 1.4's,
       at 24, gave 14,970).
   * - top, own cells
     - 19,000 cells
     - about 52,800 cells, 11,400 registers (trial synthesis)
     - Six registers of about 1,024 bits (the crossbar, the correction
       stage's shared delay, its two half-flit holds and its output, and the
       bank write data) and matchers at every DW position.

``EB_DEPTH`` is a package constant, even and between 8 and 24, and it moves
the partition size more than anything else. At the first synthesis we set it
to 24, the depth that brought the partition nearest the 23,000-cell estimate,
and the outline was sized for those cells at 58%. Since release 1.5 it is 16,
the depth that the requirements plan. Release 1.4 doubled the deskew FIFOs to
sixteen entries, 1,040 more flops a partition, and with the buffers at 24 the
cells filled 67.6% of the frozen core. The step from 24 to 16 removes 1,110
flops from the scan chains, 1,088 of them the eight entries of 68 bits in
each lane, so the partition starts at 58% of its core again. Every depth from 8 to 24 still works, and the testbench runs
the design at 8 and at 24 as well, since 24 is not a power of two and a
binary-reflected Gray pointer would get it wrong (see the partition pipeline).
The partition stays well under its estimate, while the top's own logic comes
out at almost three times its estimate. Nothing is padded or cut to reach a
size.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 1,000 ps
     - Every core register at both levels and both ports of every trace bank.
   * - ``laneN_clk``
     - top ``lane0_clk`` to ``lane15_clk``, partition ``lane0_clk`` and
       ``lane1_clk``
     - 999.7 ps
     - Capture, descrambler, ordered-set finder and the write side of the
       lane's elastic buffer. 999.7 ps is the +300 ppm bound. SSC spreads the
       clock down only, so it never runs faster.
   * - ``hclk``
     - ``hclk``
     - 2,500 ps
     - AHB-Lite slave and its half of the register handshake.
   * - ``scan_clk``
     - ``scan_clk``
     - 10,000 ps
     - Every scan flop in shift mode.

All clocks are asynchronous to each other, including the sixteen lane clocks.
Each crossing goes through ``cfe_sync`` (two plain flops) and carries a
Gray-coded pointer, a toggle with held data, or a level that is stable for
many cycles. The constraints bound every crossing path to half a
core period so that a Gray code changes one bit at a time at its synchronizer.

Every domain has its own reset.

* ``core_rst_n`` is asserted asynchronously and released through
  ``cfe_reset_sync`` at the top. One more flop then sends it to the top logic
  and to every partition, so the partition's ``core_rst_n`` is a synchronous,
  active-low reset in ``core_clk``. Core logic at both levels leaves reset at
  the fourth ``core_clk`` edge after ``core_rst_n`` rises.
* ``laneN_rst_n`` enters the partition as ``laneL_rst_n`` and is released
  there through ``cfe_reset_sync`` in ``laneL_clk``. It must be low for at
  least eight ``laneL_clk`` edges with the clock running. The capture flops
  have no reset of their own. A qualifier flop admits words from the third
  ``laneL_clk`` edge after the reset rises.
* ``hresetn`` is used ORed with its own two-flop synchronized copy. Assertion
  therefore takes effect two ``hclk`` cycles after ``hresetn`` falls, on a
  clock edge, while release is immediate, as the AHB-Lite master releases it
  synchronously. ``hresetn`` must stay low for at least three ``hclk``
  cycles.

ASAP7 has no scan flop with an asynchronous reset, so every flop takes its
reset synchronously, except the two flops inside each ``cfe_reset_sync``. A
domain whose clock is stopped is therefore not reset until its clock runs.

A reset of one side of a crossing must never create, lose or replay a
transfer.

* *Elastic buffer.* A reset of either side opens a reset window
  (``cfe_reset_window``) at its first reset edge. The window lasts while that
  side is in reset and for at least ten edges of its clock, and the far side
  sees it through a synchronizer. While a side sees either window it neither
  writes nor reads. Each side zeroes its own pointer four edges into its own
  window and whenever it sees the far window, so both pointers end at zero and
  the buffer is empty whichever side was reset. The core side also keeps a
  clear request from its window until it has seen the writer's acknowledge
  for two edges, and reads nothing meanwhile. The writer zeroes its pointer
  while it sees the request, so a writer whose lane clock stopped after EIOS
  is zeroed once its clock runs again, before any of its entries is read.
  Words that arrive while the writer sees the core side's window or request
  are dropped without an overflow report.
  A lane reset shorter than eight edges drops the lane's words until ten edges
  after the reset was first seen, but never creates or replays a word.
* *Register handshake.* Each direction carries a toggle. The slave holds
  address, write data and direction from the toggle of its request until the
  next request, and the register block holds its read data and error flag
  from the toggle of its answer until the next request. A core reset puts the
  register block into a handshake reset of at least 20 cycles, in which it
  follows the request toggle without executing it and clears its answer
  toggle after the tenth cycle. No request from before the reset is therefore
  executed after it. While the ``hclk`` side sees that handshake reset it
  clears its request toggle and answers a pending access and every new one
  with ERROR. These counts assume ``hclk`` at 250 MHz or faster. A reset of the
  ``hclk`` side keeps the request toggle, so an access already sent is executed
  exactly once with the fields that were sent. This relies on the three-cycle
  minimum low time of ``hresetn``.

There are two modes.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - Settings
     - Clocks
   * - ``func``
     - ``test_mode`` = ``scan_en`` = 0 (case analysis)
     - ``core_clk``, ``lane0_clk`` to ``lane15_clk``, ``hclk``
   * - ``shift``
     - ``test_mode`` = 1 (case analysis), ``scan_en`` timed as an input
     - ``scan_clk`` only. A ``cfe_clock_mux`` at the root of every domain
       selects it (``core_clk`` and ``hclk`` at the top, the two lane clocks
       in each partition), and the ``cfe_reset_sync`` outputs are held
       inactive.

The ``shift`` mode covers the capture cycle as well. ``scan_en`` is an input
from the tester there, with the window of the interface specification's Test
mode section, so both inputs of every scan flop, the scan enable pins and the
clock gates' test enables are timed against ``scan_clk``.


Partition pipeline
==================

Each partition holds two identical lane pipelines. A lane runs on its
forwarded clock up to the elastic buffer and on ``core_clk`` after it.

#. **Capture.** ``laneL_data``, ``laneL_valid`` and ``laneL_btype`` are
   captured on ``laneL_clk`` in flops at the south pins, with nothing between
   a pin and its flop. The two lanes' pins interleave bit by bit, so both
   lanes' capture flops share one strip.
#. **Descramble.** A 64-bit parallel form of the lane's 23-bit LFSR, with the
   masks for 64 serial steps worked out at elaboration. Data words are
   descrambled and advance it by 64 bits. Only SKP holds the LFSR, EIEOS
   reloads the seed after its second word, and every other ordered set
   advances it, with symbols 1 to 13 of TS1 and TS2 descrambled. A set with
   an unknown identifier advances it and is not descrambled, and a second
   word with no first word since the lane reset counts as such a set. A word
   of the reserved block type is ignored and leaves the LFSR as it is. The
   lane number that picks the seed is 2P + L, from ``cfg_part_id``. After a
   lane reset the LFSR is out of step with the transmitter's until the first
   EIEOS reloads it. Until then only EIEOS words pass, and the out-of-step
   flag holds the elastic buffer's read side as in the writer's reset window,
   so ``rx_laneL_in_reset`` stays high and the lane joins no set.
#. **Ordered-set finder.** Writes data words and the first word of EIEOS,
   TS1, TS2, SDS and EIOS into the elastic buffer, each ordered set with its
   event code, which the descrambler takes from symbol 0. SKP, second words
   and unknown sets are not written. The first data word after an SDS carries
   the alignment mark, whatever ordered sets come in between. If that word is
   dropped by a full elastic buffer, the mark is lost with it.
#. **Elastic buffer.** ``EB_DEPTH`` (16) entries of 68 bits (data, mark, event
   code), one clock gate each, written on ``laneL_clk``. Positions count
   modulo 2 x ``EB_DEPTH`` and cross as the middle 2 x ``EB_DEPTH`` codes of a
   reflected Gray sequence, which is cyclic with one bit changing per step at
   any even depth, 24 included. A word that meets a full buffer is dropped.
   The loss crosses by a request and acknowledge pair and leaves as a pulse on
   ``rx_laneL_overflow`` within about eight core cycles, repeated every six to
   eight cycles while words are still being dropped. The read side takes an
   ordered-set entry whenever it has one, and a data word while the deskew
   FIFO's registered fill is below 15. It therefore runs at minimum fill,
   inserts bubbles when the lane is slower than the core, and never loses a
   word on the way to the FIFO. The read pushes into the FIFO at the same edge
   and does not count that edge's pop. An ordered-set entry becomes an
   event on ``rx_laneL_os_*`` at once.
   Events do not pass the deskew FIFO, so an event can reach the top ahead of
   data words that still wait in it.
#. **Deskew FIFO.** Sixteen entries of data and mark, one clock gate each.
   The first eight are the working range, five words (5 ns) of lane-to-lane
   skew plus three for the pop loop, and a fill of eight counts as full for
   the stall rule. Entries 9 to 15 take the words that arrive in a hold until
   the stalled lane is left out, so that the elastic buffer never gains a word
   then. The buffer read pushes into the FIFO in the same cycle. The top pops
   it with ``core_pop``, and the popped word leaves on ``rx_laneL_data`` one
   cycle later. A pop of an empty FIFO is ignored, and the outputs hold their
   last value between valid words. The fill (0 to 15) and the marks of the
   first three entries, after each edge's push and pop, leave from flops. A
   ``core_join`` pulse alone makes the lane seek its mark: at the edge after
   the next, the FIFO drops every entry ahead of its first marked entry (all
   of them if none is marked), and it then drops unmarked words as they
   arrive until it has kept a marked one. With ``core_pop`` in the same cycle,
   ``core_join`` makes the pop a trim, which drops the entry behind the head
   as well. A lane reset leaves the FIFO alone, and the top discards its
   words as they come. The sixteen positions are used in turn, and at most
   15 hold words, since the lane takes a word only while its fill is below
   15.
#. **FEC share.** The partition keeps one share for both lanes. For each of
   the three codewords it accumulates S0 and S1 over the bytes of those of its
   lanes whose number is below W, and a lane at or above W adds nothing. A
   word holds at most three bytes of a codeword, at flit positions W apart, so
   each word adds alpha^n x (b + b' alpha^W + b'' alpha^2W) to S1 and moves
   the weight on. The sum in brackets is formed from each FIFO head for all
   five widths and registered at every edge, together with the word index
   and width, which therefore pass at most two gates before their flops.
   Because the codeword that a bracket feeds changes by one with every word,
   each lane keeps its weights by bracket and turns them one place per word,
   and the products are routed to the codewords only at the end. The sums
   restart at k = 0, and the share leaves from flops one cycle after the
   flit's last word (k = 32/W-1), valid only if every lane of the partition
   below W returned that word.

The top decides the pops from the reported fills. The fill that it reads left
a partition flop at the last edge, and the pop that the top registered at that
same edge has not yet reached it, so one pop is in flight. The top keeps a
credit per lane (reported fill less the pop in flight) and pops every active
lane together when every credit is at least one. Before each pop it checks the
mark of the entry the pop will take, entry 1 when a pop is in flight and entry
0 otherwise, or entry 2 after a trim (below). A marked entry is
popped only after a pending realign with its new width and lane set has been
registered, and then as word 0 of a new flit on every lane of the new set
together. Every one of those lanes must show the mark at the entry it will pop,
so a joining lane that still holds an unmarked word keeps the marked pop
waiting until its join has discarded that word. A mark with no realign
pending holds the link until an SDS arrives.
No path from a partition input to a partition output is
combinational, and every partition output is driven directly by a flop.

The lanes' reset and overflow flags change slowly, so the top registers them
once before the pop decision and the link follower read them. Only the fills,
the marks and the ordered-set events reach the pop decision straight from the
partitions. A lane therefore leaves the active set one cycle later than its
partition first reports a reset or a lost word. Its deskew FIFO takes no word
while the partition reports the reset, so the pops of that extra cycle can
only take words from before the reset. The registered flag stays high for as
many cycles as the partition's (at least ten), so the top still empties the
FIFO while it sees the lane in reset.


Top pipeline
============

The top datapath runs from the deskew control to the corrected half-flit. The
back end runs from the TLP boundary stage to the drain.

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Stage
     - Work
     - Cycles
   * - deskew control
     - Registers ``core_pop``, word index and width for the partitions from
       the fills and marks, and from the lanes' reset and overflow flags a
       cycle after they leave the partitions. The same pop control is
       delayed in the crossbar to meet the returning words.
     - 1
   * - crossbar
     - De-stripes the popped words (x16, x8, x4, x2 or x1) into the 1,024-bit
       half-flit register, one clock gate per 64-bit group. Each group is
       written by one word and picks from one of five lane bytes.
     - 1
   * - syndrome combine
     - Sums the shares of each half of the row (partitions 0 to 3 and 4 to
       7) and registers each sum above its half, then XORs the two sums and
       decides whether the flit is complete. Only the partitions that hold
       lanes 0 to W-1 give a share, so each share is masked with its own
       valid. An incomplete flit is dropped and counted here.
     - 2
   * - locate
     - Looks up log S0 and log S1 in one cycle and subtracts them in the
       next, giving position n = (log S1 - log S0) mod 255 and magnitude S0
       for each codeword, or uncorrectable.
     - 2
   * - correct
     - Every half-flit passes three shared delay registers and a hold
       register of its own half. The first half-flit leaves with up to three
       bytes corrected, the second one cycle later, and each correction is
       charged to its lane. With the second half-flit it registers, for each
       64-bit group of the TLP bytes, whether the corrected group is zero.
     - 2
   * - boundary
     - Works out, for every DW, where the next TLP would start. The second
       cycle follows that chain within blocks of four DWs, joins the block
       maps into maps of 16 DWs and registers them. A start on the last TLP
       DW of a half-flit is reported with the next half-flit, together with
       the DW that completes its key.
     - 2
   * - match
     - Four 64-bit value and mask comparators at every DW position. They
       compare in the boundary stage's first cycle, and only their results
       wait for the start marks. In this cycle the chain is followed through
       the two maps from the start carried in, which is the only step of the
       boundary stage that has to finish before the next half-flit, and its
       starts go straight into the match registers. A header whose first byte
       is zero (a NOP) never matches.
     - 1
   * - sequence
     - Takes the matches of one half-flit in DW order as a composition of
       per-position level maps, so more than one level can pass in one
       half-flit. Registers the trigger.
     - 1
   * - cross-trigger out
     - Registered ``xtrig_out`` next to its pin.
     - 1

A codeword is uncorrectable, and nothing is charged, when exactly one of S0
and S1 is zero or the position falls outside the codeword.

The boundary stage treats a NOP as a start of one DW, and the start flag of a
correctable flit always restarts parsing at DW 0. After a dropped flit, or in
an uncorrectable flit, it drops the TLP it was carrying and marks no header
until a flit arrives with the start flag set, which it parses from DW 0. The
start flag sits in the second half-flit, which is on the stage's input while
the first half-flit is resolved. A start on the last TLP DW (31 or 58) is
matched with the next half-flit, and is dropped if that half-flit belongs to a
lost or uncorrectable flit. Because a matcher fires only on a header whose
first byte is not zero, an idle flit can never complete a match.

The compressor takes the corrected half-flits in parallel with the boundary
stage. Banks 0 to 14 write both rows of a flit into the next free record as
they arrive, before it is known whether the flit is idle. A flit is idle when
all 236 TLP bytes are zero and the DLP start flag is set, so that no TLP runs
into it. When ``compress_enable`` is set, an idle flit with no uncorrectable
codeword is not kept and its slot is used again. A flit with an uncorrectable
codeword is always kept, because its bytes cannot be trusted. The keep
decision, ``compress_enable`` and the ring-overflow count are all taken at
the second half-flit. The first half-flit is tested for zero as it arrives,
and the second comes with its TLP bytes already tested by the correction
stage, so the keep decision and the ring allocation take only a few gates.
Bank 15, which holds the CRC bytes 248 and 249, the timestamp and the status
word, writes four cycles behind the others through a 64-bit delay line, so the
trigger mark of either half-flit is in the status word when it is written. A
record counts as written once bank 15 has written its second row. The banks
form a ring of 64 records (128 rows). Whether the ring has room is decided at
the first half-flit: it is full when 64 records are allocated, those still in
bank 15's delay line included, and not yet freed. A kept flit that meets a
full ring is counted as an overflow and not written.

The drain reads eight banks per cycle and sends each record as four 512-bit
beats. A read returns its data two cycles after it is issued, and the stream
registers are driven straight from flops, so two skid entries behind the
output register keep one beat a cycle going while ``exp_ready`` is high. A slot
is freed at the edge that registers the read address of its last beat.

The link follower reads the ordered-set events of the lanes that are enabled
and not in reset. It keeps the rate and the trained width from TS1 and TS2.
Any SDS opens a realign to the width that it names (a code above 4 is taken as
x16), and when several lanes report in one cycle the lowest lane wins. The SDS
is registered first, and each further SDS recomputes the width and the set.
The new set is lanes 0 to W-1 less those that are disabled, in reset, leaving
or in quarantine. Two cycles after the SDS event, the lanes of the new set that
are neither active nor already in the pending set get a one-cycle
``core_join`` pulse and drop words to their mark. Lanes that stay pop in step, and the new width takes effect at the
marked pop, so no flit in flight is lost. A realign from an empty active set
is a link-up, and an empty active set means the link is down. Before the first
link-up the width in use is x1.

A lane is quarantined for 63 cycles after its elastic buffer dropped a word,
and is left out of every new set meanwhile. The lost words may lie behind an
SDS or a mark that is still buffered, and that SDS cannot realign the lane.
63 cycles cover a full elastic buffer, the deskew FIFO and the crossing. A
lane whose reset is first reported (``rx_laneL_in_reset`` rises) while a
realign is pending is quarantined for the 63 cycles that follow that cycle, so
that a mark or SDS of that realign still on its way from before the reset
cannot realign it. The
count does not restart while the lane waits for its first EIEOS, because the
elastic buffer was emptied by the reset and the lane has discarded every
word since, and a retrain's SDS can follow its EIEOS closely. A reset that
begins outside a realign needs no quarantine, because the top discards the
lane's deskew words as they come, one a cycle, and none is left by the time
the lane has sent the EIEOS, training sets and SDS that it needs to join.

A lane leaves the active set when it is in reset or disabled, when its elastic
buffer dropped a word, when it stalls, or when it sent EIOS and its credit has
reached zero. A lane is blocked in a cycle when it has no credit (and has not
sent EIOS) while the link pops normally, or when it has no marked word next
while a mark holds the link. A lane that has been blocked for two consecutive
cycles while any active or pending lane has a full deskew FIFO (fill 8) stalls.
It is left out of the pops from the next cycle, so the other lanes resume at
once, and it leaves the active set one cycle later. While the width in use
still includes a lane that left, the other lanes keep popping, every flit is
dropped and counted, and the pops trim the backlog described below. A lane
rejoins at the next realign. Lanes that
dropped words must rejoin this way, because the words they lost would
otherwise leave them out of step with the rest for good.

A stalled lane of a pending realign also leaves the pending set, and the
realign completes with the other lanes. The stall therefore stands in for a
realign time-out when a lane of the new set never shows its mark, for example
because its SDS was corrupted. The rule lies between two bounds, and the full
FIFO is what tells them apart. A lane that is only late is blocked for at most
five words of skew and about three cycles of reports, and the other lanes'
FIFOs hold those five words above their working fill of two or three, at most
eight, so it is not taken out however long that takes, though at five words
with no margin (Known limitations). Lanes that hold their words gain one deskew entry a cycle from the
moment their deskew FIFO is full until the pops resume, that is the two
blocked cycles and four more, so they reach at most 14 of the 15 entries and
their elastic buffers stay at minimum fill, whatever their depth.

Those words would otherwise stay, because each lane delivers one word a cycle
and the pops take one, and a second hold would start from a full FIFO. So
while the width in use includes a lane that left, every pop of the link is a
trim on all of its lanes, which removes one more word from each. Trims need
every link lane to keep at least three words behind the words in flight, no
link lane to report a mark, no realign pending and no SDS event, since each
lane's mark follows its SDS. All lanes lose the same words, so they stay in
step for the next realign, and the latest lane ends near its working fill.
After a trim two words are in flight, and the next pop reads the fill against
two and the mark of entry 2. The ``stall_out``, ``second_hold`` and
``second_hold_l0p`` runs check it at ``EB_DEPTH`` 16, 8 and 24 (``make
depth8`` and ``make depth24``), with two lane clocks stopped 143 ns apart at x16, and a lane
that misses its mark at an x16 retrain and again at the L0p entry after it.

Every lane outside the active set (in reset, disabled or left) is popped
whenever its credit is at least one, marks or not, so that its buffers keep
moving and no stale word reaches a later join. Two kinds are spared: lanes of
a pending realign, which are left to their join, and every enabled lane while
an SDS is arriving or has just been registered, because its mark may follow.

A flit is dropped when one of its pops missed a lane of 0 to W-1, a popped lane
returned no word, or a share was missing. Such a flit is counted when its last
word reaches the crossbar. Two kinds of flit never get a pop at their last
index, and the deskew control flags one pop for each of them as abandoning a
flit:

* a marked pop at a word index other than 0 abandons the flit that it cuts
  short, the one before its own word 0;
* a trim at index 32/W - 2 abandons the flit of its own words, whose last
  word it skips (at x16 that is a trim at index 0).

The flag travels with the pop through the crossbar, and the FEC combine
counts one dropped flit for it in the cycle in which the crossbar register
takes that pop's word. A flagged pop is never at the last index of a flit,
so no flit is counted twice. For example, at x16 with lane 12 stalled out, a
trim at index 0 on flit B counts B, and the next pop starts flit C at index
0. B's first half-flit takes no ring slot, because the compressor allocates a
slot only when a second half-flit keeps it, and C's first half-flit is
written over it. ``flit_dropped`` pulses two cycles after the crossbar
register holds a flit's last half-flit or the word of a flagged pop, and only
these flits are counted in ``FLITS_DROPPED``. Words that an elastic buffer
drops, for example while a lane stalls, are not counted there.

The configuration (matchers, sequencer, compressor, lane enables) and every
counter live in ``core_clk``. A lane's correction counter can add three per
flit, one flit every two cycles, which no handshake to ``hclk`` could carry.
The AHB-Lite slave carries each access across by a toggle in each direction
over ``cfe_sync``, with the fields held stable, and the register block answers
with read data and an error flag taken at one ``core_clk`` edge. An OKAY access
takes 4 to 5 wait states, and back-to-back accesses take no more. Matcher and
sequencer settings go into shadow registers that are loaded when the
sequencer is armed.


Realign protocol check
======================

Two Murphi models in ``model/murphi`` check the lane alignment. ``make model``
runs them, outside CI. The protocol model passes flits over two lanes (x2 and
x1, two words per lane and flit at x2, as at x16) through skew queues, elastic
buffers and deskew FIFOs while the link narrows, widens and retrains, with
lane resets and stopped clocks as faults. It checks that no flit is lost or
repeated without the loss flag, that every pop takes words of one flit at the
right index and width, that a realigned flit starts at marked words, that no
buffer overflows and that a pop is always possible again. The pop loop model
steps ``core_clk`` through the credit loop, the three reported marks and one
width change, and checks that no empty FIFO is popped and that a marked word
leaves as word 0 on every lane of the new width at the same edge.

The models assume what the interface specification asks of the link and the
PHY: ordered sets only between flits, bounded skew between the lanes, a lane
reset held across the restart of a clock that stopped other than after EIOS,
and consecutive SDS further apart than a realign takes. They also assume lanes
that never run faster than the core, ordered sets of one buffer entry in the
protocol model and an SDS of two in the pop loop model, and sizes far below
the design's (elastic buffers of two or three entries, deskew FIFOs of four or
five). They leave out SKP removal, word contents, the scrambler and the FEC,
and each leaves out what the other covers, faults and time-outs in the pop
loop model and the latency of the reports in the protocol model (Lane
alignment models, sections The protocol model and The pop loop model).

They found fifteen failing cases in the plan as first written, which the
design review lists as M1 to M15 with the rule that covers each in the RTL.
The RTL settles most of them by rules of its own rather than those the models
add. It has one pop in flight, so the mark is read at entry 1. It drains the
lanes outside the active and pending sets instead of making them join at once,
lets the stall rule end a realign whose mark never comes, quarantines a lane
reset during a realign, and pushes into the deskew FIFO at the edge of the
buffer read instead of through a stage register. Two cases rest on the
interface rules above (M2 and M8). The RTL first allowed two (M7 and M15);
both are now prevented, as the review table says.


Throughput
==========

At x16 every lane delivers one word per cycle, which is one half-flit per
cycle, so a flit arrives every two cycles and each of its two rows is written
into all 16 banks in one cycle. The drain sends one beat per cycle, a record
every four cycles. A burst of back-to-back non-idle x16 flits therefore fills
an empty ring at a net rate of one record every four cycles, in about 256
cycles. The testbench measures the write rate (goal 500 flits per 1,000
cycles) over a burst shorter than that, and the drain rate (goal 1,000 beats
per 1,000 cycles) while the ring holds a complete record and ``exp_ready`` is
high.

Lane clocks may run up to 300 ppm faster than ``core_clk``. The elastic buffer
then gains one word about every 3,300 lane cycles, and the SKP words that it
drops take that back. Lanes that are slower (SSC) leave bubbles that hold the
pops back without loss.


Latency budget
==============

The cross-trigger bound is 24 core cycles from the lane clock edge that
captures a flit's last word at the pins to the ``core_clk`` edge at which
``xtrig_out`` is first high, with the lanes aligned and the buffers at minimum
fill. The worst case is a key completed in the second half-flit, which leaves
the correction stage one cycle after the first. The count below follows the
registers of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Edge
     - Register
     - Cycles after capture
   * - L0
     - Capture flops
     - 0
   * - L1
     - Descrambler output
     - 1
   * - L2
     - Elastic-buffer entry and write pointer
     - 2
   * - C1, C2
     - Write pointer through the synchronizer (C1 up to one cycle after L2)
     - at most 4
   * - C3
     - Buffer read, deskew FIFO push, fill report
     - at most 5
   * - C4
     - ``core_pop`` at the top
     - at most 6
   * - C5
     - Popped word on ``rx_laneL_data``
     - at most 7
   * - C6
     - Crossbar half-flit register, FEC share
     - at most 8
   * - C7
     - Share sums of the two halves of the row
     - at most 9
   * - C8
     - Combined syndromes
     - at most 10
   * - C9
     - Logarithms of the syndromes
     - at most 11
   * - C10
     - Located errors
     - at most 12
   * - C12
     - Second corrected half-flit (the first leaves at C11)
     - at most 14
   * - C14
     - Boundary maps of 16 DWs (boundary, two cycles)
     - at most 16
   * - C15
     - Matches, on the starts resolved in the same cycle
     - at most 17
   * - C16
     - Sequencer fire
     - at most 18
   * - C17
     - ``xtrig_out``
     - at most 19

That leaves five cycles of the 24. They belong to the design, not to wires.
Every long wire has to fit inside an existing stage, as the crossbar gather
and the compressor's path to the banks do. The table counts the buffers at
minimum fill, and each word of extra fill on the latest lane adds one cycle.
The testbench measures 18 to 20 cycles, the worst in the ``tlp`` run.


Memories
========

The trace banks are the kit's two-port register file ``fakeregfile_128x64``,
8.36 by 33.6 um, with every signal pin on its west edge on M4 (212 pins) and
its supply rails on M4. Both of its clocks are ``core_clk`` and its write mask
is tied high. Read data appears one cycle after the read edge. The wrapper
``cfe_trace_bank`` hides the macro's pin names. The kit's simulation model has
the wrong ports, so the project has its own (used in simulation only, never in
synthesis).

The macro has a typical view only. It carries a 10% derate at every corner,
and every timing figure that rests on it is an estimate. Sign-off charges
each bank 5.5 mW of library power plus the 4 mW that the requirements add,
about 153 mW for the sixteen (run 014).


Floorplan
=========

::

    north: scan, test_mode, core_clk, core_rst_n          AHB-Lite, xtrig
   +----------------------------------------------------------------------+
   | top strip: western lanes'  | crossbar, FEC, link | boundary,         |
   | words running east         | follower, register  | matchers, seq,    |
   |                            | block               | compressor        |
   +----+----+----+----+----+----+----+----+------------------------------+
   | P7 | P6 | P5 | P4 | P3 | P2 | P1 | P0 | 4 x 4 banks                  |
   |    |    |    |    |    |    |    |    |                              |
   |    |    |    |    |    |    |    |    +------------------------------+
   |    |    |    |    |    |    |    |    | drain                        |
   +----+----+----+----+----+----+----+----+------------------------------+
    south: lanes 15 ... 0, in bump order         export

Every wide interface is on the south edge. The lanes run in the tap PHY's bump
order with lane 15 westmost, and each partition's two lanes interleave bit by
bit around their two forwarded clocks. The export stream sits at the east end
in the memory controller's bit order. AHB-Lite, the cross-trigger, the core
clock and resets and the scan ports use the north edge.

Partition
---------

The partition was sized from the synthesis at ``EB_DEPTH`` = 24 with deskew
FIFOs of eight entries: 2,929 um2 of cells once its flops are swapped to scan
flops, at a utilization of 58%. Two rows at the north and two at the south
edge are kept free of cells for the pins. The outline was frozen at RTL
freeze. With the sixteen-entry deskew FIFOs and ``EB_DEPTH`` = 16 the cells
take 2,916 um2 of the same core once the flops are swapped, 57.8% at the
start.

.. list-table::
   :header-rows: 1
   :widths: 32 26 42

   * - Item
     - Value
     - Derivation
   * - Core
     - 35.532 x 142.02 um
     - 2,929 / 0.58 at 1:4, 658 sites by 526 rows
   * - Outline
     - 35.532 x 143.1 um
     - the core and a 0.54 um pin band at each end
   * - South pins (M5)
     - 138 at four tracks (0.192 um), about 27 um
     - Both lanes bit by bit, lane 1 to the west, the two forwarded clocks in
       the middle with an empty track on each side.
   * - North pins (M5)
     - 318 at two tracks (0.096 um), about 31 um
     - Lane 1's outputs to the west, lane 0's to the east, and the top's
       inputs and the scan ports between them.
   * - Capture strip
     - the south 3.24 um (12 rows)
     - An exclusive region for the flops that the lane inputs feed, so every
       bit reaches its flop over about the same wire.
   * - Lane region
     - the south 40% of the core
     - The rest of both lane domains, next to the capture strip, so the lane
       trees stay short. ``core_clk`` logic fills the north part.
   * - Ordered-set reports
     - under their north pins
     - The registers of ``rx_laneL_os_*``, with their inverters and port
       buffers, are moved to their pins after global placement, because the
       top's deskew control and link follower take them through their
       longest paths. Global placement had left lane 1's 60 to 100 um away.
   * - Routing layers
     - M1 to M6
     - M7 and above belong to the top

Top
---

The die is the partition row with its channels, the bank column to its east
with the drain beneath the banks, a port strip below and the top strip above
both. The strip runs the full width of the die, over the bank array as well.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Item
     - Value
     - Derivation
   * - West margin
     - 5.994 um
     - half a channel, which keeps P7's halo off the die edge
   * - Channels between partitions
     - 11.988 um
     - The requirement's 12 um in whole sites. No top signal crosses a
       partition east to west (the top's M7 runs north and south only), so a
       channel carries only the partition halo, straps and a few buffers.
   * - Partition row
     - 368.172 um
     - 8 x 35.532 + 7 x 11.988, from 5.994 to 374.166 um
   * - Bank column
     - 81.39 um
     - 4 x (8.36 bank + 11.988 pin channel on its west side). The westmost
       pin channel is also the channel east of P0.
   * - East margin
     - 3.66 um
     - keeps the outer banks clear of the die edge
   * - Die width
     - 459.216 um
     - 5.994 + 368.172 + 81.39 + 3.66
   * - South port strip
     - 11.34 um
     - two rows of lane buffers in the middle, laid out the same way under
       every partition, from 0.54 to 11.88 um
   * - Partition row height
     - 143.1 um
     - the partition outline, from 11.88 to 154.98 um
   * - Top strip
     - 85.59 um
     - east-west tracks of the global route, below; from 154.98 um to the
       core's top at 240.57 um
   * - Die height
     - 241.11 um
     - 0.54 + 11.34 + 143.1 + 85.59 + 0.54
   * - Die area
     - 0.111 mm2
     - 459.216 x 241.11 um; the outline is fixed at RTL freeze

*Top strip height.* The strip is sized by its east-west wires, which only M2,
M4 and M6 carry above the row. Their tracks (0.039, 0.048 and 0.064 um
pitch) give 62 tracks per micron of height, of which the global router counts
three quarters as usable, about 47. The worst cut lies above P1 and P0
(x = 310 to 350 um), in the middle of the back end. There the global route of
run 004 runs 3,012 east-west wires through the strip, of which about 1,900
are the header matchers' own: each of the 512 key bits reaches 32 positions,
and each half-flit bit reaches eight comparators. The corrected half-flit,
the boundary stage and the compressor's bank data make up most of the rest.
The first count of this cut, 1,150 wires, left the matchers' wiring out.

3,012 wires take 75% of the 4,011 usable tracks of 85.59 um, and the global
route ends with 489 tracks of overflow, in spots of at most 107%. At 80.7 um
the overflow was 6,453, and five microns more than 85.59 um took it only to
about 320, so 85.59 um (317 rows) is where added height stops paying. The cut
between P4 and P3 carries about 1,100 wires and the west end under 500, so the
height is set by the back end alone.

The supply grid takes about 1.7 of the 62 tracks per micron: the M6 straps
(two of 0.288 um every 5.4 um) about one and the M1 and M2 rails about 0.7.
Halving the M6 straps gained about as much as two microns of strip in run
004, and the banks reach M7 through the same straps, so the grid stays as
it is until the IR drop has been checked on a routed die.

The placer gathers the crossbar, combine, locate and correction in the middle
of the strip (x = 150 to 350 um), where each lane's popped word runs east
once, and the boundary stage, matchers, sequencer and compressor east of them,
over P2 to P0 with the compressor's bank registers over the bank array, so
the corrected half-flit also crosses each cut once. The west end above P7 to P5 carries the western lanes' words and
holds almost no cells. Byte columns fenced above their own partitions were
tried in run 005 and raised the overflow, because the x8 to x1 sources of
lanes 0 to 7 then run west and come back east as the half-flit. The AHB slave
and the register block sit in the back end's north-west part, 60 to 90 um
west of their pins at the strip's east end.

*Bank column.* The sixteen banks stand in a 4 x 4 array on the drain, from
24.57 to 165.45 um, with 2.16 um (eight rows) between bank rows, and the strip
runs on over the array from 167.4 um. Every bank faces west into its own
channel. The write side (data, address, enable) enters each channel from the
strip above and the read side leaves at its foot for the drain, so a
horizontal cut through a channel meets at most about 290 wires (write side of
the banks below it, read side of the banks above), against 333 M3 and 250 M5
tracks in 12 um, or 50%. Each bank's write mask is tied high through one tie
cell, where the flow's one tie a pin put 64 more wires a bank into the
channels. The drain and the export port registers take the 24 um below the
array, beside the export pins, whose 515 pins span about 50 um at two M5
tracks each. Its 900 um2 of cells fill about half of its rows.

*Utilization.* Outside the partitions (40,680 um2) and the banks (4,490 um2)
the core has about 65,000 um2 for the top's own cells. The placed top has
10,674 um2 of them, 16.4%. The strip is sized by wires, not cells, which
leaves room for the repeaters and hold buffers of the long buses.

Partitions route up to M6 and the top up to M7. Partition pins on both edges
are on M5. The top's die pins on the south edge are on M5, straight below the
matching partition pins.

Clocking
========

Lane capture
------------

The tap PHY presents data valid from 220 ps before to 160 ps after the rising
edge of the forwarded clock at the pins. The south strip gives each lane's
clock and data the same path to the partition pins, at most 30 ps long with at
most 20 ps of mismatch between them. The partition's constraints therefore
take the window as 200 ps before to 140 ps after the edge at its own pins.

At a capture flop, with 30 ps setup uncertainty, 10 ps hold uncertainty and
the scan flop's setup of about 36 ps and hold of about 3 ps at SS, the data
delay minus the clock delay (both from the partition pins) must stay between
about -127 and +134 ps, less the 5% OCV on each path. Balancing the whole lane
domain (about 1,300 flops per lane) would put the capture clock at 250 to 350 ps
against 30 to 50 ps of data, far outside that window. The capture flops
therefore get their own short branch.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Target (SS)
     - Value
     - Reason
   * - Capture-branch insertion, partition pin to capture flop
     - 100 to 150 ps
     - the shortest tree that reaches 67 flops per lane across the strip
   * - Spread of data minus clock per lane
     - 60 ps
     - the requirement's limit
   * - Lane insertion in the partition, every lane flop
     - 320 ps
     - the rest of the domain, compact beside the capture strip
   * - Lane path through the top's south strip
     - 30 ps, 20 ps mismatch
     - what the 350 ps limit leaves the top
   * - Lane insertion from the chip pin
     - 350 ps
     - the requirement's limit

Hold at SS is the tight side. With 30 ps of data and a 150 ps branch, data
minus clock is about -120 ps, and with OCV the hold check fails by a few
picoseconds. The branch must therefore be built near the bottom of its range,
or the data paths lengthened. At FF every delay shrinks and both margins
grow. The capture to descramble paths see the difference between the branch
and the main tree (about 170 to 220 ps at SS) as clock skew in the hold
direction. Their hold padding is budgeted next to the capture strip. Both
targets are in the constraints, and the per-lane report from the routed
database gives every lane's slack, spread and insertion at SS and FF.

Core clock
----------

``core_clk`` enters at the north centre. Its insertion from the top root is
limited to 600 ps and its skew to 100 ps, measured flat across the partitions.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Target (SS)
     - Value
     - Reason
   * - Partition, ``core_clk`` pin to its flops
     - 280 ps, skew 50 ps
     - 2,788 core flops in the north part of the partition, behind three
       root delay cells (AHB and scan clocks, below)
   * - Top, root to partition pins and to its own flops and banks
     - 300 ps, skew 40 ps
     - up to 260 um of wire from the north centre to P7 and to the banks
   * - Flat
     - 550 ps, skew 90 ps
     - 50 ps and 10 ps of margin

The top's tree is balanced to the latency that the partition's timing views
give at its ``core_clk`` pin. Port budgets count from the mean clock arrival at
the port registers, so the insertion does not eat into them, but every port
register must sit next to its pin and within the skew target of that mean. The
export registers stand in the south strip under the bank column and the
cross-trigger registers at the north edge above the sequencer.

AHB and scan clocks
-------------------

``hclk`` drives only the AHB slave and its half of the handshake (about 100
flops under the AHB pins), so its tree is small and has no target beyond setup
and hold.

In shift mode every register runs on ``scan_clk``, and the paths between
domains, which are crossings in the functional mode, become ordinary
single-clock paths with a hold check. Chains never mix domains, but a shift
cycle also captures every functional D input, so the trees must line up in
shift as well. ``scan_clk`` reaches the registers in four ways.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Branch
     - Structure
   * - top core registers, partitions' ``core_clk`` pins
     - the core root mux, then the core tree, exactly as ``core_clk``
   * - partitions' ``scan_clk`` pins (lane roots)
     - the core tree's leaf net at the partition's ``core_clk`` pin, through
       an AND gate with ``test_mode`` (``cfe_clock_tap``) beside the pin
   * - ``hclk`` registers
     - a delay line into the ``hclk`` root mux, then the ``hclk`` tree
   * - lane registers inside a partition
     - the lane root mux, then the lane tree

The ``hclk`` delay line is sized in the flow, one buffer at a time at SS,
until the mean ``hclk`` register arrival is just before the mean core
register arrival. It is built of the same LVT buffers as the core tree, so
it tracks it at FF. The taps follow the core tree by construction, about
13 ps after the ``core_clk`` pin at FF. In the functional mode ``scan_clk``
is held low and ``test_mode`` closes the taps.

Inside the partition the lane trees stand behind the root mux and the
capture strip and came out about 90 ps later than the core tree at SS in run
006. The shift port budgets count from the mean arrival over all of them, so
the core registers that drive ``rx_*`` were early against it, and every
core-to-lane path needed hold buffers. Four buffers at the root of the
partition's core tree close most of that gap, and keep the ``rx_*`` outputs
inside their shift hold budget also when a lane tree comes out a level
deeper. They add about 80 ps to the flat core insertion, which stays under
its 600 ps limit.

The tester times every port at the pins, against the edge of ``scan_clk`` at
its own pin, and changes the inputs half a period away from the edge that
captures them (interface specification, Test mode). The partition's shift
budgets are the top's share of that window, so neither level's port timing
rests on the other's tree. Paths between the levels' registers keep the
functional mode's budgets, counted from the mean arrival.

``scan_en`` is timed as an input in ``shift``, and ``test_mode`` is held by case
analysis. Each is distributed by a buffer tree of its own, built right after
the scan chains are stitched, with at most 24 loads on a buffer and at most
240 ps of slew at SS on placement estimates. Run 009 saw routing add up to
30% to the estimated slews of the top's ``scan_en`` nets, and the target
leaves that much below the kit's 320 ps limit. Later repairs leave both
trees alone.


Power grid
==========

The static drop limit is 3% per supply net, 21 mV at 0.7 V. The partition's
own grid gets 1% and the top gets 2% (14 mV), because the drops add and the
top carries the whole die's current from the bumps, while a partition's
current flows at most a few microns from its M6 pins to its cells.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Grid
   * - partition
     - M1 and M2 rails on every row boundary (0.018 um, following the cell
       pins), M5 straps (0.12 um at 4.32 um pitch) and M6 straps (0.288 um at
       4.32 um pitch). Supply pins on M6. No ring.
   * - top
     - M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um), each
       net every 5.4 um, in the strip, the channels and the south strip. M7
       straps (0.544 um, each net every 10.8 um) north and south over the whole
       die, landing on the partitions' M6 pins. M8 east and west and M9 north
       and south over the whole die, bank array included, 1.6 um wide with a
       strap of each net every 6.4 um.
   * - banks
     - M5 straps (0.12 um, each net every 1.296 um) over the M4 rails of every
       bank, the top's M6, and M7 straps (0.544 um, each net every 2.7 um)
       with vias down to M6 and up into the top's M8.
   * - bumps
     - For each net a bump every 32 um in x and y, the other net's bumps half
       a pitch off in both. The array is anchored at the south-east corner,
       where the bank array meets the die edge, and keeps every 16 um pad
       inside the die: 98 VDD and 112 VSS bumps. Each pad feeds the three M9
       straps of its net beneath it over its whole length.

Currents
--------

Sign-off charges each bank the library power of the register file at the
workload, 5.5 mW with both clocks running every cycle, and adds the 4 mW that
the IR analysis takes for each SRAM, so a bank draws 9.55 mW (13.6 mA). The
sixteen banks put 153 mW, or 218 mA per rail, on the 69.3 x 143.8 um of the
bank array, which is 22 uA/um2. The top's own cells (34 mW in run 014) and
the eight partitions (4.9 mW each in run 006) draw about 100 mA on the other
0.1 mm2, about twenty times less dense, so the bank array sets the grid.

Derivation
----------

The 14 mV share goes to two parts: the stack from M8 down to a bank's M4
rails, which every bank has, and the spread in the M8 and M9 mesh from the
bumps, which is worst at the bank column on the die's east edge.

Within a bank, the 13.6 mA rise through 36 crossings of M5 and M6 of each
net, with two cuts of 11.8 ohm each, so 2.2 mV. The six M5 straps of 3.9
ohm/um carry the current to M6 straps 5.4 um apart (1.0 mV), and the three
M7 straps of 0.74 ohm/um carry it to M8 straps 6.4 um apart (0.5 mV). With
the M6 and via hops, the stack takes about 4.2 mV (0.6%).

The mesh has 0.40 ohm/sq on both layers, and a strap of 1.6 um every 6.4 um
gives 1.6 ohm/sq in each direction. A bump over the bank array feeds a cell of
P x P at 22 uA/um2. From a 16 um pad (radius a = 8 um) to the rim of its cell
(radius b = P/sqrt(pi)), the spread is I R (ln(b/a) - 1/2 + a^2/(2 b^2)) / (2 pi),
and the east column, fed from the west only, gets twice that.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bump pitch per net
     - 40 um
     - 32 um
   * - Current of a bump over the banks
     - 35 mA
     - 22 mA
   * - Spread, east column
     - 10.7 mV
     - 4.7 mV
   * - With the bank stack
     - 14.9 mV (2.1%)
     - 8.9 mV (1.3%)

At 40 um the east column misses the share, so the bumps stand every 32 um.
M8 and M9 take five straps to a bump pitch, so that a 16 um pad covers three
straps of its net wholly. Their 1.6 um width leaves 1.6 um of space between
the nets (the wide-metal rule asks 1.0 um) and stays under 1.805 um, above
which every via into them needs two cuts. The vias take a cut pitch of 0.078
um between M6 and M7 and 0.114 um between M8 and M9, which the deck's cut
spacing needs.

M6 straps at 2.7 um over the banks would take about 0.2 points off the east
column, but in run 014 they cost 23 ns of setup TNS at global route over the
bank array, so the banks keep the top's M6.

Results
-------

Sign-off's figures are at its workload, with each partition charged its own
run's 4.9 mW. The project's check (``make layout-checks``) runs without a
workload. Every net toggles 0.1 times a cycle and clock nets at their clock's
rate, the mode's case analysis holds test_mode, scan_en and scan_clk, each
bank takes its library power with the 4 mW added as sign-off does, and each
partition takes the power of the partition's own run of the check. In run 014
that charged the top's cells 45 mW and each partition 13.0 mW.

On the same routed layout the project's check must read each rail's worst
drop at the top no more than 0.1 points below sign-off's and no more than 0.3
points above it, and its partition and top figures added must stay within 3%.
In run 014 it read VDD 0.19 points above sign-off and VSS 0.06 points below,
in the same spots: the east bank column on VDD and the row under the bank
array's south-west corner on VSS.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Rail
     - Sign-off, run 009
     - Sign-off, run 014
     - Project's check, run 014: top, partition, sum
   * - VDD
     - 14.79%
     - 1.05% at the east bank column
     - 1.24%, 0.42%, 1.66%
   * - VSS
     - 14.96%
     - 1.03% in the row below the bank array
     - 0.97%, 0.44%, 1.41%

Scan
====

Every flop except the two in each ``cfe_reset_sync`` is a scan flop. Clock
gates are the kit's ICG cells with their test enable on ``scan_en``, and
``scan_en`` gets its own buffer tree. Chains never mix clock domains, never
hold more than 1,500 flops, and never end on a synchronizer's first stage.
The RTL ties ``scan_out`` low. The flops are swapped for scan flops after the
floorplan and the chains are stitched by location after the first global
placement.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - Chains
     - Ports
     - Domain
     - Length
   * - partition 0, 1
     - ``scan_in[1:0]``
     - ``lane0_clk``
     - 650 and 651 flops
   * - partition 2, 3
     - ``scan_in[3:2]``
     - ``lane1_clk``
     - 650 and 651
   * - partition 4, 5
     - ``scan_in[5:4]``
     - ``core_clk``
     - 1,389 each
   * - top 48 to 62
     - ``scan_in[62:48]``
     - ``core_clk``
     - about 750 each (11,300 flops)
   * - top 63
     - ``scan_in[63]``
     - ``hclk``
     - about 100

Partition P's chains are ``scan_in[6P+5:6P]`` at the top. With the longest
chain at 1,389 flops (release 1.5), one load at 100 MHz takes about 14 us. In shift mode
every port is timed against ``scan_clk`` at its pin, with the tester's window
of the interface specification's Test mode section. At the top each scan port has an AND gate with ``test_mode``, so
in the functional mode the chains' inputs and outputs are held at 0 and no
functional path starts or ends at a scan port.


Known hazards
=============

* Two forwarded-clock domains interleave at each partition's south pins beside
  core logic. The capture window holds only with the short capture branch,
  and hold at SS fails at the top of the branch's target range. The per-lane
  report is the check.
* The crossbar gathers 1,024 bits from all eight partitions, and the
  compressor sends 1,024 bits a cycle east to the banks. Both are single-cycle
  register-to-register paths with no spare stage, so the strip placement above
  is part of the timing plan.
* The deskew credit loop runs from a partition's fill flop through the top's
  pop decision over all sixteen lanes back to ``core_pop`` in one cycle, and
  across the whole row. Adding a register anywhere in it puts a second pop in
  flight, and then the mark check must move to entry 2, as it already does
  after a trim, and the deskew depth must be checked again.
* The export stream would cross the partition row if its pins were anywhere
  but under the bank column. Keeping the drain and the export registers there
  removes that risk.
* The synchronized core reset reaches every core register of the top and of
  all eight partitions from one top flop. It is timed as an ordinary one-cycle
  path and may need a second register stage in the partition.
* ``hresetn`` is asserted asynchronously by the master. Feeding it straight
  to synchronous resets would let one edge reset some request flops and not
  others, and the core domain could then execute a half-cleared write. The
  OR with the synchronized copy makes assertion synchronous. A pulse shorter
  than three ``hclk`` cycles may be missed.
* ``test_mode`` drives a plain mux at every clock root. It must change only
  while the clocks are stopped or the domains are in reset.
* The partition stays well under its planned size at every ``EB_DEPTH``,
  and the top's own logic came out at almost three times its estimate. The
  floorplan above follows the synthesized areas, and the outline is fixed only
  at RTL freeze.
* SLVT is limited to 28% of cells, so synthesis maps with RVT and LVT first.
* The bank macro has a typical view only. Every figure that rests on it is an
  estimate.


RTL freeze
==========

The RTL is frozen from commit 1c0994c, the last change that a run called
for (the ``outside_sds`` bench run and the link follower). From here an RTL
change needs a failing test, a sign-off or timing report, or a design review
finding as its reason, and it takes the whole bench, coverage, equivalence
and both levels' sign-off runs again. The outlines are fixed with it: the
partition at 35.532 x 143.1 um (5,084.6 um2) and the top at 459.216 x
241.11 um (110,721.6 um2). Constraints and the flow are not frozen.

Four changes have been made since. Run 009's sign-off found ``exp_ready``,
which arrives 450 ps into the cycle, steering the drain's clock gate enables
(-84.2 ps at SS). Commit 52ecafb puts a two-entry register slice between the
drain and the export ports, and the Export stream section of the interface
specification gives its figures. The bench, coverage and mutants ran again
on it, and the equivalence check runs in every sign-off run.

Run 013's equivalence check found the partitions' ``scan_clk`` inputs fed
from the port in the RTL but from the core tree in the layout, so commit
b1ddb70 puts a tap (``cfe_clock_tap``, an AND with ``test_mode``) before
each partition's ``scan_clk`` pin. Sign-off's RTL check then read the export
slice's entry array as a memory, and commit 7f06c7b writes the two entries
as named registers. Run 015 ran the bench, coverage, mutants, equivalence
and the RTL check on both.

Run 015's four-state reset check found ``exp_last`` unknown after reset,
since the slice's entries have no reset. Commit 3704472 moves the entries'
two last bits onto the free clock with a load enable and the core reset.
Run 017 ran the bench, coverage, mutants, equivalence and the RTL check on
it.

Release 1.2 adds a fifth. The disarm sweep of the bench's ``tlp`` run showed
a disarm that meets a final pass still giving an ``xtrig_out`` pulse and a
trigger mark while ``TRIG_STATUS`` reads no trigger. ``ctrl_arm`` now joins
the ``fire_q`` and ``mark`` updates of ``cfe_trigger_seq``, so the disarm
wins (Sequencer, in the interface specification). The change is made as a
functional ECO on release 1.1's routed top, one OR2 of ``armed`` and
``ctrl_arm`` on the ``armed`` side of the gate that feeds ``fire_q`` and
``mark``. Release 1.3 carries the change in ``rtl/`` and ``tb/`` and lays out
the top from them.

Release 1.3 makes three more, each after a fault that showed at the ports
(Port faults of release 1.2, in the design review). ``cfe_descrambler`` keeps
a lane out of every new set from its reset until its first EIEOS, the
elastic buffer's read side waits after a core reset until the writer has
zeroed its pointer, and ``cfe_deskew_control`` stalls a lane after two
blocked cycles against a full deskew FIFO. Both levels are laid out again and
signed off, with the bench, coverage, mutants, equivalence and the RTL check.

Release 1.4 mends two faults that release 1.3 showed at its ports (Port
faults of release 1.3, in the design review). ``cfe_link_follower`` starts
the quarantine of a lane reset during a realign once, when the reset is first
reported, and the deskew FIFOs grow to sixteen entries, take the words of a
hold in the entries above eight and are trimmed back while the width covers a
lane that left. Both levels are laid out again and signed off.

Release 1.5 mends two faults of release 1.4. A trim that skips the last word
of a flit now abandons that flit, so that it is counted in ``FLITS_DROPPED``
as every other dropped flit is, and ``EB_DEPTH`` goes from 24 to 16, which
brings the partition back to 58% of its frozen outline. ``cfe_deskew_control``
also computes the word index after a pop and after a trim before the trim
decision and selects one with it, which is proved equivalent to the index
arithmetic of release 1.4 and shortens the path from the partitions' lane
reports. Both levels are laid out again and signed off.

Known limitations
=================

The design as built has these weaknesses.

* A second stall that comes before the trims after the first have ended,
  about ten cycles after the pops resume, starts from fuller deskew FIFOs.
  The lanes that keep their place can then gain a few elastic buffer words in
  it, which only SKP drains. No testbench run stalls two lanes that closely.
* A lane that is five words late, the largest skew of the interface, brings
  the earliest lane's deskew FIFO up to the full level of eight just as its
  own mark is due, so the stall rule has no margin there. The bench's runs use
  skews of up to four words.
* A lane that loses words without an overflow or a reset, for example because
  its clock stops in mid-flit for less time than another lane's deskew FIFO
  takes to fill, stays out of step with
  the others until the next realign. The tap PHY lane interface therefore
  requires a lane reset across such a restart (M2).
* A backlog in the deskew FIFOs, such as a realign can leave, drains only at
  the offset between the lane clocks and ``core_clk`` while no lane of the
  width is missing. Trims stop at an SDS, so a stall just before a realign
  leaves its backlog in the lanes that stay in the new set.
* A pending realign has no time-out of its own. The stall rule takes out a
  lane that never shows its mark, but if every lane of the pending set
  leaves, the realign stays open until the next SDS.
* ``LINK_STATUS`` can show L0p wrongly after every lane has left through
  errors, because the width last applied is kept.
* Dropped flits are undercounted while no lane is active, since nothing is
  popped then. Words that an elastic buffer drops are never counted in ``FLITS_DROPPED``,
  which counts only flits dropped at the crossbar.
* The alignment models (Realign protocol check) still join a lane by
  discarding one entry a cycle and have no trim. They were not run again on
  the rules of releases 1.4 and 1.5 (the trims, and the count of a flit whose
  last word a trim skips), which rest on the bench.
* No testbench run sends SDS closer than the 48 words of the interface
  (``sds_spacing`` sends them exactly 48 apart, M8).
* 93 datapath registers (5,246 bits) have no reset and hold X until the first
  flit passes. Every datapath output except the corrected half-flit data is
  reset.
* The top's own logic is about 59,000 cells at synthesis (69,630 placed)
  against an estimate of 19,000. The matchers' 64-bit compares at every DW
  position account for about 12,000 and set the top strip's height. The
  registers above the partitions, the two cycles added before the correction
  (each a further 1,024-bit delay) and the registered boundary maps account
  for some 7,000 more.
* ``hf_data``, ``clear_counters`` (about 660 flops) and ``exp_ready`` (about
  520 loads) are high-fanout nets.
* The handshake toggles are unknown until both the core and the ``hclk``
  domains have been reset, and the handshake's reset timing assumes ``hclk``
  at 250 MHz or faster.
