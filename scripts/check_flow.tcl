# Flow gate on a level's final layout

set check_name flow
source scripts/check_layout.tcl
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set sdc_suffix [expr {[info exists ::env(CHECK_SDC_SUFFIX)] ? $::env(CHECK_SDC_SUFFIX) : ""}]
set open_list [expr {[info exists ::env(CHECK_OPEN_LIST)] ? $::env(CHECK_OPEN_LIST) : "signoff/pending"}]
set failed {}
set passed 0
set open 0

proc pass {item figure} {
    incr ::passed
    puts "flow: pass $item ($figure)"
}

proc fail {item figure} {
    lappend ::failed $item
    puts "flow: FAIL $item ($figure)"
}

# Print the first names of a finding and the count of the rest.
proc show {names {most 10}} {
    foreach name [lrange $names 0 [expr {$most - 1}]] {
        puts "flow:     $name"
    }
    if {[llength $names] > $most} {
        puts "flow:     and [expr {[llength $names] - $most}] more"
    }
}

# Run a group of checks, and fail its item with the message where the group stops.
proc guarded {item body} {
    if {[catch {uplevel 1 $body} message] == 1} {
        fail $item "stopped: [lindex [split $message \n] 0]"
    }
}

# Run a command and return what it printed, warnings included.
proc captured {args} {
    with_output_to_variable text $args
    return $text
}

proc warnings {text} {
    regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text
}

# Return the key of the open list's row that names a miss, or nothing. A row of sign-off's form names it by
# LEVEL:CHECK, or by LEVEL:CHECK:ITEM for each of its items. A row of the project's own must name each of
# the words in its text.
proc listed {check items words} {
    global level open_rows
    foreach {key text} $open_rows {
        if {[string first : $key] >= 0} {
            set named [string match $key $level:$check]
            if {!$named} {
                set named 1
                foreach item $items {
                    if {![string match $key $level:$check:$item]} {
                        set named 0
                    }
                }
            }
        } else {
            set named [llength $words]
            set text_words [regexp -all -inline {\w+} $text]
            foreach word $words {
                if {$word ni $text_words} {
                    set named 0
                }
            }
        }
        if {$named} {
            return $key
        }
    }
    return ""
}

# Fail a miss, or show it as open where the open list names it.
proc miss {label check items words figure} {
    set key [listed $check $items $words]
    if {$key eq ""} {
        fail $label $figure
    } else {
        incr ::open
        puts "flow: open $label ($figure, listed in $::open_list as $key)"
    }
}

# open items
set open_rows {}
if {![file exists $open_list]} {
    fail "open list" "no $open_list"
} else {
    set channel [open $open_list]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key text]} {
            lappend open_rows $key $text
        }
    }
    close $channel
}

# timing views of both corners
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    if {$level eq "cxd_top"} {
        set view $partition_views/cxd_seg_$corner.lib
        if {![file exists $view]} {
            verdict FAIL "$level: no partition view at $view"
        }
        read_liberty -corner $corner $view
    }
}
set block [load_layout]
puts "flow: $level from $layout, $build_dir and $sdc_dir"

# macros and partitions
# Each SRAM keeps an orientation that the floorplan's groups give its master. The partitions may be mirrored
# but never turned, and check_floorplan.tcl holds each of them to its own place in the plan.
guarded macros {
    set planned {}
    foreach group $macro_groups {
        foreach slot [lrange $group 1 end] {
            lassign $slot master orientation
            dict lappend planned $master $orientation
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set srams 0
    set placed {}
    set unplaced {}
    set loose {}
    set outside {}
    set turned {}
    foreach inst [$block getInsts] {
        set kind [cell_kind $inst]
        if {$kind ni {sram partition}} {
            continue
        }
        if {$kind eq "sram"} {
            incr srams
        }
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend unplaced $name
            continue
        }
        set box [$inst getBBox]
        lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED}} {
            lappend loose "$name $status"
        }
        set area [expr {$kind eq "sram" ? $core : $die}]
        if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
            lappend outside "$name off the [expr {$kind eq "sram" ? "core" : "die"}]"
        }
        set master [[$inst getMaster] getName]
        if {$kind eq "sram"} {
            set allowed [expr {[dict exists $planned $master] ? [dict get $planned $master] : {}}]
        } else {
            set allowed {R0 MY MX R180}
        }
        if {[$inst getOrient] ni $allowed} {
            lappend turned "$name [$inst getOrient], [join [lsort -unique $allowed] { or }] planned"
        }
    }
    set overlaps {}
    foreach first $placed {
        lassign $first name x0 y0 x1 y1
        foreach second [lrange $placed [expr {[lsearch -exact $placed $first] + 1}] end] {
            lassign $second other u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                lappend overlaps "$name and $other"
            }
        }
    }
    set total [expr {[llength $placed] + [llength $unplaced]}]
    set counted [expr {$total > $srams ? "$srams SRAMs and [expr {$total - $srams}] partitions" : "$srams SRAMs"}]
    foreach {item names figure} [list \
            "macros placed" $unplaced "of $counted not placed" \
            "macros fixed" $loose "of $counted not FIRM or LOCKED" \
            "macros inside" $outside "of $counted outside their area" \
            "macros apart" $overlaps "overlapping pairs" \
            "macro orientation" $turned "of $counted in an orientation that the floorplan does not allow"] {
        if {[llength $names]} {
            fail $item "[llength $names] $figure"
            show $names
        } else {
            pass $item $counted
        }
    }
}

# supply pins of every instance
guarded "supply pins" {
    set rails {POWER VDD GROUND VSS}
    set supply_pins {}
    set pins 0
    set instances 0
    set open_pins {}
    foreach inst [$block getInsts] {
        incr instances
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $supply_pins $master_name]} {
            set supply {}
            foreach mterm [$master getMTerms] {
                if {[dict exists $rails [$mterm getSigType]]} {
                    lappend supply [$mterm getName] [dict get $rails [$mterm getSigType]]
                }
            }
            dict set supply_pins $master_name $supply
        }
        foreach {pin rail} [dict get $supply_pins $master_name] {
            incr pins
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                lappend open_pins "[$inst getName]/$pin unconnected"
            } elseif {[$net getName] ne $rail} {
                lappend open_pins "[$inst getName]/$pin on [$net getName]"
            }
        }
    }
    if {[llength $open_pins]} {
        fail "supply pins" "[llength $open_pins] of $pins on $instances instances not on VDD or VSS"
        show $open_pins
    } else {
        pass "supply pins" "$pins on $instances instances, all on VDD or VSS"
    }
}

# grid of each supply net in one piece
foreach rail {VDD VSS} {
    guarded "grid $rail" {
        set text ""
        if {[catch {with_output_to_variable text [list check_power_grid -net $rail]} message]} {
            set found [warnings $text]
            fail "grid $rail" "not in one piece, [llength $found] findings"
            show [expr {[llength $found] ? $found : [list $message]}]
        } else {
            pass "grid $rail" "every shape connected"
        }
    }
}

# signal nets with pins and no wire
guarded "routed nets" {
    set routable 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        incr routable
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        fail "routed nets" "[llength $unrouted] of $routable nets with two or more pins have no wire"
        show $unrouted
    } else {
        pass "routed nets" "$routable nets with two or more pins, all routed"
    }
}

# router DRC markers
guarded "router DRC" {
    set report $build_dir/finish.drc.rpt
    if {![file exists $report]} {
        fail "router DRC" "no report at $report"
    } else {
        set channel [open $report]
        set lines [split [read $channel] \n]
        close $channel
        set markers {}
        set unparsed {}
        set type ""
        foreach line $lines {
            if {[regexp {^violation type: (.+)$} $line -> type]} {
                continue
            }
            if {[regexp {^\s*bbox = .* on Layer (\S+)$} $line -> layer] && $type ne ""} {
                dict incr markers "$type on $layer"
                set type ""
                continue
            }
            if {[regexp {^\s*(srcs|comment):} $line] || [string trim $line] eq ""} {
                continue
            }
            lappend unparsed $line
        }
        set count [tcl::mathop::+ 0 {*}[dict values $markers]]
        if {[llength $unparsed]} {
            fail "router DRC" "[llength $unparsed] lines of $report not understood"
            show $unparsed 3
        } elseif {$count} {
            set kinds [lmap {kind number} $markers { string cat $number " " $kind }]
            set types [lsort -unique [lmap kind [dict keys $markers] { lindex [split $kind] 0 }]]
            miss "router DRC" routing $types [list router {*}$types] "$count markers in $report: [join $kinds {, }]"
        } else {
            pass "router DRC" "no marker in $report"
        }
    }
}

# parasitics of the final layout
set spef $build_dir/final.spef
guarded parasitics {
    if {![file exists $spef]} {
        fail parasitics "no $spef"
    } else {
        set found [warnings [captured read_spef $spef]]
        if {[llength $found]} {
            fail parasitics "[llength $found] warnings reading $spef"
            show $found
        } else {
            pass parasitics "$spef read"
        }
    }
}

# Link the timing graph before the constraints are read, so that library warnings stay out of their findings.
captured report_tns
set ::clock_tree_built 1

# Parse check_setup into its findings, each a headline and the names below it.
proc setup_findings {text} {
    set findings {}
    set headline ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: (.*)$} $line -> headline] || [regexp {^(\[WARNING [^\n]*)$} $line -> headline]} {
            dict set findings $headline {}
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $headline ne ""} {
            dict lappend findings $headline $name
        } else {
            error "check_setup printed a line not understood: $line"
        }
    }
    return $findings
}

# Return the endpoints that miss at one corner on one side, each with its slack.
proc slack_misses {side corner} {
    set text [captured report_checks -path_delay [dict get {setup max hold min} $side] -scenes $corner \
        -format end -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
            if {$slack < 0} {
                lappend misses $endpoint $slack
            }
        } elseif {![regexp {^(\s*|No paths found\.|.* group .*|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$} $line]} {
            error "report_checks printed a line not understood: $line"
        }
    }
    return $misses
}

proc worst_slack {side corner} {
    set text [captured report_checks -path_delay [dict get {setup max hold min} $side] -scenes $corner -format slack_only]
    set worst ""
    foreach {match slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
    if {$worst eq ""} {
        error "no slack reported at $corner"
    }
    return $worst
}

# Name a register or port the way the open list would: its last name, without bit index or cell suffix.
proc base_name {endpoint} {
    regsub {/[^/]+$} $endpoint {} name
    regsub -all {\\} $name {} name
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    lindex [split $name .] end
}

# constraints and endpoints in each mode
foreach mode {func shift} {
    set sdc $sdc_dir/$level.$mode$sdc_suffix.sdc
    guarded "constraints $mode" {
        if {![file exists $sdc]} {
            error "no $sdc"
        }
        if {$mode ne "func"} {
            captured set_mode $mode
        }
        set found [warnings [captured read_sdc $sdc]]
        set_propagated_clock [all_clocks]
        if {[llength $found]} {
            fail "constraints $mode" "[llength $found] warnings reading $sdc, first [lindex $found 0]"
            show [lrange $found 1 end]
        } else {
            pass "constraints $mode" "$sdc read without a warning"
        }
    }

    # Scan inputs carry no data in functional mode, where scan_en is held at 0, and are timed in shift.
    guarded "endpoints $mode" {
        set findings [setup_findings [captured check_setup -verbose]]
        set scan_inputs 0
        set faults 0
        dict for {headline names} $findings {
            if {$mode eq "func" && [string match "*unconstrained endpoint*" $headline]} {
                set kept [lsearch -all -inline -not -regexp $names {/(SI|scan_in\[[0-9]+\])$}]
                set scan_inputs [expr {[llength $names] - [llength $kept]}]
                if {![llength $kept]} {
                    continue
                }
                set headline "[llength $kept] unconstrained endpoints other than scan inputs"
                set names $kept
            }
            incr faults
            fail "endpoints $mode" $headline
            show $names
        }
        if {!$faults} {
            set figure "no unconstrained endpoint, clock or port"
            if {$scan_inputs} {
                append figure ", $scan_inputs scan inputs timed in shift only"
            }
            pass "endpoints $mode" $figure
        }
    }

    # setup and hold on the extracted wires
    if {$mode ne "func"} {
        continue
    }
    foreach corner {SS FF} {
        foreach side {setup hold} {
            set item $side/$mode/$corner
            guarded $item {
                set misses [slack_misses $side $corner]
                set worst [worst_slack $side $corner]
                if {[llength $misses]} {
                    set ranked {}
                    foreach pair [lsort -real -index 1 [lmap {endpoint slack} $misses { list $endpoint $slack }]] {
                        dict set ranked [lindex $pair 0] 1
                    }
                    set endpoints [dict keys $ranked]
                    set words [list $side $corner {*}[lsort -unique [lmap endpoint $endpoints { base_name $endpoint }]]]
                    miss $item slack [list $item] $words "worst $worst ps at [lindex $endpoints 0], [llength $endpoints] endpoints miss"
                    show $endpoints 5
                } else {
                    pass $item "worst $worst ps"
                }
            }
        }
    }
}

# verdict
set failed [lsort -unique $failed]
set items [expr {$passed + $open + [llength $failed]}]
if {[llength $failed]} {
    verdict FAIL "$level, [llength $failed] of $items items fail: [join $failed {, }]"
}
verdict PASS "$level, $passed of $items items pass[expr {$open ? ", $open open" : ""}]"
