# Draa-CFE top, scan shift

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The trace banks' register file has a typical view only, so it gets 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# mode
# test_mode high makes every root mux select scan_clk and holds the reset synchronizers' outputs inactive
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free. The tester switches it between shift and capture
# cycles, so its tree to the scan enables and the clock gates' test enables
# is timed like any other input, and both the scan and the functional inputs
# of every scan flop are timed.
# The root muxes ignore the functional clocks while test_mode is high.
set_case_analysis 0 [get_ports {core_clk hclk lane*_clk}]
# The tester holds the lane resets inactive, and inside the partitions they reach only the reset synchronizers.
set_case_analysis 1 [get_ports lane*_rst_n]

# boundary
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# core reset
# core_rst_n still clears the core reset synchronizer asynchronously in this mode, so it keeps a bound.
set_max_delay 500 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous, no hold relation

# tester timing at the pins
# The tester drives every input half a period after the rising edge of
# scan_clk at its pin and strobes every output 1.0 ns before the next one,
# each to within 0.5 ns. The port's own edge is the reference, because the
# tester sees no clock inside the block.
set tester_inputs [get_ports {lane*_valid lane*_btype[*] lane*_data[*] exp_ready xtrig_in hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[*] scan_en}]
set_input_delay -clock scan_clk -max 5500 $tester_inputs
set_input_delay -clock scan_clk -min 4500 $tester_inputs
set_output_delay -clock scan_clk -max 1500 [all_outputs]
set_output_delay -clock scan_clk -min 500 [all_outputs]
