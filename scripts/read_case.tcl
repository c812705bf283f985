# ---------------------------------------------------------------------
# read_case.tcl
# Database from a hand-written DEF for the target checks
# ---------------------------------------------------------------------

# Usage: CASE_DEF=case.def [CASE_LEF=blocks.lef] CASE_DB=case.odb openroad -exit read_case.tcl

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeregfile_128x64.lef
if {[info exists ::env(CASE_LEF)] && $::env(CASE_LEF) ne ""} {
    read_lef $::env(CASE_LEF)
}
read_def $::env(CASE_DEF)
write_db $::env(CASE_DB)
