007 Top, first full run to GDS
==============================

This is the top's first pass from synthesis to a GDS with the eight routed
partitions merged, and its first whole sign-off run. It was made with the
flow of commit d2e9696, the partition of run 006 and the RTL of commit
1c0994c. The top takes about 6 minutes on eight threads from synthesis to
the GDS.

Routing
-------

The first two tries stopped in detailed routing. In the first, the router
found no access to the partitions' pins. In the second, it left 3,020 faults,
nearly all end-of-line and spacing faults on M4 at the west pins of the two
bank columns at x = 386.2 and 406.6 um, against the banks' own supply lines::

  ('Lef58EolKeepOut', 'net:_017263_ net:VDD', '386.2560', '60.9600', ..., 'M4')
  ('Lef58EolKeepOut', 'net:_017273_ net:VDD', '386.2560', '62.4000', ..., 'M4')

Those two columns had their west edge off the M5 tracks, and the two clean
ones had it on a track, so every bank column and the partition row now start
on an M5 track. The third try left 115 faults and open nets, almost all in a
corner of the strip above ``u_part0`` (x 360 to 386 um, y 175 to 195 um),
where 1,832 cells of the compressor's bank write logic stand in 520 um2. A
second router call from the sound wires, which the flow now makes while nets
are open, routed it clean.

==========================================  ============================
Top, run 007                                Figure
==========================================  ============================
Die                                         459.216 x 241.11 um
Logic cells after routing                   95,381, 12,909 um2
Sign-off's count (buffers and ties aside)   58,691
Hold buffers (tree, shift pass, routing)    8,813 + 951 + 5,254
Buffers of the repair at global route       10,053 in 9,407 nets
Utilization of the rows                     30.5%
Global-route overflow before routing        101 tracks, 3.2% of the die
                                            above 100%
Router faults                               0
Setup WNS / TNS at SS, flow's report        -115.9 ps / -3,484 ps
Hold at FF, flow's report                   met
core_clk, flat insertion and skew, SS       453.6 ps, 58.9 ps
Partition core_clk pins, SS                 254.5 to 270.4 ps (350)
hclk flops, SS                              229.6 to 234.0 ps
Lane strip, port to partition pin, SS       26.2 to 27.6 ps (30)
==========================================  ============================

The picture (``doc/images/cfe_top_routed.png``) shows why the corner is
crowded: the placer gathers the top logic in the east half of the strip,
next to the bank array and the north pins, and leaves the strip above
``u_part7`` to ``u_part5`` almost empty. The repair at global route buffered
1,478 long wires and warned of crosstalk on 2,081 pins (RSZ-9976), which
accounts for most of its 10,053 buffers.

Sign-off
--------

``runs/excerpts/007_cfe_top_signoff.txt`` has the summary. By class:

==================  ==========================================================  =====================================
Check               Failure                                                     Next
==================  ==========================================================  =====================================
size                58,691 cells against 1.5 times the locked 38,000            listed; the matchers set the size
structure           ``htrans[0]`` is read by no logic                           listed under [[allow]] with the reason
electrical          ``core_clk`` and ``exp_ready`` meet logic with no buffer    port buffers in the flow
slack, func         setup -63.1 ps at SS on 26 endpoints, ``rx_os_type`` of     restructure or pipeline the trained
                    ``u_part0`` into the link follower's trained width          width update
slack, func         output setup -114.7 ps at SS on 32 ``scan_out`` ports,      a shorter chain end in the partition,
                    the partition's chain ends 463 ps after the lane clock      or the scan_out budget of func mode
slack, shift        hold -234.8 ps at SS, -162.1 ps at FF on 577 endpoints:     balance hclk to the core tree in shift
                    hclk registers of the AHB slave into the register block,
                    whose tree is some 200 ps later than hclk's
slack, shift        output hold -49 to -68 ps on the hclk chain's
                    ``scan_out[63]``                                            the same
ir                  static drop 14.8% on VDD and 15.1% on VSS at the east       bumps and straps over the bank array
                    bank column (2% share)
levels              the partition's run of 006 said FAIL (its stale pending      the partition's run again with its
                    rows)                                                       rows cleaned
every other check   only the stale "no routed top yet" rows of the pending
                    list
==================  ==========================================================  =====================================

DRC ran on 230 of the die's 1,150 windows and passed, with the banks taken
as their LEF pins, and LVS, equivalence, crossings, the bench, coverage and
the mutants passed. The run took 97 minutes with four cores.

Flat timing (``runs/excerpts/007_own_checks.txt``) found a class that
sign-off cannot see, because the partition's view has no scan_clk arcs: in
shift, the crossings inside the partitions missed hold by up to 400 ps at
SS. The top fed each partition's ``scan_clk`` pin from the scan_clk port
through the repair's buffers, with no tree, while ``core_clk`` came through
the core tree, and the partition closes those paths with both pins arriving
together.
The RTL now drives the partitions' ``scan_clk`` from the core root (run 008).

The project's own drop check read 5.3% on VDD and 3.1% on VSS on the same
database where sign-off reads 14.8% and 15.1%, at about the same power
(224 mW in sign-off, 242 mW in ours). Our check's grid model is therefore too
optimistic to stand in for sign-off's, and its top figures are not used.
