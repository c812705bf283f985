# ---------------------------------------------------------------------
# finish.tcl
# Extraction, final reports and hand-off files
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]
set report_dir reports/final
file mkdir $report_dir

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]

# =====================================================================
# Hand-off files
# =====================================================================

# Written ahead of extraction, which drops the router's patches from the
# wires it reads.
write_db final.odb
write_def final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only final.v
write_verilog final_physical.v
write_sdc -no_timestamp final.sdc

# =====================================================================
# Extraction
# =====================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef final.spef
foreach corner_name $corners {
    read_spef -corner $corner_name final.spef
}

# =====================================================================
# Reports in functional mode
# =====================================================================

report_clock_skew > $report_dir/skew.rpt
report_clock_latency > $report_dir/latency.rpt
source $::env(PROJECT_ROOT)/flow/scripts/timing_reports.tcl
report_design_area > $report_dir/area.rpt
