=======================
Draa-CFE hand-off views
=======================

Chip integration takes Draa-CFE as one hardened block, ``cfe_top``, which
holds the eight placed copies of the partition ``cfe_part`` and the sixteen
trace banks. Both levels are handed off with the same set of views, so that
the partition can be placed and timed on its own as well. ``make handoff``
writes them from each level's final database in the current build
(``build/LEVEL/results/6_final.*``) into ``build/handoff/LEVEL/`` and reads
each one back with the tool that takes it in. The views are build outputs
and are never committed.

The views of the last build are those of release 1.5 (commit c5686ac).
Release 1.5 counts in ``FLITS_DROPPED`` every flit that a trim leaves
without its last word and builds the elastic buffers 16 words deep instead
of 24. It changes no pin. Both levels are laid out again from their own
RTL. Run 026 made both with ``make signoff``, and both passed their whole
sign-off runs. ``make signoff`` sums up both sign-off runs and our own
checks in ``build/signoff/summary.txt``, which reads PASS on every row for
run 026. The Draa-CFE integration notes say what the release changes for
the chip (section Release 1.5). ``make handoff`` ran on a build of the same
commit whose flow reports match run 026's line for line. It wrote every
view, and all 26 readback sessions passed.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - File
     - Content
     - Written from
   * - ``LEVEL.gds``
     - Final layout with fill. The top's holds the partition's layout,
       placed eight times. The register file ``fakeregfile_128x64`` has no
       layout.
     - ``6_final.gds``
   * - ``LEVEL.lef``
     - Abstract with the outline, the signal pins on M5, the supply pins,
       and every layer in use blocked over the whole die
     - the routed database
   * - ``LEVEL.v``
     - Gate-level netlist without tap, fill and decap cells. The top's
       holds ``cfe_part`` and ``fakeregfile_128x64`` as cells.
     - ``6_final.v``
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Extracted wires, one file per corner
     - ``6_final.spef``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode as read after the clock tree
     - ``constraints/LEVEL.MODE.sdc`` on the routed netlist and SPEF
   * - ``LEVEL_MODE_CORNER.lib``
     - Timing model of the level as one cell (library and cell ``LEVEL``),
       for each mode and corner
     - the routed database and the mode's hand-off SDC

=========  =================  ===================  ============================
Level      Outline (um)       Signal pins          Supply pins
=========  =================  ===================  ============================
cfe_part   35.532 x 143.1     407, M5              VDD, VSS on M1, M2 and M6
cfe_top    459.216 x 241.11   1,842, M5            VDD, VSS on M1, M2, M6, M8
=========  =================  ===================  ============================


Corners and modes
=================

=====  ===================  =========================================
Tag    Corner               Cell libraries
=====  ===================  =========================================
ss     SS, 0.63 V, 100 C    ASAP7 RVT and LVT, slow NLDM tables
tt     TT, 0.70 V, 25 C     ASAP7 RVT and LVT, typical NLDM tables
ff     FF, 0.77 V, 0 C      ASAP7 RVT and LVT, fast NLDM tables
=====  ===================  =========================================

Sign-off times both modes at all three corners, and TT is also the corner
of the power and drop figures. The modes are those of the constraints. In
``func`` the functional clocks run, with ``test_mode``, ``scan_en`` and
``scan_clk`` held low. In ``shift`` ``test_mode`` is held high, ``scan_en``
is an input timed like the others, and ``scan_clk`` clocks every register. The two models of a corner
differ in the arcs that each mode's case analysis leaves on, so a timer
must load the model of the mode that it times.

At the top the partition is timed by its own model of the same mode and
corner. The register file has only a typical view, which the constraints
derate by 10% at every corner.


How the views are written
=========================

The timing models are written by the layout flow's own partition-views
step, run once for each level and mode. Each corner is written in a
session of its own, because with several corners loaded the fast model got
the slow clock-to-output and hid hold misses. The models are written from
the mode's SDC without its ``set_driving_cell`` lines, because the timer
counts the driving cell of the clock port into every arc.

The SDC of a mode is the committed constraints file, read on the routed
netlist with its SPEF after the clock tree, and written out flat. In
``func`` each port budget then counts from a register clock pin
(``-reference_pin``), the one nearest the mean clock arrival at SS, TT and FF
together. In ``shift`` the top's ports count from ``scan_clk`` at its pin,
with the tester's timing: inputs change 4.5 to 5.5 ns after the rising edge
and outputs are strobed 8.5 to 9.5 ns after it (interface specification,
section Test mode). The partition's shift file gives its share of that
window at its own pins, and the functional budgets for the ports between
the levels' registers. Every clock is
propagated. ``set_driving_cell`` names ``BUFx2_ASAP7_75t_R`` without a
library, so that the file reads at every corner. With the library name of
the slow corner, which the flow's own ``6_final.sdc`` carries, the file
stops at FF and TT.

ASAP7's extraction rules have one model, so the three SPEF files hold the
same extraction of the routed database.


Readback
========

Every view is read back once, by the layout tool as timer and placer, or
by KLayout for the GDS. Each readback writes a report of ``PASS`` and
``FAIL`` lines that ends with its result, in ``build/handoff/readback/LEVEL/``,
and ``make handoff`` passes only when all 26 of them pass. A warning or an
error of the tool while it reads a view is a ``FAIL`` line that quotes it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Report
     - Reads
     - Fails on
   * - ``views_MODE_TAG.txt``, one per mode and corner
     - the technology LEF, ``LEVEL.lef``, ``LEVEL_MODE_TAG.lib``, and a
       parent netlist with one instance of the level, each port of
       ``LEVEL.v`` tied to a port of the same name. It links and times
       through the model.
     - a macro that is not a block, a pin without a shape inside the
       outline, a pin that LEF or Liberty lacks or that they give
       different directions, an output without a timing arc (see below),
       a netlist port on no pin, no timed path
   * - ``timing_MODE_TAG.txt``, one per mode and corner
     - the cell libraries of the corner (and at the top the partition's
       model), ``LEVEL.v``, ``LEVEL_TAG.spef``, ``LEVEL_MODE.sdc``
     - a cell in no library, a driven net without parasitics (tie cells
       aside), any warning while the SDC is read, above all an object that
       matches nothing
   * - ``gds.txt``
     - ``LEVEL.gds``, with ``LEVEL.lef`` (and at the top ``cfe_part.lef``)
     - a file that cannot be read, a top cell of another name, an outline
       other than the LEF's, a partition not placed, a cell without layout
       other than the register file

The timing readback prints the worst setup and hold slack, which sign-off
judges, not the readback.

Every output of a model must have a timing arc, with one exception. The
top's functional models give its 64 ``scan_out`` pins none, because
``test_mode`` holds them at 0 behind their gates in that mode. The readback
lists the untimed outputs of each model it reads, the level's own in
``views_*`` and the partition's in the top's ``timing_*``, and names every
one of them. At the top in ``func`` it also needs exactly ``scan_out[0]``
to ``scan_out[63]`` untimed, and names any of them that has an arc. The
layout tool's own warning about untimed outputs names only one pin and
counts the rest, so it is not used to judge them.

``make handoff-bad`` damages one file in a copy of the partition's views
for each case below, and passes only when the readback that takes that
file in fails and names the fault, where it passes on the good views.
CI runs it.

=============  =========================  =================================  =====================
Case           File                       Fault                              Readback
=============  =========================  =================================  =====================
lef_pin        ``cfe_part.lef``           pin ``rx_lane0_valid`` removed     views_func_ss
lib_pin        ``cfe_part_func_ss.lib``   pin ``rx_lane1_valid`` removed     views_func_ss
lib_untimed    ``cfe_part_func_tt.lib``   timing groups of output            views_func_tt
                                          ``rx_lane0_overflow`` removed
lib_cut        ``cfe_part_shift_ff.lib``  cut to half its length             views_shift_ff
netlist_cell   ``cfe_part.v``             one cell misspelt                  timing_func_ss
spef_net       ``cfe_part_ff.spef``       one net misspelt                   timing_func_ff
sdc_object     ``cfe_part_shift.sdc``     port ``rx_syn_valid`` misspelt     timing_shift_tt
gds_cut        ``cfe_part.gds``           cut to half its length             gds
=============  =========================  =================================  =====================

``make handoff-top-bad`` does the same for the top's functional models,
with ``xtrig_out`` as the planted untimed output. It needs the top's
views, which CI does not build, and takes a few seconds on a finished
hand-off.

=============  =========================  =================================  =====================
Case           File                       Fault                              Readback
=============  =========================  =================================  =====================
top_untimed    ``cfe_top_func_ss.lib``    timing groups of ``xtrig_out``     views_func_ss
                                          removed, 65 untimed outputs
top_swapped    ``cfe_top_func_ff.lib``    timing groups of ``xtrig_out``     views_func_ff
                                          moved to ``scan_out[17]``, still
                                          64 untimed outputs
=============  =========================  =================================  =====================

On run 020's views both fail with this line (``ss`` or ``ff``)::

  FAIL Liberty cfe_top_func_ss.lib: outputs with a timing arc, the 64 scan_out pins aside: 548 of 549, none for xtrig_out

and ``top_swapped`` adds a second one for the pin that gained the arcs::

  FAIL Liberty cfe_top_func_ff.lib: scan_out pins without a timing arc, as test_mode holds them at 0 in this mode: 63 of 64, an arc for scan_out[17]

The readback of run 017, which took the tool's warning when it named a
``scan_out`` pin and counted 64, passed ``top_swapped``. It failed
``top_untimed`` on the count, but its line named ``scan_out[63]``, the pin
that the warning happened to name.

On the same views the partition's ``lib_untimed`` fails with::

  FAIL Liberty cfe_part_func_tt.lib: outputs with a timing arc: 242 of 243, none for rx_lane0_overflow

Neither target has been run on release 1.5's views. Their readback counts
the same outputs as run 020's did: 549 timed and the 64 ``scan_out`` pins
untimed in the top's functional models, and 243 of 243 timed in the
partition's.


Limits
======

* The models leave out path exceptions that use ``-through`` or ``-to``,
  which the layout tool warns of. On the crossings' bounds and the lane
  reset bounds they may be tighter than the constraints.
* Each port budget of the SDC counts from one reference register, the one
  nearest the mean clock arrival over the three corners, where sign-off
  counts from the mean arrival of the corner itself. Another timer can
  also put the reference register's arrival elsewhere. The partition's
  shift SDC of release 1.5 refers every budget to
  ``u_lane0.u_deskew.g_entry[15].data_q[38]``, a register of lane 0's
  deskew FIFO, which sign-off clocks at 147.6 ps at FF against a mean
  ``scan_clk`` arrival of 169.1 ps. The readback of the partition's shift
  views reads a worst hold of +7.0 ps at FF (+29.7 ps at SS, +16.4 ps at
  TT), where sign-off reads +8.6 ps for the partition's worst shift hold
  (+29.9 ps and +16.6 ps) and +37.9 ps at its worst ``rx_*`` output,
  ``rx_lane0_os_valid``. The readback prints no endpoint, and its worst
  path was not traced. The readback leaves the slack to sign-off and
  passes. The ``rx_*`` pins face the top, and flat timing across both
  levels passes them (``rx_*`` hold at least +22.7 ps at FF, run 026). A
  reference in a lane domain is riskier, because it sits behind the lane
  clock's root mux, where the layout tool put most of the 57 ps by which
  it read such a register's ``scan_clk`` later than sign-off in run 006.
  Release 1.4's shift SDC took a register of lane 0's domain, and its
  readback read -20.8 ps at FF (run 024).
* The top's functional setup at SS is thinner in the layout tool than in
  sign-off. The readback reads +46.3 ps at SS, as does the ECO stage, and
  our flat timing reads +46.6 ps on the path from lane 1 of partition 0 to
  ``u_datapath.u_deskew_control.word_index[4]``, where sign-off reads
  +52.1 ps on the same path through the partition's model (from
  ``u_part0/rx_lane1_os_type[2]``). An integrator who times the views will
  see the thinner figure. The Draa-CFE integration notes compare the timers
  (section Release 1.5). The readback's top hold reads +16.4 ps at FF in
  both modes, and sign-off's +14.5 ps.
* In ``shift`` the partition's constraints put ``scan_clk`` on both its
  ``scan_clk`` and ``core_clk`` pins, and its shift model refers every arc
  to ``core_clk``. A top that brings ``scan_clk`` to the two pins at
  different times is not seen through the model, only in flat timing.
* The top's LEF gives no supply pin on M9, where the straps for the bumps
  run, and blocks M9 over the whole die. The bump positions are those of
  the power sources in the top's sign-off configuration.
* The register file has no layout in the GDS and only a typical view.
