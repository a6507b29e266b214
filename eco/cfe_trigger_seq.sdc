# The sequencer alone, on the core clock, for its synthesis before the equivalence check

create_clock -name core_clk -period 1000 [get_ports clk]
