# Segment partition, functional mode

# clocks
create_clock -name core_clk -period 694.4 [get_ports core_clk]

# Scan is off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] asap7_margins.sdc]

# port budgets
# Every partition port has a flop right behind it on both sides of the boundary, so until flat timing of a
# full pass measures the real split, each side gets half the period (347 ps).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max 347 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 347 $outputs
set_output_delay {*}$core -min 0 $outputs
