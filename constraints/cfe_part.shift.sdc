# Draa-CFE partition, scan shift

# scan_clk
# The top's root mux sends scan_clk down the core_clk pin as well, so both pins are its sources.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode high makes every root mux select scan_clk and holds the reset synchronizers' outputs inactive
set_case_analysis 1 [get_ports test_mode]
# scan enable high, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The root muxes ignore the functional clocks while test_mode is high.
set_case_analysis 0 [get_ports {lane0_clk lane1_clk}]

# boundary
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# lane resets
# The lane resets still reach their synchronizers' asynchronous clears in this mode, so they keep a bound.
set_max_delay 500 -ignore_clock_latency -from [get_ports {lane0_rst_n lane1_rst_n}]
set_false_path -hold -from [get_ports {lane0_rst_n lane1_rst_n}] ;# asynchronous, no hold relation

# partition number
# cfg_part_id is tied at the top, so it has no clock and only needs a bound.
set_max_delay 800 -ignore_clock_latency -from [get_ports {cfg_part_id[*]}]
set_false_path -hold -from [get_ports {cfg_part_id[*]}] ;# static, no hold relation

# every other port, against the tester's scan_clk
# The tester gives a fifth of the period to each side.
set timed_inputs [get_ports {lane*_valid lane*_btype[*] lane*_data[*] core_rst_n core_pop[*] core_word_index[*] core_width[*] core_join[*] scan_in[*]}]
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 2000 $timed_inputs
set_input_delay {*}$scan_reference -min 0 $timed_inputs
set_output_delay {*}$scan_reference -max 2000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

# The top times the lane inputs from the mean arrival of its own registers,
# which are balanced to this partition's core registers and so stand before
# the lane registers that set the reference here. At FF in run 016 the top's
# reference reached the latest partition's lane pins 54 ps before this one,
# of which the shift repair covers 30 ps as the tap's source latency, and
# the top's own shift hold read -13.6 ps there. The inputs count from 40 ps
# before the reference. More costs the functional capture setup about three
# times as much at SS: from 75 ps before it the lane pins missed setup by
# 17.8 ps.
set lane_inputs [get_ports {lane*_valid lane*_btype[*] lane*_data[*]}]
set_input_delay {*}$scan_reference -min -40 $lane_inputs
