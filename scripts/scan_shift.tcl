#!/usr/bin/env tclsh
# Scan shift simulation set-up

set fault_file ""
if {[lindex $argv 0] eq "-faults"} {
    set argv [lassign $argv -> fault_file]
}
if {[llength $argv] < 5} {
    puts stderr "usage: scan_shift.tcl \[-faults FILE\] LEVEL CHAIN_FILE OUT_DIR CELL_MODELS NETLIST..."
    exit 2
}
set netlists [lassign $argv level chain_file out_dir cell_models]
file mkdir $out_dir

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

# read the chain order
set chains {}
foreach line [split [read_text $chain_file] \n] {
    if {[string match #* $line] || ![llength $line]} {
        continue
    }
    set flops [lrange $line 1 end-1]
    dict set chains [lindex $line 0] [list $flops [lindex $line end]]
}

# Apply the faults of a bad case: swap lists two flops in each other's place, cut ties a scan input low.
if {$fault_file ne ""} {
    foreach line [split [read_text $fault_file] \n] {
        if {[string match #* $line] || ![llength $line]} {
            continue
        }
        lassign $line kind chain first second
        lassign [dict get $chains $chain] flops parity
        if {$kind eq "swap"} {
            set held [lindex $flops $first-1]
            lset flops $first-1 [lindex $flops $second-1]
            lset flops $second-1 $held
            dict set chains $chain [list $flops $parity]
            puts "scan shift: fault, chain $chain lists positions $first and $second swapped"
        } elseif {$kind eq "cut"} {
            set flop [lindex $flops $first-1]
            set netlist [lindex $netlists 0]
            set text [read_text $netlist]
            set start [string first "\\$flop " $text]
            if {$start < 0} {
                error "scan shift: no flop $flop in $netlist"
            }
            set pin [string first ".SI(" $text $start]
            set text [string replace $text $pin [string first ")" $text $pin] ".SI(1'b0)"]
            set netlist $out_dir/[file tail $netlist]
            write_text $netlist $text
            lset netlists 0 $netlist
            puts "scan shift: fault, chain $chain position $first ($flop) has its scan input tied low"
        } else {
            error "scan shift: unknown fault $kind"
        }
    }
}

# check that the chains are numbered from 0 without a gap
set count [dict size $chains]
for {set chain 0} {$chain < $count} {incr chain} {
    if {![dict exists $chains $chain]} {
        error "scan shift: $chain_file has no chain $chain"
    }
}
set lengths [lmap chain [lsort -integer [dict keys $chains]] { llength [lindex [dict get $chains $chain] 0] }]
set parities [lmap chain [lsort -integer [dict keys $chains]] { lindex [dict get $chains $chain] 1 }]
puts "scan shift: $level, $count chains, [tcl::mathop::+ {*}$lengths] flops in $chain_file"

# write the chain parameters
set text "localparam int CHAINS = $count;\n"
append text "localparam int MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];\n"
append text "localparam int MIN_LENGTH = [tcl::mathfunc::min {*}$lengths];\n"
append text "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
append text "localparam int PARITY \[CHAINS\] = '{[join $parities {, }]};\n"
write_text $out_dir/chains.svh $text

# write each chain's flop outputs, last position first
proc flop_path {name} {
    set parts [split $name /]
    set path dut
    foreach part $parts {
        append path ".\\$part "
    }
    return "${path}.QN"
}
set text ""
dict for {chain entry} $chains {
    set flops [lreverse [lindex $entry 0]]
    append text "assign state\[$chain\] = \{\n  " [join [lmap flop $flops { flop_path $flop }] ",\n  "] "\n\};\n"
}
write_text $out_dir/chain_state.svh $text

# write the file list
set files [list $cell_models {*}[lsort [glob sim/*.sv]] {*}$netlists scripts/scan_shift_tb.sv]
set text "+incdir+$out_dir\n"
if {$level eq "cxd_top"} {
    append text "+define+SCAN_TOP\n"
}
append text [join $files \n] \n
write_text $out_dir/files.f $text
puts "scan shift: testbench written to $out_dir"
