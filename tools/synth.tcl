# Synthesis of one level
#   gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..

lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
source flow/asap7.tcl
file mkdir $out_dir

set_thread_count 8

# slow corner, LVT first, SRAMs last
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_lef $tech_lef {*}$cell_lefs {*}$sram_lefs
set_dont_use $dont_use_cells
unset_dont_use $clock_gate_cell
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# The top sees each partition as a block of its own.
if {$top eq "cxd_top"} {
    read_rtl -top $top -blackbox cxd_seg {*}$rtl_files
} else {
    read_rtl -top $top {*}$rtl_files
}

# Keep every register of the RTL, constant or twin ones too, so that sign-off can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# gate the clock of every enabled register group
# The east-edge output stages load on the port ready. A gate of a few registers there is clocked over 100 ps
# ahead of them, which the ready can't make, so their enables stay as multiplexers.
set_clock_gating -cells $clock_gate_cell -except {u_events.u_output.* u_alert.u_output.*}

read_sdc -read_dir /opt/signoff $sdc

# The ready inputs of the east edge lose about 100 ps more in the layout than ideal clocks show (the clock
# derate against the top's deep tree, and the wire from the pin), so synthesis plans them that late.
if {$top eq "cxd_top"} {
    set_input_delay -clock core_clk -max 480 [get_ports {evt_ready dfs_ready}]
}
synthesize -stages $out_dir/stages

write_netlist $out_dir/netlist.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
