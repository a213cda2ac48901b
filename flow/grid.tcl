# Power grid

source flow/common.tcl
load_stage taps

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
# The partition's M6 straps are its supply pins, and the top adds M7, M8 and M9 above them.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$level eq "cxd_top"} {
    add_pdn_stripe -grid core -layer M7 -width $upper_strap_width -spacing $upper_strap_spacing \
        -pitch $upper_strap_pitch -offset $upper_strap_offset
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0

    # Vias between M6 and M7, and between M8 and M9, are spread to meet the cut spacing rules.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# SRAMs
# M5 straps cross every SRAM to reach its M4 supply pins.
# Their straps start half a pitch in, away from the pin edge, where a via to M4 finds no room.
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# partitions
# The top's M7 straps land on each partition's M6 supply pins.
if {$level eq "cxd_top"} {
    define_pdn_grid -name partition -macro -cells cxd_seg -voltage_domains CORE
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage grid
report_stage grid
