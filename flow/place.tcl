# Placement of foe: global placement, scan stitching, repair and legalization
source [file join [file dirname [info script]] common.tcl]

set build $::env(FOE_BUILD)
read_db $build/4_scan.odb
foe_design_settings
source constraints/func.sdc
set block [ord::get_db_block]

# Routing layers as the global router will see them
set_routing_layers -signal [join $foe_signal_layers -] -clock [join $foe_clock_layers -]

# Global placement
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# Clock domain of a flop
# The clock pin is traced back through the clock gate and any buffer or inverter to the port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Source of a flop's D input, through buffers and inverters
# Returns the port or the driving flop.
proc data_source {inst} {
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $driver]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set iterm [$driver findITerm A]
    }
    return ""
}

# Scan flops by clock domain
# Flops behind the acquisition clock gate trace to clk_dsp and join its chains.
set domain [dict create clk_dsp {} clk_cfg {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain $clock]} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    dict lappend domain $clock $inst
    dict set domain_of $inst $clock
}

# Synchronizer first stages
# A flop whose D comes from an asynchronous reset port or from a flop of the other clock is the
# first stage of a synchronizer. No chain may end on one, since scan_out would then carry a
# metastable value into the tester.
set first_stages [dict create]
foreach inst [dict keys $domain_of] {
    set source [data_source $inst]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in {rst_dsp_n rst_cfg_n}} {
        dict set first_stages $inst 1
    } elseif {[lindex $source 0] eq "flop"
              && [dict get $domain_of [lindex $source 1]] ne [dict get $domain_of $inst]} {
        dict set first_stages $inst 1
    }
}

# Chain order by location
# Each chain covers one vertical strip of the die. It runs north along the west half of its strip
# and back south along the east half, so that it starts and ends near the scan pins on the south
# edge.
proc location {inst} {
    return [$inst getLocation]
}

proc strip_order {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [location $inst] 0]}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
    set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
    set north [lsort -integer -index 1 [lmap inst $west {list $inst [lindex [location $inst] 1]}]]
    set south [lsort -integer -decreasing -index 1 [lmap inst $east {list $inst [lindex [location $inst] 1]}]]
    return [lmap item [concat $north $south] {lindex $item 0}]
}

proc split_by_x {insts count} {
    set by_x [lmap item [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [location $inst] 0]}]] {lindex $item 0}]
    set strips {}
    set total [llength $by_x]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend strips [lrange $by_x $first $last]
    }
    return $strips
}

set chains {}
foreach strip [split_by_x [dict get $domain clk_dsp] 9] {
    lappend chains [list clk_dsp [strip_order $strip]]
}
lappend chains [list clk_cfg [strip_order [dict get $domain clk_cfg]]]

# A chain that would end on a synchronizer first stage ends one flop earlier instead.
proc fix_end {order} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {![dict exists $::first_stages [lindex $order $i]]} {
            set last [lindex $order $i]
            return [concat [lreplace $order $i $i] [list $last]]
        }
    }
    error "scan: a chain holds only synchronizer first stages"
}

# Stitching
# SDFH has only QN, so every flop passes the inverted bit on and a chain of n flops inverts the
# shifted data n times: scan_out shows each bit complemented when n is odd.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock order
    set order [fix_end $order]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low; the port moves to the last QN and an unused tie cell goes.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }

    set length [llength $order]
    set inverting [expr {$length % 2 ? "inverting" : "non-inverting"}]
    puts $report "chain $index $clock $length $inverting"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "scan: chain $index on $clock, $length flops, $inverting, ends on [[lindex $order end] getName]"
    incr index
}
close $report
puts "scan: [dict size $first_stages] synchronizer first stages, none at a chain end"

# Repair and legalization
# scan_en is held at 0 by case analysis in the functional SDC, and repair_design leaves a constant
# net alone. It switches in shift mode and reaches every flop, so the case analysis is lifted
# while the nets are repaired.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# Nets are held to 40 loads. Run 14 left 177 placement buffers with 41 to 110 loads, and one
# of them (a BUFx10 with 68 AOI21 loads and 83 fF) reached 327 ps of slew at FF on the extracted
# wires, against 320 ps, though each repair had met the limit on its own wire estimate. A bound
# on the loads keeps such a net short before the tree, instead of leaving it to the estimates.
# The nets that the fanout repair makes are not checked for slew in the same pass: with one pass,
# 141 scan-enable and mixer pins on four such nets came out at 330 to 400 ps on placement wires, one
# buffer driving 40 loads and an ICG test pin 60 um away. A second pass repairs them.
set_max_fanout 40 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_wns
report_tns
report_design_area
puts "place: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"

write_db $build/5_place.odb
write_def $build/5_place.def
