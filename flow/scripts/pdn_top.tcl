# ---------------------------------------------------------------------
# pdn_top.tcl
# Power grid of the top: pdn.tcl, with one more M7 pair over the west
# channel
# ---------------------------------------------------------------------

# The band shift of the floorplan (floorplan_top.tcl) leaves a gap over
# the west channel's centre, and one more VDD and VSS pair on M7 stands
# there, so that the channel's M6 straps meet M7. Without it the channel
# had no M7 strap above it, its cells were fed along M5 from the south
# channel, and top run 18 read 1.067% of drop on VDD at a clock buffer
# there, against the top's 1%.
#
# pdn.tcl builds every level's grid and is left as it is, so that the
# partitions' stage keys stay; the pair joins the grid's definition just
# before pdn.tcl runs pdngen.
rename pdngen pdngen_builtin
proc pdngen {args} {
    global block bank_stack strap_width strap_spacing die_width core_left
    set ingress_box [[$block findInst u_ingress] getBBox]
    set bank_left [ord::dbu_to_microns [[[$block findInst [lindex $bank_stack 0]] getBBox] xMin]]
    set west_centre [expr {([ord::dbu_to_microns [$ingress_box xMax]] + $bank_left) / 2}]
    set pair_width [expr {2 * $strap_width + $strap_spacing}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} continue
        if {[ord::dbu_to_microns [$box xMin]] < $west_centre + $pair_width / 2
            && [ord::dbu_to_microns [$box xMax]] > $west_centre - $pair_width / 2} {
            error "pdn_top: the west channel's M7 pair would enter a kept band"
        }
    }
    add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
        -pitch $die_width -offset [expr {$west_centre - $pair_width / 2 - $core_left}] \
        -number_of_straps 1
    puts [format "pdn_top: M7 pair over the west channel at %.3f um" $west_centre]
    pdngen_builtin {*}$args
}

source $::env(PROJECT_ROOT)/flow/scripts/pdn.tcl
