# core clock at 150 MHz, the speed grade's period
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: the test pins are held low in operation, so scan shift and the reset bypass are not timed here
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n hit_valid hit_data[*] cand_ready test_mode scan_en scan_in[*] bist_start}]
set_load 0.010 [get_ports {hit_ready scan_out[*] bist_done bist_fail}]
set_load 0.020 [get_ports {cand_valid cand_data[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# hit stream from the concentrator
set_input_delay {*}$outside -max 2.8 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$outside -max 2.8 [get_ports hit_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hit_ready]

# candidate stream to the fitter
set_input_delay {*}$outside -max 4.0 [get_ports cand_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cand_ready]
set_output_delay {*}$outside -max 4.0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cand_valid cand_data[*]}]

# test pins
set_input_delay {*}$outside -max 3.333 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3.333 [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*] bist_done bist_fail}]

# asynchronous inputs
# rst_n is asserted asynchronously and bist_start enters a two-flop synchronizer, so neither has a clocked budget.
# Their paths are bounded to half a period from the pin instead, and hold is meaningless for them.
# Their delay counts from the clock's source, not from the tree's mean arrival: the bound ignores the latency
# at the capturing flops, so a latency on the launch side alone would eat into it.
set_input_delay -clock clk 0.0 [get_ports {rst_n bist_start}]
set_max_delay 3.333 -ignore_clock_latency -from [get_ports {rst_n bist_start}]
set_false_path -hold -from [get_ports {rst_n bist_start}]
