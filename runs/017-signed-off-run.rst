017 Signed-off run: make signoff from a clean checkout of commit 0dd7b81
=======================================================================

``make signoff`` ran on a clean clone of commit 0dd7b81, eight threads for
the layout and four jobs for each sign-off run, with an empty pending list:
both levels to GDS with the top's new ECO stage, the partition's whole
sign-off run, then the top's, each with ``--record``, and our own checks.
It took 137 minutes, 105 of them in the top's sign-off run (DRC alone 6,288
seconds). Against run 015 it has the export slice's reset (run 015's
four-state miss), the partition views in both modes and the lane inputs'
shift budget (the top's unconstrained ``scan_out`` ports and the flat shift
hold misses), the ECO stage (the hold and slew misses), and the bench's new
test-mode and disarm tests. Run 016 records how each was found.

Sign-off
--------

Both levels read SIGNOFF PASS: the partition with 26 checks passed, the top
with 28, the top's ``levels`` check reading the partition's report. The
summary of ``make signoff`` reads PASS with every own check passing.

==============================  ================  ================
Figure                          Partition         Top
==============================  ================  ================
setup slack, both modes         +37.2 ps          +29.0 ps
hold slack, both modes          +9.8 ps           +2.4 ps
worst hold path                 func and shift    shift, FF,
                                at FF             ``lane15_data[61]`` into
                                                  ``u_part7``
drop, VDD                       0.21%             1.05%
power                           4.87 mW           224.7 mW
cells, synthesis / routed       12,770 / 15,228   60,998 / 85,836
mutants caught                  26 of 30,         28 of 30,
                                16 of 20          18 of 20
DRC windows                     36 of 60          230 of 1,150
==============================  ================  ================

The top's thinnest margin is the lane inputs' shift hold at the partitions'
pins, +2.4 ps at FF. The ECO stage leaves those pins to the partition (run
016), and sign-off read them 0.7 ps under the stage's own +3.1 ps. The
functional hold at FF is +9.6 ps, at a bank's write data pin, against -5.2
ps in run 015.

The ECO stage added 15 cells (6 delay cells, one at each of four partition
scan inputs and two top scan hops that only shift times), resized 4 and
rerouted 33 nets, in 44 seconds over five sessions. It mended two slews of 353.0 and
322.4 ps at hold buffer inputs to a worst of 304.7 ps (sign-off: electrical
passes) and took the functional hold at FF from +5.8 to +12.5 ps on its own
extraction. Its report is in ``runs/excerpts/017_eco.txt``.

Surviving mutants, each listed with the reason it is not caught in the
verification plan or the README:

* partition: 6 (``cfe_reset_window`` line 33), 10 (``cfe_reset_sync`` line
  14), 14 (``cfe_lane`` line 136), 30 (``cfe_fec_share`` line 276), 93
  (``cfe_fec_share`` line 336), 96 (``cfe_descrambler`` line 128), 98
  (``cfe_sync`` line 14), 103 (``cfe_deskew_fifo`` line 61);
* top: 8, 19, 104 and 106, which no legal stimulus shows at the ports.

Hold and repair cells
---------------------

Counted by ``make layout-buffers-LEVEL`` on these layouts
(``runs/excerpts/017_buffers.txt``):

============================================  ========  ========
Hold cells                                    Run 015   Run 017
============================================  ========  ========
partition, all                                1,078     1,192
partition, at the lane input ports            134       137
top, all                                      10,344    11,268
top, on core scan hops                        6,135     6,819
top, on core data paths                       4,038     4,314
============================================  ========  ========

The partition's lane inputs now carry the shift padding that the top's
reference asks for; at the top the core classes moved with the new layout,
and the ECO stage added six delay cells.

Own checks
----------

==========================================  ==================================
Check                                       Result
==========================================  ==================================
flat timing, func, SS / FF                  setup +18.7 / +161.3 ps, hold
                                            +34.6 / +10.4 ps
flat timing, shift, SS / FF                 hold +34.6 / +2.9 ps
lane report                                 every lane passes; setup at least
                                            +103.4 ps, hold at least +120.9
                                            ps, spread at most 25.9 ps,
                                            insertion at most 299.4 ps (SS)
``core_clk`` flat insertion / skew          505.9 / 46.0 ps
utilization, partition / top                62.7% / 29.3%
SLVT share                                  0% at both levels
drop, own check, VDD / VSS                  partition 0.41 / 0.38%, top 1.24 /
                                            0.92%, added 1.65 / 1.30%
scan shift                                  6 partition and 64 top chains
four-state reset                            17 partition and 230 top control
                                            signals known after reset
==========================================  ==================================

Against run 015 the lane setup fell from +198.3 to +103.4 ps and the spread
grew from 6.1 to 25.9 ps, because the partition now pads its lane inputs for
shift hold; the lane hold grew from +60.0 to +120.9 ps.

``make handoff`` on these layouts wrote every view of both levels in three
minutes, and all 26 readback sessions passed. ``make phy-check`` agreed with
the lane report within 0.7 ps in setup and 0.4 ps in hold at SS, and 0.5 ps
and 0.2 ps at FF. CI passed 33 of 33 steps in 20 minutes on commit 3953fac, after the lane
report's bad input was made strong enough to show its spread miss on the
new partition (CI on commit 03a168d failed that one step).
