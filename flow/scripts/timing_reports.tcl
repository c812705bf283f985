# ---------------------------------------------------------------------
# timing_reports.tcl
# Slack summary, paths by unit, memory reads
# ---------------------------------------------------------------------

if {![info exists report_dir]} {
    set report_dir reports
}
file mkdir $report_dir

# Two reports below are appended path by path, so a rerun starts them afresh.
file delete -force $report_dir/unit_paths.rpt $report_dir/loops.rpt

report_wns > $report_dir/wns.rpt
report_tns > $report_dir/tns.rpt
report_worst_slack -max > $report_dir/worst_slack.rpt
report_worst_slack -min > $report_dir/worst_hold.rpt
if {[llength $corners] > 1} {
    foreach corner_name $corners {
        report_checks -path_delay min -scenes $corner_name -format end -group_path_count 1 \
            >> $report_dir/worst_hold.rpt
        report_checks -path_delay max -scenes $corner_name -format end -group_path_count 1 \
            >> $report_dir/worst_slack.rpt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
check_setup -verbose > $report_dir/check_setup.rpt

# =====================================================================
# Worst path into each unit
# =====================================================================

# Endpoints are grouped by the first name in their instance path.
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$path_end pin]]
    set path [split $pin /]
    if {[llength $path] > 2} {
        set unit [lindex $path 0]
    } elseif {[llength $path] == 2} {
        set unit "(own logic)"
    } else {
        set unit "(output ports)"
    }
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list [$path_end slack] $pin [$path_end pin]]
    }
}
set report [open $report_dir/units.rpt w]
puts $report [format "%-24s %10s  %s" Unit "Slack ps" Endpoint]
dict for {unit entry} $worst {
    lassign $entry slack pin
    puts $report [format "%-24s %10.1f  %s" $unit [sta::time_sta_ui $slack] $pin]
}
close $report
dict for {unit entry} $worst {
    report_checks -path_delay max -to [lindex $entry 2] -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $report_dir/unit_paths.rpt
}

# =====================================================================
# Memory reads and the worst paths overall
# =====================================================================

set memories [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
if {[llength $memories]} {
    report_checks -path_delay max -from $memories -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $report_dir/memory_reads.rpt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $report_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/hold_paths.rpt
report_design_area

# =====================================================================
# Loops inside a unit
# =====================================================================

# Paths that start and end in one unit: the admission and delivery
# bypass loops of the bank.
set loop_units [expr {$level eq "rxcm_bank" ? {u_admit u_deliver} : {}}]
foreach unit $loop_units {
    set cells [get_cells -quiet -filter "full_name =~ $unit/*" *]
    if {![llength $cells]} {
        puts "timing_reports: no cells in $unit"
        continue
    }
    report_checks -path_delay max -from $cells -to $cells -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report_dir/loops.rpt
}
