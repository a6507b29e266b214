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

The block is signed off as release 1.5, commit c5686ac. Release 1.5 mends
two faults of release 1.4 in one change to the RTL, laid out once. A flit
whose last word a trim skips is now counted in ``FLITS_DROPPED``, and the
elastic buffers hold 16 words instead of 24, which brings the partition back
to the fill that its frozen outline was planned for. Both levels are laid out again
and signed off from their own RTL. Run 026 built both with ``make signoff``
from a clean clone of that commit and signed off the partition and the top.
Their sign-off logs end with these lines::

  SIGNOFF PASS cfe_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Our own checks ran after sign-off at the same commit. Their summary
(``build/signoff/summary.txt``) reads PASS for both levels and for each of
the eleven checks, and ``signoff/pending`` is empty::

  utilization    PASS  make layout-utilization
  summary PASS

The routed partition fills 63.5% of its rows against the 70% bar, and the
top 29.5% against its 38% bar (run 026).

The section Release 1.5 below says what the release changes for the chip.
Each measured figure names the run that made it, and a figure that run 026
did not measure again says so. The end of the notes gives what is still
open and how run 015's open items were closed.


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
its clock runs again. After a core reset each lane's elastic buffer reads
nothing until the lane side has answered a clear request, so a lane whose
clock was stopped through the reset delivers no word from before it
(interface specification, section Resets).

===============  ==============  =================================  ==========================================
Reset pin        Edge, row       Low for at least                   After the rise
===============  ==============  =================================  ==========================================
``core_rst_n``   north, control  16 ``core_clk`` cycles             core logic of both levels runs from the
                                                                    fourth ``core_clk`` edge
``laneN_rst_n``  south, lanes    8 ``laneN_clk`` edges, clock runs  words are taken from the lane's first
                                                                    EIEOS at or after the third edge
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
``core_clk`` insertion, pin to every register   at most 531.9 ps   600 ps   026
``core_clk`` skew over both levels              55.1 ps            100 ps   026
Lane strip, lane port to partition pin          26.0 to 27.6 ps    30 ps    026
Lane insertion, chip pin to every lane flop     at most 298.0 ps   350 ps   026
Lane data minus clock spread, worst lane        13.4 ps            60 ps    026
``hclk`` insertion                              303.6 to 308.3 ps  none     026
==============================================  =================  =======  =======

Lane capture
------------

Each lane's 67 capture flops stand on a short clock branch of their own, and
the rest of the lane domain on the lane tree. The table gives every lane's
figures in our flat lane report of run 026, with the slacks derated and the
clock figures nominal from the lane clock pin. Spread is that of data minus
clock over the capture flops, and insertion is the latest clock arrival over
the lane domain's 1,236 registers. The capture branch alone takes 133.9 to
157.6 ps at SS and 74.1 to 88.0 ps at FF. The limits are those of the table
above, and both slacks must stay positive. The worst hold is +56.5 ps at SS
on lane 6. The odd lanes, which the partition clocks on its ``lane1_clk``,
reach their domain's registers about 7 ps later at SS than the even lanes,
and their spread at SS is about 13 ps against 5 ps on the even lanes.

====  ======  ======  ======  =========  ======  ======  ======  =========
\     SS, ps                             FF, ps
----  ---------------------------------  ---------------------------------
Lane  Setup   Hold    Spread  Insertion  Setup   Hold    Spread  Insertion
====  ======  ======  ======  =========  ======  ======  ======  =========
0     +192.1  +57.8   4.5     290.4      +201.8  +89.8   4.3     165.8
1     +193.3  +61.0   13.1    296.9      +199.8  +93.2   5.9     167.1
2     +192.6  +57.0   4.6     290.9      +202.0  +89.6   4.4     166.0
3     +193.2  +61.2   13.0    296.8      +199.7  +93.3   5.8     167.0
4     +192.0  +57.6   4.7     290.5      +201.7  +89.8   4.4     165.8
5     +193.4  +60.8   13.0    297.1      +199.9  +93.0   5.8     167.1
6     +193.1  +56.5   4.7     291.6      +202.1  +89.3   4.4     166.3
7     +194.3  +59.9   13.0    298.0      +200.2  +92.7   5.9     167.5
8     +191.7  +58.3   4.9     290.2      +201.5  +89.9   4.5     165.7
9     +193.9  +60.0   13.4    297.5      +200.0  +92.9   5.9     167.3
10    +191.9  +57.9   4.5     290.2      +201.7  +89.9   4.3     165.7
11    +194.0  +60.3   13.1    297.6      +200.0  +92.9   5.9     167.4
12    +191.8  +57.9   4.6     290.0      +201.7  +90.0   4.3     165.7
13    +193.9  +60.4   13.0    297.5      +200.0  +93.0   5.8     167.3
14    +191.9  +57.8   4.7     290.3      +201.6  +89.9   4.4     165.8
15    +193.5  +60.8   13.0    297.1      +199.9  +93.1   5.7     167.1
====  ======  ======  ======  =========  ======  ======  ======  =========


Test pins and scan chains
=========================

The test pins are ``scan_clk``, ``scan_en`` and ``test_mode`` in the north
control row, and ``scan_in[63:0]`` and ``scan_out[63:0]``. Every flop except
the two in each reset synchronizer is a scan flop, and ``scan_en`` is also the
test enable of every clock gate. A chain holds the registers of one
functional clock domain, and in ``shift`` every register runs on
``scan_clk``.

The lengths and polarities below are those that the gate-level scan check
traced on run 026's routed netlists of both levels. Its trace passes the
``test_mode`` gates at the scan ports like buffers (since commit 129651e),
and the CKINVDC clock inverters that timing repair puts on scan paths as
inverters (since commit 8a18226). It found 58,519 scan flops, none off a
chain, and shifted all 64 chains of the top and the six of the partition.
P is the partition, 0 to 7.

=============  =========================================  ==========  ========================
Chains         Domain                                     Flops       Polarity
=============  =========================================  ==========  ========================
6P, 6P+1       lane 2P (the partition's ``lane0_clk``)    650, 651    non-inverting, inverting
6P+2, 6P+3     lane 2P+1 (the partition's ``lane1_clk``)  650, 651    non-inverting, inverting
6P+4, 6P+5     ``core_clk``                               1,389 each  inverting
48 to 62       ``core_clk``, except 55 and 62             1,025 each  inverting
55, 62         ``core_clk``                               1,026 each  non-inverting
63             ``hclk``                                   102         non-inverting
=============  =========================================  ==========  ========================

The longest chains are the partitions' core chains with 1,389 flops each,
so one load takes 1,389 ``scan_clk`` cycles, 13.89 us at the 10 ns period.
The two chains of a lane hold 550 flops fewer than in release 1.4, 544 of
them the eight elastic buffer entries of 68 bits that each lane no longer
has.

In ``shift``, ``scan_clk`` passes the core root mux and then the core tree to
the top's core registers and the partitions' ``core_clk`` pins. Each
partition's ``scan_clk`` pin, which feeds its lane roots, is tapped from the
core tree beside its ``core_clk`` pin through an AND gate with ``test_mode``
(``cfe_clock_tap``, in the RTL since commit b1ddb70). The flow's shift
clock report of run 026 has it 28.9 ps after that pin at SS on placement
estimates. The ``hclk`` root takes ``scan_clk`` through a delay line of LVT
buffers that the flow sizes at SS in the same session. In run 026 its 15
buffers brought the mean ``hclk`` register arrival within 6.1 ps of the
core registers' mean. In ``func`` the taps and the line carry nothing.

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
``scan_out`` ports (run 026).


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

The outlines are fixed at RTL freeze, and the routed layouts of run 026 have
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
Top drop, VDD / VSS                         1.05% / 0.90%                                        2%     021
Partition drop, VDD / VSS                   0.26% / 0.30%                                        1%     021
Top power in the drop analysis              225.3 mW                                                    021
Partition power                             4.914 mW                                                    021
Top drop, VDD / VSS                         1.047% / 0.795%                                      2%     024
Partition drop, VDD / VSS                   0.239% / 0.315%                                      1%     024
Top power in the drop analysis              225.7 mW                                                    024
Partition power                             5.043 mW                                                    024
Top drop, VDD / VSS                         1.047% / 0.852%                                      2%     026
Partition drop, VDD / VSS                   0.371% / 0.351%                                      1%     026
Top power in the drop analysis              226.8 mW                                                    026
Partition power                             5.092 mW                                                    026
==========================================  ===================================================  =====  =====

In runs 014 and 015 the worst VDD drop stood at the east bank column
(``u_bank0``) and the worst VSS drop in the row below the bank array's
south-west corner. In run 026 sign-off puts the worst VDD drop at the
register file of ``u_bank0`` and our own check at that of ``u_bank8``, both
in the east bank column, and both put the worst VSS drop at a clock buffer
below the bank array. Sign-off charges each partition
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
added. In run 021 it read 1.237% and 0.993% at the top, 0.478% and 0.574%
in the partition, and 1.715% and 1.567% added. In run 024 it read 1.237% and
0.926% at the top, 0.478% and 0.490% in the partition, and 1.715% and
1.416% added. In run 026 it read 1.238% and 0.933% at the top, 0.19 and
0.08 points above sign-off, 0.529% and 0.622% in the partition, and 1.767%
and 1.555% added.


ECO of the routed top
=====================

The top has one stage between routing and its final stage, ``eco``, which
mends the hold and slew misses that show only on routed wires. It times the
router's filled database on its own extraction, pads every hold end under
16 ps, and the trace banks' write data, mask, address and enable pins under
26 ps, repairs every slew within 5% of its limit, with all other cells
locked, and routes the touched nets again. The margins cover the gap
between this extraction and sign-off, which read hold up to 7.0 ps and slew
up to 4.8% worse. The banks' write pins need more, because their clock
arrives up to 75 ps after that of the compressor's launching flops and
their data wires are long. In run 023 sign-off read ``u_bank10``'s
``wdata_in[50]`` at -1.0 ps of hold at FF, where this extraction had 16 ps
or more, and commit 1603e4a raised the margin for those pins to 26 ps. A net that the stage reroutes can come out of detailed
routing slower than its global route said, so the slews are read again on
the new extraction, and the driver of any pin still within the margin is
upsized once and its nets routed again. In run 017 the stage added 15
cells, six of them delay cells, resized 4 and rerouted 33 nets, and on
release 1.3's top in run 021 it added 91 cells, 49 of them delay cells.

On release 1.5's top in run 026 the stage added 25 cells, resized 4, moved
43 and rerouted 157 nets. Its eight delay cells all stand at bank write pins
that were under 26 ps, seven of them write data pins and one ``u_bank7``'s
``waddr_in[3]``. On its own extraction, hold at FF went from +8.3 to
+16.4 ps in both modes, the worst end before being ``u_bank8``'s
``wdata_in[8]``. No slew was over its limit before (297.7 ps at SS), but
after routing three pins read 306.8 to 331.2 ps (``eco_hold_190694/A`` the
worst), two of them over the 320 ps limit, so each driver was upsized once
from INVx3 to INVx4, and the worst slew at SS came to 303.9 ps. The stage
leaves the setup slack at SS in ``func`` at +46.3 ps, which the section
Release 1.5 compares with sign-off. Sign-off of run 026 reads the banks'
thinnest write pin at +14.5 ps of hold at FF in both modes (``u_bank6``'s
``wdata_in[52]``), which is also the top's thinnest hold.

The stage stops when its routing leaves a net that does not reach all of
its pins, or any DRC violation. The stop runs on the database as it will be
written, after fill, and its message names the open nets and the nets of
every violation. ``make eco-bad`` runs the same stop alone on the routed
top, where it must pass, and on two copies of it with a fault planted by a
script, where it must stop and name every planted net. It takes about 20
seconds on a built top. CI does not lay out the top, so it is not in CI.

==========  ===================================================  ===================================
Case        Planted fault (on run 026's top)                     Stop
==========  ===================================================  ===================================
eco_open    the first two-pin signal net by name with a via      open net ``_000112_``
            between two of its segments loses that via
            (``_000112_``, VIA23 at 281.925, 218.475 um)
eco_short   the next such net gets a copy of a segment of the    5 DRC violations (1 short, 4
            first, on the same layer (``_000113_`` over          end-of-line) on ``_000112_`` and
            ``_000112_`` on M3)                                  ``_000113_``
==========  ===================================================  ===================================

The two copies stop with these lines (paths shortened)::

  ECO: routing left open nets _000112_, see .../bad_eco_open/reports/5_4_eco_check_bad.rpt
  ECO: routing left 5 DRC violations (Lef58EolKeepOut 4, Short 1) on nets _000112_, _000113_, see .../bad_eco_short/reports/5_4_eco_check_bad.rpt

The faults are planted after routing because the stop cannot be reached
otherwise. With the same faults in the stage's input, the stage stopped at
its first extraction, which refused the open net and the two touching nets.
The stop of run 017 said only that nets were left open, and judged
violations by the router's report of the same run, so it named no net and
could not check a saved database. Note that the routed-design check that
the stop uses would pass a cut net in OpenROAD itself, which only asks for
some wire on each net. The layout tool follows each wire to its pins, and
that is what stops ``eco_open``.


Release 1.5
===========

Release 1.5 keeps every pin, port budget, outline and power strap of
release 1.4, so the chip's floorplan, constraints and tester setup stay as
they were. It mends two faults of release 1.4 in one change to the RTL, and
both levels are laid out afresh from it. The interface specification states
the rules (sections Alignment mark and link changes, and Register map), and
the specification lists the change under RTL freeze.

The chip sees two changes. Every flit that the link drops is now counted in
``FLITS_DROPPED`` and flagged in the next record, a flit whose last word a
trim skips included. Such trims come while the width in use covers a lane
that left, so software that compares ``FLITS_DROPPED`` with the records can
now rely on it there too. Each lane's elastic buffer also holds 16 words
instead of 24. This changes nothing at the pins, because the buffer's read
side runs at minimum fill and the deskew FIFO takes the words of a hold. The
skew and clock bounds of the interface are the same, and every depth from 8
to 24 works (specification, section Levels and units). The tester sees new
chain lengths and polarities.

================================  ==========================================================
Item                              Release 1.5 against release 1.4
================================  ==========================================================
Pins                              none changed, in name, direction, layer or place
Outline, power grid               unchanged
Constraints, port budgets         unchanged
``FLITS_DROPPED``                 also counts a flit that a trim leaves without its last word
Top                               laid out again on the new partition's views. The deskew
                                  control has the next word index after a pop and after a
                                  trim ready before the trim decision, which selects one.
Partition ``cfe_part``            laid out again at ``EB_DEPTH`` 16 (1,110 fewer scan flops),
                                  with its ordered-set report registers
                                  (``rx_laneL_os_*``) placed at their pins
Scan chains                       lane chains of 650 and 651 flops, now non-inverting and
                                  inverting, and the partitions' core chains of 1,389 flops,
                                  now inverting (section Test pins and scan chains)
Hand-off views                    the same files, names and pins, with new values
================================  ==========================================================

The partition keeps the 5,084.6 um2 outline frozen at RTL freeze. In run 026
its cells took 2,916 um2 at the floorplan, 57.8% of the core against the
requirements' 58%, then 59.7% of the rows after placement and 63.5% routed,
so the utilization rows of ``signoff/pending`` are gone. The control trees
drive the clock muxes' inverted ``test_mode`` from an INVx8 at the centre of
its loads, and the partition's worst slew in sign-off reads 185.2 ps at SS
against the 320 ps limit. The partition's ``core_clk`` insertion reads
259.4 to 269.0 ps at SS over its 2,778 core flops in the flow's clock
report, against the 280 ps target, with three root delay cells as in
release 1.4.

The top's functional setup at SS is still set by the path from a
partition's ordered-set reports into
``u_datapath.u_deskew_control.word_index[4]``, now with room to spare.
Sign-off times the partition by its model and reads +52.1 ps from
``u_part0/rx_lane1_os_type[2]``, and our flat timing reads +46.6 ps on the
same path from ``u_part0/u_lane1.rx_os_type[2]``. The ECO stage and the
readback of the hand-off views read +46.3 ps as their worst. The thinnest
setup in flat timing is now inside the partitions, +30.8 ps at SS into lane
1's ``u_deskew.marks[0]``, and the partition's own sign-off reads +26.8 ps
from its ``core_pop[0]`` port to lane 0's ``u_deskew.marks[2]``. The top's
hold at FF reads +14.5 ps in sign-off, at a bank write pin
(section ECO of the routed top).

The readback of the hand-off views finds all 1,842 pins in the top's LEF and
in every Liberty view, with the same directions, and a timing arc on every
output of each model, the 64 ``scan_out`` pins of the functional models
aside (549 outputs timed in ``func`` and 613 in ``shift``), as in release
1.4. It ran on a build of commit c5686ac whose flow reports match run 026's
line for line. Release 1.4's views were not kept, so the new models have not
been compared with them arc by arc. The table compares the figures that
sign-off and our own checks give for both releases.

==============================================  ====================  ====================
Figure, ps unless given                         Release 1.4, run 024  Release 1.5, run 026
==============================================  ====================  ====================
Top sign-off, worst setup / hold                +15.7 / +15.6         +52.1 / +14.5
Partition sign-off, worst setup / hold          +41.2 / +8.8          +26.8 / +8.6
Flat timing, setup at SS in ``func``            +12.8                 +30.8
ECO and readback, setup at SS in ``func``       +11.9                 +46.3
Flat timing, hold at FF                         +9.5                  +8.9
``core_clk`` insertion / skew at SS             514.8 / 60.2          531.9 / 55.1
Lanes at SS, worst setup / hold                 +198.7 / +60.5        +191.7 / +56.5
Lanes at SS, worst spread                       5.9                   13.4
Top / partition power at TT                     225.7 / 5.043 mW      226.8 / 5.092 mW
Partition cells, synthesis / routed             14,970 / 17,678       13,289 / 16,120
Partition utilization, routed rows              73.1%                 63.5%
Scan flops                                      67,399                58,519
Mutants caught, partition (all, control)        26/30, 18/20          26/30, 18/20
Mutants caught, top (all, control)              27/30, 18/20          28/30, 19/20
==============================================  ====================  ====================

The odd lanes' spread at SS rose from about 5 ps to about 13 ps in the new
layout of the partition, which is well inside the 60 ps limit.

Release 1.3
===========

Release 1.3 keeps every pin, port budget, outline and power strap of
release 1.2, so the chip's floorplan, constraints and tester setup stay as
they were. What changes is how the block behaves around lane resets, core
resets and a lane that stops in traffic, and the layout of both levels,
which is built afresh from the new RTL. The interface specification states
the rules (sections Scrambler, Resets, and Alignment mark and link changes),
and the specification lists the changes under RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Case
     - Release 1.3
     - Release 1.2
   * - Lane reset
     - The lane discards its words other than EIEOS until its first EIEOS
       has reloaded the descrambler's LFSR. Until then
       ``rx_laneL_in_reset`` stays high and the lane joins no new set, so
       it rejoins at the first realign after that EIEOS.
     - The lane joined the next realign after its reset, with its LFSR at
       the seed. Without an EIEOS on the lane in between, its bytes in
       every later record were wrong.
   * - Core reset
     - Each elastic buffer's read side reads nothing until the writer has
       answered a clear request. A writer whose lane clock is stopped
       answers once its clock runs again.
     - A writer whose clock was stopped after EIOS kept its pointer, and
       the entries written before the reset were read again.
   * - Lane stopped in traffic
     - A lane blocked for two cycles while a lane of the active or pending
       set has a full deskew FIFO stalls and is left out of the pops at
       once. A single hold then fits the other lanes' elastic buffers down
       to ``EB_DEPTH`` 8 (release 1.3 was built with 24).
     - The limit was 16 blocked cycles, and at ``EB_DEPTH`` 8 the other
       lanes' buffers overflowed.
   * - Disarm meeting a final pass
     - The disarm wins, as in release 1.2, now in the RTL of
       ``cfe_trigger_seq``.
     - The same rule, made as an ECO cell (``eco1_disarm_gate``) on
       release 1.1's routed top.

The chip sees the first change at the link. A lane that the PHY resets, for
example across a relock, stays out of the link until the first realign
after its next EIEOS, and while the width in use includes it, every flit is
dropped and counted. A retrain sends EIEOS on every lane before its SDS, so
a retrain that starts after the reset brings the lane back. The other
changes show only in the records, ``LINK_STATUS`` and ``FLITS_DROPPED``.

================================  ==========================================================
Item                              Release 1.3 against release 1.2
================================  ==========================================================
Pins                              none changed, in name, direction, layer or place
Outline, power grid               unchanged
Constraints, port budgets         unchanged
Top                               laid out from its own RTL, with the disarm logic as
                                  synthesized cells. ``eco1_disarm_gate`` and the level
                                  name ``cfe_top_eco`` are gone.
Partition ``cfe_part``            laid out again, with a fourth core root delay cell
                                  behind its ``core_clk`` port
Scan chains                       new lengths (section Test pins and scan chains), and
                                  chains 48 to 62 are all inverting
Hand-off views                    the same files, names and pins, with new values
================================  ==========================================================

The fourth delay cell (``CORE_ROOT_DELAY_CELLS`` in
``flow/cfe_part/config.mk``) served the shift output hold budget of the
partition's ``rx_*`` pins, and raised its ``core_clk`` target at SS from
250 ps to 280 ps. In run 021 the partition measured 265.2 to 273.2 ps.
Release 1.4 goes back to three cells. The readback of run 021 found every
pin and arc as release 1.2's had, and the table compares the figures that
sign-off and our own checks gave for both releases.

======================================  ====================  ====================
Figure, ps unless given                 Release 1.2, run 019  Release 1.3, run 021
======================================  ====================  ====================
Top sign-off, worst setup / hold        +51.7 / +9.1          +46.6 / +12.3
Partition sign-off, worst setup / hold  +35.9 / +9.8          +42.0 / +8.5
Flat timing, setup at SS in ``func``    +43.9                 +14.7
Flat timing, hold at FF                 +10.3                 +9.5
``core_clk`` insertion / skew at SS     527.0 / 51.9          524.0 / 52.8
Lanes at SS, worst setup / hold         +197.9 / +59.0        +199.1 / +34.1
Lanes at SS, worst spread               6.3                   34.5
Top / partition power at TT             224.9 / 4.861 mW      225.3 / 4.914 mW
======================================  ====================  ====================

The top's functional setup at SS fell the most, and read differently in
the two timers. Both put the worst path from
``u_datapath.u_fec_correct.g_group[6].output_q[55]`` to
``u_header_match.raw_q[45]``. Sign-off read +46.6 ps, and our flat timing,
the ECO stage and the readback, which time with the layout tool, read
+14.7 ps. The layout tool read every cell of the data path 0.7 to 6.4 ps
slower than sign-off, 28.7 ps in all, and put the launch clock 81 ps after
the capture clock where sign-off had 75 ps. The lanes' hold and spread
moved at bits 42 and 43 of the odd lanes and stayed well inside their
limits.

Timing views and hand-off
=========================

The hand-off views are build outputs and are never committed. The Draa-CFE
hand-off views document describes each of them and its readback. An
integrator needs these steps.

#. Build both levels (``make cfe_part-views``, then ``make cfe_top-final``)
   and run ``make handoff``. It writes the views into
   ``build/handoff/cfe_top/`` and ``build/handoff/cfe_part/`` from each
   level's ``build/LEVEL/results/6_final.*``. It passes only when all 26
   readback reports in ``build/handoff/readback/`` pass, as they do on a
   build of commit c5686ac whose flow reports match run 026's line for
   line.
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
every lane's slacks agree within 1.0 ps. On run 024's layouts the largest
difference was 0.8 ps in setup and 0.4 ps in hold at SS, and 0.5 ps and
0.2 ps at FF. It has not been run on release 1.5's layouts.


Latency and throughput
======================

The cross-trigger bound is 24 core cycles, from the lane clock edge that
captures a flit's last word at the pins to the ``core_clk`` edge at which
``xtrig_out`` is first high, with the lanes aligned and the buffers at
minimum fill. The specification's count through the registers gives at most
19 (section Latency budget), and each extra word of fill on the latest lane
adds one cycle. The testbench measures 18 to 20 cycles, the worst in the
bench run ``tlp`` (run 026).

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
Flits written into the banks at x16    500 per 1,000 cycles    026, bench run ``workload``
Export drain with ``exp_ready`` high   1,000 beats per 1,000   026, bench run ``workload``
Cross-trigger latency                  19 cycles               026, 18 to 20 over the bench runs
Flits dropped                          0                       026, the eight runs that count drops
=====================================  ======================  =====================================


What sign-off leaves out or estimates
=====================================

* *Register file.* The banks' register file has a typical view only, which
  the constraints derate by 10% at every corner, so every timing figure
  through the banks is an estimate. Its power, and with it the drop, is only
  what its library and the sign-off configuration state. DRC and LVS take
  the banks as their abstract's pins (run 026).
* *DRC windows.* In run 026 the DRC deck ran on 36 of the partition's 60
  windows and on 230 of the top's 1,150. The markers in the rules that stock
  blocks break too (17,797 in the partition, 264,540 at the top) are not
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
  run 026 the scan enables and the clock gates' test enables have at least
  3,482.4 ps of setup slack and 4,334.6 ps of hold slack, and the thinnest
  class is the functional inputs from ``hclk`` to ``core_clk``, with a hold
  slack of +18.4 ps at FF. The capture cycle is timed but not simulated.
  The gate-level scan check only shifts, and sign-off's bench toggles
  ``scan_clk`` only in the ``width`` run's test-mode check, with ``scan_en``
  low.
* *Noise.* Sign-off has no noise or crosstalk check, and since run 011 the
  router's crosstalk repair is off at the top.
* *Drop.* Sign-off's drop is static, with ideal supplies at the bumps.


Open items
==========

Nothing of sign-off itself is open. In run 026 the partition and the top
read SIGNOFF PASS, no item of either run failed, ``signoff/pending`` is
empty, and the summary of our own checks reads PASS on every row.

The layout tool's timing reads a little thinner than sign-off's in two
places, and this will show when the hand-off views are timed. Neither
misses:

* The top's functional setup at SS reads +46.3 ps in the ECO stage and the
  hand-off readback and +46.6 ps in our flat timing, against +52.1 ps in
  sign-off, on the path from lane 1 of partition 0 (``rx_lane1_os_type[2]``)
  to ``u_datapath.u_deskew_control.word_index[4]`` (section Release 1.5).
* The partition's own shift hold at FF reads +7.0 ps in the readback of its
  hand-off views, where sign-off reads +8.6 ps for the partition's worst
  shift hold and +37.9 ps at its worst ``rx_*`` output
  (``rx_lane0_os_valid``). The readback prints no endpoint, and its worst
  path was not traced. The ``rx_*`` pins face the top, and flat timing passes
  them (hold at least +22.7 ps at FF). The Draa-CFE hand-off views document
  gives the cause (section Limits).

The top's thinnest hold, +14.5 ps at FF in sign-off, is at a write data pin
of the register file (``u_bank6``'s ``wdata_in[52]``), whose view is typical
only, so the figure is an estimate. The ECO stage pads those pins to 26 ps
on its own extraction, which reads them more optimistically than sign-off.

The link rules of releases 1.4 and 1.5 leave a few cases with little
margin, which the specification lists under Known limitations. A second
stall within about ten cycles after the pops of a first resume can add
elastic buffer words that only SKP drains, and a lane five words late (the
interface's largest skew) brings the earliest lane's deskew FIFO to its
full level just as its own mark is due. The bench runs skews of up to four
words and no two stalls that close, and the alignment models have not been
run on the rules of either release.

The rest concerns the tester and the controllers around the block:

* The shift mode times the capture cycle at the tester's 10 ns, with the
  window of the interface specification's Test mode section. A tester that
  changes its inputs closer to the ``scan_clk`` edge needs new constraints
  at both levels.
* The top's sign-off reads its shift budgets against the mean register
  arrival, because a configuration that is not locked may not move a locked
  level's budgets to the pin. The constraints count the tester's window
  from the pin, and the partition is judged against its pins.
* The bench bounds the drain's read-ahead only from above, as the interface
  specification does. A drain that reads six or seven beats ahead cannot be
  told from the ports.
* ``cfe_clock_mux`` maps to a complex gate (OA222), through whose unselected
  input a timer can pass a clock (run 008). Case analysis on the select
  alone does not stop that, so the constraints also hold the unused clocks
  at 0 in each mode, and a chip-level analysis must keep those cases.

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
+4,084.4 ps at SS and +4,235.9 ps at FF (run 026).
