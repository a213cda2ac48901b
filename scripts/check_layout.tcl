# Layout loading for the checks

set level $::env(FLOW_LEVEL)
set layout $::env(FLOW_LAYOUT)
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow/$level"}]
source flow/asap7.tcl
source flow/settings/$level.tcl

# Read a level's database, or a DEF with the kit's LEFs and, at the top, the partition's abstract.
proc load_layout {} {
    global level layout tech_lef cell_lefs sram_lefs partition_views
    if {![file exists $layout]} {
        verdict FAIL "no layout at $layout"
    }
    if {[file extension $layout] eq ".def"} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $sram_lefs] {
            read_lef $lef
        }
        if {$level eq "cxd_top"} {
            read_lef $partition_views/cxd_seg.lef
        }
        read_def $layout
    } else {
        read_db $layout
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || ![llength [$block getInsts]]} {
        verdict FAIL "$layout holds no placed instance"
    }
    return $block
}

# Sort an instance into fill (fill and decap), tap, sram, partition or cell.
proc cell_kind {inst} {
    global sram_masters
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $sram_masters} {
        return sram
    }
    if {[$master isBlock]} {
        return partition
    }
    switch -glob -- [$master getType] {
        CORE_SPACER { return fill }
        CORE_WELLTAP { return tap }
        ENDCAP* { return tap }
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        return fill
    }
    if {[regexp {^TAPCELL} $name]} {
        return tap
    }
    return cell
}

proc master_area {master} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}
}

# Figures that a later session reads back, one "name value" pair a line.
proc write_figures {file figures} {
    set channel [open $file w]
    dict for {name value} $figures {
        puts $channel "$name $value"
    }
    close $channel
}

proc read_figures {file} {
    if {![file exists $file]} {
        verdict FAIL "no figures at $file, so the partition's session must run first"
    }
    set channel [open $file]
    set figures [string trim [read $channel]]
    close $channel
    return [join [split $figures \n]]
}

# Print the check's last line, add the misses to the pending rows, and stop on a failure.
proc verdict {result text {pending {}}} {
    global check_name
    puts "$check_name: $result $text"
    if {[info exists ::env(CHECK_PENDING)] && [llength $pending]} {
        set channel [open $::env(CHECK_PENDING) a]
        foreach {key figure} $pending {
            puts $channel [format "%-32s %s" $key $figure]
        }
        close $channel
    }
    if {$result ne "PASS"} {
        exit 1
    }
    exit 0
}
