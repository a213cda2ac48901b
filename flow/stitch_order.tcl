# Scan chain ordering helpers

# driver pin of a net, or NULL
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# Name the clock behind a clock pin's net, through clock gates, buffers and inverters.
# root_clock maps the source net of each clock to its name.
proc clock_of {net} {
    global root_clock clock_seen
    set path {}
    set clock ""
    while {$net ne "NULL"} {
        if {[dict exists $clock_seen $net]} {
            set clock [dict get $clock_seen $net]
            break
        }
        lappend path $net
        if {[dict exists $root_clock $net]} {
            set clock [dict get $root_clock $net]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    foreach step $path {
        dict set clock_seen $step $clock
    }
    return $clock
}

# Split sorted items into sectors of exactly the given flop counts. An item is {flops x y clock}, and a
# synchronizer's stages form one item, which waits for the next sector where it would overfill this one.
proc split_sectors {items sizes} {
    set sectors {}
    set waiting {}
    set index 0
    foreach size $sizes {
        set sector $waiting
        set filled [flop_count $waiting]
        set waiting {}
        while {$filled < $size && $index < [llength $items]} {
            set item [lindex $items $index]
            incr index
            set count [llength [lindex $item 0]]
            if {$filled + $count > $size} {
                lappend waiting $item
                continue
            }
            lappend sector $item
            incr filled $count
        }
        if {$filled != $size} {
            error "stitch: a sector holds $filled flops, not $size"
        }
        lappend sectors $sector
    }
    if {[llength $waiting] || $index < [llength $items]} {
        error "stitch: flops left over after the last sector"
    }
    return $sectors
}

proc flop_count {items} {
    set count 0
    foreach item $items {
        incr count [llength [lindex $item 0]]
    }
    return $count
}

# Order items as a loop from the scan pins: out through one half of the sector in bands of distance from
# the pins, each band crossed in the opposite direction to the one before, and back through the other half.
# Both ends of the chain then lie next to its pins.
proc loop_order {items pin_x pin_y} {
    set polar {}
    foreach item $items {
        lassign $item -> x y
        lappend polar [list $item [expr {hypot($x - $pin_x, $y - $pin_y)}] [expr {atan2($y - $pin_y, $x - $pin_x)}]]
    }
    set polar [lsort -real -index 2 $polar]
    set half [expr {[llength $polar] / 2}]
    concat [band_order [lrange $polar 0 $half-1] 1] [band_order [lrange $polar $half end] 0]
}

proc band_order {polar outward} {
    if {![llength $polar]} {
        return {}
    }
    set xs [lmap entry $polar { lindex $entry 0 1 }]
    set ys [lmap entry $polar { lindex $entry 0 2 }]
    set rs [lmap entry $polar { lindex $entry 1 }]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
    # A band of sqrt(3A/n) gives about the shortest serpentine through n evenly spread points.
    set width [expr {max(0.54, sqrt(3.0 * $area / [llength $polar]))}]
    set r0 [tcl::mathfunc::min {*}$rs]
    set bands {}
    foreach entry $polar {
        dict lappend bands [expr {int(([lindex $entry 1] - $r0) / $width)}] $entry
    }
    set rows [lsort -integer [dict keys $bands]]
    if {!$outward} {
        set rows [lreverse $rows]
    }
    set ordered {}
    set forward 1
    foreach row $rows {
        set band [lsort -real -index 2 [dict get $bands $row]]
        if {!$forward} {
            set band [lreverse $band]
        }
        foreach entry $band {
            lappend ordered [lindex $entry 0]
        }
        set forward [expr {!$forward}]
    }
    return $ordered
}

# Follow a net through buffers and inverters with one load each, and return the pin reached and the
# inversions on the way.
proc follow_buffers {net} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        set loads {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                lappend loads $term
            }
        }
        set ports {}
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ports $port
            }
        }
        if {[llength $loads] + [llength $ports] != 1} {
            return [list NULL $inversions]
        }
        if {[llength $ports]} {
            return [list [lindex $ports 0] $inversions]
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind]} {
            return [list $load $inversions]
        }
        if {$kind eq "INV"} {
            set inversions [expr {!$inversions}]
        }
        set net [[$inst findITerm Y] getNet]
    }
    return [list NULL $inversions]
}

# Walk the buffer tree of a static net and return its loads by master, the most loads on one net and the
# number of buffer levels.
proc tree_report {net} {
    set sinks {}
    set widest 0
    set depth 0
    set level [list $net]
    while {[llength $level]} {
        incr depth
        set next {}
        foreach tree_net $level {
            set fanout 0
            foreach term [$tree_net getITerms] {
                if {[$term isOutputSignal]} {
                    continue
                }
                incr fanout
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    regsub {_ASAP7_75t_\w+$} $master "" master
                    dict incr sinks $master
                }
            }
            set widest [expr {max($widest, $fanout)}]
        }
        set level $next
    }
    return [list $sinks $widest [expr {$depth - 1}]]
}
