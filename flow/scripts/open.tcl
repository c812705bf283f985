# ---------------------------------------------------------------------
# open.tcl
# Opens a stage database with libraries and constraints
# ---------------------------------------------------------------------

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
} else {
    source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
}

# =====================================================================
# Libraries, one corner
# =====================================================================

# SS for placement and setup, FF for hold and the fast views, TT for the
# typical views that sign-off reads at its typical corner. From the clock
# tree on, a stage loads SS and FF together (CORNERS), so that hold is
# repaired at both.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) :
                   ([info exists ::env(CORNER)] ? $::env(CORNER) : "slow")}]
set corner  [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

foreach lib_corner $corners {
    set flavor [dict get {slow SS fast FF typical TT} $lib_corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty {*}$corner_option $nldm/asap7sc7p5t_[format $group $vt $flavor]
        }
    }

    # The memory has a typical view only, read at every corner.
    read_liberty {*}$corner_option $nldm/fakeregfile_128x64.lib

    foreach block $partition_models {
        read_liberty {*}$corner_option $::env(FLOW_BUILD)/$block/views/${block}_${lib_corner}.lib
    }
}

# =====================================================================
# Database and constraints
# =====================================================================

read_db $::env(INPUT_DB)
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
source $platform/setRC.tcl

# A level may scale the estimate's wire resistance and capacitance
# towards its extraction. The platform's layer and wire values are set
# again with the factor; vias keep theirs.
if {[info exists rc_scale]} {
    set rc_file [open $platform/setRC.tcl]
    foreach line [split [read $rc_file] \n] {
        if {[regexp {^(set_(layer|wire)_rc .*-resistance )(\S+)( -capacitance )(\S+)(.*)$} $line \
                -> head - resistance middle capacitance tail]} {
            eval "$head[expr {$resistance * $rc_scale}]$middle[expr {$capacitance * $rc_scale}]$tail"
        }
    }
    close $rc_file
}

# A level may cap the moves of a setup repair after placement, so that
# the repair ends in bounded time on the bank.
set setup_iteration_option {}
if {[info exists setup_repair_iterations]} {
    set setup_iteration_option [list -max_iterations $setup_repair_iterations]
}
# The repairs after the tree may have a cap of their own.
set late_setup_iteration_option $setup_iteration_option
if {[info exists late_setup_repair_iterations]} {
    set late_setup_iteration_option [list -max_iterations $late_setup_repair_iterations]
}

# Platform cell exclusions, with DFFHQx4 added: it has no scan twin.
# Synthesis keeps every scan flop out, but here the SDFH drives stay free,
# so that repair can size a scan flop that drives a long net (a bank run
# 18 path lost 197 ps in an SDFHx1 driving 29 fF).
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells -quiet $pattern]
}
