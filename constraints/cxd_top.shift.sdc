# Top level, scan shift

# clocks
# cfg_clk needs no clock of its own here, since test_mode holds its gate open and core_clk passes through.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name thru_clk -period 10000 [get_ports thru_clk]


# Scan shifts with every clock gate forced open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] asap7_margins.sdc]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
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

# pass-through domain
port_budget $thru 2500 {thru_in_data thru_in_ctrl thru_out_data thru_out_ctrl thru_rst_n}
port_budget $thru 2500 {scan_in[38] scan_in[39] scan_out[38] scan_out[39]}

# everything else shifts on core_clk
set core_ports {smp_valid smp_ready smp_data smp_sub evt_valid evt_ready evt_data dfs_valid dfs_ready dfs_data}
lappend core_ports s_axi_* core_rst_n cfg_rst_n cfg_phase scan_en test_mode
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core 2500 $core_ports
