# ---------------------------------------------------------------------
# clock_arrivals.tcl
# Clock arrivals and boundary registers of one level
# ---------------------------------------------------------------------

# Usage: ARRIVAL_LEVEL=rxcm_bank ARRIVAL_CORNER=slow ARRIVAL_NETLIST=final.v
#        ARRIVAL_SPEF=final.spef ARRIVAL_SDC=rxcm_bank.func.sdc ARRIVAL_OUT=table
#        [ARRIVAL_VIEWS=folder of the partitions' views] sta -no_init -exit clock_arrivals.tcl

proc stop {message} {
    puts "FAIL $message"
    puts "clock_arrivals: cannot run"
    exit 1
}

foreach variable {ARRIVAL_LEVEL ARRIVAL_CORNER ARRIVAL_OUT FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
foreach variable {ARRIVAL_NETLIST ARRIVAL_SPEF ARRIVAL_SDC} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        stop "$variable names no file"
    }
}
set level  $::env(ARRIVAL_LEVEL)
set corner $::env(ARRIVAL_CORNER)
if {$corner ni {slow fast}} {
    stop "ARRIVAL_CORNER is $corner, not slow or fast"
}
set partitions {rxcm_bank rxcm_ingress}

# Ports that carry no functional data in this mode
set quiet_ports {core_clk reg_clk scan_en test_mode scan_in* scan_out*}

# =====================================================================
# Design
# =====================================================================

source [file join [file dirname [info script]] read_libraries.tcl]
if {$level eq "rxcm_top"} {
    if {![info exists ::env(ARRIVAL_VIEWS)]} {
        stop "ARRIVAL_VIEWS is not set"
    }
    foreach partition $partitions {
        set view $::env(ARRIVAL_VIEWS)/$partition/views/${partition}_$corner.lib
        if {![file isfile $view]} {
            stop "no view $view"
        }
        read_liberty $view
    }
}
read_verilog $::env(ARRIVAL_NETLIST)
if {[catch {link_design $level} message]} {
    stop "link: $message"
}

# The tree is not declared built, so the port budgets keep their ideal
# reference, which clock arrivals do not use, and the constraints skip
# their search for the mean arrival. Parasitics come after the
# constraints, whose loads they would otherwise miss.
if {[catch {read_sdc $::env(ARRIVAL_SDC)} message]} {
    stop "constraints: $message"
}
read_spef $::env(ARRIVAL_SPEF)
set_propagated_clock [all_clocks]

# An arrival asked for before the first timing update crashed this
# OpenSTA, so the update comes first.
sta::worst_slack_cmd max

# Arrival of the rising edge, early and late, in ps
proc arrival {pin} {
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    return [expr {[llength $clocks] ? [get_property [lindex $clocks 0] name] : "none"}]
}

# A port has no cell of its own, so it gives an empty list.
proc cell_of {object} {
    if {[llength [get_ports -quiet [get_full_name $object]]]} {
        return {}
    }
    return [get_cells -of_objects $object]
}

proc clock_pin_of {pin} {
    set cell [cell_of $pin]
    if {![llength $cell]} {
        return {}
    }
    return [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
}

proc quiet {name} {
    global quiet_ports
    foreach pattern $quiet_ports {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set out [open $::env(ARRIVAL_OUT) w]
puts $out "level $level"
puts $out "corner $corner"

# =====================================================================
# Sinks
# =====================================================================

# Both clock pins of every memory, read and write
set memory_pins {}
foreach memory [get_cells -quiet -hier -filter "ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $memory -filter "is_clock"] {
        dict set memory_pins [get_full_name $pin] 1
        puts $out "sink [get_full_name $pin] memory [clock_of $pin] [join [arrival $pin]]"
    }
}
set registers 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $memory_pins $name]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $partitions} continue
    puts $out "sink $name register [clock_of $pin] [join [arrival $pin]]"
    incr registers
}
if {!$registers} {
    close $out
    stop "no register clock pin in $level"
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts $out "clock_port [get_property $clock name] [get_full_name $source] [join [arrival $source]]"
    }
}

# =====================================================================
# Boundary registers
# =====================================================================

if {$level ne "rxcm_top"} {
    # A partition's port registers, by port
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[quiet $name]} continue
        foreach end [get_fanout -from $port -endpoints_only -flat] {
            foreach clock_pin [clock_pin_of $end] {
                puts $out "port $name in [get_full_name $clock_pin]"
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {[quiet $name]} continue
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            if {[llength [cell_of $start]] && [get_property $start is_register_clock]} {
                puts $out "port $name out [get_full_name $start]"
            }
        }
    }
} else {
    # The top's registers and partitions on each side of a partition pin.
    # A partition output that reaches another partition gives that pair.
    foreach instance [get_cells -filter "ref_name == rxcm_bank || ref_name == rxcm_ingress" *] {
        set instance_name [get_full_name $instance]
        puts $out "partition $instance_name [get_property $instance ref_name]"
        foreach pin [get_pins -of_objects $instance] {
            set port [get_property $pin lib_pin_name]
            set name "$instance_name/$port"
            if {$port eq "core_clk"} {
                puts $out "partition_clock $instance_name [join [arrival $pin]]"
                continue
            }
            if {[quiet $port]} continue
            if {[get_property $pin direction] eq "input"} {
                foreach start [get_fanin -to $pin -startpoints_only -flat] {
                    set cell [cell_of $start]
                    if {![llength $cell] || [get_property $cell ref_name] in $partitions} continue
                    if {[get_property $start is_register_clock]} {
                        puts $out "talk reg:[get_full_name $start] pin:$name"
                    }
                }
            } else {
                foreach end [get_fanout -from $pin -endpoints_only -flat] {
                    set cell [cell_of $end]
                    if {![llength $cell]} continue
                    if {[get_property $cell ref_name] in $partitions} {
                        puts $out "talk pin:$name pin:[get_full_name $end]"
                    } else {
                        foreach clock_pin [clock_pin_of $end] {
                            puts $out "talk pin:$name reg:[get_full_name $clock_pin]"
                        }
                    }
                }
            }
        }
    }
}
close $out
puts "clock_arrivals: $level at $corner written to $::env(ARRIVAL_OUT)"
exit 0
