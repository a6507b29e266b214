# Before the clock trees: clock wires estimated on M5

# The platform's clock estimate is M2-like (about 51 ohm/um), where the
# tree is routed on M4 and up; M5's 19 ohm/um is closer to what it gets.
set_wire_rc -clock -layer M5
