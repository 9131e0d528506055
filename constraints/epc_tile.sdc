# Tile constraints, functional mode

# Core clock
create_clock -name core_clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Sign-off holds scan_en low in this mode. The flow leaves it free, so that the shift paths
    # into the scan inputs of the flops get hold repair at the core clock.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Instruction words from the SRAM bank
# 218 ps clock to output at TT, 10% for the typical-only view and 150 ps of wire. The words
# change no earlier than 196 ps after the bank's clock edge (the view's early derate), so the
# hold budget takes 100 ps and leaves the rest to the spread between the bank's clock and the
# tile's registers, which the cluster's own timing checks.
set instruction_inputs [get_ports {instr_word[*]}]
set_input_delay {*}$core -max 400 $instruction_inputs
set_input_delay {*}$core -min 100 $instruction_inputs

# Step control from the sequencer
set step_inputs [get_ports {step_active run rst_n}]
set_input_delay {*}$core -max 450 $step_inputs
set_input_delay {*}$core -min 0 $step_inputs

# Exchange and guard toward the spine
set exchange_inputs [get_ports {xchg_in[*] xchg_in_valid}]
set exchange_outputs [get_ports {xchg_out[*] xchg_out_valid guard_valid guard_value}]
set_input_delay {*}$core -max 450 $exchange_inputs
set_input_delay {*}$core -min 0 $exchange_inputs
set_output_delay {*}$core -max 450 $exchange_outputs
set_output_delay {*}$core -min 0 $exchange_outputs

# Scan chains
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 450 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 450 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
