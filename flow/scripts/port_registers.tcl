# ---------------------------------------------------------------------
# port_registers.tcl
# Output registers held at their pins during timing-driven placement
# ---------------------------------------------------------------------

# Sourced by global_place.tcl once the pins are placed, for a level that
# sets port_register_ports (output port patterns). The register that
# drives such a port, directly or through up to two single-input cells,
# or each register that feeds the select cell that drives it alone, is
# set at the pin's height a few microns inside the core edge and held
# FIRM while the timing-driven placement runs, so that its logic is drawn
# towards the pin and not the register towards its logic. In bank run 19
# the output queue's port entry lay beside the payload memories, 570 ps of
# wire from its east pins, and out_data[220] missed its budget by 264.5 ps.
# port_registers_release sets them PLACED again, so that legalisation and
# the later stages move them as any other cell.

# Registers that reach net through at most depth cells, where every net
# on the way feeds one pin only. A scan input does not count, since the
# chain links every register's output.
proc port_registers_feeding {net depth} {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            incr sinks
        }
    }
    if {$driver eq "" || $sinks != 1 || [llength [$net getBTerms]] > 0} {
        return {}
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    if {$depth == 0} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[port_registers_feeding [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

proc port_registers_hold {block patterns inset_um column_um} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set row_count  [expr {([$core yMax] - [$core yMin]) / $row_height}]
    set held {}
    array set column {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1; break }
        }
        if {!$match} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        # Walk back from the port through buffers and inverters. A port
        # driven by a select of registers, such as the bank's output queue
        # in turn, holds each register that feeds only that select.
        set register {}
        set stop {}
        for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm; break }
            }
            if {$driver eq ""} break
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} { set register $inst; break }
            if {![regexp {^(BUF|INV|HB)} $master]} { set stop $inst; break }
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
            }
        }
        set registers {}
        if {$register ne ""} {
            set registers [list $register]
        } elseif {$stop ne ""} {
            foreach iterm [$stop getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend registers {*}[port_registers_feeding [$iterm getNet] 2]
                }
            }
        }
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} continue
        set box [[lindex $pins 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        # Nearest row, then a column further in for each register on it.
        set row [expr {int(double($pin_y - [$core yMin]) / $row_height)}]
        set row [expr {max(0, min($row_count - 1, $row))}]
        foreach register $registers {
            if {[lsearch -exact $held $register] >= 0} continue
            if {[$register getPlacementStatus] in {FIRM LOCKED}} continue
            if {![info exists column($row)]} { set column($row) 0 }
            set width [[$register getMaster] getWidth]
            set inset [expr {round(($inset_um + $column($row) * $column_um) * $dbu)}]
            if {$pin_x > ([$core xMin] + [$core xMax]) / 2} {
                set x [expr {[$core xMax] - $inset - $width}]
            } else {
                set x [expr {[$core xMin] + $inset}]
            }
            incr column($row)
            $register setLocation $x [expr {[$core yMin] + $row * $row_height}]
            $register setPlacementStatus FIRM
            lappend held $register
        }
    }
    puts "port_registers: [llength $held] output registers held at their pins"
    return $held
}

proc port_registers_release {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
