# The partition's views for the top cover both modes at once

# The top times each partition by one Liberty view per corner, in both of
# its modes, and a Liberty view has no modes. Written from the functional
# constraints alone, it gives the lane chains' scan_out pins arcs from the
# lane clock pins only, which the top's shift mode holds at 0, so the top
# could not time those ports in shift (run 015), nor the lane data pins
# against the scan_clk pin, which flat timing showed to miss hold.
#
# Here the mode settings come off and scan_clk joins the clocks as in the
# shift constraints, so the view also has the arcs and checks of the
# scan_clk pin. With test_mode free the lane trees' root muxes count both
# of their inputs: the lane clocks' arcs read up to 16 ps longer at SS and
# their hold checks up to 0.8 ps tighter than in a view of the functional
# mode alone (measured on run 015's partition). The core_clk arcs are
# unchanged. The hand-off's views stay one for each mode.
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
