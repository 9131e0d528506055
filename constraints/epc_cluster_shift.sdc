# Cluster constraints, scan shift mode

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name core_clk -period 900 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# With test_mode high both clock muxes pass scan_clk, so every register of the cluster and of
# the tiles shifts on one clock and the synchronized resets are held inactive. The functional
# clocks stop at the muxes and clock nothing.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set scan [at_mean_arrival scan_clk]

# Every port against the shift clock
set data_inputs [get_ports {rst_n ring_rst_n link_in_valid link_in_flag link_in_data[*] link_out_ready
    ctl_start ctl_stop ring_in_valid ring_in_data[*] ring_out_ready test_mode scan_en scan_in[*]}]
set data_outputs [all_outputs]
set_input_delay {*}$scan -max 4000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 4000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
