# Layout picture of a routed level

set level $::env(FLOW_LEVEL)
source flow/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
if {$level eq "cxd_top"} {
    read_lef $::env(FLOW_PARTITION_LEF)
}
read_def $::env(FLOW_LAYOUT)

# Draw the die without fill cells and supply straps, so that the macros and signal wiring show.
set width [expr {$level eq "cxd_top" ? 1200 : 1000}]
save_image -width $width \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    $::env(FLOW_IMAGE)
