019 Release 1.2: the sequencer disarm ECO on release 1.1's routed top
=====================================================================

``make signoff`` ran on a clean clone of commit 678e58a with the locked
limits beside it, eight threads for the layout and four jobs for each
sign-off run, and an empty pending list. It rebuilt the partition and
release 1.1's top, whose routed database (``5_route.odb``, the ECO's base)
came out bit for bit as run 018's, then the patched copies, the patched
top's synthesis and the ECO's layout, and signed off the partition and the
ECO's top (``cfe_top_eco``) with our own checks on the ECO's top. It took
3 hours 55 minutes, beside run 018 and a CI run on the same machine for most of it.

The ECO
-------

The bench's disarm sweep showed a disarm that meets a final pass still
giving an ``xtrig_out`` pulse and a trigger mark while ``TRIG_STATUS`` read
no trigger (Sequencer disarm ECO). The fix puts ``ctrl_arm`` into the
``fire_q`` and ``mark`` updates. On the routed top it is one OR2 of
``armed``'s QN and ``ctrl_arm``'s QN (``eco1_disarm_gate``) in front of pin
B of ``remap83541``, the OR2 through which ``armed`` reaches the ``fire``
NOR2, placed beside that gate with every other cell locked and routed on
three nets.

Two things had to change before the ECO ran on release 1.1's top, both
found on a copy of its routed database before this run. Its synthesis
shares the ``fire`` NOR2 with the ``triggered`` update, so the edit's search
for a gate that reaches ``fire_q`` and ``mark`` alone found none::

  Error: disarm.tcl, 131 ECO: 0 loads of _015385_ feed fire_q and mark alone

That update takes ``fire`` only while ``ctrl_arm`` is 1, as the ``armed``
update does, so the edit now accepts a gate that reaches those two updates
as well, and sign-off's equivalence and RTL checks prove the result. With
all other nets free, the router's first iteration met one M4 spacing and
one V4 cut spacing violation beside a new wire and cleared them by moving a
segment of ``scan_port_gate_scan_in_55__net``, which sign-off counted as a
fourth net rerouted against the goal of three. Holding the other nets'
wires as fixed through the detailed route cured it: the router then met no
violation in any iteration.

The edit's own report (``runs/excerpts/019_disarm.txt``)::

  gate remap83541 (OR2x2_ASAP7_75t_R) pin B feeds u_trigger_seq.fire_q$_SDFF_PP0_/D, u_trigger_seq.mark$_SDFF_PP0_/D and u_trigger_seq.triggered$_SDFFE_PP0P_/D
  new cell eco1_disarm_gate (OR2x2_ASAP7_75t_R) at (336.636, 238.14) um, output net eco1_disarm_n
  cells added 27 (eco1_disarm_gate and 26 fill), removed 27 (27 fill, 0 swept), resized 0, moved 0
  nets rerouted 3: _015385_, _015386_, eco1_disarm_n

Sign-off
--------

Both levels read SIGNOFF PASS, the partition with 27 checks passed and
``cfe_top_eco`` with 31, its lock, frozen, goals and faults checks among
them. The summary reads PASS with every own check passing
(``runs/excerpts/019_summary.txt``)::

  SIGNOFF PASS cfe_top_eco: 31 passed; not applicable: antenna, rebuilt, record

==================================  ====================  ====================
Figure                              Release 1.1, run 018  Release 1.2, run 019
==================================  ====================  ====================
top setup slack, both modes         +50.9 ps              +51.7 ps
top hold slack, both modes          +9.1 ps               +9.1 ps
worst hold end                      ``u_bank12`` write    the same
                                    data, FF
top cells, synthesis / routed       61,547 / 87,222       61,393 / 87,223
top drop, VDD / VSS                 1.05% / 0.95%         1.05% / 0.95%
top power                           224.9 mW              224.9 mW
cells added / removed / resized /   -                     1 / 0 / 0 / 0
moved, sign-off's frozen count
nets rerouted                       -                     3
mutants caught                      28 of 30, 18 of 20    28 of 30, 18 of 20
line / branch coverage              99.6% / 99.1%         99.6% / 99.1%
disarm sweep in ``tlp``             fails (one pulse at   passes; both faults
                                    offset 7 with         fail it at offset 7
                                    ``TRIG_STATUS`` 0)
partition, all figures              as run 018            as run 018
==================================  ====================  ====================

The synthesis count is that of the patched top, synthesized afresh for
sign-off's equivalence check; none of its gates is in the layout. The setup
slack moved by 0.8 ps, the hold by none. The edit's own timing kept the
worst setup and hold and moved only ``fire_q``'s hold (+169.9 to +195.3 ps
at SS), so the 0.8 ps comes from the rest of the final stage run again on
the changed database; we have not traced it.

Each fault of the configuration fails the bench at the trial that meets
the disarm's first cycle, as the design review asks::

  release_rtl   ERROR disarm sweep, offset 7: TRIG_STATUS 0 with 1 xtrig_out pulse(s)
  mark_ungated  ERROR disarm sweep, offset 7: TRIG_STATUS 0 with 1 marked record(s), the last at cycle 5332 (pass cycle 5340)

The gate-level runs of the final netlist pass all twelve bench runs from
three random starts and from all ones, ``tlp`` with its disarm sweep among
them. The mutation check draws from the patched copy: mutants 13 and 91 lie
in the sequencer and ``tlp`` catches both, and the four survivors are
release 1.1's (8, 19, 104 and 106).

Own checks and hand-off
-----------------------

Every own check passed on the ECO's top, with the figures of run 018 to
the tenth of a picosecond except the capture-cycle report's classes
between ``hclk`` and ``core_clk``, which moved by less than a picosecond.
Its thinnest class, functional inputs from ``hclk`` to ``core_clk`` at FF,
reads +17.6 ps (run 018: +17.4 ps). ``make eco-bench``, now one of the own checks,
passed all sixteen runs on the patched copy and failed ``tlp`` on release
1.1's RTL and on the mark-ungated fault with the errors above, and the
bench-bad case ``disarm_left_armed`` with its own
(``runs/excerpts/019_own_checks.txt``). The ECO's top keeps release 1.1's
flat timing (setup +43.9 ps and hold +17.4 ps at SS, +200.6 and +10.3 ps at
FF), lane report, ``core_clk`` insertion and skew (527.0 and 51.9 ps), IR
split and scan chains.

``make handoff`` on these layouts wrote every view of both levels, the
top's from the ECO's layout, and all 26 readback sessions passed. The top's
LEF equals run 018's, and its Liberty views have the same 1,842 pins and the
same arcs in every mode and corner, with values within 2.2 ps of run 018's
(the setup of ``scan_in[53]`` in ``shift`` at SS) and within 1.4 ps for a
clock to output (``hrdata[26]`` at SS). ``make phy-check`` agreed with the
lane report within 0.8 ps in setup and 0.4 ps in hold at SS, and 0.5 and
0.2 ps at FF.

What was not checked
--------------------

DRC ran on 36 of the partition's 60 windows and 230 of the top's 1,150. The
routed netlist before the edit is proved against the patched RTL only in two
parts, release 1.1's RTL check (run 018) and the sequencer's own proof
(``make eco-equivalence``), since the proof of the whole top ran out of its
budget. The hand-off views of the ECO's top differ from release 1.1's by at
most 2.2 ps in any value, with the same pins and arcs; the cause of those
small moves outside the ECO's cone was not traced.
