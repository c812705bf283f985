# ---------------------------------------------------------------------
# global_place.tcl
# Global placement, pin placement and electrical repair
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]
file mkdir reports

set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# Both modes are repaired in one pass: the enable and the test mode are
# left free, so that repair buffers the scan enable and sees shift paths.
# The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# =====================================================================
# Placement
# =====================================================================

# A first pass without pins gives the pin placer cell positions. The top
# keeps the pins of its floorplan, placed against the partitions' pins,
# and CI keeps them as well, on the same edges.
set place_mode [expr {[info exists ::env(PLACE_MODE)] ? $::env(PLACE_MODE) : "full"}]
if {$place_mode ni {full ci}} {
    error "global_place: PLACE_MODE $place_mode is neither full nor ci"
}
if {$level ne "rxcm_top" && $place_mode eq "full"} {
    global_placement -skip_io -density $place_density
    source $::env(PROJECT_ROOT)/flow/scripts/pins.tcl
}

# The top places only its thin channels, between fixed partitions: there
# the routability mode inflated the cells by 110% and diverged, so a level
# may turn it off. CI turns it off too, since the reports that it judges
# need no routability. CI keeps the timing-driven mode, because its
# buffering is a fifth of the growth from synthesis, and without it the
# bank read two points low on utilization.
# A level may hold its output registers at their pins meanwhile
# (port_registers.tcl).
set held_registers {}
if {[info exists port_register_ports]} {
    source $::env(PROJECT_ROOT)/flow/scripts/port_registers.tcl
    set held_registers [port_registers_hold $block $port_register_ports 2.0 2.0]
}
if {$place_mode eq "ci" || ([info exists place_routability] && !$place_routability)} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -timing_driven -routability_driven -density $place_density
}
if {[llength $held_registers] > 0} {
    port_registers_release $held_registers
}

# =====================================================================
# Scan chains
# =====================================================================

# Partitions stitch by location here, once cells have their places. The
# top joins the partitions' chains with its own flops in its own script.
if {$level eq "rxcm_top"} {
    source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch_top.tcl
} else {
    source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
}

# =====================================================================
# Electrical repair
# =====================================================================

# Every port gets a buffer. At the top the link-layer and credit ports
# join the ingress's pins at the die edge, where the top has no rows, so
# their nets keep one wire (floorplan_top.tcl) and the ingress buffers
# them inside.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# =====================================================================
# Utilization
# =====================================================================

# Standard cells with scan flops, clock gates and taps, over the row area,
# which is the core less the memories and their halos.
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set dbu [$block getDbUnitsPerMicron]
set report [open reports/utilization.rpt w]
puts $report [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "row_area_um2 %.1f" [expr {$row_area / $dbu / $dbu}]]
puts $report [format "utilization %.4f" [expr {$cell_area / $row_area}]]
close $report
puts [format "utilization: %.1f%% of the row area" [expr {100.0 * $cell_area / $row_area}]]

# =====================================================================
# Constraint, memory and supply reports
# =====================================================================

# Reports are read in functional mode, as signed off.
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_setup -verbose > reports/check_setup.rpt

# Memories: inside the core, fixed, and clear of each other.
set report [open reports/macros.rpt w]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}
foreach inst $memories {
    set box [$inst getBBox]
    set state ok
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set state outside
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        set state unfixed
    }
    foreach other $memories {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
            [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            set state "overlaps [$other getName]"
        }
    }
    puts $report [format "macro %s %s %.3f %.3f %s" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $state]
}
puts $report "macros [llength $memories]"
close $report

# Cells are not on their rows yet, so the grid is checked with its fixed
# instances only: straps, pins and the memories.
set report [open reports/grid.rpt w]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file reports/grid_$net.rpt} message]} {
        puts $report "$net failed: $message"
    } else {
        puts $report "$net connected"
    }
}
close $report

write_db $::env(OUTPUT_DB)
