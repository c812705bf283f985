# ---------------------------------------------------------------------
# net_drivers.tcl
# Every signal net with a load has exactly one driver
# ---------------------------------------------------------------------

# A driver is an instance output (or inout) or an input port of the
# block; a load is an instance input or an output port. Returns one line
# for each net that breaks the rule, empty when none does. Supply nets are
# left out. The ECO calls it after its edits and stops on any line: in top
# run 17 its slew split took a net's driver among the buffer's loads, which
# left the buffer's input undriven and its output net with two drivers.
proc net_driver_faults {block} {
    set faults {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            switch [$iterm getIoType] {
                OUTPUT { incr drivers }
                INOUT  { incr drivers }
                default { incr loads }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
        }
        if {$loads > 0 && $drivers != 1} {
            lappend faults "[$net getName]: $drivers drivers for $loads loads"
        } elseif {$drivers > 1} {
            lappend faults "[$net getName]: $drivers drivers"
        }
    }
    return $faults
}

# Stops the stage with the faults listed.
proc require_net_drivers {block where} {
    set faults [net_driver_faults $block]
    foreach fault [lrange $faults 0 19] {
        puts "net drivers ($where): $fault"
    }
    if {[llength $faults]} {
        error "net drivers ($where): [llength $faults] nets without exactly one driver"
    }
    puts "net drivers ($where): every loaded net has one driver"
}
