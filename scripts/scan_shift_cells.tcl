#!/usr/bin/env tclsh
# Cell models for the gate-level simulations

if {[llength $argv] != 1} {
    puts stderr "usage: scan_shift_cells.tcl OUT_FILE"
    exit 2
}
set cell_copy [lindex $argv 0]
set cell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Copy each RVT model under the LVT and SLVT names too, since the kit models RVT only. Flop and latch
# outputs get 10 ps of delay, so that a flop behind a zero-delay clock gate cannot take the value that its
# neighbour on the ungated clock shifts out at the same edge.
puts "cell models: copying the kit's models to $cell_copy"
set primitives ""
set known {}
set modules ""
foreach path [concat [lsort [glob $cell_dir/asap7sc7p5t_*_RVT_*.v]] [list $cell_dir/empty.v]] {
    set section modules
    set module ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^primitive (\w+)} $line -> name]} {
            set section [expr {[dict exists $known $name] ? "skip" : "primitives"}]
            dict set known $name 1
        }
        regexp {^module (\w+)} $line -> module
        if {[regexp {^(DFF|SDF|DLL|DHL)} $module] && [regexp {^(\s+buf) (\(QN?,.*)$} $line -> head tail]} {
            set line "$head #(0.01) $tail"
        }
        if {$section ne "skip"} {
            append $section $line \n
        }
        if {[string match endprimitive* $line]} {
            set section modules
        }
    }
}
set copy "`timescale 1ns / 10ps\n$primitives"
foreach flavour {R L SL} {
    append copy [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $modules]
}
set channel [open $cell_copy.new w]
puts -nonewline $channel $copy
close $channel
file rename -force $cell_copy.new $cell_copy
