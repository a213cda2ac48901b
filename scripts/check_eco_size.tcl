# ECO size of a level against its A0 layout

set check_name eco
source scripts/check_layout.tcl
set added_limit 3.0
set resized_limit 5.0
set start_name [expr {[info exists ::env(CHECK_START_NAME)] ? $::env(CHECK_START_NAME) : "A0"}]
set revised_name [expr {[info exists ::env(CHECK_REVISED_NAME)] ? $::env(CHECK_REVISED_NAME) : "B0"}]

# Sort a cell further into clock, flop or data. A clock cell drives a clock net, which takes in the clock
# gates and every buffer and inverter of the tree.
proc eco_kind {inst} {
    set kind [cell_kind $inst]
    if {$kind ne "cell"} {
        return $kind
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return clock
            }
        }
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        return flop
    }
    return data
}

# List every instance as name, kind, master, location and orientation. Fill, decap and tap cells are only
# counted, since the ECO refills the rows around each added cell.
proc inventory {block} {
    set rows {}
    set left_out {fill 0 tap 0}
    foreach inst [$block getInsts] {
        set kind [eco_kind $inst]
        if {$kind in {fill tap}} {
            dict incr left_out $kind
            continue
        }
        lassign [$inst getLocation] x y
        dict set rows [$inst getName] [list $kind [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    list $rows $left_out
}

set block [load_layout]

# write the A0 inventory for the comparison that follows
if {[info exists ::env(CHECK_INVENTORY_OUT)]} {
    lassign [inventory $block] rows left_out
    set channel [open $::env(CHECK_INVENTORY_OUT) w]
    puts $channel [list left_out $left_out]
    dict for {name row} $rows {
        puts $channel [list $name {*}$row]
    }
    close $channel
    puts [format "eco: %s $start_name %s, %d instances listed, %d fill and decap and %d tap cells left out" \
        $level $layout [dict size $rows] [dict get $left_out fill] [dict get $left_out tap]]
    exit 0
}

# read the A0 inventory
set base_file $::env(CHECK_BASE_INVENTORY)
if {![file exists $base_file]} {
    verdict FAIL "$level: no $start_name inventory at $base_file"
}
set channel [open $base_file]
gets $channel first
if {[lindex $first 0] ne "left_out"} {
    verdict FAIL "$level: unparsed $start_name inventory $base_file"
}
set base {}
while {[gets $channel line] >= 0} {
    if {[llength $line] != 6} {
        verdict FAIL "$level: unparsed line of $base_file: '$line'"
    }
    dict set base [lindex $line 0] [lrange $line 1 end]
}
close $channel
if {![dict size $base]} {
    verdict FAIL "$level: the $start_name inventory $base_file lists no instance"
}

# apply a fault for the check's own test
if {[info exists ::env(CHECK_FAULT)]} {
    puts "eco: applying $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}

# compare the B0 layout with A0, name by name
lassign [inventory $block] revised left_out
puts [format "eco: %s $revised_name %s, %d instances, %d fill and decap and %d tap cells left out" \
    $level $layout [dict size $revised] [dict get $left_out fill] [dict get $left_out tap]]
set counts {}
dict for {name row} $base {
    dict incr counts [lindex $row 0]
}
puts "eco: $level $start_name [dict size $base] instances counted: [join [lmap {kind count} $counts { string cat "$count $kind" }] {, }]"

set dbu [$block getDbUnitsPerMicron]
set changes {}
set farthest 0.0
set farthest_name ""
set kind_farthest {}
dict for {name row} $revised {
    lassign $row kind master x y orient
    if {![dict exists $base $name]} {
        dict lappend changes $kind,added $name
        continue
    }
    lassign [dict get $base $name] base_kind base_master base_x base_y base_orient
    if {$base_kind ne "data"} {
        set kind $base_kind
    }
    if {$master ne $base_master} {
        dict lappend changes $kind,resized $name
    }
    if {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
        dict lappend changes $kind,moved $name
        set distance [expr {(abs($x - $base_x) + abs($y - $base_y)) / double($dbu)}]
        if {![dict exists $kind_farthest $kind] || $distance > [dict get $kind_farthest $kind]} {
            dict set kind_farthest $kind $distance
        }
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_name $name
        }
    }
}
dict for {name row} $base {
    if {![dict exists $revised $name]} {
        dict lappend changes [lindex $row 0],removed $name
    }
}

# Return the number of changes of some kinds, and up to three names.
proc changed {kinds actions} {
    global changes
    set names {}
    foreach kind $kinds {
        foreach action $actions {
            if {[dict exists $changes $kind,$action]} {
                lappend names {*}[dict get $changes $kind,$action]
            }
        }
    }
    list [llength $names] [lrange $names 0 2]
}

# size against the A0 instance count, fill and taps left out
set total [dict size $base]
lassign [changed {data clock flop sram partition} added] added
lassign [changed {data clock flop sram partition} resized] resized
lassign [changed {data clock flop sram partition} moved] moved
lassign [changed {data clock flop sram partition} removed] removed
set added_share [expr {100.0 * $added / $total}]
set resized_share [expr {100.0 * $resized / $total}]
if {[info exists ::env(CHECK_ADDED_CELLS)]} {
    set bounds [list "at most $::env(CHECK_ADDED_CELLS)" "none allowed"]
} elseif {[info exists ::env(CHECK_SWAPS)]} {
    set bounds [list "none allowed" "listed swaps only"]
} else {
    set bounds [list [format "at most %.0f%%" $added_limit] [format "at most %.0f%%" $resized_limit]]
}
puts [format "eco: %s added %d (%.2f%%, %s), resized %d (%.2f%%, %s), moved %d (farthest %.3f um%s), removed %d, of %d $start_name instances" \
    $level $added $added_share [lindex $bounds 0] $resized $resized_share [lindex $bounds 1] $moved $farthest \
    [expr {$farthest_name eq "" ? "" : " at $farthest_name"}] $removed $total]

set misses {}

# D0 adds spare cells alone: a count of cells that all carry the spare prefix, and nothing resized or moved
if {[info exists ::env(CHECK_ADDED_CELLS)]} {
    set spare_prefix $::env(CHECK_ADDED_PREFIX)
    lassign [changed {data clock flop sram partition} added] count names
    set others [lsearch -all -inline -not -glob [dict get [dict merge {data,added {}} $changes] data,added] ${spare_prefix}*]
    puts [format "eco: %s %d cells added, at most %d, %d of them without the prefix %s" \
        $level $added $::env(CHECK_ADDED_CELLS) [llength $others] $spare_prefix]
    if {$added > $::env(CHECK_ADDED_CELLS)} {
        lappend misses "added $added cells over $::env(CHECK_ADDED_CELLS)"
    }
    if {[llength $others]} {
        lappend misses "[llength $others] added cells without the prefix $spare_prefix ([join [lrange $others 0 2] {, }])"
    }
    if {$resized} {
        lappend misses "resized $resized, none allowed"
    }
    if {$moved} {
        lappend misses "moved $moved, none allowed"
    }
}
# E0 swaps flavours alone: exactly the cells of the stage's swap list, each from its D0 master to a slower
# flavour of the same cell and drive, and nothing added, moved or removed
if {[info exists ::env(CHECK_SWAPS)]} {
    set channel [open $::env(CHECK_SWAPS)]
    gets $channel header
    if {$header ne "instance,d0_master,e0_master"} {
        verdict FAIL "$level: unparsed swap list $::env(CHECK_SWAPS)"
    }
    set listed {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 3} {
            verdict FAIL "$level: unparsed line of $::env(CHECK_SWAPS): '$line'"
        }
        dict set listed [lindex $fields 0] [lrange $fields 1 2]
    }
    close $channel
    set speed {SL 0 L 1 R 2}
    set wrong {}
    dict for {name row} $revised {
        if {![dict exists $base $name]} {
            continue
        }
        set from [lindex [dict get $base $name] 1]
        set to [lindex $row 1]
        if {$from eq $to} {
            if {[dict exists $listed $name]} {
                lappend wrong "$name listed but unchanged"
            }
            continue
        }
        if {![dict exists $listed $name]} {
            lappend wrong "$name resized from $from to $to but not listed"
            continue
        }
        if {[dict get $listed $name] ne [list $from $to]} {
            lappend wrong "$name resized from $from to $to, listed as [join [dict get $listed $name] { to }]"
            continue
        }
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $from -> base_from flavour_from] || \
            ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $to -> base_to flavour_to] || $base_from ne $base_to || \
            [dict get $speed $flavour_to] <= [dict get $speed $flavour_from]} {
            lappend wrong "$name from $from to $to is not a slower flavour of the same cell"
            continue
        }
        if {[string match spare_* $name] || [regexp {^TIE} $from]} {
            lappend wrong "$name is a spare or tie cell"
        }
    }
    dict for {name row} $listed {
        if {![dict exists $revised $name]} {
            lappend wrong "$name listed but not in the layout"
        }
    }
    puts [format "eco: %s %d cells swapped, %d listed, %d faults" $level $resized [dict size $listed] [llength $wrong]]
    if {[llength $wrong]} {
        lappend misses "[llength $wrong] cells not swapped as listed ([join [lrange $wrong 0 2] {; }])"
    }
    if {$added} {
        lappend misses "added $added, none allowed"
    }
    if {$moved} {
        lappend misses "moved $moved, none allowed"
    }
    if {$removed} {
        lappend misses "removed $removed, none allowed"
    }
}
if {![info exists ::env(CHECK_ADDED_CELLS)] && ![info exists ::env(CHECK_SWAPS)] && $added_share > $added_limit} {
    lappend misses [format "added %.2f%% over %.0f%%" $added_share $added_limit]
}
if {![info exists ::env(CHECK_ADDED_CELLS)] && ![info exists ::env(CHECK_SWAPS)] && $resized_share > $resized_limit} {
    lappend misses [format "resized %.2f%% over %.0f%%" $resized_share $resized_limit]
}

# The ECO adds and resizes data cells and nothing else.
lassign [changed data removed] count names
if {$count} {
    lappend misses "$count data cells removed ([join $names {, }])"
}
foreach {kinds label} {clock "clock network" flop flops sram SRAMs partition partitions} {
    set figures {}
    foreach action {added removed moved resized} {
        lassign [changed $kinds $action] count names
        lappend figures "$action $count"
        if {$count} {
            set text "$label $action $count ([join $names {, }])"
            if {$action eq "moved"} {
                set far [tcl::mathfunc::max {*}[lmap kind $kinds { expr {[dict exists $kind_farthest $kind] ? [dict get $kind_farthest $kind] : 0.0} }]]
                append text [format ", up to %.3f um" $far]
            }
            lappend misses $text
        }
    }
    puts "eco: $level $label [join $figures {, }]"
}

set figure [format "%s added %d (%.2f%%), resized %d (%.2f%%), moved %d of %d $start_name instances, fill and tap cells left out" \
    $level $added $added_share $resized $resized_share $moved $total]
if {[llength $misses]} {
    verdict FAIL "$figure: [join $misses {; }]" [list eco_size_$level [join $misses {; }]]
}
if {[info exists ::env(CHECK_SWAPS)]} {
    verdict PASS "$figure, every resized cell a listed swap to a slower flavour of the same cell; clock network, flops, SRAMs and partitions unchanged"
}
if {[info exists ::env(CHECK_ADDED_CELLS)]} {
    verdict PASS "$figure, at most $::env(CHECK_ADDED_CELLS) added, all named $::env(CHECK_ADDED_PREFIX), none resized or moved; clock network, flops, SRAMs and partitions unchanged"
}
verdict PASS "$figure, at most [format %.0f $added_limit]% added and [format %.0f $resized_limit]% resized; clock network, flops, SRAMs and partitions unchanged"
