# ---------------------------------------------------------------------
# read_libraries.tcl
# ASAP7 and memory Liberty of one corner for sta
# ---------------------------------------------------------------------

# Expects corner (slow or fast) and FLOW_HOME.
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavor [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt $flavor]
    }
}

# The memory has a typical view only, read at both corners.
read_liberty $nldm/fakeregfile_128x64.lib
