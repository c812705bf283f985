# ---------------------------------------------------------------------
# check_net_drivers.tcl
# Reads CHECK_DB and fails unless every loaded net has one driver
# ---------------------------------------------------------------------

# With CHECK_BREAK set, the script first moves one instance output to
# another instance's output net, the fault that the ECO's slew split made
# in top run 17: the first net is left without a driver and the second
# has two. The check must then fail.
source $::env(PROJECT_ROOT)/flow/scripts/net_drivers.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_BREAK)]} {
    set moved {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] < 2} continue
            lappend moved $iterm $net
            if {[llength $moved] == 4} break
        }
        if {[llength $moved] == 4} break
    }
    lassign $moved first_pin first_net second_pin second_net
    $first_pin disconnect
    $first_pin connect $second_net
    puts "broken: [[$first_pin getInst] getName] moved from [$first_net getName] to [$second_net getName]"
}

if {[catch {require_net_drivers $block [file tail $::env(CHECK_DB)]} message]} {
    puts "FAIL: $message"
    exit 1
}
puts "pass: net drivers"
