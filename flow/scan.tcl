# Scan flop swap

source flow/common.tcl
load_stage grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set test_mode [$block findNet test_mode]

# Swap every flop for its scan twin of the same drive and threshold.
# Each SI is tied to the flop's own QN until the chains are stitched, so that the output already carries
# the load of one chain hop.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base vt]} {
        continue
    }
    if {![dict exists $scan_flop_pairs $base]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set twin [$db findMaster [dict get $scan_flop_pairs $base]_ASAP7_75t_$vt]
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped"

# Hand the test enable of every clock gate that synthesis tied off to test_mode, which forces it open in shift.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        $enable disconnect
        $enable connect $test_mode
        incr gates
    }
}
puts "scan: $gates clock gates joined to test_mode"

save_stage scan
report_stage scan
