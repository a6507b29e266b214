Sequencer disarm ECO
====================

These are the scripts and patches of release 1.2's sequencer disarm ECO.
The current layout does not need them, because release 1.3 and later carry
the change in the RTL. They are kept outside the build and CI, and they run
at commit 678e58a, where ``make signoff`` builds release 1.1's routed top,
makes the ECO on it and signs off the partition and ``cfe_top_eco``. The
ECO's sign-off configuration is kept here as ``cfe_top_eco.toml``, because
the sign-off command can read every ``.toml`` file beside the configuration
that it runs. At 678e58a it is ``signoff/cfe_top_eco.toml``.

This folder holds the change that stops a disarm from letting a trigger
through. The fix is made as a functional ECO on the routed top of the next
release. The RTL change and the bench change are patches here, and make
applies them to copies of the release under ``build/eco``, so the release's
own RTL, bench and scripts are not edited. The proposal below is the one
amended by the design review (Sequencer disarm ECO). What has been built
and run so far is under Built and measured at the end.

The defect
----------

The trigger sequencer (``cfe_trigger_seq``) keeps its state in ``armed``,
``triggered`` and ``level[1:0]``, which ``TRIG_STATUS`` reads, and in two
pulse registers. ``fire_q`` feeds ``xtrig_out`` one cycle later, and ``mark``
goes to the compressor, which puts it into status bit 8 of the record. Both
pulse registers load ``fire``, which is ``armed & end_state[FIRED]``, every
cycle. ``end_state[FIRED]`` says that the final level passes in this cycle,
from the composition tree over the half-flit's matches and the levels that
pass without a match (disabled, or on ``xtrig_in`` through ``xtrig_q``).

We count edges from E, the ``core_clk`` edge at which the register block
executes the ``CTRL`` write and ``ctrl_arm`` takes its new value. A disarm
that meets a final pass goes as follows.

* Up to E, ``ctrl_arm`` and ``armed`` are 1.
* In the cycle from E to E+1 the final level passes. ``fire`` is 1, because
  ``armed`` is still 1 and ``fire`` does not look at ``ctrl_arm``.
* At E+1 the ``!ctrl_arm`` branch clears ``armed`` and leaves ``level`` and
  ``triggered`` alone, since it ranks above the level update. ``fire_q``
  loads 1 all the same, and ``mark`` loads ``match_valid``.
* At E+2 ``xtrig_out`` rises for one cycle.

``TRIG_STATUS`` then reads the old level, not triggered and not armed. Yet
the cross-trigger network has had a pulse, and the record of the flit whose
half-flit was in the match stage in that cycle carries the mark. The
Sequencer section of the interface specification says that writing ``arm`` =
0 stops the sequencer, and that the pulse and the mark come only with
``triggered`` at level 3.

A pass that does not reach the final level is already handled. The level
stays where it was, and nothing else moves. A final pass one cycle earlier,
in the cycle that ends at E, is an ordinary trigger, because ``ctrl_arm`` is
still 1 there.

The ``tlp`` run shows it in the disarm sweep at the end. On commit 0fad8b9
the trial that meets E+1 is the one with ``xtrig_in`` eight cycles after
the write's address phase::

   disarm sweep, xtrig_in 7 cycles after the write (answered after 15): TRIG_STATUS 7, 1 xtrig_out pulse(s)
   disarm sweep, xtrig_in 8 cycles after the write (answered after 15): TRIG_STATUS 0, 1 xtrig_out pulse(s)
   disarm sweep, xtrig_in 9 cycles after the write (answered after 15): TRIG_STATUS 0, 0 xtrig_out pulse(s)

The sweep accepts that trial because the pulse comes before the write is
answered. It runs with the link idle, so ``match_valid`` is 0 and no record
could show the mark.

Outcome: the disarm wins
------------------------

A disarm that meets a passing level in the same cycle wins. There is no
pulse and no mark, and ``TRIG_STATUS`` keeps the level and ``triggered`` it
had before the write.

We chose it because it is the smaller change at the sequencer. The disarm
already wins for ``armed``, ``triggered`` and ``level``, so only the two
fire registers have to learn about ``ctrl_arm``. That is one more AND input in front of
``fire_q`` and ``mark``, which is one gate in the netlist. Letting the
trigger win would leave ``fire_q`` and ``mark`` alone but rewrite the
priority of the disarm over the level update in ``triggered`` and both
``level`` bits. That touches three registers, and in run 017's netlist the
select terms of all three, about four to six gates. The disarm winning also
keeps the present wording of the specification and only adds the cycle
rule to it.

Specification text
------------------

The last paragraph of the Sequencer section in the interface specification
is replaced by the text below when the ECO lands, and the Colliding requests
section gets the row after it. The open point in the verification plan
(Choices where the specification is open) and the entry under Known
weaknesses in the README close with it. The verification plan's description
of ``tlp`` and its bench-bad entry for ``disarm_left_armed`` are rewritten to
the rules under Bench change.

   Writing ``arm`` = 0 clears ``armed`` and stops the sequencer. From the
   cycle that begins at the ``core_clk`` edge at which the write takes
   effect until the next arming, no level passes, the final level included.
   A trigger that would have come in the first of those cycles is dropped,
   so ``triggered`` stays clear, the level stays where it was, ``xtrig_out``
   does not pulse and no record gets the trigger mark. A level that passed
   in an earlier cycle, up to the cycle that ends at the write's own edge,
   keeps its outcome, and a trigger there sets ``triggered`` and reads
   level 3, with its ``xtrig_out`` pulse and mark as usual. ``TRIG_STATUS``
   keeps its level and ``triggered`` until the next arming. Every
   ``xtrig_out`` pulse and every trigger mark therefore comes with
   ``TRIG_STATUS.triggered`` set, however the write falls against a pass.

.. list-table:: Row for Colliding requests
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``arm`` = 0 written in the cycle of a passing level
     - The disarm wins. The level and ``triggered`` stay as they were, and
       there is no ``xtrig_out`` pulse and no trigger mark, also when the
       final level passes. A pass in the cycle that ends at the write's own
       edge still counts (Sequencer).

RTL change
----------

Lines 165 and 166 of ``cfe_trigger_seq`` (commit 0fad8b9) load ``fire_q``
and ``mark`` from ``fire``. ``ctrl_arm``, already a port of the module, joins
both (``fire_q <= fire & ctrl_arm;`` and
``mark <= fire & ctrl_arm & match_valid;``). Nothing else in the module
changes. Gating ``fire`` itself would give the same registers, because its
uses in the ``armed`` and ``triggered`` updates sit in the branch that runs
only with ``ctrl_arm`` at 1. We leave ``fire`` alone all the same, so that
the mutation check draws no mutant of the new term there, where no port
could show it.

.. list-table:: Registers of the sequencer and what the change does to them
   :header-rows: 1
   :widths: 26 44 30

   * - Register
     - Next value (not in reset)
     - After the change
   * - ``u_trigger_seq.fire_q``
     - ``fire``
     - ``fire & ctrl_arm``
   * - ``u_trigger_seq.mark``
     - ``fire & match_valid``
     - ``fire & ctrl_arm & match_valid``
   * - ``u_trigger_seq.xtrig_out``
     - ``fire_q``
     - same function, follows ``fire_q``
   * - ``armed``, ``triggered``, ``level[1:0]``
     - the arm, disarm and level updates
     - unchanged
   * - ``arm_delay_q``, ``config_q``, ``xtrig_q``
     - the arming delay and the working set
     - unchanged

In run 017's routed top, ``fire`` together with the reset is one OR3 of the
reset (the QN of ``core_reset_n_q``), ``armed``'s QN and the inverted
``end_state[FIRED]``. It drives only an inverter into ``fire_q`` and a NOR2
with ``match_valid``'s QN into ``mark``. Every register maps to DFFHQN, so
``u_reg_block.ctrl_arm`` offers its inverse on QN, and that net already
reaches the sequencer for the ``armed``, ``triggered`` and ``level`` logic.

The ``end_state[FIRED]`` input ends the longest paths into ``fire_q`` and
``mark``, which start at ``config_q`` and run through the composition tree.
``ctrl_arm`` therefore goes in on the ``armed`` side, where there is time to
spare. A new OR2 of ``armed``'s QN and ``ctrl_arm``'s QN drives the OR3's
``armed`` pin, and the OR3, the inverter and the NOR2 stay as they are. An
OR4 in place of the OR3 (x2 at most in the kit, against the OR3's x4), or
``ctrl_arm`` at the last gates, would lengthen those paths instead.

The grouping differs between builds. A later build of the same RTL joins
the reset and ``armed`` in an OR2 that again drives only those two gates,
and the new OR2 then drives that gate's ``armed`` pin. The ECO finds the pin
by its function, not by an instance name, as the load of ``armed``'s QN
whose logic reaches ``fire_q`` and ``mark``.

Release 1.1's top has that later grouping, with one more share. The OR2 of
the reset and ``armed``'s QN (``remap83541``) drives the NOR2 that gives
``fire`` and the OR2 into ``mark``'s NOR2, and the ``fire`` NOR2 also drives
the AO32 in front of ``triggered``. The OR2 therefore reaches ``triggered``
as well. That update takes ``fire`` only in the branch that runs with
``ctrl_arm`` at 1, as the ``armed`` update does, so gating it there gives
the registers of the patched RTL, and the ECO accepts a gate that reaches
those two updates besides ``fire_q`` and ``mark``.
On that later build the worst paths into ``mark`` and ``fire_q`` had +73.3
and +92.2 ps at SS, all through ``end_state[FIRED]``, and the paths through
the OR2 of the reset and ``armed`` had +442.2 ps. These come from a timing
session on its routed database and its own extraction, not from a recorded
run.

A scratch copy of the RTL with ``ctrl_arm`` in ``fire``, which gives the
same registers, was run through ``tlp``. The trial at eight cycles then
reads ``TRIG_STATUS`` 0 with no pulse, and the run passes. Mutant 91 of the
verification plan (the level ignores ``arm`` = 0) stays caught. Simulated
on the sequencer alone with the change, it moves the level to 3 without a
trigger in that trial and gives no pulse, so ``TRIG_STATUS`` reads 3. It has
not been run through the whole bench against the change.

Bench change
------------

Every trial of the disarm sweep must show ``xtrig_out``, the trigger mark
and ``TRIG_STATUS`` in agreement. The bench sees them as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Signal
     - How the bench sees it
   * - ``xtrig_out``
     - The per-cycle monitor in ``cfe_tb`` already records each pulse at
       the edge that raised it and fails a pulse longer than one cycle. The
       sweep counts the pulses of the trial.
   * - ``TRIG_STATUS``
     - An AHB-Lite read after the trial, bits 3:0, as now.
   * - Trigger mark
     - Status bit 8 of the exported records. The model flags the sweep's
       records in their meta word, and the export checker leaves bit 8 of
       a flagged record out of the comparison and hands the record's
       timestamp and bit 8 to the sweep instead.

The mark needs half-flits in the match stage, which the idle link of the
present sweep never has. The model therefore lays one burst of ordinary TLP
traffic at x16 for each trial, with compression on and idle flits between
the bursts. None of it can pass level 0, which selects only ``xtrig_in``.
Compression leaves the idle flits out, so the ring drains between bursts.
Each trial waits on lane progress for its burst before its disarming write,
and the burst must last from the write's address phase to past the trial's
last cycle. A trial that reaches its burst late fails. The model keeps SKP
and every other gap out of that window, so a half-flit of a written flit is
in the match stage in every cycle of it.

A record's timestamp t stands for bench cycle r + t, r being the cycle that
the export checker takes as the release of the core reset. A pulse first
seen at the edge of bench cycle p belongs to the record with r + t = p - 7
when the final level passed on the flit's first half-flit, and p - 8 when it
passed on the second. These distances were read off the present bench
(7 on twelve triggers and 8 on four, over ``mark``, ``tlp``, ``fec``,
``workload`` and ``lane_reset``). The bench is written from the
specification, so the interface specification gives this relation when the
ECO lands (Records and export, from a marked record's timestamp to the edge
at which ``xtrig_out`` rises), and the bench takes it from there.

The pass cycle of a trial does not depend on the disarm. It is set by
``xtrig_in`` alone, so p stands at the same distance from the edge at which
``xtrig_in`` rises in every trial, and the triggered trials show that
distance. A quiet trial thus has a p too, the edge at which its pulse would
have come.

.. list-table:: What the sweep requires of each trial
   :header-rows: 1
   :widths: 22 78

   * - ``TRIG_STATUS[3:0]``
     - Pulses and marks
   * - any
     - The burst has a written record at p - 7 or p - 8. A trial without
       one fails, because it cannot show the mark.
   * - 7 (triggered, level 3)
     - Exactly one pulse, at p, and exactly one marked record in the burst,
       the one at p - 7 or p - 8.
   * - 0 (not armed, level 0)
     - No pulse and no marked record in the burst.
   * - anything else
     - The trial fails.

The rules already in the sweep stay. The outcome changes once, from
triggered to not, both sides are reached, and nothing passes once the write
is answered. The bench-bad case ``disarm_left_armed`` must still fail with
its present error, and with the patched RTL every run must pass.

Two faults in the ECO's sign-off configuration show that the sweep sees the
pulse and the mark apart. The first reverses the whole RTL change, which is
the release's RTL, and the second removes ``ctrl_arm`` from the ``mark``
update alone. Each must make ``tlp`` fail, the first at the trial that meets
E+1 with a pulse and ``TRIG_STATUS`` 0, the second there with a marked
record and no pulse.

ECO on the routed top
---------------------

The ECO runs on the top's database that the hold and slew ECO stage writes,
before the final stage, so that the final report, the GDS merge, the SPEF
and the top's hand-off views all come from the changed database. At
commit 678e58a, ``make signoff`` and ``make handoff`` run it.

1. Apply the patches to a copy of the release and run every bench run
   there.
2. Show that the routed netlist of the database that the ECO reads differs
   from the patched RTL at ``u_trigger_seq.fire_q`` and
   ``u_trigger_seq.mark`` and nowhere else. The proof of the whole top ran
   out of its budget, so this rests on two proofs. The release's own
   sign-off proves its routed netlist equal to the release's RTL, and
   ``make eco-equivalence`` proves the patched sequencer different from the
   release's at exactly ``fire_q`` and ``mark``.
3. Find the load pin of ``armed``'s QN whose logic reaches ``fire_q`` and
   ``mark``, and besides them at most the ``armed`` and ``triggered``
   updates, and put the OR2 of ``armed``'s QN and ``ctrl_arm``'s QN in
   front of it. Those two updates take ``fire`` only while ``ctrl_arm`` is
   1, so gating it for them changes nothing (RTL change). Any other
   register in reach stops the ECO. No other cell is added, removed or
   swapped.
4. Remove the fill cells, place and legalize only the new cell beside the
   gate that it drives with every other cell locked, and place the fill
   cells again.
5. Route only the touched nets (the new gate's output, ``armed``'s QN and
   ``ctrl_arm``'s QN), with every other net's wires held as fixed so that
   the router cannot move them.
6. Check for open nets and router violations, prove the routed netlist
   after the ECO equivalent to the patched RTL, time both modes at every
   corner on extracted wires, and run the ECO's sign-off configuration
   against the unchanged partition views.

The patched top is synthesized only to give sign-off's equivalence check
its synthesis netlist. None of its gates is carried into the routed
database, because a fresh synthesis groups the cone differently and shares
no net inside it with the routed netlist.

Sign-off of the ECO
-------------------

The ECO has its own sign-off configuration. It includes the top's limits
unchanged, names the patched RTL in its design description and takes the
resynthesized patched top as its synthesis netlist. Its ``[frozen]`` table
starts from the database that the ECO reads and keeps the ports, the pins
and their order, the outline, the clock tree and the placement. Sign-off's
placement item does not see an added cell or the fill placed again beside
it, and an exception that matches no change fails, so the table names none.
Logic and the netlist cannot be kept, since a gate is added. Its own targets bound the edit to one cell added, none removed or
resized, no cell moved but fill, and at most three nets rerouted. It holds
the two faults of Bench change.

What stays frozen
-----------------

The eight partitions and their views, the clock trees of every clock with
the shift taps, the power grid, the pins and the scan chains stay as they
are. The two changed registers keep their cells and places, so the chains
keep their order. Every cell but the new gate and the fill beside it keeps
its place, and every net but the three touched ones keeps its routing. The
release's RTL, bench, model, cases, constraints and flow scripts are not
edited, and the patches here are applied to a copy.

Some files do change when the ECO lands. The Makefile and the tools' make
include gain the ECO stage and its sign-off run, and the top's GDS, SPEF,
netlist and hand-off views are rebuilt from the changed database and read
back. The documents change as listed under Specification text, and the
mutation table of the verification plan is redone from the ECO's sign-off
run.

Cases for review
----------------

Each case should be worked through the RTL cycle by cycle. E is the edge at
which a ``CTRL`` write executes, and "a pass at X" means that the level
moves at edge X, computed in the cycle before it. One access is outstanding
at a time, so two executes are at least an answer's crossing and a request's
crossing apart. The closest pair in the bench is eight ``core_clk`` edges
(after an ``hclk`` reset), and back-to-back accesses in ``tlp`` execute 18
edges apart. Both are more than the four edges of the arming delay.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Release
     - Proposed
   * - Disarm at E, pass from level 0 to 1 at E+1
     - ``armed`` clears at E+1, level 0 kept, no pulse or mark.
       ``TRIG_STATUS`` 0x0.
     - Same.
   * - As above from level 1 to 2
     - Level 1 kept. ``TRIG_STATUS`` 0x1.
     - Same.
   * - As above from level 2 to 3
     - Level 2 kept. ``TRIG_STATUS`` 0x2.
     - Same.
   * - Disarm at E, final level passes at E+1 (from level 3, or from a lower
       level through free levels as in the sweep)
     - ``armed`` clears and the level is kept, but ``fire_q`` and ``mark``
       load at E+1 and ``xtrig_out`` is high from E+2. ``TRIG_STATUS``
       reads the level it waited at, not armed and not triggered (0x0 in the
       sweep, 0x3 from level 3).
     - No pulse, no mark. ``TRIG_STATUS`` as on the left.
   * - Disarm at E, final level passes at E
     - Trigger at E, pulse from E+1, mark at E. ``TRIG_STATUS`` 0x7.
     - Same.
   * - Disarm at E, nothing passes
     - ``armed`` clears at E+1, level and ``triggered`` kept.
     - Same.
   * - Arm at E while a level passes
     - ``config_q`` loads at E+1, ``arm_delay_q[2]`` is high in the cycle
       before E+4, and ``armed`` sets with level 0 at E+4. A pass computed
       before E+4 is not taken, because ``armed`` is still 0 and the arming
       branch ranks above the level update. The first pass taken is at E+5,
       on the first half-flit matched with the new settings. With every
       level free, the trigger comes at E+5 and the pulse from E+6.
     - Same, with ``ctrl_arm`` at 1 throughout.
   * - Re-arm after a disarm
     - The disarm clears ``armed`` at E+1. The arm, at least eight edges
       later, runs as in the row above and clears ``triggered`` and the
       level at its fourth edge.
     - Same.
   * - Arm and disarm in back-to-back writes
     - ``armed`` is set four edges after the arm, and the disarm executes
       eight or more edges after the arm, so the disarm rows above apply. A
       disarm inside the arming delay cannot come through the slave. If it
       did, ``!ctrl_arm`` ranks above ``arm_delay_q[2]`` and ``armed`` would
       stay clear.
     - Same.

Other observations
------------------

``fire`` does not look at ``arm_delay_q[2]`` either. If ``armed`` were 1 in
the arming cycle, a final pass would give a pulse and a mark while the
arming branch clears ``triggered``. This cannot happen, and not only
because accesses are eight or more edges apart. An arming write changes
``ctrl_arm`` from 0 to 1 at E, so the sequencer still sees 0 at E and
clears ``armed`` there, three edges before the arming cycle. The ECO leaves
it as it is.

A pulse without a mark, with ``triggered`` set, is already in the
specification. That happens when no half-flit is in the match stage in the
pass cycle or the marked flit is not written (a full ring, or an idle flit
left out). The sweep's rules above exclude both, because every trial must
have a written record at its pass cycle.

Built and measured
------------------

The patches and the ECO's own files are listed below. At commit 678e58a no
stage input of release 1.1 changes, so ``make`` rebuilds release 1.1's
databases as before and then makes the ECO on its routed top. ``make
signoff`` signs off the partition and the ECO's layout (``cfe_top_eco``),
and the own checks, the hand-off views and the timing reports of the top
read the ECO's final database.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``rtl.patch``
     - ``ctrl_arm`` into the ``fire_q`` and ``mark`` updates of
       ``cfe_trigger_seq``
   * - ``bench.patch``
     - the disarm sweep of ``tlp``, in the bench and in the model
   * - ``faults/release_rtl.patch``, ``faults/mark_ungated.patch``
     - the two faults of Bench change, written against the patched copy so
       that sign-off can plant them
   * - ``cfe_trigger_seq.sdc``
     - the core clock on the sequencer alone, for its synthesis
   * - ``eco.mk``
     - the make targets below (tool commands in ``tools/``)
   * - ``flow/eco/disarm.tcl``
     - the edit on the routed top, with its placement and routing
   * - ``cfe_top_eco.toml``, ``designs/cfe_top_eco.json``
     - the ECO's own sign-off, on the patched copy and the ECO's layout

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make eco-bench``
     - Applies the patches to three copies (released RTL, patched RTL, and
       patched RTL with ``mark`` left ungated), all under the patched
       bench, and writes every run's cases with the patched model. Every
       run must pass on the patched RTL, ``tlp`` must fail on the other two
       with the errors given below, and ``disarm_left_armed`` must still
       fail with its present error. Verilator builds on two threads.
   * - ``make eco-equivalence``
     - Synthesizes the patched sequencer alone with the project's synthesis
       script, then proves it against both RTLs.
   * - ``make eco-synth``
     - Synthesizes the patched top, which is sign-off's synthesis netlist.
   * - ``make eco-layout``
     - Copies ``5_route.odb`` and ``.sdc`` from ``ECO_BASE`` (by default
       the top's results, which make builds first), writes the base's DEF,
       makes the edit and runs the final stage on the copy. It runs again
       when the content of the base, the edit's script or the flow changes.
   * - ``make eco-final``
     - All of the above that the ECO's sign-off reads: the copies, the
       cases, the patched top's synthesis and the ECO's layout.

The partition's views come from ``build/cfe_part/results`` unless
``ECO_PART_VIEWS`` names another folder. The first runs below used a copy
of run 017's routed top as ``ECO_BASE``, and the later ones release 1.1's.

The sweep as built
~~~~~~~~~~~~~~~~~~

The sweep is now four script commands, so that the model can lay traffic
between them. ``sweep_setup`` writes the level settings, ``sweep_arm``
arms and checks ``TRIG_STATUS`` 0x8, ``sweep_trial`` runs one offset and
``sweep_check`` applies the record rules after the drain. Each trial's
burst is 16 flits before the trial's start slot and 32 after it, with a SKP
just ahead of it, and 30 and 50 idle flits carry the status read and the
next arming. The model tags the burst's records with the trial in bits
55:48 of their meta word. The trial fails if the bench reaches it more than
16 slots after its start slot. ``tlp`` grows to 8,620 slots and 1,546
records, so the bench's memories grow to 16,384 slots and 2,048 records.

``xtrig_in`` now changes at a falling edge of ``core_clk``. The old bench
raised it at the rising edge that also samples it, so trials 0 and 1 came
out alike, and the trial that meets E+1 is now offset 7 rather than 8. On
the patched RTL the seven triggered trials carry their mark at p - 7 five
times and at p - 8 twice, and every trial has exactly one written record at
p - 7 or p - 8.

.. list-table:: ``make eco-bench``
   :header-rows: 1
   :widths: 22 14 64

   * - Copy
     - Verdict
     - First error
   * - patched
     - all 16 runs pass
     -
   * - release
     - ``tlp`` fails
     - ``disarm sweep, offset 7: TRIG_STATUS 0 with 1 xtrig_out pulse(s)``,
       then ``disarm sweep, offset 7: TRIG_STATUS 0 with 1 marked
       record(s), the last at cycle 5332 (pass cycle 5340)``
   * - mark_ungated
     - ``tlp`` fails
     - ``disarm sweep, offset 7: TRIG_STATUS 0 with 1 marked record(s), the
       last at cycle 5332 (pass cycle 5340)``
   * - patched, ``disarm_left_armed``
     - ``tlp`` fails
     - ``disarm sweep: xtrig_in raised 15 cycles after the write, which was
       answered after 15, still triggered``

Equivalence
~~~~~~~~~~~

The patched sequencer synthesizes to 936 cells with 35 registers. Against
the released RTL the check ends NOT-EQUIVALENT with exactly ``fire_q`` and
``mark`` different and nothing undecided, and against the patched RTL it
ends EQUIVALENT. Each job takes a few seconds. The same comparison of the
whole patched top against the released RTL ran out of its budget after 26
minutes without relating the registers, so the routed netlist before the
edit has not been proved against the patched RTL at the top. After the
edit, sign-off's own equivalence check proves the ECO's layout against the
resynthesized patched top (below).

The ECO on run 017's routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate is an OR3 as in run 017. The edit session takes 25 s and the
whole target about a minute.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - Gate found
     - ``_108449_`` (OR3x4_ASAP7_75t_L), pin C on ``armed``'s QN
       (``_015385_``), whose logic reaches ``fire_q``/D and ``mark``/D and
       nothing else
   * - New cell
     - ``eco1_disarm_gate`` (OR2x2_ASAP7_75t_R) at (324.432, 238.95) um, one
       row above the OR3, A on ``_015385_``, B on ``ctrl_arm``'s QN
       (``_015386_``), Y on ``eco1_disarm_n`` to the OR3's pin C
   * - Cells
     - 1 added, none removed, resized or moved, no dead gate to sweep. 25
       fill cells were taken out around the OR3 and 29 placed again
       (``eco1_fill_*``).
   * - Nets
     - 3 routed again (``_015385_``, ``_015386_``, ``eco1_disarm_n``). The
       router also rewrote one M3 segment of ``_021378_``, 8 um west, with a
       metal patch, so sign-off counts 4. No open nets and no router
       violations.

.. list-table:: Timing on extracted wires, func mode (ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Setup WNS before
     - after
     - Hold WNS before
     - after
     - ``fire_q``/D setup, hold before
     - after
   * - SS
     - 18.7
     - 18.7
     - 39.9
     - 39.9
     - 76.6, 127.2
     - 76.7, 161.6
   * - FF
     - 152.7
     - 152.7
     - 12.5
     - 12.5
     - 497.2, 53.5
     - 497.2, 69.5

``mark``/D reads 78.2 and 79.4 ps at SS and 498.9 and 32.8 ps at FF, before
and after within 0.1 ps. The new gate adds delay only on the ``armed``
side, so the paths through ``end_state[FIRED]`` keep their slack and only
the hold slack of ``fire_q`` grows. The final stage's own timing report
shows no failing end at either corner, as on the base.

The ECO on release 1.1's routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of run 019's ECO stage
(``runs/excerpts/019_disarm.txt``), equal to a trial on a copy of run 018's
routed top. Release 1.1's top groups the cone as described under RTL change,
and the first edit stopped there (``ECO: 0 loads of _015385_ feed fire_q
and mark alone``), because the gate also reaches ``triggered``. The edit
now accepts that gate. With all other nets free, the router's first
iteration met one M4 spacing and one V4 cut spacing violation beside a new
wire and cleared them by moving a segment of
``scan_port_gate_scan_in_55__net``, which sign-off counted as a fourth net
rerouted. The other nets' wires are now held as fixed through the detailed
route, and only the three touched nets change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - Gate found
     - ``remap83541`` (OR2x2_ASAP7_75t_R), pin B on ``armed``'s QN
       (``_015385_``), whose logic reaches ``fire_q``/D, ``mark``/D and
       ``triggered``/D
   * - New cell
     - ``eco1_disarm_gate`` (OR2x2_ASAP7_75t_R) at (336.636, 238.14) um,
       A on ``_015385_``, B on ``ctrl_arm``'s QN (``_015386_``), Y on
       ``eco1_disarm_n`` to the gate's pin B
   * - Cells
     - 1 added, none removed, resized or moved, no dead gate to sweep. 27
       fill cells were taken out around the gate and 26 placed again.
   * - Nets
     - 3 routed again (``_015385_``, ``_015386_``, ``eco1_disarm_n``), no
       open net and no router violation in any iteration

.. list-table:: The edit's own timing on extracted wires, func mode (ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Setup WNS before
     - after
     - Hold WNS before
     - after
     - ``fire_q``/D setup, hold before
     - after
   * - SS
     - 50.8
     - 50.8
     - 17.4
     - 17.4
     - 91.3, 169.9
     - 91.3, 195.3
   * - FF
     - 192.0
     - 192.0
     - 15.7
     - 15.7
     - 498.2, 72.1
     - 498.2, 87.6

``mark``/D reads 72.3 and 77.2 ps at SS and 489.3 and 31.6 ps at FF before
the edit, and the same within 0.1 ps after it.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff validate signoff/cfe_top_eco.toml`` passes. A first run with
``--only frozen,equiv,routing`` on the ECO's layout gave the lines below.
Its ``[frozen]`` table then excepted ``eco1_*`` and ``FILLER_*``, which
failed because no kept item sees an added cell or fill, so the table now
has no exception.

::

   PASS  equiv        6 of 6 items passed, 137 s
   FAIL  frozen       6 of 7 items passed, 244 s
           fail listed: 2 frozen.except names that match no change: eco1_*, FILLER_*
   PASS  routing      5 of 5 items passed, 736 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Its report gives 1 cell added, none removed, resized or moved, 4 nets
rerouted and no router violations. The second run, without the
exceptions and with the goals added (``--only frozen,equiv,routing,goals``,
12 minutes on four jobs), gave::

   PASS  equiv        6 of 6 items passed, 124 s
   PASS  frozen       6 of 6 items passed, 222 s
   PASS  routing      5 of 5 items passed, 714 s
   FAIL  goals        4 of 10 items passed, 0 s
           fail nets_rerouted: 4 (at most 3)

The other five goals come from the top's limits and need figures of the
bench and the layout checks, which this run left out. The bound of three
nets is kept as the review set it, and the miss stands in the sign-off's
pending list. Holding every other net as do-not-touch through the detailed
route was tried and did not stop the router's patch on the neighbour.

The bench runs of the design description read the patched model's cases
from ``build/eco/cases`` (``+cases=``). A run with
``--only lock,design,bench,faults`` (5 minutes) passed everything, and each
fault was caught by ``tlp`` with the errors of ``make eco-bench``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        33 of 33 items passed, 70 s
   PASS  faults       2 of 2 items passed, 218 s

The mutation check on the patched copy (``--only lock,design,bench,mutants``,
14 minutes on four jobs) passed. It caught 28 of the 30 mutants drawn over
all modules and 18 of the 20 in control logic, against bars of 26 and 14.
Mutant 91 of this draw is the one the review names (``ctrl_arm`` stuck at 1
as the condition of the disarm in ``cfe_trigger_seq``), and ``tlp`` catches
it. None of the four survivors lies in the sequencer::

   PASS  mutants      2 of 2 items passed, 835 s

Sign-off's own timing (``--only slack,electrical``, 10 minutes) passed on
the ECO's layout in both modes at SS, TT and FF. Its worst setup and hold
slacks are those that run 017 recorded for the release's top, so the ECO
moved neither::

   PASS  electrical   13 of 13 items passed, 569 s
   PASS  slack        42 of 42 items passed, 571 s
   figures: period_ns=1 setup_slack_ns=0.028999 hold_slack_ns=0.002368

A run of the layout checks (``--only placement,antenna,drc,lvs``) passed
placement and LVS, the latter by tracing the GDS's metal to the cells'
pins, since the kit has no LVS deck. Its DRC had checked 128 of 230
windows after 45 minutes and was stopped, so DRC is unchecked::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  lvs          7 of 7 items passed, 545 s

Release 1.2, run 019
~~~~~~~~~~~~~~~~~~~~

Run 019, the ``make signoff`` of a clean checkout of commit 678e58a,
rebuilt release 1.1's top bit for bit as the base (its ``5_route.odb``
equals run 018's), made the ECO on it with the report above, and signed off
the partition and ``cfe_top_eco`` with an empty pending list::

   SIGNOFF PASS cfe_top_eco: 31 passed; not applicable: antenna, rebuilt, record

Its frozen check keeps every item, with 1 cell added, none removed, resized
or moved, and 3 nets rerouted. Its equivalence and RTL checks prove the
ECO's layout against the resynthesized patched top and the patched RTL, its
bench passes on the patched copy, both faults make ``tlp`` fail, and the
gate-level runs pass the disarm sweep on the final netlist. The top's
setup and hold read +51.7 ps and +9.1 ps over both modes and three corners, against +50.9 and +9.1 ps on release 1.1. Our own checks of the ECO's top pass, ``make
eco-bench`` among them, and ``make handoff`` on its layouts passed all 26
readback sessions.

What is not checked
~~~~~~~~~~~~~~~~~~~

* The routed netlist before the edit is not proved against the patched RTL
  in one piece, since that proof ran out of its budget. It rests on
  release 1.1's RTL check and the sequencer's proof (design review E5).
* DRC reads 230 of the top's 1,150 windows, as in every top sign-off run.
* The ECO's detailed route holds the other nets as fixed, so any spacing
  conflict with a new wire must be solved by the new wires alone. It found
  none on release 1.1's top. On another base it could stop with router
  violations, and the stage then fails.
