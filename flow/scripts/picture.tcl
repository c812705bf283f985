# ---------------------------------------------------------------------
# picture.tcl
# Writes the boxes of a placed level for its picture
# ---------------------------------------------------------------------

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set out [open $::env(OUTPUT_BOXES) w]

proc box {kind rect} {
    upvar out out
    puts $out "$kind [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
        [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]"
}

box die [$block getDieArea]
box core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        box block [$inst getBBox]
    } elseif {[string match TAPCELL* [$master getName]]} {
        box tap [$inst getBBox]
    } elseif {[string match SDF* [$master getName]]} {
        box flop [$inst getBBox]
    } else {
        box cell [$inst getBBox]
    }
}
foreach obstruction [$block getObstructions] {
    box band [$obstruction getBBox]
}
close $out
