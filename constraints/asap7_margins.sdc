# ASAP7 margins for every level and mode

# uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their cells get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# transition limits
set_max_transition 160 [current_design]
set_max_transition -clock_path 100 [all_clocks]

# outside drivers and loads
# Timing views of a partition are written without the driver, since its delay would enter every arc of the view.
if {![info exists ::cxd_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
