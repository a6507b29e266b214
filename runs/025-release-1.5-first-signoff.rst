025 Release 1.5, first sign-off: a slew in the partition, and a thin boundary path
===================================================================================

Both levels were laid out from commit d3d973e (``EB_DEPTH`` at 16 and the
count of flits whose last word a trim skips) in a development build, and
``make signoff-runs`` ran sign-off on them with six jobs. The partition
failed one check, and the top failed only its levels check, which reads the
partition's verdict::

  FAIL  electrical   11 of 13 items passed, 170 s
          fail slew/func/SS: 10 pins over; worst _21112_/C2 0.3415 ns (at most 0.32), _21113_/C2 0.3415 ns (at most 0.32)
  SIGNOFF FAIL cfe_part (not signed off): 26 passed; failed: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL cfe_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Slew. The ten pins are the loads of one net, the output of the inverter
that makes the clock muxes' inverted ``test_mode``. Case analysis holds that
net constant in both modes, so no repair saw its slew, and the control tree
of ``test_mode`` counted the inverter as a sink. Global placement had left
the INVx1 80 um north of most of its loads. Commit d6488fd gives each
inverter among a tree's sinks the tree cell's strength (INVx8), places it at
the centre of its loads before the tree is planned, and keeps it from later
resizing. The net then read 58 ps at SS with case analysis lifted, against
358 ps before on the same measurement.

Boundary path. The top's worst setup was the path from a partition's lane
reports into the deskew control's ``word_index``, as in release 1.4. Sign-off
read it at +36.3 ps here, but the next builds moved it by the draw alone:
the build with the inverter mend read +0.5 ps in the ECO stage's timing and
-4.2 ps in flat timing (from ``u_part1``'s ``rx_lane1_os_valid``), and the
next one -25.4 ps flat (from ``u_part4``'s ``rx_lane1_fill[1]``). Sizing in
the ECO stage gained 1.2 ps and was not kept. Two changes followed. Commit
c3f1557 computes the word index after a pop and after a trim from
``word_index`` alone, so that the late trim decision only selects one; the
unit was proved equivalent to the previous one from reset. Commit c5686ac
moves the partition's ordered-set report registers, with their inverters and
port buffers, to their pins after global placement, since lane 1's stood 60
to 100 um below them. A build with both read +46.3 ps in the ECO stage and
+30.8 ps in flat timing, with the boundary paths at +46.6 ps.

==================================  =======================  =======================
Figure                              Release 1.4, run 024     This run
==================================  =======================  =======================
Partition setup, hold (sign-off)    +41.2, +8.8 ps           +29.8, +8.3 ps
Top setup, hold (sign-off)          +15.7, +15.6 ps          +36.3, +15.3 ps
Partition slew at SS                met                      341.5 ps, **over 320**
Partition cells, synthesis          14,970                   13,289
Partition utilization, routed       73.1%                    63.3% (``make
                                                             layout-utilization``)
==================================  =======================  =======================

The mutation checks passed at both levels. The survivors were 0, 6, 22,
26, 93 and 102 in the partition and 8, 12, 19, 108 and 109 at the top, the
same sites as in run 024. DRC and LVS passed at both levels. Our own checks
were not run on these layouts, and their build was not kept.
