018 Release 1.1: make signoff from a clean checkout of commit 3bb595a
=====================================================================

``make signoff`` ran on a clean clone of commit 3bb595a with the locked
limits beside it, eight threads for the layout and four jobs for each
sign-off run, and an empty pending list. The lock check therefore compared
the project's copies with the locked files at both levels (2 of 2 items),
where run 017 read it as N/A. The first try of this run was cut off by a
machine stop during the top's sign-off run; its partition run gave the same
verdict lines and figures as the run recorded here, which was started again
from an empty build folder. It took 3 hours 50 minutes, most of it beside the next release run on the
same machine (run 017 took 137 minutes alone).

Against run 017 it has the tester's timing at the pins in shift, with
``scan_en`` timed there instead of held by case analysis (design review S5
and S6), the top ECO stage's 16 ps hold margin and its second slew round,
and the bench checks that catch eight of the partition's mutants.

An earlier release run of commit cbae1fd was stopped after the top's lock
check failed. Its configuration read the top's shift budgets against the
pin (``against = "pin"``), which an unlocked file may not set at a level
whose port budgets are locked. Commit 3bb595a reads them against the mean
register arrival, with bounds that hold at every corner for the tester's
window at the pin (Test mode, in the interface specification).

Sign-off
--------

Both levels read SIGNOFF PASS, the partition with 27 checks passed and the
top with 29. The summary of ``make signoff`` reads PASS with every
own check passing (``runs/excerpts/018_summary.txt``).

==============================  ================  ==================
Figure                          Partition         Top
==============================  ================  ==================
setup slack, both modes         +35.9 ps          +50.9 ps
hold slack, both modes          +9.8 ps           +9.1 ps
worst hold path                 func and shift    func and shift at
                                at FF             FF, a trace bank's
                                                  write data pin
drop, VDD                       0.20%             1.05%
power                           4.86 mW           224.9 mW
cells, synthesis / routed       12,770 / 15,137   61,547 / 87,222
mutants caught                  29 of 30,         28 of 30,
                                19 of 20          18 of 20
DRC windows                     36 of 60          230 of 1,150
==============================  ================  ==================

Surviving mutants: 6 (``cfe_reset_window`` line 33) and 93
(``cfe_fec_share`` line 336) at the partition, 8, 19, 104 and 106 at the
top. The verification plan's Mutation check section gives the reason and
the check of ours that stands in for each (mutant 8 is proved equivalent).

Before and after
----------------

==========================================  ==================  ==================
Figure                                      Run 017             Run 018
==========================================  ==================  ==================
top, lane inputs' shift hold, sign-off, FF  +2.4 ps             not the worst
                                                                (top hold +9.1 ps)
lane inputs into the partitions, shift      +2.9 ps             +4,201.5 ps
hold, flat, FF
``scan_en`` to SE pins, setup / hold, SS    held by case        +3,648.2 /
                                            analysis, untimed   +4,339.9 ps
``scan_en`` to SE pins, hold, FF            untimed             +4,368.0 ps
``scan_en`` to clock gates' test enables,   untimed             +3,587.9 /
setup / hold, SS                                                +4,511.5 ps
functional inputs between domains at the    untimed             +17.4 ps
capture edge, worst hold, FF                                    (``hclk`` to
                                                                ``core_clk``)
partition setup / hold, sign-off            +37.2 / +9.8 ps     +35.9 / +9.8 ps
top setup / hold, sign-off                  +29.0 / +2.4 ps     +50.9 / +9.1 ps
partition cells, routed                     15,228              15,137
top cells, synthesis / routed               60,998 / 85,836     61,547 / 87,222
drop, VDD, partition / top                  0.21% / 1.05%       0.20% / 1.05%
hold cells, partition                       1,192               1,070
hold cells at the partition's lane inputs   137                 134
hold cells, top                             11,268              11,930
hold cells on core data paths               4,314               3,988
hold cells on core scan hops                6,819               7,329
hold cells at the partitions' ``rx_lane*``  none                243 and 227
output pins
==========================================  ==================  ==================

The lane inputs' shift hold moved from +2.4 ps to four nanoseconds because
its cause is gone. Both levels counted shift inputs from the mean internal
``scan_clk`` arrival with the 2,000 ps budgets, so a lane input could change
a few picoseconds after the partition's capture edge. The tester changes
its inputs 5.0 ns after the rising edge of ``scan_clk`` at the pin, and
both levels now constrain that window at the pins (Test mode, in the
interface specification). The partition's lane inputs keep 134 hold cells,
now bound by the functional mode at SS rather than shift at FF.

The capture-cycle report (``runs/excerpts/018_capture.txt``) reads the
paths that timing ``scan_en`` adds, at both corners in shift. The scan
enables and test enables have 4.3 to 4.5 ns of hold and 3.6 to 3.9 ns of
setup, since the tester changes ``scan_en`` half a ``scan_clk`` period away
from the capture edge. The D inputs between domains at the capture edge are the
thin class: ``hclk`` into ``core_clk`` +17.4 ps, ``core_clk`` into ``hclk``
+37.3 ps, ``core_clk`` into the lanes +44.3 ps and the lanes into
``core_clk`` +66.5 ps of hold at FF.

The top's worst hold is now at the trace banks' write data pins, +9.1 ps at
FF in both modes. The ECO stage padded the banks' and ``level_config``'s
ends to its 16 ps margin on its own extraction (12 delay cells), and
sign-off reads about 6 ps less there (``runs/excerpts/018_eco.txt``). The
stage added 34 cells, resized 10, moved 19 and rerouted 127 nets, and its
second slew round upsized one driver (``_078921_``, INVx3 to INVx4) for a
slew of 314.8 ps at ``hold102577``.

Own checks
----------

==========================================  ==================================
Check                                       Result
==========================================  ==================================
flat timing, func, SS / FF                  setup +43.9 / +200.6 ps, hold
                                            +17.4 / +10.3 ps
flat timing, shift, SS / FF                 setup +492.7 / +496.5 ps, hold
                                            +17.4 / +10.3 ps
capture cycle, shift                        passes every class (above)
lane report                                 every lane passes; setup at least
                                            +197.9 ps, hold at least +59.0
                                            ps, spread at most 6.3 ps,
                                            insertion at most 300.7 ps (SS)
``core_clk`` flat insertion / skew          527.0 / 51.9 ps
utilization, partition / top                62.3% / 29.5%
SLVT share                                  0% at both levels
drop, own check, VDD / VSS                  partition 0.41 / 0.38%, top 1.24 /
                                            1.09%, added 1.65 / 1.47%
scan shift                                  6 partition and 64 top chains
four-state reset                            17 partition and 230 top control
                                            signals known after reset
ECO routing stop                            passes the routed top, stops on a
                                            net cut open and on a short
==========================================  ==================================

Against run 017 the lane report's setup rose from +103.4 to +197.9 ps and
its spread fell from 25.9 to 6.3 ps, since the partition no longer pads its
lane inputs for the shift mode's old budget; the hold fell from +120.9 to
+59.0 ps.

``make handoff`` on these layouts wrote every view of both levels, and all
26 readback sessions passed. ``make phy-check`` agreed with the lane report
within 0.8 ps in setup and 0.4 ps in hold at SS, and 0.5 ps and 0.2 ps at
FF. CI passed 38 of 38 steps in 45 minutes on commit 19d7ec5, which adds the
disarm ECO's targets, beside two sign-off runs.

What was not checked
--------------------

DRC ran on 36 of the partition's 60 windows and 230 of the top's 1,150, as
sign-off draws them. The top's sign-off reads its shift port budgets
against the mean register arrival, since a file that is not locked may not
move a locked level's budgets to the pin; the bounds were chosen to hold
for the tester's window at every corner, and our constraints and the
partition's sign-off judge the pins themselves. The four directed bench
runs stay outside sign-off's mutation check, and mutants 6 and 93 of the
partition and 19, 104 and 106 of the top are caught only by our own unit
checks or not at all, as the verification plan lists.
