021 Release 1.3: the lane, buffer and stall mends, both levels laid out from the RTL
====================================================================================

``make signoff`` ran on a clean clone of commit 973e4bd with the locked
limits beside it, eight threads for the layout and four jobs for each
sign-off run, and an empty pending list. It took 115 minutes, beside CI and
the last part of run 020. Its layouts and synthesized netlists are run
020's bit for bit (the same sha256 for both levels' ``6_final.def`` and
``1_2_yosys.v``), since commit 973e4bd changes only the reset checks' burst
and a clock target that the flow only reports.

What changed
------------

Release 1.2 showed three faults at its ports. A lane reset in traffic let
the lane join the next realign with its LFSR at the seed while the
transmitter's had run on, so records carried wrong bytes, some counted as
corrected. A core reset while the lane clocks were stopped after EIOS let
the read sides take old entries again, since a writer without a clock kept
its position. At ``EB_DEPTH`` 8 a lane that stopped or missed its mark made
every other lane overflow while it waited out the 16-cycle stall limit.

The descrambler now keeps an out-of-step flag from a lane's reset until the
first EIEOS reloads the LFSR, passes only EIEOS words meanwhile, and holds
the elastic buffer's read side as in the writer's window, so the top sees
the lane in reset. The read side keeps a clear request after its own reset
until the writer has acknowledged it for two edges. A lane blocked for two
cycles while a lane of the set has a full deskew FIFO stalls, and is left
out of the pops at once. The bench, as committed, fails each on release
1.2's RTL and passes on this one::

  lane_reset  [1570370] ERROR LINK_STATUS shows lanes 000f active, expected 000d; lanes 0002 had no EIEOS since their reset
  core_reset  [177500] ERROR export: exp_valid high after a core reset before a record was written
  stall_out   [305370] ERROR 00c reads 000007e4, expected 0ffdf7e4 under mask ffffffff   (EB_DEPTH 8)

The top is laid out from ``rtl/`` again, with the sequencer disarm change of
release 1.2 carried in the RTL. One development build of the new RTL (commit
5e52716) mapped the header matchers' compare network so that global routing
left 3,586 tracks of overflow around x = 295 to 320 um and detailed routing
1,299 faults; its synthesis had 5,266 AO221 cells against 3,939 in release
1.2's. Synthesis draws the cells anew on any change of the text or of the
partition's views, and the draw of this release (3,993 AO221) routes clean.
In the same development build the partition's lane 0 tree came out 16 ps
later at FF than in release 1.2, which left 74 ``rx_*`` outputs up to 5.8 ps
short of the shift output hold budget (sign-off's slack check), and a fourth
root delay cell mends it.

Sign-off
--------

Both levels read SIGNOFF PASS, the partition with 27 checks passed and the
top with 29::

  SIGNOFF PASS cfe_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The summary of ``make signoff`` failed on ``scan_shift`` alone, on the
trace's gap that run 020 found. ``make signoff-own signoff-summary`` at
commit 8a18226 on this run's reports and layouts reads PASS for every row
(``runs/excerpts/021_summary.txt``).

==================================  ====================  ====================
Figure                              Release 1.2, run 019  Release 1.3, run 021
==================================  ====================  ====================
Partition setup, hold (sign-off)    +35.9, +9.8 ps        +42.0, +8.5 ps
Top setup, hold (sign-off)          +51.7, +9.1 ps        +46.6, +12.3 ps
Flat func setup at SS, hold at FF   +43.9, +10.3 ps       +14.7, +9.5 ps
Partition cells, synthesis, routed  12,770, 15,137        12,787, 15,708
Top cells, synthesis, routed        61,393, 87,223        61,283, 84,453
Flat ``core_clk`` insertion, skew   527.0, 51.9 ps        524.0, 52.8 ps
Lane capture hold at SS, spread     +59.0, 6.3 ps         +34.1, 34.5 ps
Static drop, partition and top      0.20%, 1.05%          0.30%, 1.05%
Top power                           224.9 mW              225.3 mW
Mutants, partition                  29/30, 19/20          29/30, 17/20
Mutants, top                        28/30, 18/20          28/30, 18/20
==================================  ====================  ====================

The lane capture spread rose at lane 11 from the partition's rebuilt lane 1
capture branch (16 to 17 ps of data less clock at FF inside the partition,
against 4 to 5 ps before), and stays inside its 60 ps limit. The flat
functional setup is the top's own path from ``u_fec_correct`` into
``u_header_match.raw_q``; the top's ECO stage reads the same +14.7 ps,
sign-off +46.6 ps.

Not checked or left open: the bench at ``EB_DEPTH`` 8 still overflows lanes
in ``lane_reset``, ``overflow`` and ``sds_spacing``, where a second hold
meets the backlog of a stall, and lists them as misses; mutants 102 and 103
of the partition show at no legal input (verification plan, Mutation check).
