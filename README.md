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

![cfe_top routed in run 018 (release 1.1, the base of release 1.2's ECO), with the eight partitions and the bank array](doc/images/cfe_top_routed.png)

Both levels are **signed off** in release 1.2 (commit 678e58a), which is
release 1.1 with the sequencer disarm ECO made on its routed top (`eco/`).
In run 019, the `make signoff` of a clean checkout of that commit with the
locked limits beside it, the partition and the ECO's top (`cfe_top_eco`)
each passed their whole sign-off run (SIGNOFF PASS) with an empty
`signoff/pending`, and every check of our own passed beside them. The
thinnest margin is the top's hold at the trace banks' write data pins,
+9.1 ps at FF (see Known weaknesses). The RTL is frozen from commit 1c0994c, with
the changes since named in the RTL freeze section of the specification;
release 1.2's change is held as a patch that make applies to a copy.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast one
(FF) for hold, on extracted wires. Every layout figure comes from run 019,
the `make signoff` of a clean checkout of commit 678e58a (`runs/`), and the
bench figures from sign-off's bench of the ECO's patched copy in the same
run. Run 018 (release 1.1) gave the same figures except where its record
says otherwise.

| item | target | measured | from |
|---|---|---|---|
| flits written into the banks at x16 | 500 per 1,000 cycles | 500 | bench run `workload` |
| export drain | 1,000 beats per 1,000 cycles | 1,000 | bench run `workload` |
| flits dropped through a width change and an L0p entry and exit | 0 | 0 | bench runs `width`, `l0p` |
| cross-trigger latency | at most 24 core cycles | 19 in `width` and `l0p`, 20 at worst | bench, all runs |
| mutants caught | 85% of all, 70% in control logic | partition 29 of 30 and 19 of 20; top 28 of 30 and 18 of 20 (release 1.2's patched copy) | sign-off, run 019 |
| line and branch coverage | 90% each | top 99.6% of lines and 99.1% of branches in sign-off; 100% and 99.8% after reasoned exclusions in `make coverage` | sign-off, run 019 |
| partition size | about 23,000 cells, at most 26,000 | 12,770 at synthesis, 15,137 routed | run 019 |
| top size, own cells | about 19,000, at most 118,000 | 61,393 at synthesis of the patched copy (sign-off's count), 87,223 routed | run 019 |
| partition outline | about 1:4 at 58%, at most 5,085 um2 | 35.532 x 143.1 um, 5,084.6 um2 | run 019 |
| top die | 12 um channels, at most 110,722 um2 | 459.216 x 241.11 um, 110,721.6 um2, 11.988 um channels | run 019 |
| partition timing, both modes | met at SS and FF | setup +35.9 ps, hold +9.8 ps | sign-off, run 019 |
| top timing, both modes | met at SS and FF | setup +51.7 ps, hold +9.1 ps (FF, both modes, at the write data pins of the trace banks) | sign-off, run 019 |
| lane capture, flat, every lane | slack met, spread at most 60 ps, insertion at most 350 ps | worst setup slack +197.9 ps, hold +59.0 ps at SS, spread 6.3 ps, insertion 154.8 ps to the capture flops and 300.7 ps to the rest | lane report, run 019 |
| core_clk, flat | insertion at most 600 ps, skew at most 100 ps | 527.0 ps, skew 51.9 ps | `make timing`, run 019 |
| static drop | partition 1%, top 2% | partition 0.20%; top 1.05% | sign-off, run 019 |
| SLVT share | at most 28% | 0% at both levels | `make layout-checks`, run 019 |
| router faults, DRC, LVS | none | 0 router faults; LVS passed at both levels; DRC passed on 36 of the partition's 60 windows and 230 of the top's 1,150 | sign-off, run 019 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS for the partition and the ECO's top, pending list empty, lock compared | run 019 |

The per-lane figures of run 019's database are in `runs/excerpts/019_lanes.txt`,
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
| `make ci` | the test command: the disarm ECO's bench runs and sequencer proofs, the sign-off command's lock, design, bench and mutant checks on the top as released (the ECO's patched copy), the partition through global placement and its equivalence with the RTL, the early sign-off checks of both levels, the floorplan check, coverage, the unit checks and the proof of mutant 8, the partition routed to GDS with its own checks and its hand-off readback, and every bad-input target that CI can reach (40 minutes alone on commit 140763a, 45 on commit 19d7ec5 beside two sign-off runs) |
| `make signoff` | both levels rebuilt to GDS, release 1.1's top as the ECO's base and the ECO's layout on it, the whole sign-off run of the partition and then of the ECO's top (`-j 4`, recording `runs/signoff.csv`), our own checks on the ECO's top, and `build/signoff/summary.txt`; fails on anything that fails and is not in `signoff/pending` (run 019 took 3 hours 55 minutes beside another release run; run 017, without the ECO, 137 minutes alone) |
| `make handoff` | the hand-off views of both levels into `build/handoff/LEVEL/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode), each read back once (about 3 minutes); see the hand-off document |
| `make phy-view`, `make phy-check` | the tap PHY's Liberty view at SS and FF in `build/phy/`, and its capture slack checked against the lane report |
| `make cfe_part-views`, `make cfe_top-final` | each level through synthesis, floorplan, placement, clock trees, routing and GDS, the top with an ECO stage on the routed database before its final stage, the partition with its views for the top (about 2 and 8 minutes on eight threads) |
| `make eco-bench`, `make eco-equivalence`, `make eco-final` | the disarm ECO of release 1.2 (`eco/`): the sixteen bench runs on the patched copy with release 1.1's RTL and the mark-ungated fault made to fail `tlp`, the patched sequencer proved against both RTLs, and everything that the ECO's sign-off reads (the patched copies, the patched top's synthesis and the ECO's layout on the routed top) |
| `make timing` | flat timing across the hierarchy, the per-lane capture report and `core_clk` insertion and skew, at SS and FF |
| `make layout-checks` | utilization, SLVT share and the IR split of both levels; `make layout-buffers-LEVEL` counts the inserted cells by step and the hold cells by the paths they pad |
| `make gate` | a scan shift through every chain and a four-state reset check on the final netlists of both levels |
| `make coverage` | line and branch coverage over the seventeen bench runs, against the 90% bar |
| `make -f tb/bench.mk bench` | the seventeen testbench runs in Verilator; `make -f tb/bench.mk depth8` runs them on a copy of the RTL with `EB_DEPTH` at 8 |
| `make -f tb/bench.mk assertions`, `make mutant-equivalence` | the seventeen runs with the unit checks of `tb/cfe_tb_assert.sv` bound in, and the proof of the equivalent mutant 8 |
| `make -f tb/bench.mk cases`, `make pin-order` | regenerate `tests/cases` from the reference model, and the pin order table from its generator |
| `make model` | the Murphi models of the lane alignment protocol (not in CI) |

Each of our own checks has a target ending in `-bad` (`gate-bad`,
`layout-checks-bad`, `timing-flat-bad` and the like, `coverage-bad`,
`bench-bad`, `assertions-bad`, `model-selftest-bad`, `check-floorplan-bad`,
`handoff-bad`, `phy-view-bad`, `pin-order-bad`, `signoff-summary-bad`) that
passes only when the check fails on a planted fault and names it.
`handoff-top-bad`, `eco-bad` (the top ECO's routing stop) and
`timing-capture-bad` need the top's layout, which CI does not build. The
sign-off command's own checks are not repeated here.

## Checks beside sign-off

Sign-off times each level alone, with the partitions at the top replaced by
their timing views, so the clock targets and the timing across the boundary
are ours to check. The results of run 019 are in `runs/excerpts/`; a miss
would stand in `signoff/pending` under a key without a colon.

| check | limit | result, run 019 |
|---|---|---|
| flat timing, func | met at SS and FF | setup +43.9 ps and hold +17.4 ps at SS; setup +200.6 ps and hold +10.3 ps at FF |
| flat timing, shift | met at SS and FF | hold +17.4 ps at SS and +10.3 ps at FF; lane inputs into the partitions +4,041.7 ps and +4,201.5 ps |
| capture cycle, flat, shift | met at SS and FF | scan enables hold +4,339.9 ps at SS and +4,368.0 ps at FF, setup +3,648.2 ps; test enables hold +4,463.7 ps at FF; functional inputs between domains hold +17.6 ps at FF (`hclk` to `core_clk`) |
| per-lane capture slack, spread, insertion, SS and FF | slack met, 60 ps spread, 350 ps insertion | passed on every lane |
| `core_clk` insertion and skew, flat | 600 ps, 100 ps | 527.0 ps, 51.9 ps |
| utilization per level | partition 54 to 70%, top at most 38% | 62.3%, 29.5% |
| SLVT share | 28% | 0% |
| IR split, within the tolerance of the Power grid section against sign-off | partition 1%, top 2%, 3% added | partition 0.41% / 0.38%, top 1.24% / 1.09%, added 1.65% / 1.47% (VDD / VSS) |
| scan shift, every chain | length and polarity as traced | 6 partition chains (923, 924 and 866 flops) and 64 top chains shift |
| control outputs after reset, four-state | none unknown | 17 partition and 230 top signals known |
| disarm sweep (`make eco-bench`) | every run passes on release 1.2, `tlp` fails on release 1.1 and on the mark-ungated fault | as required, each failing with its named error |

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
* The sign-off bench takes at most twelve runs, so the four directed runs
  (`core_reset_early`, `reserved_word`, `sds_spacing`, `outside_sds`) are not
  in the sign-off mutation check.
* Two mutants survive the partition's mutation check with the bench of
  commit d21d1b4 (29 of 30 and 19 of 20 caught, 26 and 16 before): 6
  (`cfe_reset_window` line 33) and 93 (`cfe_fec_share` line 336). Four
  mutants survive the top's (28 of 30 and 18 of 20): 8
  (`cfe_deskew_control` line 98), 19 (`cfe_fec_combine` line 93), 104
  (`cfe_reg_block` line 98) and 106 (`cfe_reset_window` line 27). No legal
  stimulus shows them at the ports, for the reasons in the Mutation check
  section of the verification plan. Mutant 8 is proved equivalent, and 6,
  19, 104 and 106 fail checks that `make -f tb/bench.mk assertions` binds
  into the units, which sign-off's bench may not do, so its figures do not
  count them. Mutant 93 shows only at the partition's own ports.
* The bench bounds the drain's read-ahead only from above, as the interface
  specification does: a drain that reads six or seven beats ahead cannot be
  told from the ports.
* `cfe_clock_mux` maps to a complex gate (OA222). Run 008 showed the timer
  passing a clock through its unselected input, which case analysis on the
  select alone does not stop.
* The placer crowds the top logic into the east half of the strip, next to
  the bank array, and leaves the west half almost empty (runs 009 to 015).
* The top's thinnest hold is at the trace banks' write data pins, +9.1 ps
  at FF in both modes in runs 018 and 019. The register file has only a typical
  view, derated by 10%, and sign-off reads these pins about 6 ps below the
  ECO stage's own extraction, which pads them to 16 ps. The ECO's second
  slew round upsizes a driver once and does not check again after that.
* The top's layout and sign-off time the partitions by views written in both
  modes at once, in which the lane roots' muxes count both inputs (lane
  clock arcs up to 16 ps longer at SS). The hand-off gives one view for each
  mode instead.
* Release 1.2's RTL and bench are the ECO's patches applied to copies of
  `rtl/`, `tb/` and `model/` under `build/eco`, and the committed
  `tests/cases` are release 1.1's. `make -f tb/bench.mk bench`, coverage
  and the unit checks still run release 1.1's copies; the ECO's bench runs
  in `make eco-bench` and in sign-off.
* The ECO's routed netlist before the edit is proved against the patched
  RTL only in two parts (release 1.1's RTL check and the sequencer's own
  proof), since the proof of the whole top ran out of its budget. The ECO
  holds every other net's wires fixed while it routes, so a base where a
  new wire cannot avoid its neighbours would stop the stage.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation model of the register file |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, and the cases that the model generates |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/`, `tools/` | layout scripts per level, and everything that names the tools |
| `signoff/`, `designs/` | sign-off configurations, limits and pending items; design descriptions |
| `doc/` | specification (`plan.rst`), interface, design review, verification plan |
| `eco/` | the sequencer disarm ECO of release 1.2: its document, the RTL and bench patches, the faults that its sign-off plants, and its make targets |
| `doc/integration.rst` | integration notes for the hand-over: clocks, test pins, pins, floorplan, grid, views and open items |
| `runs/` | the run table and a record of each run that decided something |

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
record (`runs/019-release-1.2.rst`), the ECO's document (`eco/README.rst`)
and the integration notes give the figures and what changed for the chip.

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
