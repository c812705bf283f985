# ---------------------------------------------------------------------
# abstract_outline.tcl
# Widens an early abstract's obstructions to the block's outline
# ---------------------------------------------------------------------

# An abstract written before routing obstructs only what the block holds
# then: the bank's tree-stage abstract left 1.057 um free along its lower
# and upper edges on M1 to M6, the top routed merge_busy on M2 there, and
# the final bank's wires in that strip shorted it (top run 20, lvs). The
# routed block reaches its edges, so an early abstract obstructs every
# layer that it names over the whole outline.
proc obstruct_outline {lef_file block} {
    set die [$block getDieArea]
    set width  [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set file [open $lef_file]
    set text [read $file]
    close $file
    set start [string first "\n  OBS" $text]
    if {$start < 0} {
        error "obstruct_outline: no OBS section in $lef_file"
    }
    set stop [string first "\n  END" $text $start]
    set section [string range $text $start $stop]
    set count [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $section \
                   "RECT  0 0 $width $height ;" section]
    if {$count == 0} {
        error "obstruct_outline: no obstruction rectangle in $lef_file"
    }
    set file [open $lef_file w]
    puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$section[string range $text [expr {$stop + 1}] end]"
    close $file
    puts "obstruct_outline: $count obstruction rectangles widened to 0 0 $width $height"
}
