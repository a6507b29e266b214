006 Partition, first full run to GDS
====================================

This is the partition's first pass from RTL to GDS with scan, clock trees,
routing, fill and the views for the top, and its first whole sign-off run.
It was made with the flow of commit d2e9696 and the partition RTL as frozen
(commit 1c0994c, which changed only the top). The flow takes about 80 s on
eight threads from synthesis to the views.

Scan, trees and repair
----------------------

The six chains are stitched by location after global placement, two per
clock domain, and none ends on a synchronizer's first stage::

  chain  domain        flops
  0      lane0_clk       923
  1      lane0_clk       924
  2      lane1_clk       923
  3      lane1_clk       924
  4      core_clk        866
  5      core_clk        866

The lane trees are built of LVT buffers behind the port buffer and the root
mux, and the 67 capture flops of each lane hang on a branch of their own
from a copy of the root mux in the capture strip. The lane region of run 005
is gone: it kept the lane logic out of the south part of the core and
overflowed global routing by 148,000 tracks, and without it the overflow is
zero. ``scan_en`` enters through one buffer and a repair tree.

The first whole sign-off run found a shift-mode hold miss of 93 ps from
``loss_ack_q`` (``core_clk``) into its lane synchronizer. The shift hold pass
after the tree had padded it with five buffers, and the functional repair
after global routing took them out again, because in the functional mode the
path is a crossing with no timing relation. The partition now keeps the
buffers of the shift pass (``KEEP_SHIFT_HOLD_BUFFERS``), and the miss is gone.

Results
-------

==========================================  ============================
Partition, run 006                          Figure
==========================================  ============================
Die, core                                   35.532 x 143.1 um, 5,046 um2
Cells at synthesis (sign-off's count)       12,770
Logic cells after routing                   18,284, 3,322 um2
Hold buffers (tree, shift pass, routing)    2,122 + 1,822 + 287
Utilization of the rows                     65.8% (58% planned)
Global-route overflow                       0 (tightest spot 92%)
Router faults, antenna faults               0, 0
Setup slack, sign-off, worst mode           +32.8 ps
Capture branch, SS                          126.2 to 130.2 ps (100 to 150)
Data minus clock spread, SS / FF            41.6 / 17.0 ps (60)
Lane clock insertion, SS                    275.0 ps (320 in the partition)
core_clk insertion and skew, SS             182.1 ps, 6.6 ps
Static drop, VDD / VSS                      0.61% / 0.63% (1% share)
SLVT share                                  0%
==========================================  ============================

The utilization is 7.8 points over the plan's 58%: scan flops, the trees
and 4,231 hold buffers came after the outline was sized. The hold buffers
are almost a quarter of the cells, and where they sit is not yet analysed. The picture is ``doc/images/cfe_part_routed.png``.

Sign-off
--------

``runs/excerpts/006_cfe_part_signoff.txt`` has the summary. By class:

==================  ==========================================================  ===================================
Check               Failure                                                     Next
==================  ==========================================================  ===================================
slack               output hold in shift at the ``rx_*`` ports: -18.8 ps at     pad the output paths at FF only,
                    FF on 233 of 243 ports, -9.3 ps at TT on 216, met at SS     or narrow the shift budget with the
                                                                                top's flat figures
design              the bench listed 16 runs, the sign-off command takes 12     the design files list the first
                                                                                twelve again
every other check   only the stale "no routed partition yet" rows of the        rows removed
                    pending list
==================  ==========================================================  ===================================

DRC ran on 36 of the die's 60 windows and passed, and LVS traced the metal to
the cells' pins (the kit has no device deck). Mutants, the bench and
coverage passed.
