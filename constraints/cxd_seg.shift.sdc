# Segment partition, scan shift

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Scan shifts with every clock gate forced open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] asap7_margins.sdc]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max 2500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2500 $outputs
set_output_delay {*}$core -min 0 $outputs
