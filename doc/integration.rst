==========================
Draa-CFE integration notes
==========================

Draa-CFE is handed to chip integration as one hardened block, ``cfe_top``,
459.216 by 241.11 um in ASAP7. It holds eight placed copies of the partition
``cfe_part``, each of which captures two lanes of the tapped link, and sixteen
trace banks built on the kit's two-port register file ``fakeregfile_128x64``.
The analyzer chip carries two blocks, one for each direction of the link.
Every signal pin is on M5 along the north and south edges, and the supply
enters from bumps on M9.

The block is signed off as release 1.2. Release 1.2 is release 1.1 (commit
3bb595a, signed off in run 018) with the sequencer disarm ECO, which is made
on release 1.1's routed top as its base. The top that is handed off is the
ECO's layout, and the partition is that of release 1.1 unchanged. Run 019
built both with ``make signoff`` and signed off the partition and the ECO's
layout, the latter under the name ``cfe_top_eco``. Both whole sign-off runs
passed with an empty pending list, as did every check of our own. The log
of ``cfe_top_eco`` ends with this line::

  SIGNOFF PASS cfe_top_eco: 31 passed; not applicable: antenna, rebuilt, record

The section Sequencer disarm ECO below says what the ECO changes for the
chip. Each measured figure names the run that made it, and the end of the
notes says how run 015's open items were closed.


Clocks, resets and modes
========================

All clocks are asynchronous to each other, the sixteen lane clocks included.
Every crossing inside the block goes through a two-flop synchronizer, so the
chip needs no phase or frequency relation between them.

================================  ==============  ==========  ===============================
Clock pin                         Edge, row       Period      Registers
================================  ==============  ==========  ===============================
``core_clk``                      north, control  1,000 ps    every core register and bank
``lane0_clk`` to ``lane15_clk``   south, lanes    999.7 ps    capture side of each lane
``hclk``                          north, host     2,500 ps    AHB-Lite slave
``scan_clk``                      north, control  10,000 ps   all, in ``shift`` only
================================  ==============  ==========  ===============================

The tap PHY forwards each lane clock at most 300 ppm fast (999.7 ps), and SSC
spreads it down only. The lanes of one link must reach the pins within five
words (5 ns) of each other. The PHY must forward at least four clock edges
after a lane's last valid word before it stops that lane's clock, and a lane
clock that stops other than after EIOS needs ``laneN_rst_n`` asserted before
it restarts (interface specification, section Lane clock). ``scan_clk`` must
be held low in ``func``.

Each reset is asserted asynchronously and released through a synchronizer
inside the block. Every flop other than those of the synchronizers takes its
reset synchronously, so a domain whose clock is stopped is not reset until
its clock runs again.

===============  ==============  =================================  ==========================================
Reset pin        Edge, row       Low for at least                   After the rise
===============  ==============  =================================  ==========================================
``core_rst_n``   north, control  16 ``core_clk`` cycles             core logic of both levels runs from the
                                                                    fourth ``core_clk`` edge
``laneN_rst_n``  south, lanes    8 ``laneN_clk`` edges, clock runs  words are taken from the third edge
``hresetn``      north, host     3 ``hclk`` cycles                  the master releases it synchronously to
                                                                    ``hclk``
===============  ==============  =================================  ==========================================

=========  =============  ===========  ======================================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ======================================================
``func``   0              0            ``core_clk``, the lane clocks and ``hclk``
``shift``  1              timed        ``scan_clk`` only, selected by a mux at every clock
                                       root, with the reset synchronizers held inactive
=========  =============  ===========  ======================================================

``test_mode`` drives a plain mux at every clock root, so it must change only
while the clocks are stopped or the domains are in reset. It is static in
each mode, and the constraints hold it by case analysis. ``scan_en`` is held
at 0 in ``func`` and is an input from the tester in ``shift``, timed like the
others, so the shift mode covers the capture cycle as well. The shift
constraints take the lane resets as held high by the tester, and
``core_rst_n`` still clears the core reset synchronizer in ``shift``.

Port timing
-----------

In ``func`` each budget counts from the mean clock arrival at the port
registers, which stand next to their pins, except the lanes' window, which
counts from the forwarded clock at its pin. Every other minimum delay is 0.
The constraints drive each input with ``BUFx2_ASAP7_75t_R`` and load each
output with 10 fF.

=================================================  =============  =========================================
Ports                                              Clock          Budget in ``func``
=================================================  =============  =========================================
``laneN_valid``, ``laneN_btype``, ``laneN_data``   ``laneN_clk``  valid 220 ps before to 160 ps after
                                                                  the rising edge at the pins
``exp_data``, ``exp_valid``, ``exp_last``          ``core_clk``   output delay 450 ps
``exp_ready``                                      ``core_clk``   input delay 450 ps
``xtrig_in``, ``xtrig_out``                        ``core_clk``   input and output delay 550 ps
AHB-Lite inputs and outputs                        ``hclk``       input and output delay 1.25 ns
=================================================  =============  =========================================

Behind its pin, each clock reaches the registers with the insertion below, at
SS on extracted wires.

==============================================  =================  =======  =======
Figure at SS                                    Value              Limit    Run
==============================================  =================  =======  =======
``core_clk`` insertion, pin to every register   at most 527.0 ps   600 ps   019
``core_clk`` skew over both levels              51.9 ps            100 ps   019
Lane strip, lane port to partition pin          26.1 to 27.7 ps    30 ps    017
Lane insertion, chip pin to every lane flop     at most 300.7 ps   350 ps   019
Lane data minus clock spread, worst lane        6.3 ps             60 ps    019
``hclk`` insertion                              297.7 to 299.6 ps  none     017
==============================================  =================  =======  =======

Lane capture
------------

Each lane's 67 capture flops stand on a short clock branch of their own, and
the rest of the lane domain on the lane tree. The table gives every lane's
figures in our flat lane report of run 019, with the slacks derated and the
clock figures nominal from the lane clock pin. Spread is that of data minus
clock over the capture flops, and insertion is the latest clock arrival over
the lane domain's 1,782 registers. The capture branch alone takes 132.2 to
154.8 ps at SS and 73.2 to 86.4 ps at FF. The limits are those of the table
above, and both slacks must stay positive.

====  ======  ======  ======  =========  ======  ======  ======  =========
\     SS, ps                             FF, ps
----  ---------------------------------  ---------------------------------
Lane  Setup   Hold    Spread  Insertion  Setup   Hold    Spread  Insertion
====  ======  ======  ======  =========  ======  ======  ======  =========
0     +198.6  +62.3   5.9     276.5      +200.9  +93.9   4.9     153.7
1     +201.5  +59.7   4.9     299.6      +202.8  +91.8   4.0     170.7
2     +199.1  +61.8   5.9     277.1      +201.1  +93.7   4.8     153.9
3     +201.4  +60.6   4.4     299.5      +202.6  +92.0   3.9     170.6
4     +198.7  +62.1   6.0     276.7      +200.9  +93.8   4.8     153.7
5     +201.3  +59.9   4.7     299.8      +202.9  +91.7   3.8     170.8
6     +199.4  +61.3   6.0     277.7      +201.2  +93.5   4.8     154.2
7     +202.5  +59.0   4.7     300.7      +203.2  +91.2   3.8     171.1
8     +197.9  +62.6   6.3     276.2      +200.6  +94.0   4.9     153.6
9     +202.3  +59.3   4.4     300.4      +203.1  +91.6   3.8     171.0
10    +198.5  +62.5   5.9     276.3      +200.8  +94.0   4.9     153.6
11    +202.3  +59.0   4.9     300.3      +203.1  +91.5   4.0     171.0
12    +198.4  +62.7   5.9     276.2      +200.8  +94.0   4.9     153.6
13    +202.1  +59.8   4.5     300.2      +202.9  +91.7   3.9     171.0
14    +198.6  +62.2   6.0     276.5      +200.9  +93.8   4.9     153.7
15    +201.3  +59.9   4.7     299.8      +202.9  +91.7   3.8     170.8
====  ======  ======  ======  =========  ======  ======  ======  =========


Test pins and scan chains
=========================

The test pins are ``scan_clk``, ``scan_en`` and ``test_mode`` in the north
control row, and ``scan_in[63:0]`` and ``scan_out[63:0]``. Every flop except
the two in each reset synchronizer is a scan flop, and ``scan_en`` is also the
test enable of every clock gate. A chain holds the registers of one
functional clock domain, and in ``shift`` every register runs on
``scan_clk``.

The chains have the lengths of run 015, and the ECO moved no register on
them. The lengths and polarities below are those that the gate-level scan
check traced on run 019's routed netlists, the ECO's top and the
partition. Its trace, since commit 129651e, passes the ``test_mode`` gates
at the scan ports like buffers. It found 58,903 scan flops, none off a
chain, and shifted all 64 chains of the top and the six of the partition.
P is the partition, 0 to 7.

=============  ==========================================  ======================  =========================
Chains         Domain                                      Flops                   Polarity
=============  ==========================================  ======================  =========================
6P, 6P+1       lane 2P (the partition's ``lane0_clk``)     923, 924                inverting, non-inverting
6P+2, 6P+3     lane 2P+1 (the partition's ``lane1_clk``)   923, 924                inverting, non-inverting
6P+4, 6P+5     ``core_clk``                                866 each                non-inverting
48 to 62       ``core_clk``                                1,026, or 1,027 in 52,  inverting in 52, 57 and
                                                           57 and 62               62, the rest non-inverting
63             ``hclk``                                    102                     non-inverting
=============  ==========================================  ======================  =========================

The longest chain has 1,027 flops, so one load takes 1,027 ``scan_clk``
cycles, 10.27 us at the 10 ns period.

In ``shift``, ``scan_clk`` passes the core root mux and then the core tree to
the top's core registers and the partitions' ``core_clk`` pins. Each
partition's ``scan_clk`` pin, which feeds its lane roots, is tapped from the
core tree beside its ``core_clk`` pin through an AND gate with ``test_mode``
(``cfe_clock_tap``, in the RTL since commit b1ddb70), and in run 015 it
arrives 28.4 ps after that pin at SS on placement estimates. The ``hclk``
root takes ``scan_clk`` through a delay line of 12 LVT buffers, which brings
the mean ``hclk`` register arrival within 8.4 ps of the core registers' mean
(run 015). In ``func`` the taps and the line carry nothing.

In ``shift`` every port is timed against ``scan_clk`` at its own pin, as the
tester drives and strobes it (interface specification, section Test mode),
with 300 ps of setup and 10 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Tester, from the rising edge of ``scan_clk`` at its pin
     - Value
     - Delay in the SDC
   * - ``scan_clk``
     - 10.0 ns period, high from 0 to 5.0 ns
     -
   * - inputs change, ``scan_en`` and ``scan_in`` included
     - 5.0 ns, within 0.5 ns
     - input 4.5 to 5.5 ns
   * - outputs strobed, ``scan_out`` included
     - 9.0 ns, within 0.5 ns
     - output 0.5 to 1.5 ns
   * - ``test_mode``
     - 1, static
     - case analysis
   * - ``core_clk``, ``hclk``, lane clocks
     - 0, static
     - case analysis
   * - lane resets
     - 1, static
     - case analysis

The tester compares only ``scan_out`` while it shifts, and the other outputs
after a capture cycle.

At the top every ``scan_in`` and ``scan_out`` port passes an AND gate with
``test_mode``, in the layout since run 011. In ``func`` the chains' inputs and
outputs are therefore held at 0, and no functional path starts or ends at a
scan port. The 500 ps delays that the functional constraints give these ports
only keep them constrained, and ``scan_out`` reads 0 while ``test_mode`` is
low. The RTL has no such gates, so sign-off's equivalence check holds
``test_mode`` and the scan inputs at 0 and does not compare the 64
``scan_out`` ports (run 015).


Pins
====

The Pin order document lists every pin of both levels, west to east in each
row. Its table is generated, and the floorplans of both levels place their
pins from that same table, so the layout and the document cannot disagree.
The top has 1,842 signal pins. The pitch is in M5 tracks of 0.048 um.

=====  ===========  ========  =====  ================================================================
Edge   Row          Pins      Pitch  Contents, west to east
=====  ===========  ========  =====  ================================================================
south  lanes        1,104     none   chip lanes 15 down to 0, in the tap PHY's bump order
south  export       515       2      ``exp_data[511]`` down to ``exp_data[0]``, ``exp_valid``,
                                     ``exp_last``, ``exp_ready``
north  scan         12 each   2      a row above each partition P, chains 6P+5 down to 6P
north  control      5         4      ``test_mode``, ``scan_en``, ``scan_clk``, ``core_rst_n``,
                                     ``core_clk``
north  host         122       2      cross-trigger, AHB-Lite, then chains 63 down to 48
=====  ===========  ========  =====  ================================================================

Each lane port stands straight below the partition pin that its net reaches,
so the lane row has no pitch of its own. Under partition P the words of chip
lanes 2P+1 and 2P interleave bit by bit from bit 63 down, and their valid and
block type bits, forwarded clocks and resets stand between bit 32 and bit 31.
The export row is centred under the bank array, the control row on the die,
and the host row 20 um west of the bank array.


Floorplan
=========

The outlines are fixed at RTL freeze, and the routed layouts of run 019 have
exactly these. The figures come from the specification's Floorplan
and RTL freeze sections, with coordinates from the die's south-west corner.

==================================  =========================================================
Item                                Where
==================================  =========================================================
Die                                 459.216 x 241.11 um (110,721.6 um2)
Partition outline                   35.532 x 143.1 um (5,084.6 um2), eight copies, all R0
Partition row                       x 5.994 to 374.166 um, y 11.88 to 154.98 um
West edge of partition P            x = 5.994 + 47.52 (7 - P) um, so P7 is westmost
Channels between partitions         11.988 um
South port strip, lane buffers      y 0.54 to 11.88 um
Bank column                         81.39 um wide, from the channel east of P0 to 3.66 um
                                    short of the east edge
Bank array                          4 x 4 banks of 8.36 x 33.6 um, y 24.57 to 165.45 um
Drain and export registers          the 24 um below the bank array
Top strip                           y 154.98 to 240.57 um, over the row and the banks
==================================  =========================================================

Partition P takes chip lanes 2P and 2P+1 and scan chains 6P to 6P+5. Each bank
faces west into a pin channel 11.988 um wide. The partitions route on M1 to
M6, the top on up to M7, and M8 and M9 carry only the supply grid. The block's
abstract blocks every layer that it uses over the whole die.


Power grid
==========

The static drop limit is 3% per supply net, from the bumps to a partition's
cells. The partition's own grid gets 1% and the top 2%, because the top
carries the whole die's current from the bumps (specification, section Power
grid).

===========  ===================================================================  =====
Level        Grid                                                                 Share
===========  ===================================================================  =====
partition    M1 and M2 rails, M5 and M6 straps at 4.32 um, supply pins on M6      1%
top          M1 and M2 rails, M5 and M6 straps every 5.4 um for each net, M7      2%
             every 10.8 um over the whole die landing on the partitions' M6
             pins, and a mesh of M8 and M9 straps 1.6 um wide, every 6.4 um
             for each net, over the whole die
banks        M5 straps over the M4 rails of every bank, M7 every 2.7 um with      (top)
             vias down to M6 and up into the top's M8
===========  ===================================================================  =====

The bank array sets the grid. Sign-off charges each bank 5.5 mW of library
power plus 4 mW, and the sixteen banks draw 218 mA on each rail over 69.3 by
143.8 um, about twenty times the density of the rest of the die. The bumps
therefore stand on M9 every 32 um in x and y for each net, the other net's
bumps half a pitch off, with a 16 um pad that feeds the three M9 straps of its
net beneath it. The array is anchored at the south-east corner, where the
bank array meets the die edge, and has 98 VDD and 112 VSS bumps. The
specification derives the pitch in its Power grid section, where at 40 um the
east bank column misses the top's share. The grid and its first sign-off
figures are those of run 014. The block's abstract gives no supply pin on M9,
so the chip's bumps must stand on the power sources of the top's sign-off
configuration.

==========================================  ===================================================  =====  =====
Figure at TT, sign-off                      Value                                                Limit  Run
==========================================  ===================================================  =====  =====
Top drop, VDD / VSS                         1.05% / 1.03%                                        2%     014
Top drop, VDD / VSS                         1.05% / 0.94%                                        2%     015
Partition drop, VDD / VSS                   0.21% / 0.21%                                        1%     015
Top power in the drop analysis              224.4 mW                                                    015
Partition power                             4.855 mW                                                    015
Top drop, VDD / VSS                         1.05% / 0.73%                                        2%     017
Partition drop, VDD / VSS                   0.19% / 0.21%                                        1%     017
Top power in the drop analysis              224.7 mW                                                    017
Partition power                             4.866 mW                                                    017
Top drop, VDD / VSS                         1.05% / 0.95%                                        2%     019
Partition drop, VDD / VSS                   0.20% / 0.20%                                        1%     019
Top power in the drop analysis              224.9 mW                                                    019
Partition power                             4.861 mW                                                    019
==========================================  ===================================================  =====  =====

In runs 014 and 015 the worst VDD drop stood at the east bank column
(``u_bank0``) and the worst VSS drop in the row below the bank array's
south-west corner. Our own check of run 019 puts the worst VDD drop at the
register file of ``u_bank8``, also in the east bank column, and the worst VSS
drop at a clock buffer below the bank array. Sign-off charges each partition
at the top with the power of its own run.

Our own drop check (``make layout-checks``) runs without a workload, and on
the same routed layout it must read each rail's worst drop at the top no more
than 0.1 points below sign-off's and no more than 0.3 points above it. Its
partition and top figures added must stay within 3%. In run 015 it read
1.24% on VDD and 1.10% on VSS at the top, within that tolerance of sign-off's
figures above, and 1.65% and 1.48% with the partition's added. In run 017 it
read 1.24% and 0.92% at the top, 0.19 points above sign-off on each rail,
and 1.65% and 1.30% added. In run 019 it read 1.237% on VDD and 1.091% on
VSS at the top, 0.407% and 0.378% in the partition, and 1.645% and 1.469%
added.


ECO of the routed top
=====================

The top has one stage between routing and its final stage, ``eco``, which
mends the hold and slew misses that show only on routed wires. It times the
router's filled database on its own extraction, pads every hold end under
16 ps and repairs every slew within 5% of its limit, with all other cells
locked, and routes the touched nets again. The margins cover the gap
between this extraction and sign-off, which read hold up to 7.0 ps and slew
up to 4.8% worse. A net that the stage reroutes can come out of detailed
routing slower than its global route said, so the slews are read again on
the new extraction, and the driver of any pin still within the margin is
upsized once and its nets routed again. In run 017 the stage added 15
cells, six of them delay cells, resized 4 and rerouted 33 nets. On release
1.1's top, as run 019 builds it for the disarm ECO, it added 34 cells, 12 of
them delay cells, resized 10, moved 19 and rerouted 127 nets. On its own
extraction, hold at FF went from +8.5 to +15.7 ps in ``func`` and from +7.7
to +15.7 ps in ``shift``. The worst slew at SS stayed at 302.0 ps, and one
driver was upsized after routing, where the new wires gave 314.8 ps.

The stage stops when its routing leaves a net that does not reach all of
its pins, or any DRC violation. The stop runs on the database as it will be
written, after fill, and its message names the open nets and the nets of
every violation. ``make eco-bad`` runs the same stop alone on the routed
top, where it must pass, and on two copies of it with a fault planted by a
script, where it must stop and name every planted net. It takes about 20
seconds on a built top. CI does not lay out the top, so it is not in CI.

==========  ===================================================  ===================================
Case        Planted fault (on run 017's top)                     Stop
==========  ===================================================  ===================================
eco_open    the first two-pin signal net by name with a via      open net ``_000111_``
            between two of its segments loses that via
            (``_000111_``, VIA23 at 281.061, 229.815 um)
eco_short   the next such net gets a copy of a segment of the    5 DRC violations (1 short, 4
            first, on the same layer (``_000112_`` over          end-of-line) on ``_000111_`` and
            ``_000111_`` on M3)                                  ``_000112_``
==========  ===================================================  ===================================

The two copies stop with these lines (paths shortened)::

  ECO: routing left open nets _000111_, see .../bad_eco_open/reports/5_4_eco_check_bad.rpt
  ECO: routing left 5 DRC violations (Lef58EolKeepOut 4, Short 1) on nets _000111_, _000112_, see .../bad_eco_short/reports/5_4_eco_check_bad.rpt

The faults are planted after routing because the stop cannot be reached
otherwise. With the same faults in the stage's input, the stage stopped at
its first extraction, which refused the open net and the two touching nets.
The stop of run 017 said only that nets were left open, and judged
violations by the router's report of the same run, so it named no net and
could not check a saved database. Note that the routed-design check that
the stop uses would pass a cut net in OpenROAD itself, which only asks for
some wire on each net. The layout tool follows each wire to its pins, and
that is what stops ``eco_open``.


Sequencer disarm ECO
====================

Release 1.2 changes one behaviour of the block. A disarm (a ``CTRL`` write
of ``arm`` = 0) that meets a pass of the final level in the same cycle now
wins, so ``xtrig_out`` does not pulse, no record gets the trigger mark, and
``TRIG_STATUS`` keeps the level and ``triggered`` that it had (interface
specification, section Sequencer). In release 1.1 such a write still gave
the pulse and the mark while ``TRIG_STATUS`` read no trigger. The Sequencer
disarm ECO document gives the cause, the cycle rules and how the change was
proved.

The change is made as a functional ECO on release 1.1's routed top (run
018), after the hold and slew ECO stage and before the final stage. It adds
one OR2 inside the top and routes three nets again, and no other logic cell
moves or changes size.

================================  ==========================================================
Item                              Release 1.2 against release 1.1
================================  ==========================================================
Pins                              none changed, in name, direction, layer or place
Outline, power grid               unchanged
Clock trees, scan chains          unchanged
Partition ``cfe_part``            unchanged, with the same layout and views
New cell                          ``eco1_disarm_gate`` (``OR2x2_ASAP7_75t_R``) at
                                  (336.636, 238.14) um in the top strip
Cells moved or resized            none. The 27 fill cells around the new cell were
                                  removed and 26 were placed again.
Nets routed again                 ``_015385_`` (``armed``'s QN), ``_015386_``
                                  (``ctrl_arm``'s QN) and ``eco1_disarm_n``, the new
                                  cell's output. Every other net keeps its wires.
================================  ==========================================================

The new cell takes ``armed``'s QN and ``ctrl_arm``'s QN and drives pin B of
``remap83541``, the OR2 through which ``armed`` reaches ``fire_q``, ``mark``
and ``triggered``. The ECO's cone therefore lies inside the top and runs from
registers to registers, from ``armed`` and ``ctrl_arm`` to ``fire_q``,
``mark`` and ``triggered``. No port is in it, and none of its paths starts
or ends at a pin. The readback of run 019 finds all 1,842 pins in the LEF
and in every Liberty view, with the same directions, and a timing arc on
every output of each model, the 64 ``scan_out`` pins of the functional
models aside (549 outputs timed in ``func`` and 613 in ``shift``). Compared
with release 1.1's models at every mode and corner, the top's hand-off
Liberty views give this result. Every view has the same pins and the same
timing arcs (6,829 tables in each ``func`` view and 7,225 in each ``shift``
view). Their values moved by at most 2.2 ps, at the setup of
``scan_in[53]`` in ``shift`` at SS, and by at most 1.4 ps for a clock to
output, ``hrdata[26]`` from ``hclk`` at SS. No port lies in the ECO's cone,
so these small moves come from the rest of the final stage, run again on
the changed database (fill and extraction). We have not traced them
further.

The edit's own timing in run 019, on the extracted wires of the top in
``func`` before and after the new cell, moves only the hold slack of
``fire_q``. The ``end_state[FIRED]`` paths, which set the setup slack of
``fire_q`` and ``mark``, do not pass the new cell.

=============================  ==================  ==================
Figure, ps                     Release 1.1         Release 1.2
=============================  ==================  ==================
Setup WNS, SS / FF             +50.8 / +192.0      +50.8 / +192.0
Hold WNS, SS / FF              +17.4 / +15.7       +17.4 / +15.7
``fire_q`` setup, SS / FF      +91.3 / +498.2      +91.3 / +498.2
``fire_q`` hold, SS / FF       +169.9 / +72.1      +195.3 / +87.6
``mark`` setup, SS / FF        +72.3 / +489.3      +72.3 / +489.3
``mark`` hold, SS / FF         +77.2 / +31.6       +77.2 / +31.6
=============================  ==================  ==================

Sign-off of ``cfe_top_eco`` in run 019 reads a worst setup slack of
+51.7 ps and a worst hold slack of +9.1 ps over
both modes and all three corners. Our flat timing of the ECO's top with its
partitions passes in both modes in the same run. Its worst setup is +43.9 ps
at SS in ``func``, and its worst hold +10.3 ps at FF in both modes, inside
every partition. The new figures of the clocks, the lanes, the scan chains
and the drop are those of run 019 in the sections above.


Timing views and hand-off
=========================

The hand-off views are build outputs and are never committed. The Draa-CFE
hand-off views document describes each of them and its readback. An
integrator needs these steps.

#. Build the partition, release 1.1's top and the ECO's layout on it
   (``make cfe_part-views``, ``make cfe_top-final``, then
   ``make eco-layout``), and run ``make handoff``. It writes the views into
   ``build/handoff/cfe_top/`` and ``build/handoff/cfe_part/``, the top's
   from the ECO's layout in ``build/eco/layout/results/``. It passes only
   when all 26 readback reports in ``build/handoff/readback/`` pass, as they
   do on run 019's layouts.
#. Take ``cfe_top.gds``, ``cfe_top.lef`` and ``cfe_top.v`` for the block.
   The GDS holds the partitions but has no layout for the register file,
   whose own layout must be merged at the chip.
#. Time the block with ``cfe_top_MODE_CORNER.lib`` (corner ``ss``, ``tt`` or
   ``ff``). The two modes' models differ in the arcs that case analysis
   leaves on, so a timer must load the model of the mode that it times.
#. For a flat analysis read ``cfe_top_CORNER.spef`` and ``cfe_top_MODE.sdc``
   with propagated clocks. The SDC refers each port budget to one register
   clock pin (``-reference_pin``), the one nearest the mean arrival, and
   another timer may place that arrival elsewhere.

Inside the build, the top's layout and sign-off time the partitions by other
views, written in both modes at once: the mode cases are off and
``scan_clk`` is among the clocks, so one Liberty view per corner has the
arcs and checks of the ``scan_clk`` pin as well as those of the lane and
core clocks. The lane roots' muxes then count both inputs, and the lane
clocks' arcs read up to 16 ps longer at SS than in the hand-off's
functional view. The hand-off keeps one view for each mode, which is exact
for a timer that loads the mode it times.

The lane capture is best timed with the tap PHY's view in place of the top's
lane input delays. ``make phy-view`` writes the PHY side of the lane
interface as the cell ``tap_phy``, in ``build/phy/tap_phy_slow.lib`` (SS) and
``build/phy/tap_phy_fast.lib`` (FF). Place it in front of ``cfe_top`` with
each output on the top port of the same name, and create each lane clock on
``laneN_src_clk`` with a period of 999.7 ps, propagated. The lane ports then
take no input delay, and the PHY instance takes no OCV derate, because the
window is the PHY's own bound. The Tap PHY view and pin table document gives
the pins and arcs and a harness with this setup (section View).
``make phy-check`` times that harness against the lane report and passes when
every lane's slacks agree within 1.0 ps. On run 019 the largest difference
was 0.8 ps in setup and 0.4 ps in hold at SS, and 0.5 ps and 0.2 ps at FF.


Latency and throughput
======================

The cross-trigger bound is 24 core cycles, from the lane clock edge that
captures a flit's last word at the pins to the ``core_clk`` edge at which
``xtrig_out`` is first high, with the lanes aligned and the buffers at
minimum fill. The specification's count through the registers gives at most
19 (section Latency budget), and each extra word of fill on the latest lane
adds one cycle. The testbench measures 18 to 20 cycles, the worst in the
bench run ``tlp``.

The export stream follows AXI4-Stream valid and ready, one 512-bit beat a
cycle and four beats a record. When the stream is idle, the first beat of a
record is offered four cycles after the record is written. A record's slot
is freed when the read of its last beat is issued, at most five beats before
that beat is accepted, so the controller must not count on more read-ahead
than that (interface specification, section Export stream). The ring holds
64 records.

=====================================  ======================  =====================================
Figure in sign-off's bench             Value                   Run
=====================================  ======================  =====================================
Flits written into the banks at x16    500 per 1,000 cycles    015, bench run ``workload``
Export drain with ``exp_ready`` high   1,000 beats per 1,000   015, bench run ``workload``
Cross-trigger latency                  19 cycles               015, 18 to 20 over the bench runs
Flits dropped                          0                       015, every bench run
=====================================  ======================  =====================================


What sign-off leaves out or estimates
=====================================

* *Register file.* The banks' register file has a typical view only, which
  the constraints derate by 10% at every corner, so every timing figure
  through the banks is an estimate. Its power, and with it the drop, is only
  what its library and the sign-off configuration state. DRC and LVS take
  the banks as their abstract's pins (run 015).
* *DRC windows.* In run 015 the DRC deck ran on 36 of the partition's 60
  windows and on 230 of the top's 1,150. The markers in the rules that stock
  blocks break too (17,944 in the partition, 260,765 at the top) are not
  judged. The kit has no device deck and no antenna rules, so LVS traced the
  metal and vias to the cells' pins and no antenna check ran.
* *Partitions at the top.* Sign-off times the top in both modes with each
  partition replaced by its timing model of the corner, written in both
  modes at once, and LVS at the top traces the partitions to their pins
  only. The models leave out path exceptions with ``-through`` or ``-to``,
  and paths inside a partition between its ``core_clk`` and ``scan_clk``
  pins are seen only by our flat timing across the hierarchy
  (``make timing``).
* *Capture cycle.* Since release 1.1 ``scan_en`` is a timed input in
  ``shift``, so that mode times the capture cycle too (design review,
  section Scan shift clock structure, S5). Our capture-cycle report
  (``make timing-capture``) gives the paths that only this adds, flat. In
  run 019 the scan enables and the clock gates' test enables have at least
  3,587.9 ps of setup slack and 4,339.9 ps of hold slack, and the thinnest
  class is the functional inputs from ``hclk`` to ``core_clk``, with a hold
  slack of +17.6 ps at FF. The capture cycle is timed but not simulated. The gate-level scan check only shifts, and
  sign-off's bench toggles ``scan_clk`` only in the ``width`` run's
  test-mode check, with ``scan_en`` low.
* *Noise.* Sign-off has no noise or crosstalk check, and since run 011 the
  router's crosstalk repair is off at the top.
* *Drop.* Sign-off's drop is static, with ideal supplies at the bumps.


Open items
==========

Nothing is pending. In run 019 the partition and ``cfe_top_eco`` read
SIGNOFF PASS with an empty pending list, and every check of our own passed.
Run 015's five items were closed in run 017 as follows.

===========================  ====================================================
Item of run 015              Closed by
===========================  ====================================================
``cfe_top:slack``            the ECO stage on the routed top (hold at FF +9.6 ps
                             in ``func`` in run 017)
``cfe_top:electrical``       the same ECO stage (worst slew 304.7 ps on its own
                             extraction, sign-off's electrical check passes)
``cfe_top:constrained``      the partition views for the top in both modes,
                             which give the lane chains' ``scan_out`` pins arcs
                             from ``scan_clk``
``flat_timing``              the partition's lane inputs counted from 40 ps
                             before its shift reference (flat shift hold +2.9 ps
                             at FF in run 017)
``x_checks``                 the reset on the export slice's last bits
===========================  ====================================================

Since release 1.1 the lane inputs take the tester's window in ``shift`` at
both levels instead of that 40 ps, and their flat shift hold reads
+4,041.7 ps at SS and +4,201.5 ps at FF (run 019). The thinnest margin left
is the top's worst hold, which the section Sequencer disarm ECO gives for
sign-off and for our flat timing.
