# Global placement, repair and detailed placement

source flow/common.tcl
load_stage scan
if {[info exists repair_area_per_period]} {
    repair_effort $repair_area_per_period
}
set_routing_layers -signal $signal_layers

# Place for timing at the slow corner with the scan flops and clock gates in.
global_placement -timing_driven -density $place_density

# pull the port registers of the west and east edges toward their pins
# Global placement leaves them by their logic, up to 250 um inside, where a port's whole budget goes on wire.
# Each moves to its inset from the pin, with the buffers and inverters between, before the scan chains are
# ordered by place. The event outputs stand further in, which splits the way from the arbiter in the centre
# between their two paths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
    set inset ""
    foreach {pattern distance} $port_register_insets {
        if {[string match $pattern [$bterm getName]]} {
            set inset [expr {round($distance * $dbu)}]
            break
        }
    }
    set net [$bterm getNet]
    if {$inset eq "" || $net eq "NULL"} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {$x - [$die xMin] < [$die xMax] - $x ? $x + $inset : $x - $inset}]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach term [$net getITerms] {
            if {$input ? ![$term isInputSignal] : ![$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![$master isBlock]} {
                $inst setLocation $x $y
                incr moved

                # An output register takes along the gate that feeds it alone, often the multiplexer of
                # its enable, so that a late select does not cross the die twice.
                set data [expr {$input ? "NULL" : [$inst findITerm D]}]
                if {$data ne "NULL" && [$data getNet] ne "NULL" && [llength [[$data getNet] getITerms]] == 2} {
                    set feeder [[$data getNet] getFirstOutput]
                    if {$feeder ne "NULL" && ![[[$feeder getInst] getMaster] isSequential]} {
                        [$feeder getInst] setLocation $x $y
                    }
                }
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                $inst setLocation $x $y
                set next [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
                if {$next ne "NULL"} {
                    lappend todo $next
                }
            }
        }
    }
}
puts "place: $moved port registers moved toward their pins"
estimate_parasitics -placement

# The static test nets are under case analysis, so their buffer trees need asking for.
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage place
report_stage place
# List the registers within 50 ps of failing, with the depth and wire of their worst path.
report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $build_dir/place.paths.tsv
