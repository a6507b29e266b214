022 Release 1.4, first layout: the deskew FIFO's late pop misses setup
======================================================================

``make signoff`` ran on a clean clone of commit d049db9, the first RTL with
the reset quarantine counted from a reset's start and the sixteen-entry
deskew FIFOs with their trims. It was stopped during the partition's
sign-off run, once the partition's own timing had shown the miss below, and
its build was not kept. The figures here are those that the flow printed
before the stop.

The partition was placed with 15,918 cells at 69.3% of its rows, and its
final stage read -3.7 ps of setup at SS on one path, from the top's
``core_pop`` pin into ``u_lane1.u_deskew.marks[2]``. The pop arrives late
from the top's credit loop, and the FIFO formed its next fill and marks
after the pop had chosen between keep, pop and trim, so the pop stood at the
start of a chain of adders and muxes. The top, built on that partition's
views, routed with no router fault and met timing in its own flow.

Commit e23c438 forms the next read index, fill and marks for both outcomes
first and lets the pop select between them last. Synthesis estimated that
path at -126 ps before and -55 ps after, and a development placement of the
new FIFO (16,052 cells, 69.5% of the rows) met setup with +47.2 ps at its
worst endpoint. Run 023 lays out that RTL.

Not checked: no sign-off report of either level was written in this run.
