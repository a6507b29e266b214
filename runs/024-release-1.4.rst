024 Release 1.4: the quarantine and second-hold mends, both levels signed off
=============================================================================

``make signoff`` ran on a clean clone of commit 1603e4a with the locked
limits beside it, eight threads for the layout and four jobs for each
sign-off run, beside a CI run of the same commit for its first half hour.
It took 110 minutes, 79 of them in the top's sign-off run. Both levels read
SIGNOFF PASS, the partition with 27 checks passed and the top with 29::

  SIGNOFF PASS cfe_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What changed since run 023
--------------------------

``lane_reset`` and ``ring``, two of the twelve runs of sign-off's bench, now
reach the rules of the release. In ``lane_reset`` lanes 0 and 10 are reset
while a realign is pending, and the retrain's SDS reaches the link follower
59 cycles into the quarantine, where the measurement of run 023's case had
put it 34 cycles in, so a quarantine that ended after 55 cycles could not
show. In ``ring`` lane 0 runs five words late, and it is disabled and
enabled again so that it seeks a mark that it already holds. The top's
mutation check caught 27 of 30 and 18 of 20 (25 of 30 in run 023), and the
partition's 26 of 30 and 18 of 20 (16 of 20)::

  PASS  mutants      2 of 2 items passed, 4384 s
          note: survivor 8 (all): rtl/cfe_deskew_control.sv:149: 'word_index != '0' stuck at 1, ...
          note: survivor 12 (all): rtl/cfe_lane.sv:140: u_part0.u_lane0.core_rst_n stuck at 0 as the condition of 'if (!core_rst_n) begin', ...
          note: survivor 19 (all): rtl/cfe_fec_combine.sv:93: ...

The partition has three core root delay cells instead of four. Its
``core_clk`` insertion reads 263.8 ps at SS in the flow (284.5 ps with four
in run 023, against the 280 ps target), and sign-off keeps the ``rx_*``
shift output hold at +16.7 ps at FF. The top's ECO stage padded six bank
write pins to its new 26 ps bank margin, and sign-off now reads the worst
bank write pin at +17.2 ps of hold at FF (-1.0 ps in run 023).

Our own checks
--------------

``make signoff-own`` passed every own check but ``utilization``, which
``signoff/pending`` lists: the partition fills 73.1% of its rows against the
70% bar. The summary therefore reads OPEN for that row. Make stopped that
check after the partition's miss, so the top's figure (28.9%, bar 38%) was
measured afterwards with commit bec06d8, which measures every level.
``make signoff-own signoff-summary`` at commit c678948 on this run's reports
and layouts reads the same summary, with the top's utilization in the log
(``runs/excerpts/024_summary.txt``)::

  utilization    OPEN  make layout-utilization failed (exit 2), listed in the pending list as utilization
  summary OPEN: utilization, each in signoff/pending

==================================  ====================  ====================
Figure                              Release 1.3, run 021  Release 1.4, run 024
==================================  ====================  ====================
Partition setup, hold (sign-off)    +42.0, +8.5 ps        +41.2, +8.8 ps
Top setup, hold (sign-off)          +46.6, +12.3 ps       +15.7, +15.6 ps
Flat func setup at SS, hold at FF   +14.7, +9.5 ps        +12.8, +9.5 ps
Partition cells, synthesis, routed  12,787, 15,708        14,970, 17,678
Top cells, synthesis, routed        61,283, 84,453        60,925, 83,113
Partition, top utilization          63.3%, 29.1%          73.1%, 28.9%
Flat core_clk insertion, skew       524.0, 52.8 ps        514.8, 60.2 ps
Lane capture hold at SS, spread     +34.1, 34.5 ps        +60.5, 5.9 ps
Static drop, partition and top      0.30%, 1.05%          0.32%, 1.05%
Top power                           225.3 mW              225.7 mW
Mutants, partition                  29/30, 17/20          26/30, 18/20
Mutants, top                        28/30, 18/20          27/30, 18/20
==================================  ====================  ====================

The top's setup fell from +46.6 ps to +15.7 ps. Its worst path now starts
at a partition's ``rx_lane0_marks[1]`` pin and ends in
``u_deskew_control.word_index``, which release 1.4's trims read, and flat
timing finds the same boundary path at +12.8 ps. The lane capture spread
came back to 5.9 ps from run 021's 34.5 ps, since the partition's lane 1
capture branch was built again.

Not checked or left open: the two utilization rows of ``signoff/pending``;
partition mutants 0, 22 and 26 in the deskew FIFO and top mutant 12, for
which no legal input was found (verification plan, Mutation check); DRC ran
on 36 of the partition's 60 windows and 230 of the top's 1,150.
