# Pins kept from an earlier layout

source flow/common.tcl
load_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# read the signal pins of the earlier layout's DEF
set pin_source $::env(FLOW_PIN_SOURCE)
set channel [open $pin_source]
set text [read $channel]
close $channel
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    error "no PINS section in $pin_source"
}

# Give each port the shape and place that it had there. Supply pins are left to the grid stage.
set shape_pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N$}
set kept 0
foreach entry [split $pin_text ";"] {
    if {![regexp {^\s*- (\S+) } $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
        continue
    }
    if {![regexp $shape_pattern [string trim $entry] -> layer_name x1 y1 x2 y2 x y]} {
        error "pin $name of $pin_source has no single placed shape in orientation N"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of $pin_source is no port of $level"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus FIRM
    incr kept
}

# check that every signal port was given its place
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$kept != $ports} {
    error "$kept pins kept from $pin_source, but $level has $ports signal ports"
}
puts "floorplan: $kept pins kept from $pin_source"

save_stage floorplan
