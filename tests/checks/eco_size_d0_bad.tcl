# Spare stage that goes too far

# Add one buffer that is not a spare, resize one start cell and move another by one site.
odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_extra_0
set resized ""
set moved ""
foreach inst [$block getInsts] {
    if {[eco_kind $inst] ne "data" || [string match spare_* [$inst getName]]} {
        continue
    }
    if {$resized eq "" && [regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
        set master [[ord::get_db] findMaster $stem[expr {$flavour eq "L" ? "R" : "L"}]]
        if {$master ne "NULL"} {
            $inst setDoNotTouch 0
            $inst swapMaster $master
            set resized [$inst getName]
            continue
        }
    }
    if {$moved eq ""} {
        lassign [$inst getLocation] x y
        $inst setDoNotTouch 0
        $inst setLocation [expr {$x + 54}] $y
        set moved [$inst getName]
    }
    if {$resized ne "" && $moved ne ""} {
        break
    }
}
puts "eco: added eco_extra_0, resized $resized, moved $moved"
