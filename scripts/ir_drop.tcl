# Static IR drop of one supply net at the specification's SRAM powers
foreach name {IR_DB IR_POWER IR_NET IR_OUT} {
    if {![info exists ::env($name)]} {
        error "ir_drop: environment variable $name is not set"
    }
}
set out $::env(IR_OUT)
set limit_pct 3.0

# The session reads no Liberty and defines no corner. With the flow's corners loaded, the solver
# gave a drop of several volts.
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Kit resistances in ohm per square and per cut
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401}
# IR_IDEAL names layers whose resistance is taken as nearly zero, so that a drop can be split
# into the parts that each group of layers causes.
if {[info exists ::env(IR_IDEAL)]} {
    foreach layer $::env(IR_IDEAL) {
        if {![dict exists $ohms $layer]} {
            error "ir_drop: IR_IDEAL names $layer, which has no resistance here"
        }
        dict set ohms $layer 1e-4
    }
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

# Trial grid
# IR_GRID gives the M5, M6 and M7 strap widths and pitches of a grid that replaces the database's
# own, so that grids can be compared on one placement.
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
    # The signal wires go first, since pdngen drops every via that a routed wire would short.
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach port [[$block findNet $name] getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
    pdngen -reset
    set_voltage_domain -power VDD -ground VSS

    lassign $::env(IR_GRID) m5_width m5_pitch m6_width m6_pitch m7_width m7_pitch

    # IR_PLACE moves macros before the trial grid is built, as "instance x y orientation; ...",
    # with the lower left corner in um, so that a floorplan change can be judged on one database.
    if {[info exists ::env(IR_PLACE)]} {
        foreach move [split $::env(IR_PLACE) ";"] {
            if {[string trim $move] eq ""} {
                continue
            }
            lassign $move name x y orientation
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ir_drop: IR_PLACE names $name, which is not in the database"
            }
            $inst setPlacementStatus PLACED
            $inst setOrient $orientation
            $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] \
                [expr {round($y * [$block getDbUnitsPerMicron])}]
            $inst setPlacementStatus FIRM
            puts "ir_drop: $name moved to ($x, $y) $orientation"
        }
    }

    source [file join [file dirname [info script]] .. flow pdn_grid.tcl]
}

# Track shares, counted as flow/pdn.tcl counts them
set die [$block getDieArea]
foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set clearance [expr {72 + [$layer getWidth] / 2}]
    set spans {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
                    if {$horizontal} {
                        lappend spans [list [$wire yMin] [$wire yMax]]
                    } else {
                        lappend spans [list [$wire xMin] [$wire xMax]]
                    }
                }
            }
        }
    }
    set spans [lsort -unique $spans]
    set taken 0
    foreach track $tracks {
        foreach span $spans {
            if {$track > [lindex $span 0] - $clearance && $track < [lindex $span 1] + $clearance} {
                incr taken
                break
            }
        }
    }
    puts [format "ir_drop: %s straps take %d of %d tracks (%.1f%%)" $layer_name $taken \
        [llength $tracks] [expr {100.0 * $taken / [llength $tracks]}]]
}

# Instance powers
# Each instance takes its power from the sign-off workload's table, and each SRAM the
# specification's fixed power in place of its Liberty power. IR_SRAM_POWER = table keeps the
# table's SRAM powers, which is the sign-off count.
set fixed_mw [dict create fakeram_256x64 1.5 fakeram7_256x32 0.9 fakeregfile_64x64 0.6]
if {[info exists ::env(IR_SRAM_POWER)] && $::env(IR_SRAM_POWER) ne "spec"} {
    if {$::env(IR_SRAM_POWER) ne "table"} {
        error "ir_drop: IR_SRAM_POWER is $::env(IR_SRAM_POWER), not spec or table"
    }
    set fixed_mw [dict create]
    puts "ir_drop: SRAM powers from the table"
}
set watts [dict create]
set channel [open $::env(IR_POWER) r]
if {[lindex [split [gets $channel] "\t"] 5] ne "total_w"} {
    error "ir_drop: $::env(IR_POWER) has no total_w column"
}
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $channel
set total 0.0
set missing 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $watts $name]} {
        if {![string match TAPCELL* $master] && ![string match FILLER* $master]} {
            incr missing
        }
        continue
    }
    set power [dict get $watts $name]
    if {[dict exists $fixed_mw $master]} {
        set power [expr {1e-3 * [dict get $fixed_mw $master]}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
}
if {$missing > 0} {
    error "ir_drop: $missing instances have no power in $::env(IR_POWER)"
}
puts [format "ir_drop: total power %.2f mW" [expr {1e3 * $total}]]

# Sources at the strap ends on the north and south edges
# The block pins become plain wires, and the strap ends become the pins that feed the net.
set supply 0.63
set name $::env(IR_NET)
set voltage [expr {$name eq "VDD" ? $supply : 0.0}]
set net [$block findNet $name]
if {$net eq "NULL"} {
    error "ir_drop: no net $name"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
}
set pin [odb::dbBPin_create $port]
set count 0
set seen [dict create]
foreach swire [$net getSWires] {
    foreach strap [$swire getWires] {
        if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M7"} {
            continue
        }

        # Block pins turned into wires lie on the straps, so each strap end is taken once.
        set key [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
        if {[$strap yMax] - [$strap yMin] < [$die dy] / 2 || [dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        set height [expr {[$strap xMax] - [$strap xMin]}]
        odb::dbBox_create $pin [$strap getTechLayer] [$strap xMin] [$strap yMin] [$strap xMax] \
            [expr {[$strap yMin] + $height}]
        odb::dbBox_create $pin [$strap getTechLayer] [$strap xMin] [expr {[$strap yMax] - $height}] \
            [$strap xMax] [$strap yMax]
        incr count 2
    }
}
if {$count == 0} {
    error "ir_drop: $name has no M7 strap across the die"
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv

# Worst instance pin
set channel [open $out/$name.voltage.csv r]
gets $channel
set worst 0.0
set where ""
set pins 0
while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y value
    if {![string is double -strict $value]} {
        error "ir_drop: line not understood: $line"
    }
    incr pins
    set drop [expr {$name eq "VDD" ? $supply - $value : $value}]
    if {$drop > $worst} {
        set worst $drop
        set where "$inst at ($x, $y)"
    }
}
close $channel
if {$pins == 0} {
    error "ir_drop: $out/$name.voltage.csv holds no pin"
}
set drop_pct [expr {100.0 * $worst / $supply}]
set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "ir_drop: %s %s, %d sources, worst drop %.2f mV (%.2f%%, at most %.1f%%) at %s" $name \
    $verdict $count [expr {1e3 * $worst}] $drop_pct $limit_pct $where]
if {$verdict eq "FAIL"} {
    exit 1
}
