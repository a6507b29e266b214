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
# scan_en is left free, as at the top, so its tree and both inputs of every scan flop are timed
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

# ports from the tester, through the top
# The tester's window at the top's pins is 4.5 to 5.5 ns after the rising
# edge of scan_clk there. The top may add up to 1.0 ns of wire and buffers
# on the way in, and its tree brings scan_clk to this partition's pins up
# to 0.5 ns after its own pin, so here the inputs arrive 4.0 to 6.5 ns after
# the edge at the pin.
set tester_inputs [get_ports {lane*_valid lane*_btype[*] lane*_data[*] scan_in[*] scan_en}]
set_input_delay -clock scan_clk -max 6500 $tester_inputs
set_input_delay -clock scan_clk -min 4000 $tester_inputs

# The tester strobes scan_out 1.0 ns before the next edge at the top's pin,
# within 0.5 ns, and the top keeps 1.0 ns for the way out and 0.5 ns for its
# tree, so a chain's last flop has 7.0 ns from the edge at this pin. The
# strobe of the cycle before ends 0.5 ns before the edge at the top's pin.
set_output_delay -clock scan_clk -max 3000 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 500 [get_ports {scan_out[*]}]

# ports from and to the top's registers
# These paths stay inside the block in shift as in the functional mode, so
# the top keeps the same 600 ps for its flop and wires on the way in and
# 750 ps on the way out. The reference is the mean of every scan_clk
# register, which the lane registers pull past the core registers that
# these paths meet, so the earliest input is taken at the mean itself.
set scan_reference [at_mean_arrival scan_clk]
set core_inputs [get_ports {core_rst_n core_pop[*] core_word_index[*] core_width[*] core_join[*]}]
set_input_delay {*}$scan_reference -max 600 $core_inputs
set_input_delay {*}$scan_reference -min 0 $core_inputs
set_output_delay {*}$scan_reference -max 750 [get_ports rx_*]
set_output_delay {*}$scan_reference -min 0 [get_ports rx_*]
