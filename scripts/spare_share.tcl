# C0's added cells and their slack

set check_name share
source scripts/check_layout.tcl
set start_def $::env(SHARE_START_DEF)
set sdc $::env(CHECK_SDC)
set parasitics [file join [file dirname $layout] final.spef]
set cells_file $::env(SHARE_CELLS)

# check the inputs
puts "share: C0 top $layout with $parasitics and $sdc, against B0's $start_def"
set views [list $partition_views/cxd_seg.lef $partition_views/cxd_seg_SS.lib]
foreach file [concat [list $layout $parasitics $sdc $start_def] $views [corner_libs SS]] {
    if {![file exists $file]} {
        verdict FAIL "missing $file"
    }
}

# load C0's top at SS on its extracted wires
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $partition_views/cxd_seg_SS.lib
set block [load_layout]
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# Read the constraints again on the extracted wires, as the flow does, because the port budgets count from
# the registers' mean clock arrival.
read_sdc $sdc
set_propagated_clock [all_clocks]

# list the components of B0's top
set channel [open $start_def]
set declared -1
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        break
    }
}
if {$declared < 0} {
    verdict FAIL "$start_def has no COMPONENTS section"
}
set start_count 0
while {[gets $channel line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        set start_cells($name) $master
        incr start_count
    }
}
close $channel
if {$start_count != $declared} {
    verdict FAIL "$start_def declares $declared components but holds $start_count"
}
puts "share: B0 top holds $start_count components"

# find the logic cells that C0 added
set added {}
set present 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_cells($name)]} {
        incr present
        continue
    }
    if {[cell_kind $inst] eq "cell"} {
        lappend added $inst
    }
}
set removed 0
foreach name [array names start_cells] {
    if {[$block findInst $name] eq "NULL" && ![regexp {^(FILLER|TAPCELL|DECAP)} $start_cells($name)]} {
        incr removed
    }
}
puts "share: C0 adds [llength $added] logic cells to B0's top and removes $removed"
if {![llength $added]} {
    verdict FAIL "no logic cell of $layout is missing from $start_def"
}

# write the kit's files, the clocks and each added cell's centre and slack
# The spare delays are computed from the same SS Liberty that times the layout here.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $cells_file w]
foreach lib [corner_libs SS] {
    puts $channel "liberty $lib"
}
puts $channel "wire_rc $platform_dir/setRC.tcl"
puts $channel "clock_transition $clock_max_slew"
foreach clock [all_clocks] {
    puts $channel "period [get_name $clock] [get_property $clock period]"
}
set unconstrained 0
foreach inst $added {
    set name [$inst getName]
    set pins [get_pins -quiet -of_objects [get_cells -quiet [list $name]] -filter "direction == output"]
    if {[llength $pins] != 1} {
        close $channel
        verdict FAIL "$name has [llength $pins] output pins in the timer"
    }
    set slack [get_property [lindex $pins 0] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack INF
        incr unconstrained
    }
    set box [$inst getBBox]
    puts $channel [format "cell %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] $slack]
}
close $channel
verdict PASS "[llength $added] added cells timed at SS, $unconstrained unconstrained, in $cells_file"
