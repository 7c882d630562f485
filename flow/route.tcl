# Routing of foe on M2 to M7
source [file join [file dirname [info script]] common.tcl]

set build $::env(FOE_BUILD)
read_db $build/6_cts.odb
foe_design_settings
set ::clock_tree_built 1
source constraints/func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal [join $foe_signal_layers -] -clock [join $foe_clock_layers -]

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

# Congestion by region
# Usage against capacity of the global-route cells in a box, for each routing layer: the total
# share, the fullest cell and the cells over capacity. Returns the overflow in the box.
proc report_congestion {label x0 y0 x1 y1} {
    set grid [$::block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set columns {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
        if {[lindex $xs $i] < $x1 && ($i + 1 == [llength $xs] || [lindex $xs [expr {$i + 1}]] > $x0)} {
            lappend columns $i
        }
    }
    set rows {}
    for {set j 0} {$j < [llength $ys]} {incr j} {
        if {[lindex $ys $j] < $y1 && ($j + 1 == [llength $ys] || [lindex $ys [expr {$j + 1}]] > $y0)} {
            lappend rows $j
        }
    }
    set overflow 0
    set line [format "congestion: %-34s" $label]
    foreach name $::foe_signal_layer_names {
        set layer [$::tech findLayer $name]
        set capacity 0
        set usage 0
        set fullest 0.0
        set over 0
        foreach i $columns {
            foreach j $rows {
                set cell_capacity [$grid getCapacity $layer $i $j]
                set cell_usage [$grid getUsage $layer $i $j]
                set capacity [expr {$capacity + $cell_capacity}]
                set usage [expr {$usage + $cell_usage}]
                if {$cell_usage > $cell_capacity} {
                    incr over
                    set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
                }
                if {$cell_capacity > 0} {
                    set fullest [expr {max($fullest, double($cell_usage) / $cell_capacity)}]
                }
            }
        }
        set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
        append line [format "  %s %3.0f%% %3.0f%% %d" $name $share [expr {100 * $fullest}] $over]
    }
    puts $line
    return $overflow
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# The layers by name, M2 to M7
set foe_signal_layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2
        && [$layer getRoutingLevel] <= [[$tech findLayer $foe_top_layer] getRoutingLevel]} {
        lappend foe_signal_layer_names [$layer getName]
    }
}

# Macro rows and their channels
# Macros that share a bottom edge form a row. Each gap between neighbours in a row is a channel.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
}
set regions {}
set core [$block getCoreArea]
dict for {y insts} $rows {
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
    set top [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
    set label "row at y [um $y]-[um $top], [llength $insts] macros"
    lappend regions [list $label [$core xMin] $y [$core xMax] $top]
    for {set i 1} {$i < [llength $insts]} {incr i} {
        set west [[lindex $insts [expr {$i - 1}]] getBBox]
        set east [[lindex $insts $i] getBBox]
        if {[$east xMin] > [$west xMax]} {
            set label "channel [um [$west xMax]]-[um [$east xMin]] at y [um $y]"
            lappend regions [list $label [$west xMax] $y [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
        }
    }
}

# Global route
# M2 loses capacity to pin access and the followpin rails, so it is derated most. M6 is the only
# horizontal layer over the macros and carries the buses across rows N1, N2 and S, so it keeps
# nearly all of its tracks. The vertical layers already lose their strap tracks to the grid.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

global_route -congestion_iterations 100 -congestion_report_file $build/7_route_congestion.rpt \
    -allow_congestion -verbose

proc report_regions {} {
    set overflow [report_congestion "whole die" {*}[list [[$::block getDieArea] xMin] [[$::block getDieArea] yMin] \
        [[$::block getDieArea] xMax] [[$::block getDieArea] yMax]]]
    foreach region $::regions {
        report_congestion {*}$region
    }
    return $overflow
}
set overflow [report_regions]
puts "route: global route overflow $overflow"

# Timing at global route
# The port budgets count from the register nearest the mean clock arrival, which is picked again
# on these wires, as sign-off picks it on the extracted ones.
estimate_parasitics -global_routing
source constraints/func.sdc
report_corners "global route before repair"

# The repair is bounded, and scan_en is freed for hold, as after the tree. Hold takes a margin
# of 15 ps, because the SRAM address pins lost about 8 ps of hold between this estimate and the
# extracted wires of the detailed route.
global_route -start_incremental
# Slew takes a margin of 15%, because a transmit output's input pin came out 9 ps over the limit
# on extracted wires after a repair on these estimates.
# The placement stage's bound of 40 loads a net holds here too, as the SDC was read again, and
# a second pass repairs the slew of the nets that the fanout repair makes, as there. scan_en is
# freed for this repair, as in the earlier stages, so that its nets are repaired as well.
set_max_fanout 40 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
# Buffers are not removed, so that the bound of 40 loads holds, as in the tree stage.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 1000 -max_utilization 75 \
    -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Input ports take 20 ps more for the hold repair. Sign-off picks its reference register on the
# extracted wires, and run 13, repaired with the 15 ps margin alone, missed hold from
# txb_in_data[252] and scan_in[7] by up to 7.6 ps. The later reports of this stage carry it too.
set_input_delay {*}$dsp_arrival -min -20 -add_delay [concat $west_inputs $transmit_inputs $dsp_scan_inputs]
set_input_delay {*}$cfg_arrival -min -20 -add_delay [concat $cfg_inputs $cfg_scan_inputs]

# SRAM inputs take 15 ps more as well. Behind its gate a macro's clock comes later on the extracted
# wires than on this estimate, and run 14's first route missed hold at a capture bank's ce_in by
# 2.2 ps, 15 ps below the tree's estimate.
set_clock_uncertainty -hold 23 [get_pins -of_objects [get_cells -filter {ref_name=~fake*}] -filter {is_clock==1}]
repair_timing -hold -hold_margin 15 -max_utilization 75
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/7_route_congestion_repair.rpt -allow_congestion

estimate_parasitics -global_routing
report_corners "global route"
set overflow [report_regions]
puts "route: global route overflow after repair $overflow"
if {$overflow > 0} {
    write_db $build/7_route_failed.odb
    error "route: global route leaves an overflow of $overflow, see $build/7_route_congestion.rpt"
}

# Antennas
# The kit has neither antenna rules nor a diode cell, so only jumpers could be used. The repair
# runs all the same, so that a rule added to the technology is honoured.
repair_antennas -jumper_only

# Detailed route
# The layer range comes from set_routing_layers above (M2 to M7).
detailed_route -output_drc $build/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed route"

check_antennas -report_file $build/7_route_antennas.rpt

# The database and DEF come before extraction, which drops the router's patches.
write_db $build/7_route.odb
write_def $build/7_route.def

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners "route"
report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay min -scenes FF -group_path_count 5 -format end
report_design_area
