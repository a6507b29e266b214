016 Partition views in both modes, the lane inputs' shift budget and the ECO stage
==================================================================================

Development builds in ``build/`` between commits 3704472 and the release
run 017, eight threads for the layout. Run 015 left the top with three
sign-off failures (one hold path, one slew, 32 ``scan_out`` ports
unconstrained in shift), flat shift hold misses at the lane inputs and an
unknown ``exp_last`` after reset. This run took them in turn.

Four-state reset
----------------

``exp_last`` is selected from the export slice's entries, which had no
reset. The two last bits now sit on the free clock with a load enable and
the core reset (commit 3704472). The bench passes all sixteen runs, and the
top's four-state check passes: 230 control signals known for 1,025 core
cycles after reset.

Partition views in both modes
-----------------------------

The top times each partition by one Liberty view per corner. Written from
the functional constraints, the view gave the lane chains' ``scan_out`` pins
arcs from the lane clock pins only, which shift holds at 0. The views for
the top are now written with the mode cases off and ``scan_clk`` among the
clocks (commit 94d74f7). On run 015's partition the ``core_clk`` arcs came
out identical; the lane clocks' arcs read up to 16 ps longer at SS and their
hold checks up to 0.8 ps tighter, because the lane roots' muxes count both
inputs. The hand-off keeps one view for each mode.

With these views the top sees the lane inputs' shift hold against the
``scan_clk`` pins, which only flat timing saw before:

==============================================  ==========================
Build                                           Top, shift hold at the lane pins
==============================================  ==========================
views in both modes, nothing else               -42.6 ps (SS), -39.7 ps (FF)
                                                on 1,069 and 1,079 ends at
                                                the tree, by placement
                                                estimates
same commit, functional views, routed, timed    -2.6 ps on 90 ends (SS),
one corner a session with the new views         -13.6 ps on 913 ends (FF)
partition lane inputs from 40 ps before its     +1.5 ps at FF (sign-off)
reference
from 55 ps before it                            -3.5 ps at FF (one corner,
                                                router's output)
from 75 ps before it                            passes, but the functional
                                                setup at the lane pins misses
                                                by 17.8 ps at SS
==============================================  ==========================

The first build, with the new views alone, padded 1,265 shift hold buffers
at the tree and overflowed global routing (11,645 gcell edges, 302% at
(371.6, 28.5) um, M7 from 11.4% to 28.2% used); it was stopped there.

The cause is the reference. The top counts the tester's lane inputs from
the mean arrival of its own registers (298.9 ps at FF, 497.2 ps at SS), which
the tree balances to the partitions' core registers. The partition's lane
registers stand behind the ``scan_clk`` tap and the scan clock line, so the
partition's own reference (174.0 ps at FF from its pins) is 54 ps later than
the top's at the latest partition. The partition's shift constraints now
count the lane inputs from 40 ps before its reference, so that its own shift
repair pads them (235 kept buffers, against 101 in run 015). More costs the
functional capture setup about three times as much at SS. The top's mean
arrival moved 17 ps between two builds, so the margin at the top is thin.

A delay cell as the lane strip's buffer was tried too (on the 75 ps
partition), since it delays clock and data alike: its delay follows the
load so much that the strip's data-less-clock mismatch reached -81.4 ps at
SS against 20 ps. It was taken out again.

These builds also showed that a change to the shift constraints reran only
the partition's synthesis: the stages after it did not count the
constraints among their inputs, although the shift repair after the tree
reads them. The constraints are now inputs of every stage.

On the build with 40 ps, before the ECO stage below, flat timing passes in
both modes:

======  ======  ============  ===========
Mode    Corner  Setup (ps)    Hold (ps)
======  ======  ============  ===========
func    SS      +18.7         +34.6
func    FF      +161.3        +5.8
shift   SS      +492.8        +34.6
shift   FF      +496.3        +2.9
======  ======  ============  ===========

Sign-off's timing group on the same build: the partition passes (setup
+37.2 ps, hold +9.8 ps); at the top ``slack`` and ``constrained`` pass in both
modes (20 of 20 items in ``constrained``), and ``electrical`` fails on two
slews of 360.2 and 334.4 ps at hold buffer inputs. The lane report passes:
setup at least +103.4 ps at SS, hold at least +120.9 ps, spread at most
25.9 ps, insertion at most 299.4 ps.

ECO stage
---------

The top now has a stage ``eco`` between the router and the final stage. It
times the router's filled database on its own extracted wires, pads hold
ends under 10 ps and repairs slews within 5% of the limit, locks every other
cell around the legalizer, destroys the wires of the touched nets, and
routes them again. It stops on open nets or router violations. The margins
come from the gap between the estimate and sign-off: run 015 lost 15 ps of
hold and 11% of slew from global route to sign-off, and on extracted wires
sign-off read at most 7.0 ps of hold and 3.4% of slew worse than the stage.

The shift sessions run one corner each. With both corners in one session the
fast corner read the lane pins up to 10 ps worse than a session of its own,
since the shift constraints count from the mean clock arrival, and the
stage would have put delay cells on about 600 lane pins. The partitions'
lane pins are left to the partition's repair in any case, because a cell
there moves one bit against its clock in the functional window.

On a build of commit 5a40764 (functional views) the stage took 40 seconds
and added 34 cells:

====================  ============  ===========
Sign-off, top         before ECO    after ECO
====================  ============  ===========
shift hold, FF        -3.6 ps       +9.9 ps
                      (6 ends)
worst slew, SS        314.4 ps      310.3 ps
setup, func SS        +30.3 ps      +30.3 ps
====================  ============  ===========

Not checked: the stage's stop on open nets or router violations has not
been seen to fail on a bad input.

On the last build of this run (40 ps, the constraints' digest mended, the
shift sessions one corner each), the stage read the hold of the lane pins
down to +3.1 ps at FF and left them to the partition, mended two slews of
353.0 and 322.4 ps to a worst of 304.7 ps, and padded six scan inputs of the
partitions and two top scan hops in shift, 15 cells added and 4 resized in
all. Setup at SS stayed at +18.7 ps in func.
