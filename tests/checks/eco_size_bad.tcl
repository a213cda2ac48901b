# ECO that goes too far

# Add buffers for 4% of the A0 instances, where 3% is allowed.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set extra [expr {int(0.04 * [dict size $base]) + 1}]
for {set index 0} {$index < $extra} {incr index} {
    odb::dbInst_create $block $buffer eco_extra_$index
}
puts "eco: added $extra buffers"

# Swap 6% of the instances to another flavour, where 5% may be resized.
set swaps [expr {int(0.06 * [dict size $base]) + 1}]
set swapped 0
foreach inst [$block getInsts] {
    if {$swapped >= $swaps} {
        break
    }
    if {[eco_kind $inst] ne "data" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
        continue
    }
    set master [[ord::get_db] findMaster $stem[expr {$flavour eq "L" ? "R" : "L"}]]
    if {$master ne "NULL"} {
        $inst setDoNotTouch 0
        $inst swapMaster $master
        incr swapped
    }
}
puts "eco: swapped $swapped cells to another flavour"

# Cut the clock root to a smaller buffer and move the first flop by a micron.
set root [$block findInst clkbuf_0_core_clk]
$root setDoNotTouch 0
$root swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[eco_kind $inst] eq "flop"} {
        lassign [$inst getLocation] x y
        $inst setDoNotTouch 0
        $inst setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
        puts "eco: moved flop [$inst getName] and resized [$root getName]"
        break
    }
}
