# Swap stage that goes too far

# Swap a spare, give a listed cell another master than its list entry, and move a cell by one site.
set spare [$block findInst spare_0_inverter]
$spare setDoNotTouch 0
$spare swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set channel [open $::env(CHECK_SWAPS)]
gets $channel
lassign [split [gets $channel] ,] listed from to
close $channel
set inst [$block findInst $listed]
$inst swapMaster [[ord::get_db] findMaster $from]
set moved ""
foreach inst [$block getInsts] {
    if {[eco_kind $inst] eq "data" && ![string match spare_* [$inst getName]] && [$inst getName] ne $listed} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
        set moved [$inst getName]
        break
    }
}
puts "eco: swapped spare_0_inverter, put $listed back to $from, moved $moved"
