# Segment partition, functional mode

# clocks
create_clock -name core_clk -period 694.4 [get_ports core_clk]

# Scan is off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] asap7_margins.sdc]

# port budgets
# Each side of the boundary gets half the period (347 ps), and flat timing of both routed levels meets every path
# across it with this split (setup at least 154.9 ps at SS, hold 39.1 ps at FF). Hold into the top rests on the
# partition's own output margin, because the top's registers that capture these outputs are clocked later.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max 347 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 347 $outputs
set_output_delay {*}$core -min 0 $outputs
