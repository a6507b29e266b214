009 Top with port buffers on core_clk and exp_ready
===================================================

Run 007's sign-off found ``core_clk`` and ``exp_ready`` meeting logic with no
buffer. The flow now puts a buffer at each of the two pins before global
placement (an LVT BUFx4 on ``core_clk``). Everything else is as in run 007:
the RTL of commit 1c0994c, the partition of run 006, and the flow of commit
56f5536. The top routed clean in one extra router call, and its whole
sign-off run was made with the pending list cleaned of the stale rows.

==========================================  ==================  ==================
Top                                         Run 007             Run 009
==========================================  ==================  ==================
Logic cells after routing                   95,381              97,347
Hold buffers (tree, shift pass, routing)    15,018              16,786
Utilization of the rows                     30.5%               30.9%
Global-route overflow before routing        101 tracks          285 tracks
Router faults                               0                   0
Setup WNS / TNS at SS, flow's report        -115.9 / -3,484 ps  -117.4 / -3,292 ps
core_clk flat insertion / skew, SS          453.6 / 58.9 ps     467.5 / 48.4 ps
Partition core_clk pins, SS                 254.5 to 270.4 ps   258.0 to 268.9 ps
hclk flops, SS                              229.6 to 234.0 ps   273.1 to 277.6 ps
==========================================  ==================  ==================

The port buffer on ``exp_ready`` made its path into the drain's clock gate
enable the worst functional one (-84.2 ps at SS against -63.1 ps for the
link follower's in run 007). That input arrives at 450 ps of the cycle and
its budget leaves the gate enable little room.

Sign-off
--------

``runs/excerpts/009_cfe_top_signoff.txt`` has the summary. The port buffer
check passes now. The failures, all in ``signoff/pending``:

==================  ==========================================================
Check               Failure
==================  ==========================================================
size                58,691 cells against 1.5 times the locked 38,000
electrical          slew 327.3 ps at one clock gate's SE pin in the crossbar,
                    against 320 ps, on the scan_en tree
slack, func         setup -84.2 ps at SS on 25 endpoints (``exp_ready`` into
                    the drain's gate enable); output setup -117.6 ps on 32
                    ``scan_out`` ports
slack, shift        hold -185.1 ps at SS, -138.4 ps at FF on up to 575
                    endpoints (AHB registers on hclk into the register
                    block); output hold -51 ps at SS, -69.5 ps at FF at
                    ``scan_out[63]``
ir                  14.79% on VDD and 14.96% on VSS at the east bank column
levels              the partition's run is open, not passed
==================  ==========================================================

DRC ran on 230 of the die's 1,150 windows and passed, and LVS, equivalence,
rtl, crossings, the bench, coverage, gatesim and the mutants passed. The run
reads SIGNOFF FAIL only for the scan_en slew, which was not yet listed when
it started; with its row it is open like the rest. The levels item found no
report of the partition, because the top's run started while the
partition's own was still writing it; ``signoff run --only levels`` after
both reads OPEN, from the partition's open run. The run took 104 minutes with
four cores, and sign-off's power figure for the top is 185.7 mW.
