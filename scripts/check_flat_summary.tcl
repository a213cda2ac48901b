# Flat timing over every mode and corner

lassign $argv pending sessions
set files [lrange $argv 2 end]

# read the figures of each session
set rows {}
set coverage {}
foreach file $files {
    set channel [open $file]
    set line [string trim [read $channel]]
    close $channel
    if {[llength $line] != 10 || ![string is double -strict [lindex $line 2]] || ![string is integer -strict [lindex $line 9]]} {
        puts "flat: FAIL unparsed figures in $file: '$line'"
        exit 1
    }
    dict set rows "[lindex $line 0] [lindex $line 1]" [lrange $line 2 7]
    dict set coverage "[lindex $line 0] [lindex $line 1]" [lrange $line 8 9]
}
set missing {}
foreach {mode corner} $sessions {
    if {![dict exists $rows "$mode $corner"]} {
        lappend missing "$mode $corner"
    }
}

# print the table and find the worst of each kind
puts [format "flat: %-10s %10s %12s %10s %12s %14s %14s" session "setup WNS" "setup TNS" "hold WNS" "hold TNS" "setup across" "hold across"]
set worst {}
dict for {session figures} $rows {
    puts [format "flat: %-10s %10.2f %12.2f %10.2f %12.2f %14.2f %14.2f" $session {*}$figures]
    foreach {name index} {setup 0 hold 2 setup_across 4 hold_across 5} {
        set value [lindex $figures $index]
        if {![dict exists $worst $name] || $value < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $value $session [lindex $figures [expr {$index + 1}]]]
        }
    }
}
if {[llength $missing]} {
    puts "flat: FAIL no figures for [join $missing {, }]"
    exit 1
}

# every session must have timed all four copies, each on its own parasitics
set short {}
dict for {session figures} $coverage {
    lassign $figures copies files
    puts "flat: $session timed $copies partition copies with parasitics, $files parasitics files read"
    if {$copies != 4 || $files != 5} {
        lappend short $session
    }
}
if {[llength $short]} {
    puts "flat: FAIL sessions without all four copies on their own parasitics: [join $short {, }]"
    exit 1
}
set sessions_run [dict keys $rows]
puts "flat: [llength $sessions_run] sessions ([join $sessions_run {, }]), each with 4 partition copies and 5 parasitics files"

lassign [dict get $worst setup] setup setup_at setup_tns
lassign [dict get $worst hold] hold hold_at hold_tns
set figure [format "worst setup %.2f ps (%s, TNS %.2f ps), worst hold %.2f ps (%s, TNS %.2f ps), across the boundary setup %.2f ps, hold %.2f ps, %d sessions with 4 partition copies each" \
    $setup $setup_at $setup_tns $hold $hold_at $hold_tns [lindex [dict get $worst setup_across] 0] [lindex [dict get $worst hold_across] 0] [llength $sessions_run]]
set rows {}
if {$setup < 0} {
    lappend rows flat_setup_slack_ps [format "%.2f ps at %s, TNS %.2f ps, flat timing of both levels" $setup $setup_at $setup_tns]
}
if {$hold < 0} {
    lappend rows flat_hold_slack_ps [format "%.2f ps at %s, TNS %.2f ps, flat timing of both levels" $hold $hold_at $hold_tns]
}
if {[llength $rows]} {
    set channel [open $pending a]
    foreach {key text} $rows {
        puts $channel [format "%-32s %s" $key $text]
    }
    close $channel
    puts "flat: FAIL $figure"
    exit 1
}
puts "flat: PASS $figure"
