# Draa-CFE

Draa-CFE is the flit-mode link capture front end of a PCIe/CXL protocol
analyzer, in ASAP7 at 1.0 GHz. It captures one direction of a tapped
64 GT/s x16 link: sixteen lanes, each on its own forwarded clock, enter
eight hardened partitions (`cfe_part`, two lanes each) that descramble,
find ordered sets, cross to the core clock and deskew. The top (`cfe_top`)
de-stripes the lanes into 1,024-bit half-flits, corrects them with the flit
FEC, matches TLP headers for a four-level trigger sequencer, and writes the
non-idle flits as timestamped records into 16 two-port trace banks, which
drain over a 512-bit valid/ready stream.

![cfe_top routed in run 026 (release 1.5), with the eight partitions and the bank array](doc/images/cfe_top_routed.png)

Both levels are **signed off** in release 1.5 (commit c5686ac). In run
026, the `make signoff` of a clean checkout of that commit with the locked
limits beside it, the partition and the top each passed their whole
sign-off run (SIGNOFF PASS), and our own checks beside them all passed, so
the summary reads PASS with `signoff/pending` empty. The thinnest margins
are hold, +8.6 ps at FF in the partition and +14.5 ps at a trace bank's
write pin at the top, and the top's setup from the partitions' lane reports
into the deskew control, +52.1 ps in sign-off and +46.6 ps in flat timing
at SS. The RTL is frozen from commit 1c0994c, with the changes since named
in the RTL freeze section of the specification.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast one
(FF) for hold, on extracted wires. Every layout figure comes from run 026,
the `make signoff` of a clean checkout of commit c5686ac (`runs/`), and the
bench figures from sign-off's bench in the same run.

| item | target | measured | from |
|---|---|---|---|
| flits written into the banks at x16 | 500 per 1,000 cycles | 500 | bench run `workload` |
| export drain | 1,000 beats per 1,000 cycles | 1,000 | bench run `workload` |
| flits dropped through a width change and an L0p entry and exit | 0 | 0 | bench runs `width`, `l0p` |
| cross-trigger latency | at most 24 core cycles | 19 (sign-off's figure), 18 to 20 over the runs | sign-off's bench, run 026 |
| mutants caught | 85% of all, 70% in control logic | partition 26 of 30 and 18 of 20; top 28 of 30 and 19 of 20 | sign-off, run 026 |
| line and branch coverage | 90% each | top 99.6% of lines and 99.2% of branches in sign-off, partition 100% of both; 100% and 99.8% after reasoned exclusions in `make coverage` | sign-off, run 026; `make coverage` in CI on commit ad8e4f6 |
| partition size | about 23,000 cells, at most 26,000 | 13,289 at synthesis, 16,120 routed | run 026 |
| top size, own cells | about 19,000, at most 118,000 | 61,062 at synthesis (sign-off's count), 86,665 routed | run 026 |
| partition outline | about 1:4 at 58%, at most 5,085 um2 | 35.532 x 143.1 um, 5,084.6 um2; 57.8% at the start, 63.5% routed | floorplan check and `make layout-utilization`, run 026 |
| top die | 12 um channels, at most 110,722 um2 | 459.216 x 241.11 um, 110,721.6 um2, 11.988 um channels | run 026 |
| partition timing, both modes | met at SS and FF | setup +26.8 ps, hold +8.6 ps | sign-off, run 026 |
| top timing, both modes | met at SS and FF | setup +52.1 ps, hold +14.5 ps | sign-off, run 026 |
| lane capture, flat, every lane | slack met, spread at most 60 ps, insertion at most 350 ps | worst setup slack +191.7 ps, hold +56.5 ps at SS, spread 13.4 ps, insertion 157.6 ps to the capture flops and 298.0 ps to the rest | lane report, run 026 |
| core_clk, flat | insertion at most 600 ps, skew at most 100 ps | 531.9 ps, skew 55.1 ps | `make timing`, run 026 |
| static drop | partition 1%, top 2% | partition 0.37%; top 1.05% | sign-off, run 026 |
| SLVT share | at most 28% | 0% at both levels | `make layout-checks`, run 026 |
| router faults, DRC, LVS | none | 0 router faults; LVS passed at both levels; DRC passed on 36 of the partition's 60 windows and 230 of the top's 1,150 | sign-off, run 026 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS for the partition and the top, `signoff/pending` empty, lock compared | run 026 |

The per-lane figures of run 026's database are in `runs/excerpts/026_lanes.txt`,
and the sign-off lines of both levels beside it.

## Building

The project needs these tools on the PATH: the installed sign-off command
`signoff`, which is the project's sign-off, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
(with their versions and the step each runs), OpenROAD and
OpenROAD-flow-scripts in `/opt/orfs/flow`, KLayout, Verilator, and Python 3.
`build/` holds every output and is never committed (a link to a folder under
`/var/cache` works well). A stage runs again when the content of its inputs
changes, and starts from the previous stage's saved database.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench and mutant checks on the top, the partition through global placement and its equivalence with the RTL, the early sign-off checks of both levels, the floorplan check, coverage, the bench at `EB_DEPTH` 8 and 24, the unit checks and the proof of mutant 8, the partition routed to GDS with its own checks and its hand-off readback, and every bad-input target that CI can reach (39 steps in 23 minutes on commit ad8e4f6, beside run 026) |
| `make signoff` | both levels rebuilt to GDS, the whole sign-off run of the partition and then of the top (`-j 4`, recording `runs/signoff.csv`), our own checks, and `build/signoff/summary.txt`; fails on anything that fails and is not in `signoff/pending` (run 026 took 102 minutes beside CI; run 017 took 137 minutes alone) |
| `make handoff` | the hand-off views of both levels into `build/handoff/LEVEL/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode), each read back once (about 3 minutes); see the hand-off document |
| `make phy-view`, `make phy-check` | the tap PHY's Liberty view at SS and FF in `build/phy/`, and its capture slack checked against the lane report |
| `make cfe_part-views`, `make cfe_top-final` | each level through synthesis, floorplan, placement, clock trees, routing and GDS, the top with an ECO stage on the routed database before its final stage, the partition with its views for the top (about 2 and 8 minutes on eight threads) |
| `make timing` | flat timing across the hierarchy, the per-lane capture report and `core_clk` insertion and skew, at SS and FF |
| `make layout-checks` | utilization, SLVT share and the IR split of both levels; `make layout-buffers-LEVEL` counts the inserted cells by step and the hold cells by the paths they pad |
| `make gate` | a scan shift through every chain and a four-state reset check on the final netlists of both levels |
| `make coverage` | line and branch coverage over the twenty-one bench runs, against the 90% bar |
| `make -f tb/bench.mk bench` | the twenty-one testbench runs in Verilator at the built `EB_DEPTH` of 16; `make depth8` and `make depth24` run them on a copy of the RTL with `EB_DEPTH` at 8 or 24 |
| `make -f tb/bench.mk assertions`, `make mutant-equivalence` | the twenty-one runs with the unit checks of `tb/cfe_tb_assert.sv` bound in, and the proof of the equivalent mutant 8 |
| `make -f tb/bench.mk cases`, `make pin-order` | regenerate `tests/cases` from the reference model, and the pin order table from its generator |
| `make model` | the Murphi models of the lane alignment protocol (not in CI) |

Each of our own checks has a target ending in `-bad` (`gate-bad`,
`layout-checks-bad`, `timing-flat-bad` and the like, `coverage-bad`,
`bench-bad`, `assertions-bad`, `model-selftest-bad`, `check-floorplan-bad`,
`handoff-bad`, `phy-view-bad`, `pin-order-bad`, `signoff-summary-bad`) that
passes only when the check fails on a planted fault and names it.
`handoff-top-bad`, `eco-bad` (the top's ECO stage's routing stop) and
`timing-capture-bad` need the top's layout, which CI does not build. The
sign-off command's own checks are not repeated here.

## Checks beside sign-off

Sign-off times each level alone, with the partitions at the top replaced by
their timing views, so the clock targets and the timing across the boundary
are ours to check. The results of run 026 are in `runs/excerpts/`. A miss of
one of these checks stands in `signoff/pending` under a key without a colon,
and the summary then reads OPEN for it.

| check | limit | result, run 026 |
|---|---|---|
| flat timing, func | met at SS and FF | setup +30.8 ps and hold +29.7 ps at SS; setup +199.7 ps and hold +8.9 ps at FF |
| flat timing, shift | met at SS and FF | hold +29.7 ps at SS and +8.9 ps at FF |
| capture cycle, flat, shift | met at SS and FF | scan enables hold +4,334.6 ps at SS and +4,365.5 ps at FF, setup +3,543.7 ps; test enables hold +4,465.6 ps at FF; functional inputs between domains hold +18.4 ps at FF (`hclk` to `core_clk`) |
| per-lane capture slack, spread, insertion, SS and FF | slack met, 60 ps spread, 350 ps insertion | passed on every lane |
| `core_clk` insertion and skew, flat | 600 ps, 100 ps | 531.9 ps, 55.1 ps |
| utilization per level | partition 54 to 70%, top at most 38% | partition 63.5%, top 29.5% |
| SLVT share | 28% | 0% |
| IR split, within the tolerance of the Power grid section against sign-off | partition 1%, top 2%, 3% added | partition 0.53% / 0.62%, top 1.24% / 0.93%, added 1.77% / 1.56% (VDD / VSS) |
| scan shift, every chain | length and polarity as traced | 6 partition chains (650, 651 and 1,389 flops) and 64 top chains shift |
| control outputs after reset, four-state | none unknown | 17 partition and 230 top signals known |
| the ECO stage's routing stop | stops on a cut net and a short | passed |
| clock gates, gate level | the kit's ICG passes no glitch | passed |

## Known weaknesses

Sign-off passes at both levels with nothing pending, and these weaknesses remain:

* The shift mode times the capture cycle at the tester's 10 ns, with the
  tester's window of the interface specification's Test mode section. A
  tester that changes its inputs closer to the `scan_clk` edge needs the
  constraints of both levels again. The scan check only shifts, and the
  chain trace does not check where each flop's scan enable comes from; only
  the simulation catches a tied-off enable.
* The top's sign-off reads its shift budgets against the mean register
  arrival, because a configuration file that is not locked may not move a
  locked level's budgets to the pin. The constraints count the tester's
  window from the pin; the partition, whose locked limits hold no port
  budget, is judged against its pins.
* The partition's shift repair counts the top's tap gate before its
  `scan_clk` pin as 12 to 30 ps of source latency. The gate measured 28 ps
  at SS in run 012; a top with another gate or load would need that figure
  again.
* The layout tool's noise cures are off at the top, and nothing checks
  crosstalk; sign-off has no noise check either.
* The reset check covers the control outputs listed in `tb/gate/`, not the
  data buses, whose registers have no reset.
* Flat timing holds the lane resets to the partition's 500 ps from the chip
  pin, tighter than the two levels' budgets together, and it does not check
  the lane strip's latency and mismatch (the flow's clock report does).
* The sign-off bench takes at most twelve runs, so nine of our twenty-one
  (`core_reset_early`, `reserved_word`, `sds_spacing`, `outside_sds`,
  `stall_out`, `reset_pending`, `second_hold`, `second_hold_l0p`,
  `trim_count`) are not in the sign-off mutation check.
* Six mutants survive the partition's mutation check in run 026 (26 of 30
  and 18 of 20): 0, 22 and 26 (`cfe_deskew_fifo` lines 87, 53 and 54), 6
  (`cfe_reset_window` line 33), 93 (`cfe_fec_share` line 336) and 102
  (`cfe_sync` line 14). Three survive the top's (28 of 30 and 19 of 20): 8
  (`cfe_deskew_control` line 158), 19 (`cfe_fec_combine` line 93) and 109
  (`cfe_reg_block` line 98). Mutant 8 is proved equivalent, and 6, 19 and
  109 fail checks that `make -f tb/bench.mk assertions` binds into the
  units (its own list numbers the last one 107, as in run 021's draw),
  which sign-off's bench may not do, so its figures do not count them.
  Mutant 93 shows only at the partition's own ports. No legal input is
  known to show 102 (the writer's window flag), or 0, 22 and 26, which need
  a seeking lane with 14 old words, a trim of a two-word FIFO, and a trim
  right after a jump; the Mutation check section of the verification plan
  gives the reasoning.
* A second stall that comes within about ten cycles after the pops of a
  first resume starts from fuller deskew FIFOs, and the lanes that keep their
  place can then gain elastic buffer words that only SKP drains. No run
  stalls two lanes that closely (Known limitations in the specification).
* `overflow` reads `FLITS_DROPPED` only for being above zero right after
  its first overflow, because the words that an elastic buffer drops are
  not counted and the model cannot tell which flits lost them. Its final
  read and those of the other runs are exact.
* `trim_count` reaches a trim that skips a flit's last word only where the
  SKP falls against the clock stop, which was found by trying variants; its
  case counter floors (at least three such trims, one at x8) would show a
  change that moves them.
* A lane five words late, the interface's largest skew, brings the earliest
  lane's deskew FIFO to the full level just as its own mark is due. The
  runs use skews of up to four words.
* The Murphi models of the lane alignment still join a lane by discarding
  one entry a cycle and have no trim. They were not run on the rules of
  releases 1.4 and 1.5, which rest on the bench.
* The bench bounds the drain's read-ahead only from above, as the interface
  specification does: a drain that reads six or seven beats ahead cannot be
  told from the ports.
* `cfe_clock_mux` maps to a complex gate (OA222). Run 008 showed the timer
  passing a clock through its unselected input, which case analysis on the
  select alone does not stop.
* The placer crowds the top logic into the east half of the strip, next to
  the bank array, and leaves the west half almost empty (runs 009 to 015).
* The top's thinnest hold is +14.5 ps at FF, at a trace bank's write pin
  (`u_bank6`, `wdata_in[52]`) that the ECO stage padded to its 26 ps bank
  margin (run 026). The register file has only a typical view, derated by
  10%, and the gap between the ECO's extraction and sign-off at those pins
  was at least 17 ps in run 023. The top's setup is +52.1 ps in sign-off, on
  the path from a partition's lane reports into the deskew control's word
  index; that path moved from +36.3 ps to -25.4 ps in flat timing between
  builds that differed only in the draw, before release 1.5 took the index
  arithmetic off it (run 025). The ECO's second slew round upsizes a driver
  once and does not check again after that.
* The readback of the partition's hand-off views takes another reference
  register for the mean `scan_clk` arrival than sign-off does (hand-off
  document, Limits), so its shift figures are not sign-off's; on the views
  of run 026's layouts it reads +7.0 ps of hold at FF.
* The top's synthesis draws its cells anew on any change of its text or of
  the partition's views. A build of commit 5e52716 (release 1.3's RTL with
  the partition's three root delay cells) mapped the header matchers'
  compare network into a form that left 3,586 tracks of global-route
  overflow and 1,299 routing faults; the draw of the release routes clean. Nothing in the flow bounds that wiring demand.
* The top's layout and sign-off time the partitions by views written in both
  modes at once, in which the lane roots' muxes count both inputs (lane
  clock arcs up to 16 ps longer at SS). The hand-off gives one view for each
  mode instead.
* The partition's `core_clk` insertion is 269.0 ps at SS in the flow
  against its 280 ps target, with three root delay cells (run 026). The
  flat insertion stays under its 600 ps limit (531.9 ps).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation model of the register file |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, and the cases that the model generates |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/`, `tools/` | layout scripts per level, and everything that names the tools |
| `signoff/`, `designs/` | sign-off configurations, limits and pending items; design descriptions |
| `doc/` | specification (`plan.rst`), interface, design review, verification plan |
| `doc/integration.rst` | integration notes for the hand-over: clocks, test pins, pins, floorplan, grid, views and open items |
| `runs/` | the run table and a record of each run that decided something |
| `eco/`, `flow/eco/` | release 1.2's sequencer disarm ECO (patches, sign-off configuration, layout script), kept outside the build and CI; it runs at commit 678e58a, through `make signoff` there (tools/README.rst, Kept release 1.2 disarm ECO) |

## Release 1.5

Release 1.5 is commit c5686ac. It mends two faults of release 1.4 (Port
faults of release 1.4 and V1, in the design review). A trim that skips the
last word of a flit now flags its pop as abandoning that flit, so
`FLITS_DROPPED` counts every flit that the capture drops, as the interface
specification says, and the exception that release 1.4 had added is gone.
`EB_DEPTH` goes from 24 to 16, the depth that the requirements plan, which
brings the partition back to 57.8% of its frozen outline at the start and
63.5% routed; the two utilization rows of `signoff/pending` are gone. The
bench has a failing case of release 1.4 (`trim_count`), six runs read the
counter exactly, `overflow` gained two phases that reach its alignment cases
at the new depth, and CI runs every run at depths 8 and 24 as well.

Both levels are laid out again. The deskew control computes the word index
after a pop and after a trim before the trim decision, proved equivalent to
the previous arithmetic; the partition places its ordered-set report
registers at their pins; and the control trees give an inverter among their
sinks the tree cell's strength at the centre of its loads. The first
sign-off of the release (run 025) had failed on that inverter's slew, and
its boundary path from the partitions' lane reports had moved with the
draw; the run record gives the figures.

Run 026, the `make signoff` of a clean checkout of commit c5686ac with the
locked limits beside it (102 minutes on eight threads and four sign-off
jobs, beside CI), gave SIGNOFF PASS for both levels, and its summary reads
PASS on every own check with `signoff/pending` empty
(`runs/excerpts/026_summary.txt`). The commits after c5686ac change only
documents, run records and layout pictures. The records are
`runs/025-release-1.5-first-signoff.rst` and `runs/026-release-1.5.rst`.

## Release 1.4

Release 1.4 is commit 1603e4a. It mends two faults that release 1.3 showed
at its ports (Port faults of release 1.3, in the design review). A lane
reset while a realign is pending now starts the lane's 63-cycle quarantine
once, from the first cycle that reports the reset, so a retrain whose SDS
follows its EIEOS closely takes the lane in again. Each deskew FIFO has
sixteen entries and counts as full at eight, so the words that the other
lanes gain in a hold stay in the deskew FIFOs instead of the elastic
buffers, and while the width covers a lane that left, the pops trim that
backlog, so a second hold finds room at every `EB_DEPTH` from 8 to 24. The
interface specification and the specification state both rules. The bench
has a failing case of release 1.3 for each (`reset_pending`, and
`second_hold` and `second_hold_l0p` at `EB_DEPTH` 8), and the three depth8
runs that release 1.3 listed as misses now pass. `lane_reset` and `ring`,
two of sign-off's twelve runs, were extended so that its mutation check
sees the quarantine's length and a lane that seeks a mark it already holds.
Both levels are laid out again. The partition takes three core root delay
cells instead of four, and the top's ECO pads the trace banks' write pins to
26 ps of hold.

Run 024, the `make signoff` of a clean checkout of commit 1603e4a with the
locked limits beside it (110 minutes on eight threads and four sign-off
jobs), gave SIGNOFF PASS for both levels, with nothing of sign-off's own in
`signoff/pending`. Its summary reads OPEN on `utilization` alone, the row
that `signoff/pending` lists, and PASS on the other ten own checks
(`runs/excerpts/024_summary.txt`). The top's mutation check catches 27 of
30 and 18 of 20, the partition's 26 of 30 and 18 of 20. The commits after
1603e4a change documents, run records and two of our own checks (the
coverage check's bad input, and the utilization check, which now measures
the top also after the partition's listed miss), none of them an input of
the layout or of sign-off.

The larger deskew FIFOs filled the partition's frozen outline to 69.3% after
placement and 73.1% routed, against the requirements' 58% start, which
release 1.5 mends. Run 022
laid out the first RTL of the release and missed the partition's setup by
3.7 ps on the late pop into the deskew FIFO, which commit e23c438 mends.
Run 023 signed off the partition of commit ea28535 and failed the top's
mutation check (25 of 30) and one bank hold (-1.0 ps at FF). The run records
(`runs/022-release-1.4-first-layout.rst`, `runs/023-release-1.4-first-signoff.rst`,
`runs/024-release-1.4.rst`) give the causes and the figures.

## Release 1.3

Release 1.3 is commit 973e4bd. It mends three faults that release 1.2
showed at its ports (Port faults of release 1.2, in the design review): a
reset lane now stays out of every new set until an EIEOS has brought its
descrambler back into step, a core reset no longer replays elastic buffer
entries that a writer with a stopped lane clock left behind, and a lane that
stops or misses its mark stalls out before the other lanes' buffers
overflow at `EB_DEPTH` 8. The interface specification and the
specification state the rules, the bench has a failing case of release 1.2
for each (`lane_reset`, `core_reset`, `stall_out`, the last at `EB_DEPTH`
8), and the release carries the sequencer disarm change of release 1.2 in
its RTL, so both levels are laid out and signed off from `rtl/` again. The
partition takes a fourth root delay cell for the shift hold budget of its
`rx_*` outputs.

Run 021, the `make signoff` of a clean checkout of commit 973e4bd with the
locked limits beside it (115 minutes on eight threads and four sign-off jobs,
beside a CI run), gave SIGNOFF PASS for both levels with an empty pending
list. Its summary failed only on `scan_shift`: the chain trace stopped at
clock inverter cells that the top's repair put on four chains, whose shift
passed. Commit 8a18226 lets the trace pass them, and `make signoff-own
signoff-summary` at that commit on run 021's reports and layouts reads PASS
for both levels and all eleven own checks (`runs/excerpts/021_summary.txt`).
Run 020, the same of commit e7d2464, had signed off both levels too, and its
summary failed on `scan_shift` and on `x_checks`, whose burst sent no EIEOS
and so reached no output under the new lane rule; commit 973e4bd mends the
burst. `make handoff` on run 021's layouts passed all 26 readback sessions, and
`make phy-check` agreed with the lane report within 0.8 ps of setup and 0.4 ps of hold.
The run records (`runs/020-release-1.3-first-try.rst`,
`runs/021-release-1.3.rst`) give the causes and the figures.

## Release 1.2

Release 1.2 is commit 678e58a: release 1.1 with the sequencer disarm ECO,
which makes a disarm that meets a final pass give no `xtrig_out` pulse and
no trigger mark (Sequencer, in the interface specification). The ECO adds
one OR2 to release 1.1's routed top and routes three nets again; no pin,
clock tree, partition or other cell changes. Run 019 signed it off: the
`make signoff` of a clean checkout with the locked limits beside it
(3 hours 55 minutes, beside run 018 for most of it) rebuilt release 1.1's routed top bit for bit, made the ECO
on it, and the partition and `cfe_top_eco` read SIGNOFF PASS with an
empty pending list, with every own check passing
(`runs/excerpts/019_summary.txt`). The ECO's sign-off keeps the placement,
clock tree, pins and outline of release 1.1's top (its frozen check), and
its bench fails on release 1.1's RTL and passes on release 1.2's.
`make handoff` on its layouts passed all 26 readback sessions. The run
record (`runs/019-release-1.2.rst`) gives the figures. Release 1.3 carries
the change in the RTL, and the ECO's patches, sign-off configuration and
layout script stay in `eco/` and `flow/eco/`, outside the build and CI; they
run at commit 678e58a.

## Release 1.1

Release 1.1 is commit 3bb595a, and run 018 signed it off: the `make
signoff` of a clean checkout of that commit with the locked limits beside
it, so the lock check compared the project's copies with them at both levels
(3 hours 50 minutes on eight threads and four sign-off jobs, most of it beside the next release run). Both levels read SIGNOFF
PASS with an empty pending list, and the summary of our own checks reads
PASS (`runs/excerpts/018_summary.txt`). `make handoff` wrote every view of
both levels from its layouts and all 26 readback sessions passed, and `make
phy-check` agreed with the lane report. Against run 017 (commit 0dd7b81,
signed off with the lock left uncompared) it times the tester's window at
the pins in shift with `scan_en` as a timed input, closes design review S5
and S6, and catches eight more partition mutants in the bench;
`runs/018-release-1.1.rst` gives the causes and the before-and-after
figures.

## Release 1.0

Release 1.0 is commit 7f06c7b. Its figures are those of run 015, the `make
signoff` of a clean checkout of that commit (2 hours 8 minutes on eight
threads and four sign-off jobs), and of `make handoff` on the same layouts.

* The partition reads SIGNOFF PASS.
* The top's run failed on three items: one hold path of -5.2 ps at FF, one
  slew of 320.2 ps against 320 ps, and 32 `scan_out` ports unconstrained in
  shift. None was on the pending list when the run started. Each is listed
  now with its figure, so the design is not signed off.
* Our own checks fail only on their listed rows (`flat_timing`,
  `x_checks`), and on the scan trace of commit 7f06c7b, which stopped at the
  scan ports' `test_mode` gates. Commit 129651e mends the trace, and on run
  015's layout all 70 chains shift. `make signoff-own signoff-summary` at
  commit 9a0ce62, on run 015's reports and layouts, reads PASS for the
  partition, FAIL for the top (its three items, listed since the run), OPEN
  for `flat_timing` and `x_checks`, and PASS for the other seven checks
  (`runs/excerpts/015_summary.txt`).
* `make handoff` wrote every view of both levels from run 015's layouts.
  At commit 7f06c7b 23 of its 26 readback sessions passed: the top's
  functional Liberty models at SS, TT and FF give the 64 `scan_out` pins no
  timing group, because the functional mode holds them at 0 behind their
  `test_mode` gates, and the readback took the timer's warning for a fault.
  From commit 17287cf the readback accepts exactly those 64 pins, and all
  26 sessions pass on the same layouts.
* CI (`.ci/run` on a clean clone) passed 33 of 33 steps in 19 minutes on
  commit 27a7856. The commits after it change documents only.
