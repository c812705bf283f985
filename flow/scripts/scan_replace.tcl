# ---------------------------------------------------------------------
# scan_replace.tcl
# Swaps plain flops for scan flops by database edit
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

# scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of
# the same drive and flavor, under the same name. Chains are stitched in a
# later pass: until then SI takes the flop's own QN.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $plain -> drive flavor]} {
        if {[string match DFF* $plain] || [string match DHL* $plain] || [string match DLL* $plain]} {
            lappend kept "[$inst getName] ($plain)"
        }
        continue
    }
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]

    $inst rename "${name}_plain"
    set flop [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    if {$status ne "NONE"} {
        $flop setOrient $orientation
        $flop setLocation $x $y
        $flop setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan_replace: $swapped flops swapped for SDFH"
if {[llength $kept]} {
    puts "scan_replace: [llength $kept] sequential cells have no scan twin:"
    foreach line [lrange $kept 0 19] { puts "  $line" }
    error "scan_replace: every flop must be a scan flop"
}

write_db $::env(OUTPUT_DB)
