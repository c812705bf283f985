# ---------------------------------------------------------------------
# top_ir.tcl
# Top static IR drop with partition power along its pins
# ---------------------------------------------------------------------

# The solver draws a hardened block's power at one node on each of its
# supply pin shapes. The partitions' M6 pins run the length of the block,
# so here each shape is cut into pieces of IR_PIECE um, and the block's
# power is drawn over all of them, as its rows draw it.

foreach name {IR_DB IR_POWER IR_PARTITION_POWER IR_OUT} {
    if {![info exists ::env($name)]} {
        puts "top_ir: $name is not set"
        exit 1
    }
}
set piece  [expr {[info exists ::env(IR_PIECE)] ? $::env(IR_PIECE) : 5.4}]
set volts  [expr {[info exists ::env(IR_VOLTS)] ? $::env(IR_VOLTS) : 0.7}]
set limit  [expr {[info exists ::env(IR_LIMIT)] ? $::env(IR_LIMIT) : 1.0}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $::env(IR_OUT)

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# =====================================================================
# Resistances
# =====================================================================

# The platform's per-length values are for the layer's minimum width,
# in kohm: sheet resistance is that times the width. Cut values are per
# cut. M8 and M9 carry no shape of the top and take M7's value.
set rc_file [open $platform/setRC.tcl]
set sheet {}
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name value]} {
        set layer [$tech findLayer $name]
        set width [expr {double([$layer getWidth]) / $dbu}]
        dict set sheet $name [expr {$value * 1000.0 * $width}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name value]} {
        dict set sheet $name [expr {$value * 1000.0}]
    }
}
close $rc_file
foreach {name from} {M8 M7 M9 M7 V0 V1 V9 V8} {
    if {![dict exists $sheet $name]} { dict set sheet $name [dict get $sheet $from] }
}
dict for {name ohms} $sheet {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} { $layer setResistance $ohms }
}

# =====================================================================
# Partition supply pins in pieces
# =====================================================================

set partition_power {}
foreach {master_name milliwatts} $::env(IR_PARTITION_POWER) {
    dict set partition_power $master_name $milliwatts
}
set pieces 0
dict for {master_name milliwatts} $partition_power {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        puts "top_ir: no master $master_name"
        exit 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            set shapes {}
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach box [$mpin getGeometry] { odb::dbBox_destroy $box }
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
                set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
                set count [expr {max(1, int(round($length / ($piece * $dbu))))}]
                for {set k 0} {$k < $count} {incr k} {
                    set a [expr {($horizontal ? $x0 : $y0) + $k * $length / $count}]
                    set b [expr {($horizontal ? $x0 : $y0) + ($k + 1) * $length / $count}]
                    set part [odb::dbMPin_create $mterm]
                    if {$horizontal} {
                        odb::dbBox_create $part $layer $a $y0 $b $y1
                    } else {
                        odb::dbBox_create $part $layer $x0 $a $x1 $b
                    }
                    incr pieces
                }
            }
        }
    }
}
puts "top_ir: partition supply pins cut into $pieces pieces of about $piece um"

# =====================================================================
# Power
# =====================================================================

# Standard cells take the power that sign-off found for them, and each
# partition instance its own run's total.
set power_file [open $::env(IR_POWER)]
set header [gets $power_file]
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    puts "top_ir: $::env(IR_POWER) has no instance and total_w columns"
    exit 1
}
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set cells 0
while {[gets $power_file line] >= 0} {
    set fields [split $line \t]
    if {![dict exists $by_name [lindex $fields 0]]} {
        puts "top_ir: no instance [lindex $fields 0]"
        exit 1
    }
    set inst [dict get $by_name [lindex $fields 0]]
    if {[[$inst getMaster] isBlock]} continue
    psm::set_inst_power $inst [sta::cmd_scene] [lindex $fields end]
    incr cells
}
close $power_file
set partitions 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $partition_power $master_name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $partition_power $master_name] / 1000.0}]
        incr partitions
    }
}
puts "top_ir: power on $cells cells and $partitions partitions"

# =====================================================================
# Drop
# =====================================================================

# The top is fed over its supply pins, the M7 straps.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set status 0
set report [open $::env(IR_OUT)/top_ir.rpt w]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL \
        -voltage_file $::env(IR_OUT)/$net.voltage.csv -enable_em -em_outfile $::env(IR_OUT)/$net.current.csv
    set worst 0.0
    set where ""
    set voltage_file [open $::env(IR_OUT)/$net.voltage.csv]
    gets $voltage_file
    while {[gets $voltage_file line] >= 0} {
        lassign [split $line ,] inst - - x y voltage
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
    }
    close $voltage_file
    set percent [expr {100.0 * $worst / $volts}]
    set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { set status 1 }
    set text [format "%s %s %.3f %% (at most %s), %.1f mV at %s" $verdict $net $percent $limit [expr {1000.0 * $worst}] $where]
    puts $report $text
    puts "top_ir: $text"
}
close $report
exit $status
