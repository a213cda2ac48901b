# Top level, functional mode

# clocks
create_clock -name core_clk -period 694.4 [get_ports core_clk]
create_clock -name thru_clk -period 833.3 [get_ports thru_clk]

# configuration clock
set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *cfg_gate*]
# cfg_clk is core_clk through the clock gate that the registered cfg_phase opens every other cycle, so it is
# generated on the gate's output rather than on a register.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins -of_objects $cfg_gate -filter "direction == output"]


# Scan is off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] asap7_margins.sdc]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set thru [at_mean_arrival thru_clk]

proc port_budget {clock delay patterns} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# samples, west
port_budget $core 280 {smp_valid smp_ready smp_data smp_sub}

# pass-through, west in and east out
port_budget $thru 415 {thru_in_data thru_in_ctrl thru_out_data thru_out_ctrl}

# events and alerts, east
port_budget $core 380 {evt_valid evt_ready evt_data dfs_valid dfs_ready dfs_data}

# AXI4-Lite, north
port_budget $cfg 625 {s_axi_*}

# resets and clock phase
port_budget $core 380 {core_rst_n cfg_phase}
port_budget $cfg 380 {cfg_rst_n}
port_budget $thru 380 {thru_rst_n}

# test ports
# Chains 38 and 39 hold the pass-through flops and shift on thru_clk.
set core_chains {scan_en test_mode}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core 380 $core_chains
port_budget $thru 380 {scan_in[38] scan_in[39] scan_out[38] scan_out[39]}

# scan data in functional mode
# With scan_en held at 0 no flop takes its scan input, so a chain's ports carry no data in this mode, and the paths
# through the partitions' chain ends are false here. The shift mode times them at 100 MHz. Sign-off's equivalence of
# the stitched netlist with scan_en at 0 against the RTL, in which scan_in is unread, shows that they are false.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
