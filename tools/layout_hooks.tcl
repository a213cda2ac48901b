# Layout tool hooks

# Bound the tree's slew and skew, which the tree builder would otherwise spend on timing.
proc clock_tree_limits {slew skew} {
    list -max_slew $slew -max_skew $skew
}

# Repair slew, load and fanout with a share of each limit in hand (percent), also on the static test nets,
# which case analysis holds constant and repairs would otherwise pass by.
proc repair_limits {margin} {
    repair_design -case_ports -slew_margin $margin
}

# Check a routed layout by the router's rules and by its metal alone, and return both fault counts.
proc check_routed_layout {report} {
    detailed_route -check_only -output_drc $report
    list [router_violations $report] [check_wiring]
}

# Repair setup, hold and limits on extracted wires, routing and extracting again in each round, and keep
# only the rounds that gain.
proc repair_routed {setup_margin hold_margin slew_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact] -design_args [list -case_ports -slew_margin $slew_margin]
}

# Let setup repair spend more area for time (percent of area for 1% of the period) and run more rounds.
proc repair_effort {area_per_period} {
    set_opt_config -effort high -area_per_period $area_per_period
}

# Repair hold, limits and setup of a routed layout on extracted wires for an ECO, with the same options for
# every timing repair.
proc repair_eco {setup_margin hold_margin slew_margin rules options} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers \
        -extract_args [list -ext_model_file $rules -exact] -design_args [list -case_ports -slew_margin $slew_margin] \
        -repair_args $options -hold_args $options
}
