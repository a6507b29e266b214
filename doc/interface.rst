==================
Draa-CFE interface
==================

This document gives what is seen at the ports and registers of Draa-CFE,
fully enough to verify the design from it. Outside documents are the PCI
Express Base Specification, Revision 6.0, the AMBA 3 AHB-Lite Protocol
Specification and the AMBA 4 AXI4-Stream Protocol Specification.

A lane word is 64 bits. Symbol s of a word (s = 0 to 7) is
``data[8s+7:8s]`` and symbol 0 is first in time. Bit b of symbol s is the
(8s+b)-th bit in time. Width codes are log2 of the width (0 = x1, 1 = x2, 2 =
x4, 3 = x8, 4 = x16). Multi-byte fields are little-endian unless stated.


Top ports
=========

Timing in ``func`` mode counts from the mean clock arrival at the port
registers, except for the lanes, which count from the forwarded clock at its
pin. An input delay is how late after the clock edge the signal may arrive,
and an output delay is how much of the period the receiver needs. The minimum
input and output delay is 0 for every port except the lanes. In ``shift`` mode
every data port is timed against ``scan_clk`` at its pin, as the tester drives
and strobes it (see Test mode).

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 12 22 32

   * - Port
     - Dir
     - Width
     - Clock
     - Timing (``func``)
     - Function
   * - ``laneN_clk`` (N = 0 to 15)
     - in
     - 1
     - own
     - 999.7 ps minimum period
     - Forwarded clock of lane N.
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - asserted asynchronously, released through a synchronizer
     - Reset of lane N, active low, at least 8 ``laneN_clk`` cycles low
       with the clock running.
   * - ``laneN_valid``
     - in
     - 1
     - ``laneN_clk``
     - valid from 220 ps before to 160 ps after the rising edge at the pins
       (input delay 780 ps, minimum 160 ps)
     - A word is present.
   * - ``laneN_btype[1:0]``
     - in
     - 2
     - ``laneN_clk``
     - as ``laneN_valid``
     - Block type of the word.
   * - ``laneN_data[63:0]``
     - in
     - 64
     - ``laneN_clk``
     - as ``laneN_valid``
     - The word.
   * - ``core_clk``
     - in
     - 1
     -
     - 1,000 ps
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - asserted asynchronously, released through a synchronizer
     - Core domain reset, active low, at least 16 ``core_clk`` cycles low.
   * - ``exp_data[511:0]``
     - out
     - 512
     - ``core_clk``
     - output delay 450 ps
     - Export beat. Byte i of the beat is ``exp_data[8i+7:8i]``.
   * - ``exp_valid``
     - out
     - 1
     - ``core_clk``
     - output delay 450 ps
     - A beat is offered.
   * - ``exp_last``
     - out
     - 1
     - ``core_clk``
     - output delay 450 ps
     - The beat is the last of its record.
   * - ``exp_ready``
     - in
     - 1
     - ``core_clk``
     - input delay 450 ps
     - The controller takes the beat.
   * - ``xtrig_in``
     - in
     - 1
     - ``core_clk``
     - input delay 550 ps
     - Cross-trigger condition from outside.
   * - ``xtrig_out``
     - out
     - 1
     - ``core_clk``
     - output delay 550 ps
     - High for one cycle when the sequencer triggers.
   * - ``hclk``
     - in
     - 1
     -
     - 2,500 ps
     - AHB-Lite clock.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - input delay 1.25 ns (release), assertion asynchronous
     - AHB-Lite reset, active low, at least 3 ``hclk`` cycles low.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - input delay 1.25 ns
     - AHB-Lite slave inputs.
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 1, 1, 32
     - ``hclk``
     - output delay 1.25 ns
     - AHB-Lite slave outputs.
   * - ``scan_clk``
     - in
     - 1
     -
     - 10,000 ps in ``shift``, held low in ``func``
     - Scan shift clock.
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
     - Scan enable, also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
     - Selects ``scan_clk`` at every clock root and holds the reset
       synchronizers inactive.
   * - ``scan_in[63:0]``
     - in
     - 64
     - the chain's clock
     - input delay 500 ps
     - Chain inputs. Partition P has chains 6P to 6P+5 (two on lane 2P, two
       on lane 2P+1, two on ``core_clk``). Chains 48 to 62 run on
       ``core_clk`` and 63 on ``hclk``.
   * - ``scan_out[63:0]``
     - out
     - 64
     - the chain's clock
     - output delay 500 ps
     - Chain outputs, numbered as ``scan_in``. The RTL drives them low, and
       the layout stitches the chains.

The south edge carries the lanes in the tap PHY's bump order, lane 15
westmost, each partition's two lanes interleaved bit by bit around their
clocks, and the export stream at the east end in the memory controller's
order. Every other port is on the north edge.


Partition ports
===============

``cfe_part`` has the ports below. L is the local lane, 0 or 1, and partition
P's local lane L is chip lane 2P + L. Every output to the top is driven
directly by a flop, every ``core_*`` input is driven directly by a top flop,
and no path from an input to an output is combinational.

The budgets give the top, whose wires are long, the larger share of each
path between the levels. Inputs from the top arrive up to 600 ps after the
clock (20 ps at the earliest), and outputs must leave within 250 ps of it
(output delay 750 ps). The lane inputs come through the top's south strip,
which may add 20 ps of mismatch between clock and data on each side of the
window.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 14 22 26

   * - Port
     - Dir
     - Width
     - Clock
     - Timing (``func``)
     - Function
   * - ``laneL_clk``
     - in
     - 1
     - own
     - 999.7 ps
     - Forwarded clock of the lane.
   * - ``laneL_rst_n``
     - in
     - 1
     - async
     - released through ``cfe_reset_sync`` in ``laneL_clk``
     - Lane reset, active low.
   * - ``laneL_valid``, ``laneL_btype[1:0]``, ``laneL_data[63:0]``
     - in
     - 1, 2, 64
     - ``laneL_clk``
     - valid from 200 ps before to 140 ps after the edge at the partition pin
       (input delay 800 ps, minimum 140 ps)
     - Lane word, as at the top.
   * - ``core_clk``
     - in
     - 1
     -
     - 1,000 ps
     - Core clock, already muxed with ``scan_clk`` at the top.
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - input delay 600 ps
     - Synchronized core reset from a top flop, active low, used as a
       synchronous reset.
   * - ``cfg_part_id[2:0]``
     - in
     - 3
     - static
     - tied to P at the top
     - Partition number P. It picks the scrambler seeds of the two lanes.
   * - ``core_pop[1:0]``
     - in
     - 2
     - ``core_clk``
     - input delay 600 ps
     - Pop the head word of lane L's deskew FIFO at this edge. A pop of an
       empty FIFO is ignored. With ``core_join`` of the same lane the pop
       is a trim, and the word behind the head is dropped as well.
   * - ``core_word_index[4:0]``
     - in
     - 5
     - ``core_clk``
     - input delay 600 ps
     - Index k of the popped words within their flit (the same for both
       lanes), sampled with ``core_pop``.
   * - ``core_width[2:0]``
     - in
     - 3
     - ``core_clk``
     - input delay 600 ps
     - Width code of the popped words, sampled with ``core_pop``.
   * - ``core_join[1:0]``
     - in
     - 2
     - ``core_clk``
     - input delay 600 ps
     - Pulse. Alone, it makes lane L seek its mark: at the edge after the
       next one, every deskew entry ahead of the first marked entry is
       dropped (every entry if none is marked), and unmarked words that
       arrive later are dropped until a marked word has been kept. The lane
       then holds its marked word at the head. With ``core_pop`` of the same
       lane in the same cycle it makes the pop a trim, which drops the entry
       behind the head as well.
   * - ``rx_laneL_valid``, ``rx_laneL_data[63:0]``
     - out
     - 1, 64
     - ``core_clk``
     - output delay 750 ps
     - The popped word, one cycle after the pop edge. The data holds its
       last value between valid words.
   * - ``rx_laneL_fill[3:0]``
     - out
     - 4
     - ``core_clk``
     - output delay 750 ps
     - Deskew FIFO occupancy (0 to 15) after this edge's push and pop. A
       data word waits in the elastic buffer while the FIFO holds 15.
   * - ``rx_laneL_marks[2:0]``
     - out
     - 3
     - ``core_clk``
     - output delay 750 ps
     - Mark bits of entries 0 (head), 1 and 2 after this edge, zero where
       absent.
   * - ``rx_laneL_os_valid``, ``rx_laneL_os_type[2:0]``,
       ``rx_laneL_os_info[15:0]``
     - out
     - 1, 3, 16
     - ``core_clk``
     - output delay 750 ps
     - Ordered-set event. ``os_info`` is {symbol 4, symbol 1} of the first
       word after descrambling. Type and info hold between events. Events do
       not pass the deskew FIFO, so an event can arrive ahead of data words
       that still wait in it.
   * - ``rx_syn_valid``, ``rx_syn[47:0]``
     - out
     - 1, 48
     - ``core_clk``
     - output delay 750 ps
     - FEC share of the partition for the flit whose last word (k = 32/W-1)
       was popped, over the bytes of its lanes whose number is below W.
       ``syn[16c+7:16c]`` is S0 and ``syn[16c+15:16c+8]`` is S1 of codeword
       c. It is valid one cycle after that word's ``rx_laneL_valid``, and
       only if every lane of the partition below W returned its last word
       with the same pop. The share holds between valids. A partition with
       no lane below W gives none.
   * - ``rx_laneL_in_reset``
     - out
     - 1
     - ``core_clk``
     - output delay 750 ps
     - The lane side's reset window, synchronized reset or wait for its
       first EIEOS after the reset (Scrambler), as seen in ``core_clk``, two to
       three cycles late and high for at least about ten cycles per lane reset.
       It is 1 while ``core_rst_n`` is low.
   * - ``rx_laneL_overflow``
     - out
     - 1
     - ``core_clk``
     - output delay 750 ps
     - Pulse within about eight cycles of a word dropped by the elastic
       buffer, repeated every six to eight cycles while words are still being
       dropped. The deskew FIFO drops words only for a seek or a trim
       (``core_join``).
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
     -
     - Test controls.
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - 6, 6
     - the chain's clock
     - 500 ps
     - Chains 0 and 1 on ``lane0_clk``, 2 and 3 on ``lane1_clk``, 4 and 5
       on ``core_clk``. The RTL ties ``scan_out`` low.

In ``shift`` mode the partition's ports take the budgets of the Test mode
section. The lane pins are on the south edge and all others on the north
edge, all on M5.


Test mode
=========

With ``test_mode`` high every clock root of the block selects ``scan_clk``,
so the tester clocks every register, and the reset synchronizers hold their
outputs inactive. ``scan_en`` high shifts the chains, and ``scan_en`` low
with one ``scan_clk`` edge is a capture cycle, in which every register takes
its functional input. The tester gives every figure at the block's pins,
against the rising edge of ``scan_clk`` at its pin, because it sees no clock
inside the block. Inputs change half a period away from the edge that
captures them, so neither the clock trees' insertion nor their spread
between domains comes near a hold or setup limit.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Item
     - Value
     - Reason
   * - ``scan_clk`` period
     - 10.0 ns
     - The longest chain has 1,394 flops, so a load takes about 14 us.
   * - ``scan_clk`` waveform
     - rises at 0, falls at 5.0 ns
     - Even duty. Only the rising edge clocks registers.
   * - inputs change
     - 5.0 ns, within 0.5 ns
     - Every data input, ``scan_in`` and ``scan_en``, on the tester's cycle
       boundary at the falling edge. The 0.5 ns is the tester's edge
       placement and the board's skew between pins.
   * - outputs strobed
     - 9.0 ns, within 0.5 ns
     - 1.0 ns before the next rising edge, on every output. The outputs
       have 8.5 ns from the edge, and hold until 0.5 ns before the edge.
   * - ``test_mode``
     - 1, static
     - Set before the first ``scan_clk`` edge and held through the test.
   * - ``core_clk``, ``hclk``, ``laneN_clk``
     - 0, static
     - The root muxes ignore them.
   * - ``laneN_rst_n``
     - 1, static
     - Inside the partitions they reach only the reset synchronizers.
   * - ``core_rst_n``
     - asynchronous
     - It still clears the core reset synchronizer, whose output
       ``test_mode`` holds inactive. It is given a bound, not a window.

In the constraints this is an input delay of 4.5 ns to 5.5 ns and an output
delay of 0.5 ns to 1.5 ns on every port, against ``scan_clk`` at the pin.

In a shift cycle every output toggles with the registers behind it, and the
tester compares only ``scan_out``. The other pins carry functional data only
in a capture cycle. The lane pins and ``exp_ready``, ``xtrig_in``, ``hresetn``
and the AHB-Lite inputs are captured by the registers they reach, and the
export stream, ``xtrig_out`` and the AHB-Lite outputs show the registers that
drive them. The tester compares those outputs after a capture cycle and masks
them while it shifts.

A partition is timed in test mode with the top's share of these figures.
The top may take up to 1.0 ns from its pin to a partition pin, through its
port buffers, the lane strip or the ``scan_in`` gates, and its tree brings
``scan_clk`` to a partition's ``scan_clk`` and ``core_clk`` pins up to 0.5 ns
after its own pin. The partition's budgets against ``scan_clk`` at its own pins
follow, and the two levels add up to the tester's figures:

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Partition ports in ``shift``
     - Delay
     - Derivation
   * - ``laneN_valid``, ``laneN_btype``, ``laneN_data``, ``scan_in``,
       ``scan_en``
     - input 4.0 to 6.5 ns
     - 4.5 ns less 0.5 ns of tree, and 5.5 ns plus 1.0 ns of wire
   * - ``scan_out``
     - output 0.5 to 3.0 ns
     - 8.5 ns less 1.0 ns of wire and 0.5 ns of tree leaves 7.0 ns, and the
       strobe before holds until 0.5 ns before the edge
   * - ``core_*`` inputs, ``rx_*`` outputs
     - as in ``func``, against the mean arrival
     - These join registers of the two levels on the same ``scan_clk`` tree,
       so the top keeps the shares of the functional mode. The earliest
       input is taken at the mean itself, because the mean in ``shift``
       includes the lane registers, which come later than the core
       registers that these ports meet.


Tap PHY lane interface
======================

Each lane delivers at most one word per rising edge of its forwarded clock.
The PHY may leave ``laneN_valid`` low on any edge (for example while SSC slows
the lane), and nothing is captured then.

.. list-table:: Block types
   :header-rows: 1
   :widths: 14 86

   * - ``btype``
     - Word
   * - 2'b10
     - Data word (part of a flit).
   * - 2'b01
     - First word of an ordered set, symbols 0 to 7.
   * - 2'b11
     - Second word of an ordered set, symbols 8 to 15. It is the next valid
       word after the first that is not reserved, and takes its kind from
       that first word. A second word with no first word since the lane
       reset is taken as a set with an unknown identifier.
   * - 2'b00
     - Reserved. The word is ignored and leaves the scrambler as it is.

An ordered set is 16 symbols in two words. Symbol 0 of its first word is the
identifier. Ordered sets are sent only between flits, on every lane of the
link at once apart from skew, and the PHY never cuts one. A set with an
unknown identifier advances the scrambler like a data word and is otherwise
ignored.

.. list-table:: Ordered sets
   :header-rows: 1
   :widths: 12 12 8 68

   * - Set
     - Symbol 0
     - Event
     - Use
   * - SKP
     - 0x99
     - none
     - Clock compensation. Neither word enters the elastic buffer.
   * - EIEOS
     - 0x00
     - 1
     - Starts a retrain or an L0p exit on its lane. Reloads the scrambler
       seed.
   * - TS1
     - 0x1E
     - 2
     - Training. Symbol 4 is the rate identifier, which ``LINK_STATUS``
       shows. Symbol 1 is the trained width code, against which L0p is
       judged, with a code above 4 taken as x16.
   * - TS2
     - 0x2D
     - 3
     - As TS1.
   * - SDS
     - 0xE1
     - 4
     - Start of the data stream. Symbol 1 is the width code of the flits
       that follow, and a code above 4 is taken as x16. The first data word
       after it carries the alignment mark.
   * - EIOS
     - 0x66
     - 5
     - The lane goes to electrical idle. It leaves the active set once its
       words are used up. Any other ordered set that gives an event on the
       lane cancels the EIOS. SKP and sets with an unknown identifier do not.

Every set except SKP and sets with an unknown identifier reaches the top as an
event on ``rx_laneL_os_type`` with the code above (0 is no event), with
symbols 1 and 4 of its first word after descrambling.

Lane clock
----------

The forwarded clock runs at 1.0 GHz, at most 300 ppm fast (999.7 ps) and
slower under SSC down-spread. The lanes of one link carry one transmitter's
symbol stream, so their words arrive at one average rate, but their clocks are
asynchronous to each other and to ``core_clk``. The skew between the lanes
of the link at the pins must stay within five words (5 ns), which the deskew
FIFO is sized for. The elastic buffer and the deskew FIFO together absorb
momentary differences. A lane that runs further ahead than they hold
overflows and leaves the active set.

The PHY must forward at least four clock edges after a lane's last valid word
before it stops that lane's clock. The word is captured at the first edge,
passes the descrambler at the second, is written into the elastic buffer with
its write pointer at the third, and the fourth covers the pointer's way to the
synchronizer. A lane whose clock stops earlier keeps its last words until the
clock runs again.

A lane clock stops only after the lane's EIOS. If it stops at any other time,
for example while the PHY relocks, the PHY must assert ``laneN_rst_n`` before
the clock restarts and hold it low for at least eight edges of the running
clock. The front end cannot tell missing clock edges from a slow lane, so
without the reset the words lost during the stop would leave the lane out of
step with the others until the next realign. With it, the lane leaves the
active set like any lane in reset and rejoins at the first realign after its
next EIEOS.

Scrambler
---------

Each lane descrambles with its own 23-bit LFSR in Galois form, with the
polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1 (PCI Express Base
Specification, Revision 6.0, section 4.2.2.4). The serial definition, one bit
at a time in time order, is::

    out      = s[22]
    data_out = data_in ^ out
    s        = {s[21:0], 1'b0} ^ (out ? 23'h210125 : 23'h0)

A word that advances the LFSR advances it by 64 bits. The LFSR starts at the
lane's seed after the lane's reset, and it is in step with the transmitter's
only once the first EIEOS after the reset has reloaded it. Until then the
lane's words other than EIEOS are discarded, ``rx_laneL_in_reset`` stays high
and the lane is left out of every new set. The seed depends on the chip lane
number n (0 to 15) modulo 8.

.. list-table:: Seeds
   :header-rows: 1

   * - n mod 8
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Seed
     - 1DBFBC
     - 0607BB
     - 1EC760
     - 18C0DB
     - 010F12
     - 19CFC9
     - 0277CE
     - 1BB807

.. list-table:: Scrambler rules per word
   :header-rows: 1
   :widths: 22 38 40

   * - Word
     - Symbols descrambled
     - LFSR
   * - Data
     - all eight
     - advances 64 bits
   * - SKP, both words
     - none
     - holds
   * - EIEOS, both words
     - none
     - loaded with the seed after the second word
   * - TS1, TS2
     - symbols 1 to 13 (first word 1 to 7, second word 8 to 13). Symbols 0,
       14 and 15 pass as sent.
     - advances 64 bits per word
   * - SDS, EIOS and unknown sets
     - none
     - advances 64 bits per word
   * - Reserved
     - none
     - holds

Only SKP holds the LFSR because the transmitter advances it through every
other ordered set, including those it sends unscrambled.

Alignment mark and link changes
-------------------------------

The first data word after an SDS carries the alignment mark, whatever ordered
sets lie between them. The mark stays with the word through the elastic buffer
and the deskew FIFO, and a marked word is always popped as word 0 of a flit.
The link follower reads the events of the lanes that ``LANE_ENABLE`` allows
and that are not in reset. When several lanes report in one cycle, the
lowest-numbered lane's fields are taken.

* A TS1 or TS2 sets the rate identifier (symbol 4) and the trained width
  (symbol 1).
* An SDS opens a realign to its width code, with a code above 4 taken as
  x16. Each later SDS recomputes the width and the lane set of the pending
  realign. The new lane set is lanes 0 to W-1 that are enabled, not in reset,
  not leaving the active set and not in quarantine. Two cycles after the SDS
  event, the lanes of the new set that are neither active nor already in the
  pending set get a one-cycle ``core_join`` pulse and drop words to their
  mark. Lanes that stay keep popping in step. When every lane of the new set
  has a marked word next, that word is popped on all of them as word 0 of a
  flit at the new width, and lanes outside the new set leave. An SDS event
  that a lane of the new set reports two cycles before the ``core_pop`` edge
  of this marked pop, which a backlog in its elastic buffer allows, belongs
  to the realign and opens no new one. So does an SDS event in that cycle
  from a lane in quarantine or leaving the active set, which no new set
  could take in.
* A marked word with no realign pending holds the link, and nothing is popped
  until an SDS arrives.
* An EIOS takes its lane out of the active set once that lane has no word
  left to pop. Any other ordered set that gives an event on the lane cancels
  the EIOS. SKP and sets with an unknown identifier do not.
* A lane whose elastic buffer dropped a word is in quarantine for 63 cycles
  after the last ``rx_laneL_overflow`` pulse. A lane whose reset begins while
  a realign is pending in the first cycle of ``rx_laneL_in_reset`` is in
  quarantine for the 63 cycles that follow that cycle, even though the flag
  stays high until its first EIEOS. A lane in quarantine joins no new set.
* The words of a lane that is neither active nor in the pending set are
  discarded as they arrive, marks included. Such a lane cannot overflow while
  it waits, and its join at a later SDS never stops at an old mark.

A realign from an empty active set is a link-up, and an empty active set
means the link is down. Until the first link-up ``LINK_STATUS`` shows width
x1, no L0p and no active lanes, and the rate of the last TS1 or TS2 (0 before
any).

The design expects these sequences from the link.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Change
     - Sequence on the lanes, between flits
   * - Narrowing, L0p entry (W to W')
     - SDS with width code W' on lanes 0 to W'-1, EIOS on lanes W' to W-1.
       The lanes above W' then stop after at least four more edges.
   * - Widening, L0p exit (W' to W)
     - Lanes W' to W-1 wake with EIEOS, TS1 and TS2 while the others carry
       flits. Then an SDS with width code W on lanes 0 to W-1, and flits
       from the marked word on.
   * - Retrain
     - EIEOS, TS1 and TS2 on every lane with the new width code in symbol
       1, then SDS. Lanes above a narrower width send EIOS and stop, lanes
       below a wider one wake first.

No flit is dropped through these sequences. ``LINK_STATUS`` shows the width in
use, the rate, the active lanes and L0p. L0p is set while the width in use is
narrower than the width code of the last TS1 or TS2. A retrain whose training
sets carry the narrower width is therefore not L0p.

Consecutive SDS must reach each lane at least 48 words (48 ns) apart, so that
a realign has completed before the SDS of the next one arrives. A realign
completes within about 30 cycles of its first SDS, even when a lane of its set
never shows its mark and has to stall out (five words of skew, the eight
entries at which a deskew FIFO counts as full, two blocked cycles and the
latency of the reports). Colliding requests give the outcome of closer SDS,
which lie outside this interface.

A lane that is inside the width in use but not in the active set (in reset,
disabled, overflowed, stalled or idle after EIOS) makes every flit until the
next realign incomplete. A lane is blocked in a cycle when it has no credit
and has not sent EIOS while the link pops normally, or when it has no marked
word next while a mark holds the link. A lane that has been blocked for two
consecutive cycles while any lane of the active or pending set has 8 or more
entries in its deskew FIFO stalls. It is left out of the pops from the next
cycle and leaves the active set one cycle later. A lane that is only late
never meets a full FIFO, because the FIFO holds the five words of skew. A
stalled lane of a pending realign leaves the pending set as well, and the
realign completes with the other lanes. This ends a realign in which one lane
never shows its mark, for example because its SDS was corrupted. If every
lane of the pending set leaves, the realign stays pending until the next SDS.

The other lanes keep their words through such a hold. From the moment one
of them is full until their pops resume they gain at most six more, which
entries 9 to 15 of the deskew FIFO take, so no elastic buffer gains a word in
a hold. While the width in use includes a lane that left, every pop of the
link is a trim on every lane of the link, as long as each of them keeps at
least three words behind the pops in flight, none reports a mark, no realign
is pending and no SDS event arrives. The trims take the lanes back to about
their working fill, all by the same number of words, so they stay in step for
the next realign and a second hold starts from room for the same six words.
For example, at x16 with lane 12 stopped and skews of up to four words, the
other lanes' FIFOs reach at most 11 entries, and one trim takes the latest
of them back to one word above its fill before the hold.

A flit is dropped when a lane of its width was not popped with it, a popped
FIFO was empty, a share is missing, or a marked pop cut it short, which counts
as one dropped flit. Each dropped flit is counted in ``FLITS_DROPPED`` and
flagged in the status of the next record. Words that an elastic buffer drops
are not counted in ``FLITS_DROPPED``, and no flit is counted while no lane
is active, because nothing is popped then. A flit whose last word a trim
dropped is counted like any other. A lane that leaves the active set
other than at a marked pop, through a reset, a cleared ``LANE_ENABLE`` bit,
an overflow or a stall but not after EIOS, sets status bit 9 in the next
record, so flits that passed while no lane was active are flagged although
they are not counted.


Flit format
===========

A flit is 256 bytes, numbered j = 0 to 255 in the order of the PCI Express
Base Specification, Revision 6.0, section 4.2.3.4.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Content
   * - 0 to 235
     - TLP area, 59 DWs. DW d is bytes 4d to 4d+3, byte 4d first.
   * - 236 to 241
     - DLP. Byte 236 bit 0 is the start flag.
   * - 242 to 249
     - CRC.
   * - 250 to 255
     - FEC check bytes.

Half-flit h (0 or 1) is bytes 128h to 128h+127.

Striping
--------

At width W (1, 2, 4, 8 or 16) the active lanes are 0 to W-1 and byte j travels
on lane j mod W. Lane L's word k of the flit (k = 0 to 32/W-1) carries bytes
j = 8Wk + Ws + L in symbols s = 0 to 7. A flit therefore takes 32/W words per
lane, and half-flit h is words k = 16h/W to 16(h+1)/W-1. For example at x4,
lane 2's word 1 carries bytes 34, 38, 42, 46, 50, 54, 58 and 62.

FEC
---

The flit holds three interleaved codewords over GF(2^8) with the polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. Codeword c (0 to 2) is the
bytes j with j mod 3 = c, at index n = j div 3. Codeword 0 has 86 bytes (n = 0
to 85) and codewords 1 and 2 have 85 (n = 0 to 84). Its syndromes are::

    S0_c = XOR over its bytes of b_j
    S1_c = XOR over its bytes of b_j * alpha^n

The check bytes 250 to 255 make both syndromes zero. Each codeword is decoded
on its own.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Syndromes
     - Outcome
   * - S0 = 0 and S1 = 0
     - No error.
   * - exactly one of S0 and S1 is zero
     - Uncorrectable.
   * - both non-zero, n = (log S1 - log S0) mod 255
     - If n is at or beyond the codeword length, uncorrectable. Otherwise
       byte 3n + c is XORed with S0 and the correction is charged to lane
       (3n + c) mod W.

An uncorrectable codeword corrects nothing and charges nothing, and the flit
is still delivered. For example a single error e in byte 10 (c = 1, n = 3)
gives S0 = e and S1 = e * alpha^3, so log S1 - log S0 = 3, and byte
3 * 3 + 1 = 10 is corrected and charged to lane 10 mod W.

TLP parsing
-----------

The boundary stage walks the TLP area DW by DW from a start. Byte 0 of the DW
at a start is the type T.

* T = 0x00 is a NOP of one DW.
* Otherwise the header has H = 4 DWs if T[5] is set and 3 if not, and the
  payload has P DWs. P is 0 if T[6] is clear. If T[6] is set, P is the Length
  field {byte 2 [1:0], byte 3} of the first DW, with 0 meaning 1,024. The TLP
  takes H + P DWs.

The Fmt and Type positions are those of the non-flit-mode header (PCI Express
Base Specification, Revision 6.0, section 2.2.1.1). The parser does not decode
the flit-mode header base or its extensions. A TLP runs on from DW 58 of one
flit to DW 0 of the next. For example a 4-DW read header (T = 0x20) at DW 57
ends at DW 1 of the next flit, and a write with T = 0x60 and Length 16 takes 20
DWs.

Every start is a header start for the matchers, but a NOP never matches,
because a matcher fires only on a header whose first byte is not zero. The key
of a start is its first 8 bytes, ``key[63:56]`` the first byte down to
``key[7:0]`` the eighth. A key may span half-flits and flits, with its second
DW in the next half-flit or flit, and the start is then reported with the DW
that completes the key. A start on the last TLP DW of a half-flit (DW 31 or
DW 58) is matched with the next half-flit, and it is dropped if that
half-flit belongs to a dropped or uncorrectable flit.

Resynchronization
-----------------

The start flag (byte 236 bit 0) set says that no TLP continues into the flit,
so DW 0 starts a TLP or a NOP. Whenever a correctable flit has the flag set,
the boundary stage parses it from DW 0 and drops any TLP it was carrying.
After a dropped flit, or in an uncorrectable flit, the stage drops the TLP it
was carrying and marks no start in the uncorrectable flit or in any later flit
until one arrives with the start flag set. After a core reset the stage marks
no start until a flit arrives with the start flag set.

An idle flit has all 236 TLP bytes zero after correction and the start flag
set, so that no TLP runs into it. A flit with an uncorrectable codeword is
never treated as idle. Since a NOP never matches, an idle flit can never
complete a match.


Records and export
==================

Every kept flit becomes a 256-byte record. When ``CTRL.compress_enable`` is
set, idle flits are not kept. A flit with an uncorrectable codeword is always
kept. The keep decision uses the value of ``compress_enable`` at the flit's
second half-flit.

.. list-table:: Record
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Content
   * - 0 to 249
     - Bytes 0 to 249 of the corrected flit.
   * - 250 to 253
     - Timestamp, the 32-bit ``core_clk`` cycle count in the cycle in which
       the flit's first half-flit leaves the correction stage. The count is 0
       in the cycle after the third ``core_clk`` edge after ``core_rst_n``
       rises, then rises by one every cycle and wraps.
   * - 254 to 255
     - Status word.

.. list-table:: Status word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 1:0
     - Corrections made in the flit (0 to 3).
   * - 4:2
     - Uncorrectable, one bit per codeword (bit 2 is codeword 0).
   * - 7:5
     - Width code of the flit.
   * - 8
     - Trigger mark.
   * - 9
     - One or more flits were lost since the previous record: dropped at the
       crossbar, kept but not written for a full ring, or not delivered because
       an active lane left other than at a marked pop or after EIOS. Idle flits
       that were left out do not count.
   * - 15:10
     - Zero.

The trigger mark goes to the record of the flit that holds the DW completing
the final match, at every width. When the final level passes without a header
(on ``xtrig_in``, or because the remaining levels are disabled), the mark goes
to the flit whose half-flit is in the match stage in that cycle. If there is no
such flit, or it is not written (an idle flit left out, or a full ring), no
record carries the mark.

A marked record also dates the ``xtrig_out`` pulse of its trigger. A
half-flit reaches the match stage three cycles after it leaves the correction
stage, and the second half-flit of a flit leaves that stage one cycle after
the first. Counted from the cycle that the record's timestamp counts,
``xtrig_out`` therefore rises at the fifth ``core_clk`` edge when the final
level passed on the flit's first half-flit, and at the sixth when it passed on
the second. For example, a record with timestamp t whose final level passed
on its first half-flit has its pulse rise at the (t + 8)-th ``core_clk`` edge
after ``core_rst_n`` rises, since the count is 0 in the cycle that begins at
the third edge.

Trace banks
-----------

Record r (0 to 63) occupies rows 2r and 2r+1 of every bank. Bank b holds bytes
8b to 8b+7 of the row's half-flit, with byte i of the bank word at bits
[8i+7:8i]. Row 2r holds bytes 0 to 127 and row 2r+1 bytes 128 to 255. Bank 15
therefore holds the CRC bytes 248 and 249, the timestamp and the status word in
row 2r+1, and it writes four cycles behind the other banks. A record counts as
written (in ``RECORDS`` and for the drain) once bank 15 has written its row
2r+1. Counted from the cycle in which the flit's first half-flit leaves the
correction stage, banks 0 to 14 write row 2r at the second edge and row 2r+1
at the third, and bank 15 writes them at the sixth and the seventh. The record
counts as written at the seventh edge.

Records are written in ring order. Whether the ring has room is decided in the
cycle in which the first half-flit leaves the correction stage. The ring is
full when 64 records have been allocated, including those whose status row is
still on its way to bank 15, and not yet freed. A slot is freed at the edge at
which the drain registers the read address of its last beat. A kept flit that
meets a full ring is not written and is counted in ``RING_OVERFLOW``, and the
next record written has status bit 9 set.

Export stream
-------------

Records leave in the order written, each as four 512-bit beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Record bytes
     - Row
     - Banks
     - ``exp_last``
   * - 0
     - 0 to 63
     - 2r
     - 0 to 7
     - 0
   * - 1
     - 64 to 127
     - 2r
     - 8 to 15
     - 0
   * - 2
     - 128 to 191
     - 2r+1
     - 0 to 7
     - 0
   * - 3
     - 192 to 255
     - 2r+1
     - 8 to 15
     - 1

The handshake follows the AMBA 4 AXI4-Stream Protocol Specification, section
2.2. Outside a core reset, once ``exp_valid`` is high it stays high, and
``exp_data`` and ``exp_last`` stay stable, until a rising edge of ``core_clk``
at which ``exp_ready`` is high. A beat can be accepted every cycle, and
``exp_valid`` may stay high from one record into the next. When the stream is
idle, ``exp_valid`` rises with the first beat at the fourth ``core_clk`` edge
after the one at which the record counts as written (the eleventh, counted as
in Trace banks). A record's slot is freed when the read of its last beat is
issued, which happens at most five beats before that beat is accepted.

The ports are driven from a two-entry register slice. ``exp_ready`` is
sampled only into the slice's count and read pointer, and ``exp_data`` and
``exp_last`` come from the head entry through a two-way select. The slice
takes a beat from the drain whenever it holds fewer than two, so a stream
that is always ready still accepts a beat in every cycle.


Register map
============

The registers sit behind a 32-bit AHB-Lite slave with a 12-bit address. Every
access is a word (``hsize`` = 3'b010) at a word-aligned address.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 14 46

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4452_4346
     - Identifier ("DRCF").
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0002
     - [0] ``arm``, [1] ``compress_enable``, [2] ``clear_counters`` (write 1,
       reads 0).
   * - 0x008
     - ``LANE_ENABLE``
     - RW
     - 0x0000_FFFF
     - [15:0] lane n may be in the active set.
   * - 0x00C
     - ``LINK_STATUS``
     - RO
     - 0x0000_0000
     - [2:0] width code in use, [3] L0p, [11:4] rate identifier, [27:12]
       active lanes.
   * - 0x010
     - ``TRIG_STATUS``
     - RO
     - 0x0000_0000
     - [1:0] sequencer level (3 after a trigger), [2] triggered, [3] armed.
   * - 0x014
     - ``FLITS_DROPPED``
     - RO
     - 0
     - Flits dropped at the crossbar. Words that an elastic buffer drops
       are not counted.
   * - 0x018
     - ``RING_OVERFLOW``
     - RO
     - 0
     - Kept flits not written because the ring was full.
   * - 0x01C
     - ``UNCORRECTABLE``
     - RO
     - 0
     - Flits delivered with at least one uncorrectable codeword, written
       or not.
   * - 0x020
     - ``LANE_OVERFLOW``
     - RO
     - 0x0000_0000
     - [15:0] lane n's elastic buffer dropped a word since the last clear.
   * - 0x024
     - ``RECORDS``
     - RO
     - 0
     - Records written.
   * - 0x040 + 16m
     - ``MATCH_VALUE_LO`` (m = 0 to 3)
     - RW
     - 0
     - ``key[31:0]`` to compare.
   * - 0x044 + 16m
     - ``MATCH_VALUE_HI``
     - RW
     - 0
     - ``key[63:32]`` to compare.
   * - 0x048 + 16m
     - ``MATCH_MASK_LO``
     - RW
     - 0
     - A set bit compares that bit of ``key[31:0]``.
   * - 0x04C + 16m
     - ``MATCH_MASK_HI``
     - RW
     - 0
     - A set bit compares that bit of ``key[63:32]``.
   * - 0x080 + 4l
     - ``SEQ_LEVEL`` (l = 0 to 3)
     - RW
     - 0
     - [3:0] matchers selected, [4] ``xtrig_in`` selected, [5] enable.
   * - 0x100 + 4n
     - ``CORR_COUNT`` (n = 0 to 15)
     - RO
     - 0
     - Corrections charged to lane n.

Bits not listed read as 0 and ignore writes. These accesses are answered with
ERROR and change nothing: an ``hsize`` other than a word, an address that is
not word-aligned or not in the table, and a write to a read-only register. A
wrong ``hsize`` is answered at once, and the other cases after the crossing
to ``core_clk``, with the usual wait states (see Access timing).

Counters and status
-------------------

Every counter is 32 bits wide and saturates at 0xFFFF_FFFF. An event is
counted one cycle after it happens. Writing ``CTRL`` with bit 2 set restarts
every counter and every ``LANE_OVERFLOW`` bit one cycle after the write, from
the events of that cycle, so no event is lost. The core reset clears them too.
``LINK_STATUS`` is a copy taken one cycle after the link state changes.

A mask of zero makes a matcher hit at every start except a NOP.

Sequencer
---------

Arming is a write that changes ``CTRL.arm`` from 0 to 1. The matcher and
``SEQ_LEVEL`` registers are copied into the working set at the second
``core_clk`` edge after the write executes. Three edges later, when the first
half-flit compared with the new settings reaches the sequencer,
``TRIG_STATUS.armed`` is set, ``triggered`` is cleared and the sequencer
starts at level 0. Registers written while armed read back at once but take
effect only at the next arming. Writing ``arm`` = 1 when it is already 1 does
nothing, and ``CTRL.arm`` still reads 1 after a trigger, so arming again takes
a write of 0 first.

While armed, the level in ``TRIG_STATUS`` waits for its condition. A level
passes when one of the matchers it selects hits a start. A level with enable
0, or one that selects ``xtrig_in`` in a cycle that begins at a ``core_clk``
edge at which ``xtrig_in`` is high, passes at once, in the same cycle as the
level before it, also in cycles with no half-flit. A level with enable 1 and
nothing selected never passes. Within a half-flit the starts are taken in DW
order, and each start can pass one level, so several levels can pass in one
cycle, each on a later start than the one before. When level 3 passes,
``triggered`` is set, ``armed`` is cleared, the level reads 3, ``xtrig_out``
is high for one cycle two cycles later, and the record gets the trigger mark.
Nothing more happens until the next arming. With every level disabled, arming
triggers at once.

Writing ``arm`` = 0 clears ``armed`` and stops the sequencer. From the cycle
that begins at the ``core_clk`` edge at which the write takes effect until the
next arming, no level passes, the final level included. A trigger that would
have come in the first of those cycles is dropped, so ``triggered`` stays
clear, the level stays where it was, ``xtrig_out`` does not pulse and no record
gets the trigger mark. A level that passed in an earlier cycle, up to the cycle
that ends at the write's own edge, keeps its outcome, and a trigger there sets
``triggered`` and reads level 3, with its ``xtrig_out`` pulse and mark as
usual. ``TRIG_STATUS`` keeps its level and ``triggered`` until the next
arming. Every ``xtrig_out`` pulse and every trigger mark therefore comes with
``TRIG_STATUS.triggered`` set, however the write falls against a pass.

Access timing
-------------

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high at an
``hclk`` edge. IDLE and BUSY transfers get a zero-wait OKAY. A wrong ``hsize``
gets a two-cycle ERROR response (AMBA 3 AHB-Lite Protocol Specification,
chapter 5) straight from the slave.

Every other access crosses to ``core_clk`` by a toggle of the request, and
the slave holds ``hreadyout`` low until the answer toggle comes back. An
access answered OKAY takes 4 or 5 wait states, depending on the phase of the
two clocks, and an access that follows another at once takes no more. An
access answered ERROR after the crossing takes the same wait states and then
the two-cycle ERROR response. The register block executes the access in one
``core_clk`` cycle. A write takes effect at that edge, before the slave
answers, so a read that follows returns the new value. A read takes all 32
bits at that edge. ``hrdata`` changes only at the end of a read answered OKAY,
and the ``hclk`` reset clears it. One access is outstanding at a time, so
accesses take effect in the order issued.


Resets
======

Each domain's reset can be asserted alone at any time, also in mid-traffic.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Inside the domain
     - Seen elsewhere
   * - ``laneN_rst_n``
     - Lane N's capture qualifier, descrambler and finder clear, its LFSR
       returns to the seed, and its elastic buffer is emptied on both sides.
     - ``rx_laneL_in_reset`` rises, and the lane leaves the active set. If the
       width in use includes it, every flit is dropped and counted until the
       first realign after the lane's first EIEOS since the reset, where it
       joins. A lane whose reset begins while a realign is pending joins no
       realign during its 63-cycle quarantine (Alignment mark and link
       changes). Its deskew FIFO is not reset. The top discards its words as
       they come, one a cycle, so none of them is left by the time the lane
       can join again.
       Other lanes, the registers and the trace are not touched.
   * - ``core_rst_n``
     - Every core register at both levels: deskew FIFOs, elastic buffer read
       sides, link follower, datapath, back end, ring pointers, counters,
       configuration (to the reset values in the register map), sequencer
       (disarmed) and the timestamp. The elastic buffers are emptied on both
       sides. Each read side reads nothing until its writer has answered a
       clear request, and the lane discards its words while the writer sees
       the core side's reset window or that request. A writer whose lane
       clock is stopped answers once the clock runs again.
     - ``exp_valid`` and ``xtrig_out`` are low from the second ``core_clk``
       edge after ``core_rst_n`` falls, so a beat on offer is withdrawn, and
       records in the ring are lost. The reset clears the loss state, so
       status bit 9 of the first record after it reports only losses after
       the reset. The AHB slave answers every new access with ERROR, and a
       pending one too unless it was executed before the reset. No access from
       before the reset is executed after it.
   * - ``hresetn``
     - The AHB slave returns to idle with ``hreadyout`` high and clears
       ``hrdata``. Its request toggle is kept.
     - Nothing in the core domain changes. An access whose request was sent
       before the reset took effect is executed exactly once, with the
       address and data that were sent, and its answer is discarded.

.. list-table:: When each port accepts a transfer after a reset ends
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Port
     - First transfer
   * - ``laneN_rst_n``
     - ``laneN_*``
     - The first EIEOS that starts at or after the third ``laneN_clk`` edge
       after ``laneN_rst_n`` rises, after a reset of at least eight edges. The
       lane's words are used from its first mark after it joins.
   * - ``core_rst_n``
     - ``laneN_*``
     - Words are taken again once the writer no longer sees the core side's
       reset window and clear request, within about 8 ns after ``core_rst_n``
       rises, or within about ten edges of a lane clock that was stopped
       after it restarts. They are used from the next realign, since the
       active set starts empty.
   * - ``core_rst_n``
     - AHB-Lite
     - An address phase at the first or second ``hclk`` edge after
       ``core_rst_n`` rises is answered with ERROR, and from the fifth edge
       on accesses complete normally. At the third and fourth edges either
       answer can come, depending on the phase of the two clocks. An ERROR
       answer never changes a register.
   * - ``core_rst_n``
     - ``xtrig_in``, ``exp_ready``
     - Sampled from the fourth ``core_clk`` edge after ``core_rst_n`` rises.
       ``exp_valid`` stays low until a record has been written.
   * - ``hresetn``
     - AHB-Lite
     - An address phase in the first ``hclk`` cycle after ``hresetn`` rises.
       If an access sent before the reset is still unanswered, the slave
       holds this one in wait states until that answer has come back, and
       only then sends it.

A port that the table does not name for a reset is not affected by it. The
core logic of the top and of every partition leaves reset at the fourth
``core_clk`` edge after ``core_rst_n`` rises. The minimum low times in the port
table let the elastic buffers' reset windows and the register handshake close
as stated. A shorter lane reset drops the lane's words until ten
``laneN_clk`` edges after the reset was first seen, but never creates or
replays a word, and the lane still leaves the active set until the next
realign. The register handshake stays in reset for at least 20
``core_clk`` cycles from the start of a core reset, so a core reset shorter
than that moves the AHB-Lite edges above later by up to the difference. A lane
takes words only while neither its own reset nor the core reset holds it.


Colliding requests
==================

Where two requests meet on one address or resource, the outcome is as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AHB read of a counter while it counts
     - The read returns the value at the ``core_clk`` edge that executes it,
       which holds every event up to the cycle before. All 32 bits come from
       that edge, so a value is never torn.
   * - ``clear_counters`` in the cycle of a charge or count
     - Nothing is lost. The counters restart from the events of the cycle in
       which the clear takes effect, and a ``LANE_OVERFLOW`` bit set in that
       cycle stays set.
   * - Matcher or ``SEQ_LEVEL`` write while armed
     - The register takes the value and reads it back. The sequencer keeps
       the values of the last arming until it is armed again.
   * - Arming while starts are matched
     - Half-flits compared before the new settings took effect do not count.
       The sequencer starts at level 0 with the first half-flit compared
       with the new settings.
   * - ``arm`` = 0 written in the cycle of a passing level
     - The disarm wins. The level and ``triggered`` stay as they were, and
       there is no ``xtrig_out`` pulse and no trigger mark, also when the
       final level passes. A pass in the cycle that ends at the write's own
       edge still counts (see Sequencer).
   * - Width change during a record
     - Cannot split a record. The width changes only at a marked word, which
       is word 0 of a flit, so every record has one width and its status
       gives it. A flit cut short by the realign is dropped and counted.
   * - Ring full
     - The kept flit is not written, ``RING_OVERFLOW`` counts it and the next
       record written has status bit 9. Records already in the ring are never
       overwritten. A trigger mark on the lost flit is lost with it, but
       ``TRIG_STATUS.triggered`` is set.
   * - Lane reset during a realign
     - The lane leaves the new set at once, and a join already sent only makes
       it discard words. The realign completes for the other lanes at their
       mark. If the new width includes the lane, flits are dropped and counted
       until the next realign. The lane is in quarantine for the 63 cycles
       that follow the first cycle of ``rx_laneL_in_reset`` and joins no new
       set meanwhile.
       It joins at the first realign after its EIEOS that comes later.
   * - SDS while a realign is pending
     - The SDS of the other lanes of the same realign, within the skew, set
       the width and the lane set of the pending realign again. Only lanes
       that are neither active nor already in the pending set get a join
       pulse. An SDS of a new realign less than 48 words after the last is
       outside the interface. The pending realign then takes its width and
       lane set, so marks of the earlier SDS may be popped at the new width,
       and marks of the later one can hold the link until its lanes overflow
       and rejoin at a later SDS.
   * - ``LANE_ENABLE`` change in traffic
     - A cleared bit takes the lane out of the active set at once, as a reset
       does. A set bit lets it join at the next realign.
   * - ``compress_enable`` change in traffic
     - The keep decision of each flit uses the value at its second half-flit.
   * - Ordered-set events of several lanes in one cycle
     - The lowest-numbered lane's width code or rate is taken. Every lane's
       event counts for its own EIOS state.
   * - Export of a record while the ring wraps onto it
     - Cannot corrupt it. A slot is written again only after the read of its
       last beat has been issued to the banks.
