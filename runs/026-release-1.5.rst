026 Release 1.5: trimmed flits counted, the partition back to 58%, both levels signed off
=======================================================================================

``make signoff`` ran on a clean clone of commit c5686ac with the locked
limits beside it, eight threads for the layout and four jobs for each
sign-off run, beside a CI run of commit ad8e4f6 for its first half hour.
It took 102 minutes, 70 of them in the top's sign-off run. Both levels read
SIGNOFF PASS, the partition with 27 checks passed and the top with 29::

  SIGNOFF PASS cfe_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Our own checks passed, every one, and ``signoff/pending`` is empty, so the
summary reads PASS (``runs/excerpts/026_summary.txt``)::

  utilization    PASS  make layout-utilization
  summary PASS

What changed since run 025
--------------------------

The control trees give an inverter among their sinks the tree cell's
strength at the centre of its loads, and sign-off's slew check passes in
the partition. The deskew control computes both next word indexes before
the trim decision, and the partition places its ordered-set report
registers at their pins. The top's worst setup is still the path from a
partition's lane reports into ``word_index``, now at +52.1 ps in sign-off,
and flat timing reads the boundary paths at +46.6 ps; its worst path,
+30.8 ps, now lies inside a partition. The bench gained ``trim_count`` and
two phases of ``overflow``, and the top's mutation check caught mutant 12,
which survived run 024, with ``overflow``.

==================================  ====================  ====================
Figure                              Release 1.4, run 024  Release 1.5, run 026
==================================  ====================  ====================
Partition setup, hold (sign-off)    +41.2, +8.8 ps        +26.8, +8.6 ps
Top setup, hold (sign-off)          +15.7, +15.6 ps       +52.1, +14.5 ps
Flat func setup at SS, hold at FF   +12.8, +9.5 ps        +30.8, +8.9 ps
Partition cells, synthesis, routed  14,970, 17,678        13,289, 16,120
Top cells, synthesis, routed        60,925, 83,113        61,062, 86,665
Partition, top utilization          73.1%, 28.9%          63.5%, 29.5%
Partition chains (flops)            925, 926, 1,394       650, 651, 1,389
Flat core_clk insertion, skew       514.8, 60.2 ps        531.9, 55.1 ps
Lane capture hold at SS, spread     +60.5, 5.9 ps         +56.5, 13.4 ps
Static drop, partition and top      0.32%, 1.05%          0.37%, 1.05%
Top power                           225.7 mW              226.8 mW
Mutants, partition                  26/30, 18/20          26/30, 18/20
Mutants, top                        27/30, 18/20          28/30, 19/20
==================================  ====================  ====================

The partition's setup fell from +41.2 ps to +26.8 ps, on the top's
``core_pop`` inputs into the deskew FIFO's marks. Run 025 read the same
path at +29.8 ps before the report registers moved, and the cause of the
drop from run 024 was not traced. The lane capture
spread rose to 13.4 ps on each partition's lane 1 (5.9 ps in run 024),
within its 60 ps limit.

Not checked or left open: partition mutants 0, 22, 26 and 102 (the
verification plan's Mutation check); DRC ran on 36 of the partition's 60
windows and 230 of the top's 1,150. The own checks ran first on an
identical build of the same commit, whose ECO reports match this run's line
for line; the figures here are this run's.
