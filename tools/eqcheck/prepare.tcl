#!/usr/bin/env tclsh
# Equivalence job set-up

set mutate 0
set mutate_instance ""
set synthesis_dir ""
while {[string match -* [lindex $argv 0]]} {
    switch -- [lindex $argv 0] {
        -mutate {
            set mutate 1
            set argv [lrange $argv 1 end]
        }
        -mutate-instance {
            set mutate_instance [lindex $argv 1]
            set mutate_master [lindex $argv 2]
            set argv [lrange $argv 3 end]
        }
        -synthesis {
            set synthesis_dir [lindex $argv 1]
            set argv [lrange $argv 2 end]
        }
        default {
            break
        }
    }
}
if {[llength $argv] < 4} {
    puts stderr "usage: prepare.tcl \[-mutate\] \[-mutate-instance NAME MASTER\] \[-synthesis SYNTH_DIR\] LEVEL FLOW_DIR WORK_DIR RTL_FILES..."
    exit 2
}
set rtl_files [lassign $argv level flow_dir work_dir]
if {$synthesis_dir eq ""} {
    set synthesis_dir $flow_dir
}
set tools_dir [file dirname [info script]]
set threads 4

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc say {text} {
    global work_dir
    puts "equiv: $text"
    set channel [open $work_dir/equiv.log a]
    puts $channel $text
    close $channel
}

file mkdir $work_dir
file delete -force $work_dir/in $work_dir/equiv.log $work_dir/job.yaml $work_dir/eqcheck.out $work_dir/eqcheck.log\
    $work_dir/eqcheck.time $work_dir/report.json
file mkdir $work_dir/in

# pick the last netlist of the flow
# A stage netlist older than the synthesized one comes from an earlier synthesis and is passed over.
set synthesized $synthesis_dir/netlist.v
if {![file exists $synthesized] || ![file isdirectory $synthesis_dir/hints]} {
    say "$level has no synthesized netlist with hints in $synthesis_dir"
    exit 1
}
set source $synthesized
set stage synthesized
set stages {stitch.v stitched final.v routed}

# An ECO folder holds no synthesis of its own, so its routed netlist is taken with the hints of the
# synthesis it started from, and nothing else stands in for it.
if {$synthesis_dir ne $flow_dir} {
    set stages {final.v routed}
    if {![file exists $flow_dir/final.v] || [file mtime $flow_dir/final.v] < [file mtime $synthesized]} {
        say "$level has no routed netlist newer than $synthesized in $flow_dir"
        exit 1
    }
    say "$level takes the routed netlist of $flow_dir with the hints of $synthesis_dir"
}
foreach {name label} $stages {
    set candidate $flow_dir/$name
    if {![file exists $candidate]} {
        continue
    }
    if {[file mtime $candidate] < [file mtime $synthesized]} {
        say "$name is older than netlist.v and is passed over"
        continue
    }
    set source $candidate
    set stage $label
}
set digest [lindex [exec sha256sum $source] 0]
say "$level proves [file tail $source] ($stage, sha256 [string range $digest 0 11], written\
    [clock format [file mtime $source] -format {%Y-%m-%d %H:%M:%S}])"

# copy the netlist without the scan outputs
# The stitched chains drive scan_out, which the RTL ties low, so the port is taken off both designs.
set text [read_text $source]
if {![regexp -indices "module\\s+$level\\s*\\((\[^;\]*?)\\);" $text -> ports]} {
    say "no module $level in [file tail $source]"
    exit 1
}
set names [lmap port [split [string range $text {*}$ports] ,] { string trim $port }]
if {"scan_out" ni $names} {
    say "[file tail $source] has no scan_out port"
    exit 1
}
set names [lsearch -all -inline -not -exact $names scan_out]
set text [string replace $text {*}$ports [join $names ", "]]
if {![regsub {\n(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;} $text "\n\\1wire\\2 scan_out;" text]} {
    say "no output declaration of scan_out in [file tail $source]"
    exit 1
}

# Turn one AND into an OR for the bad case, on the first two-input AND in the file.
if {$mutate} {
    if {![regexp -indices {\n (AND2x2)_ASAP7_75t_(?:L|R|SL) (\S+) } $text -> cell instance]} {
        say "no AND2x2 cell to change"
        exit 1
    }
    say "changed [string range $text {*}$instance] from AND2x2 to OR2x2"
    set text [string replace $text {*}$cell OR2x2]
}
# Give one named instance another master for a bad case aimed at a change of its own.
if {$mutate_instance ne ""} {
    set pattern "\n (\\S+?)(_ASAP7_75t_(?:L|R|SL)) [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $mutate_instance] "
    if {![regexp -indices $pattern $text -> cell]} {
        say "no instance $mutate_instance to change"
        exit 1
    }
    say "changed $mutate_instance from [string range $text {*}$cell] to $mutate_master"
    set text [string replace $text {*}$cell $mutate_master]
}
write_text $work_dir/in/net.v $text
unset text

# copy the hints of the same synthesis
file copy $synthesis_dir/hints $work_dir/in/hints

# write the reference from the RTL
source flow/asap7.tcl
set libs [corner_libs SS]
set boxes [expr {$level eq "cxd_top" ? {--blackbox cxd_seg} : {}}]
say "writing the reference of $level from [llength $rtl_files] RTL files"
if {[catch {
    exec gatesyn ref --top $level {*}[concat {*}[lmap lib $libs { list --lib $lib }]] {*}$boxes \
        --remove-port scan_out --threads $threads --findings $work_dir/in/ref.findings \
        -o $work_dir/in/ref.v {*}$rtl_files > $work_dir/ref.log 2>@1
} message]} {
    say "the reference could not be written, see $work_dir/ref.log"
    exit 1
}

# write the job from the level's template
set quoted [lmap lib $libs { string cat '$lib' }]
set job [string map [list @LIBERTY@ "\[[join $quoted {, }]\]"] [read_text $tools_dir/$level.yaml]]
write_text $work_dir/job.yaml $job
regexp -line {^budget_wall_s:\s*(\d+)} $job -> budget
say "job written to $work_dir/job.yaml, with a wall budget of $budget s"
