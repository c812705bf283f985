# ---------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold across the partitions
# ---------------------------------------------------------------------

# Usage: FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP=top.v ... sta -no_init -exit flat_timing.tcl

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc stop {message} {
    puts "FAIL $message"
    puts "flat_timing: cannot run"
    exit 1
}

foreach variable {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_CLOCKS FLAT_REPORT FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
foreach variable {FLAT_SDC FLAT_TOP FLAT_BANK FLAT_INGRESS FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_INGRESS_SPEF} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        stop "$variable names no file"
    }
}
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set clocks  $::env(FLAT_CLOCKS)
if {$corner ni {slow fast}} {
    stop "FLAT_CORNER is $corner, not slow or fast"
}
if {$clocks ni {propagated ideal}} {
    stop "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
puts "flat_timing: $mode mode, $corner corner, $clocks clocks"

# =====================================================================
# Libraries of one corner
# =====================================================================

source [file join [file dirname [info script]] read_libraries.tcl]

# =====================================================================
# Netlists and parasitics
# =====================================================================

read_verilog $::env(FLAT_BANK)
read_verilog $::env(FLAT_INGRESS)
read_verilog $::env(FLAT_TOP)
if {[catch {link_design rxcm_top} message]} {
    stop "link: $message"
}

set banks   [get_cells -quiet -filter "ref_name == rxcm_bank" *]
set ingress [get_cells -quiet -filter "ref_name == rxcm_ingress" *]
if {[llength $banks] != 4 || [llength $ingress] != 1} {
    stop "the top holds [llength $banks] rxcm_bank and [llength $ingress] rxcm_ingress instances, not 4 and 1"
}
foreach instance [concat $banks $ingress] {
    set name [get_full_name $instance]
    if {![llength [get_cells -quiet $name/*]]} {
        stop "$name is linked as a black box"
    }
}

# Each partition's parasitics go in under its instance path.
proc read_parasitics {} {
    global banks ingress
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $banks {
        read_spef -path [get_full_name $instance] $::env(FLAT_BANK_SPEF)
    }
    read_spef -path [get_full_name $ingress] $::env(FLAT_INGRESS_SPEF)
}
read_parasitics

# Parasitics read a second time before the first timing update were
# counted twice (the bank's worst setup path came out 240 ps slower), so
# the timing graph is built before the constraints.
sta::worst_slack_cmd max

# =====================================================================
# Constraints
# =====================================================================

if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
    stop "constraints: $message"
}

# The top's own constraints name no memory, so the memories' doubled
# derate of the partition constraints is added here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The constraints set port loads after the parasitics were read, and
# OpenSTA times such a load wrongly until the parasitics are read again.
read_parasitics

# =====================================================================
# Annotation
# =====================================================================

# A driver whose net has no load needs no parasitics, and with ideal
# clocks neither does the clock network.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).annotation
set stream [open $::env(FLAT_REPORT).annotation]
set lines [split [read $stream] "\n"]
close $stream
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
    stop "annotation: no count of unannotated drivers in [file tail $::env(FLAT_REPORT)].annotation"
}
set loaded {}
foreach line [lrange $lines 1 $listed] {
    set name [string trim $line]
    if {[llength [set pin [get_pins -quiet $name]]]} {
        if {$clocks eq "ideal" && [llength [get_property $pin clocks]]} continue
        set net [get_nets -quiet -of_objects $pin]
    } elseif {$clocks eq "ideal" && $name in $clock_sources} {
        continue
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        stop "annotation: driver $name is neither a pin nor a port"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fail "annotation: [llength $loaded] loaded drivers have no parasitics, [lindex $loaded 0] first"
    foreach name [lrange $loaded 0 9] {
        puts "  $name"
    }
} else {
    puts "pass annotation: every loaded driver has parasitics ($listed without a load)"
}

# =====================================================================
# Slack
# =====================================================================

# Setup is signed off at the slow corner, hold at both.
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing, $mode mode, $corner corner, $clocks clocks"
puts $report ""
foreach side $sides {
    set check [dict get {max setup min hold} $side]
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    if {$worst > 1e-3} {
        stop "$mode $corner $check: no constrained path"
    }
    set text [format "%s WNS %s ps, TNS %s ps, %d failing endpoints" $check \
        [sta::format_time $worst 1] [sta::format_time $total 1] $count]
    puts $report $text
    if {$worst < 0} {
        fail "$mode $corner $text"
    } else {
        puts "pass $mode $corner $text"
    }
}
close $report

foreach side $sides {
    report_checks -path_delay $side -group_path_count 20 -format end -digits 1 >> $::env(FLAT_REPORT)
    report_checks -path_delay $side -group_path_count 3 -fields {fanout} -digits 1 >> $::env(FLAT_REPORT)
}
puts "flat_timing: report in $::env(FLAT_REPORT)"

# =====================================================================
# Verdict
# =====================================================================

if {$failures} {
    puts "flat_timing: $failures failures"
    exit 1
}
puts "flat_timing: PASS"
exit 0
