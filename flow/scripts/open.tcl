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
# typical views that sign-off reads at its typical corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set flavor [dict get {slow SS fast FF typical TT} $corner]

foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt $flavor]
    }
}

# The memory has a typical view only, read at every corner.
read_liberty $nldm/fakeregfile_128x64.lib

foreach block $partition_models {
    read_liberty $::env(FLOW_BUILD)/$block/views/${block}_${corner}.lib
}

# =====================================================================
# Database and constraints
# =====================================================================

read_db $::env(INPUT_DB)
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
source $platform/setRC.tcl

# Platform cell exclusions, with DFFHQx4 added: it has no scan twin.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells -quiet $pattern]
}
