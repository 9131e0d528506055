# Cluster constraints, functional mode

# Clocks
create_clock -name core_clk -period 900 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Both clock muxes pass the functional clocks while test_mode is low, and scan_en is low
# outside shift, so neither scan_clk nor the scan paths exist in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside test, and a live scan_clk would only add a clock gating
# check at the core clock mux
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The instruction SRAM has only a typical view, so its own delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Cluster link
set link_inputs [get_ports {link_in_valid link_in_flag link_in_data[*] link_out_ready}]
set link_outputs [get_ports {link_in_ready link_out_valid link_out_flag link_out_data[*]}]
set_input_delay {*}$core -max 405 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 405 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Chip controller
set control_inputs [get_ports {ctl_start ctl_stop}]
set_input_delay {*}$core -max 450 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# Register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1600 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Core reset and test ports
set other_inputs [get_ports {rst_n test_mode scan_en scan_clk scan_in[*]}]
set_input_delay {*}$core -max 450 $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Ring and core clocks are asynchronous. Every path between them passes a two-flop synchronizer
# or is data held stable while its request or acknowledge is synchronized, so each direction is
# bounded to one core period without clock latency, and hold is not checked.
set_max_delay -ignore_clock_latency 900 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 900 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check between the asynchronous clocks, as the bound above says
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
