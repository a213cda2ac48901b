# Floorplan with macros, channels and pins

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
if {$level eq "cxd_top"} {
    read_lef $partition_views/cxd_seg.lef
}
read_timing_views
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc master_size {name} {
    global dbu
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# die
# The top's outline follows from the partition: two partitions and the channel side by side, at 2:1.
if {$level eq "cxd_top"} {
    lassign [master_size cxd_seg] partition_width partition_height
    set die_width [expr {2 * $partition_width + $channel_width}]
    set die_height [snap [expr {$die_width / 2}] 0.27]
    set spine_bottom $partition_height
    set spine_top [expr {$die_height - $partition_height}]
    puts "floorplan: die $die_width x $die_height um, spine [expr {$spine_top - $spine_bottom}] um high"
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions
# Every partition keeps its pins on the edge that faces the spine, at the end nearest the die centre.
if {$level eq "cxd_top"} {
    set right_x [expr {$partition_width + $channel_width}]
    set upper_y [expr {$die_height - $partition_height}]
    foreach {name x y orientation} [list \
            u_seg0 0 $upper_y R0 \
            u_seg1 $right_x $upper_y MY \
            u_seg2 0 0 MX \
            u_seg3 $right_x 0 R180] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "floorplan: no partition instance $name"
        }
        place_inst -name $name -location [list $x $y] -orientation $orientation -status FIRM
    }
}

# SRAM row
# Signal pins lie on one long side, so each SRAM gets a channel on that side, wide enough for its pins to leave on
# the vertical layers at the set share of their tracks.
set tracks_per_um 0.0
foreach name $channel_layers {
    set layer [$tech findLayer $name]
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([$layer getPitch])}]
}

set macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend macros $inst
    }
}
set placed {}
foreach group $macro_groups {
    set centre [lindex $group 0]
    set row {}
    set width 0.0
    foreach slot [lrange $group 1 end] {
        lassign $slot master orientation pattern
        set found ""
        foreach inst $macros {
            if {$inst ni $placed && [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                set found $inst
                break
            }
        }
        if {$found eq ""} {
            puts "floorplan: no $master matches $pattern, slot left empty"
            continue
        }
        lappend placed $found
        lassign [master_size $master] macro_width macro_height
        set pins 0
        foreach term [[$found getMaster] getMTerms] {
            if {[$term getSigType] eq "SIGNAL"} {
                incr pins
            }
        }
        set channel [snap [expr {$pins / ($tracks_per_um * $channel_share)}] 0.432]
        lappend row [list $found $orientation $macro_width $macro_height $channel]
        set width [expr {$width + $macro_width + $channel + $macro_halo}]
    }
    set x [snap [expr {$centre * $die_width - $width / 2}] 0.054]
    foreach item $row {
        lassign $item inst orientation macro_width macro_height channel
        if {$level eq "cxd_top"} {
            set y [expr {($spine_bottom + $spine_top - $macro_height) / 2}]
        } else {
            set y [expr {$die_height - $edge_gap - $macro_height}]
        }
        set y [expr {floor($y / 0.048) * 0.048}]
        if {$orientation eq "R0"} {
            set channel_x $x
            set x [expr {$x + $channel}]
        }
        place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
        puts "floorplan: [$inst getName] $orientation at ([format %.3f $x], [format %.3f $y]), channel $channel um"
        set x [expr {$x + $macro_width}]
        if {$orientation eq "MY"} {
            set channel_x $x
            set x [expr {$x + $channel}]
        }
        set x [snap [expr {$x + $macro_halo}] 0.054]
        create_blockage -soft -region [list $channel_x [expr {$y - $macro_halo}] [expr {$channel_x + $channel}] [expr {$y + $macro_height}]]
    }
}
if {[llength $placed] != [llength $macros]} {
    error "floorplan: [llength $macros] SRAMs, [llength $placed] placed"
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels above and below the spine carry the north-edge wires and no cells, so they lose their rows.
if {$level eq "cxd_top"} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {($y < $spine_bottom || $y > $spine_top) && $x > $partition_width && $x < $right_x} {
            odb::dbRow_destroy $row
        }
    }
}

# pins
set_routing_layers -signal $signal_layers
if {$level eq "cxd_seg"} {
    lassign $pin_span begin end
    set_io_pin_constraint -pin_names [get_ports *] \
        -region $pin_edge:[expr {$begin * $die_width}]-[expr {$end * $die_width}]
} else {
    set west_edge "left:[expr {$spine_bottom + 1}]-[expr {$spine_top - 1}]"
    set east_edge "right:[expr {$spine_bottom + 1}]-[expr {$spine_top - 1}]"
    set_io_pin_constraint -pin_names [get_ports {smp_* thru_in_* thru_clk thru_rst_n}] -region $west_edge
    set_io_pin_constraint -pin_names [get_ports {evt_* dfs_* thru_out_*}] -region $east_edge

    # North pins run down the channel to the centre on M7, the one layer that may cross the partitions, so
    # they are set in a row centred on the channel, controls first.
    set north [get_ports {core_clk core_rst_n cfg_rst_n cfg_phase test_mode scan_en}]
    lappend north {*}[lsort -dictionary [get_ports s_axi_*]] {*}[lsort -dictionary [get_ports {scan_in* scan_out*}]]

    # Each takes an M7 track clear of the M7 straps, which the grid lays later, so that its wire runs
    # straight down over the partition, where no horizontal layer is free to step aside. The row is set up
    # again from a new start until it is centred.
    set strap_step [expr {$upper_strap_width + $upper_strap_spacing}]
    set clearance [expr {$upper_strap_width / 2 + $north_pitch}]
    set origin [lindex [[$block findTrackGrid [$tech findLayer $north_layer]] getGridX] 0]
    set origin [expr {$origin / double($dbu)}]
    set start [expr {$die_width / 2 - [llength $north] * $north_pitch / 2}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set start [expr {$origin + round(($start - $origin) / $north_pitch) * $north_pitch}]
        set slots {}
        set x $start
        while {[llength $slots] < [llength $north]} {
            set free 1
            foreach rail {0 1} {
                set first [expr {$core_margin + $upper_strap_offset + $rail * $strap_step}]
                set strap [expr {$first + round(($x - $first) / $upper_strap_pitch) * $upper_strap_pitch}]
                if {abs($x - $strap) < $clearance} {
                    set free 0
                }
            }
            if {$free} {
                lappend slots $x
            }
            set x [expr {$x + $north_pitch}]
        }
        set start [expr {$start + $die_width / 2 - ([lindex $slots 0] + [lindex $slots end]) / 2}]
    }

    # The clock takes the slot nearest the centre, over the channel, where its wider wire has room beside it.
    set centre 0
    foreach x $slots {
        if {abs($x - $die_width / 2) < abs([lindex $slots $centre] - $die_width / 2)} {
            set centre [lsearch -exact $slots $x]
        }
    }
    set clock [get_ports core_clk]
    set north [linsert [lsearch -all -inline -not -exact $north $clock] $centre $clock]
    foreach port $north x $slots {
        place_pin -pin_name [get_full_name $port] -layer $north_layer -location [list $x $die_height] -force_to_die_boundary
    }
    puts "floorplan: north pins from [format %.3f [lindex $slots 0]] to [format %.3f [lindex $slots end]] um"
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

save_stage floorplan
report_stage floorplan
