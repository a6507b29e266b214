008 Partition scan_clk from the core root (rejected)
====================================================

Flat timing of run 007 found the crossings inside every partition missing
hold in shift, by up to 400 ps at SS. The partition closes those paths with
its ``core_clk`` and ``scan_clk`` pins arriving together, but the top drove
``core_clk`` through the core tree (about 260 ps) and ``scan_clk`` straight
from its port through the repair's buffers, so the two pins saw scan_clk at
different times, and differently in each partition.

This run tried the RTL change that makes them equal: the top drove each
partition's ``scan_clk`` pin from the core root, beside ``core_clk``, and a
hook after the tree moved each such pin onto the leaf that drives its
partition's ``core_clk`` pin. It was made with the flow of commit 658d8f5 and
routed clean.

=============================================  ================  ================
Flat timing, SS unless noted                   Run 007           Run 008
=============================================  ================  ================
Shift hold, worst inside a partition           -317.7 ps         +37.2 ps
Shift hold, whole design                       -400.5 ps         -207.4 ps
Func setup, whole design                       -130.7 ps         -545.9 ps
Lane capture setup, worst lane                 +146.6 ps         -557.6 ps
Lane capture hold, worst lane                  +71.9 ps          -319.1 ps
core_clk insertion, flat                       463.3 ps          670.4 ps
core_clk skew, flat                            68.5 ps           193.5 ps
=============================================  ================  ================

The shift hold inside the partitions was closed, but the functional mode
broke. There the partition's ``scan_clk`` pin now carries the core clock,
which no case analysis can hold, and the lane root muxes (a complex gate each)
give the timer an arc from that input to the lane tree. Flat timing then
clocked the lane capture flops by ``core_clk`` as well. The partition's own
analysis and sign-off of the top cannot show this, because the partition's
view has no arc from ``scan_clk``.

The change is not kept. The RTL stays at commit 1c0994c, the flow at that
of run 007 with the port buffers, and the shift balance at the partitions is
left to the layout: a scan_clk tree at the top whose arrival at the
partitions' ``scan_clk`` pins matches their ``core_clk`` pins.
