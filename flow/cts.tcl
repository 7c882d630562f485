# Clock tree of foe, with timing repair at both corners
source [file join [file dirname [info script]] common.tcl]

set build $::env(FOE_BUILD)
read_db $build/5_place.odb
foe_design_settings
source constraints/func.sdc
set block [ord::get_db_block]

set_routing_layers -signal [join $foe_signal_layers -] -clock [join $foe_clock_layers -]
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which it clocks well ahead of the flops, and
# the hold repair then pays for the difference at every SRAM input. We take the macro clock pins
# off before the tree is built and give each one a buffer beside a leaf buffer of the register
# tree afterwards. Each pin keeps the flops of its net, so that the nearest can be found again.
# An SRAM behind a clock gate of its own is handled through that gate: the gate's clock pin comes
# off the tree, and afterwards hangs on the buffer, with the gate beside the macro.
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter {ref_name=~fake*}] -filter {is_clock==1}] {
    set iterm [$block findITerm [get_full_name $pin]]
    set driver [[$iterm getNet] getFirstOutput]
    set gate ""
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            error "cts: the clock gate of [[$iterm getInst] getName] drives more than the macro"
        }
        set gate [$driver getInst]
        set iterm [$gate findITerm CLK]
    }
    set flops {}
    foreach other [[$iterm getNet] getITerms] {
        if {[string match SDFH* [[[$other getInst] getMaster] getName]]} {
            lappend flops $other
        }
    }
    lappend macro_clock_pins [list $iterm $flops $gate]
    $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Tree
# LVT buffers, as for the flops. Sinks are clustered tightly, so that every leaf net stays short
# enough for a clock-pin slew well under 60 ps at the slow corner. At 20 sinks a leaf took
# averager registers from both sides of a row S macro, 33 um apart, and its pins reached 59.5 ps
# at TT after routing. Smaller diameters left single registers on the upper nets of the tree, so
# the leaves are held to 14 sinks instead.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 14 -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# SRAM clock pins back on the register tree
# Each pin gets a buffer of the same size as the leaf buffer that clocks the nearest flop of its
# net, fed from that buffer's input, so that the macro sees the flops' arrival.
set index 0
foreach entry $macro_clock_pins {
    lassign $entry iterm flops gate
    if {$gate eq ""} {
        set macro_iterm $iterm
    } else {
        foreach other [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[[$other getInst] getName] ne [$gate getName]} {
                set macro_iterm $other
            }
        }
    }
    lassign [$macro_iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e12
    foreach flop $flops {
        lassign [[$flop getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $flop
        }
    }
    if {$nearest eq ""} {
        error "cts: no flop shares the clock of [[$macro_iterm getInst] getName]"
    }
    set leaf [[$nearest getNet] getFirstOutput]
    set leaf_input [[$leaf getInst] findITerm A]
    if {$leaf_input eq "NULL"} {
        error "cts: [[$macro_iterm getInst] getName] would hang on [[$leaf getInst] getName], which is no buffer"
    }

    set name "clkbuf_macro_$index"
    set buffer [odb::dbInst_create $block [[$leaf getInst] getMaster] $name]
    [$buffer findITerm A] connect [$leaf_input getNet]
    set macro_net [odb::dbNet_create $block "clknet_macro_$index"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net

    # The synthesized ICGx2 drives the macro's 25 fF clock pin at 117 ps of slew at SS. ICGx8DC
    # has the same function and pins and gives about 40 ps. The macro is then clocked one gate
    # delay after its registers, which the hold repair allows for.
    if {$gate ne ""} {
        if {![$gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]]} {
            error "cts: [$gate getName] could not take ICGx8DC_ASAP7_75t_L"
        }
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
    }

    # The buffer, and the gate between it and the macro, start just outside the pin edge and are
    # legalized below.
    set box [[$macro_iterm getInst] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set chain [expr {$gate eq "" ? [list $buffer] : [list $gate $buffer]}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - 2 * $dbu}]
        foreach inst $chain {
            set x [expr {$x - [[$inst getMaster] getWidth]}]
            $inst setLocation $x $pin_y
            $inst setPlacementStatus PLACED
        }
    } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
        foreach inst $chain {
            $inst setLocation $x $pin_y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }
    puts "cts: [[$macro_iterm getInst] getName]/[[$macro_iterm getMTerm] getName] on $name, beside [[$leaf getInst] getName]"
    incr index
}
global_connect
detailed_placement

# Timing after the tree
# Port budgets count from the mean clock arrival, which exists only now, so the constraints are
# read again with propagated clocks.
set ::clock_tree_built 1
source constraints/func.sdc
estimate_parasitics -placement

proc report_corners {stage} {
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [expr {1e12 * min(0, [sta::worst_slack_scene $scene max])}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * min(0, [sta::worst_slack_scene $scene min])}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}
report_corners "cts before repair"

# Setup repair
# The iterations are bounded, because a path that sizing alone cannot close otherwise keeps the
# repair busy for hours at no gain. Buffers are not removed: the repair took out 14 of the
# placement stage's fanout buffers on critical paths, and the bound of 40 loads then put them
# back as the smallest buffer, 96 ps worse. Kept, they are sized up instead.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 1000 -max_utilization 75 \
    -skip_buffer_removal

# Electrical repair
# The tree step moves the acquisition unit's clock gate, up to 60 um from the scan-enable buffer
# that the placement stage gave its test pin, and that net then reached 400 ps of slew. The nets
# are repaired again, scan_en freed and held to 40 loads, in two passes as in the placement
# stage.
set_max_fanout 40 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
repair_design
set_case_analysis 0 [get_ports scan_en]

# Hold repair
# scan_en is freed, so that the shift paths from each flop to the next scan input are repaired
# too, at both corners. scan_en itself is constant in both modes, so the hold checks from the
# port are cut for this repair alone; they would cost thousands of buffers that no mode times.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 75
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_corners "cts"
report_clock_latency -scenes SS
report_clock_latency -scenes FF

# report_clock_skew fails with -clocks in this release, so it reports every clock at once.
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF

# Clock-pin slew and arrival spread
# The pin properties give the worst over both corners, which is the slow one. The slew covers the
# clock gates' clock pins too. The mean arrival, which the port budgets count from, is given for
# each corner.
foreach clock {clk_dsp clk_cfg} {
    set worst_slew 0.0
    set worst_pin ""
    set earliest 1e9
    set latest -1e9
    set register_pins [get_pins -of_objects [all_registers -clock $clock] -filter {is_clock==1}]
    set gate_pins {}
    if {$clock eq "clk_dsp"} {
        set gate_pins [get_pins -of_objects [get_cells -filter {ref_name=~ICG*}] -filter {is_clock==1}]
    }
    foreach pin [concat $register_pins $gate_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    foreach pin $register_pins {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    puts [format "cts: %s clock-pin slew at most %.1f ps (%s), late arrivals %.1f to %.1f ps, mean %.1f ps at SS and %.1f ps at FF" \
        $clock $worst_slew $worst_pin $earliest $latest [mean_clock_arrival $clock SS] [mean_clock_arrival $clock FF]]
}

report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay max -scenes SS -fields {slew capacitance fanout}
report_checks -path_delay min -scenes FF -group_path_count 5 -format end
report_design_area
puts "cts: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"

write_db $build/6_cts.odb
