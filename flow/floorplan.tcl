# Floorplan of foe: outline, macro rows, pins and taps
source [file join [file dirname [info script]] common.tcl]

set build $::env(FOE_BUILD)
read_verilog $build/1_synth.v
link_design foe
foe_design_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Cell and macro area from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The core is sized for 52% utilization at an aspect of 1.25. The width is snapped to the site and
# M5 pitches (0.432 um), the height to the row and M4 pitches (2.16 um), so that every macro edge
# that touches the core boundary keeps its pins on M4 tracks. The outline was fixed at RTL freeze,
# from the cell area synthesized then, so a later netlist keeps it.
set utilization 0.52
set aspect 1.25
set freeze_cell_area 9486.4
set core_target [expr {($freeze_cell_area + $macro_area) / $utilization}]
set width [snap [expr {sqrt($core_target / $aspect)}] 0.432]
set height [snap [expr {$width * $aspect}] 2.16]

# A margin of two rows keeps the M5 straps, which end at the core, clear of the M5 pins on the die
# edge. The M7 straps run on to the die edge as the block's supply pins.
set margin 0.54
set left $margin
set bottom $margin
set right [expr {$margin + $width}]
set top [expr {$margin + $height}]
initialize_floorplan -die_area [list 0 0 [expr {$right + $margin}] [expr {$top + $margin}]] \
    -core_area [list $left $bottom $right $top] -site asap7sc7p5t
source $::env(FOE_TECH)/make_tracks.tcl

puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# The synthesized cell area stays with the database for the floorplan check.
odb::dbDoubleProperty_create $block foe_synth_cell_area $cell_area
puts [format "floorplan: core %.3f x %.3f um, %.1f um2, aspect %.3f, utilization %.1f%%" \
    $width $height [expr {$width * $height}] [expr {$height / $width}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Macro lookup
# Each SRAM wrapper holds its macro as u_mem. The separator between hierarchy levels depends on
# how the netlist was flattened, so the name is matched on either.
proc find_macro {wrapper} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_mem\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one macro in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_width {wrapper} {
    return [um [[[find_macro $wrapper] getMaster] getWidth]]
}

proc place {wrapper x y orientation} {
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Pairs facing a channel
# Macro pins lie on the west edge in R0, so the west macro of a pair is mirrored (MY) and both
# pin edges face the channel between them. Channels hold 14 um of rows between the halos once the
# rows are snapped to the site grid.
set halo 1.0
set channel [expr {14.2 + 2 * $halo}]
set cap_width [macro_width u_acq.cap_bank_0]
set bank_width [macro_width u_acq.avg_bank_0]
set row_height 42.0
set delay_height 28.0

proc place_pair {west east x y} {
    set west_width [macro_width $west]
    place $west $x $y MY
    place $east [expr {$x + $west_width + $::channel}] $y R0
    return [expr {$x + $west_width + $::channel + [macro_width $east]}]
}

# Rows N1 and N2, capture banks against the east edge
# C0..C3 sit above C4..C7 with the same x, so N1's channels line up with N2's and its wires pass
# down into the FFT band.
# The rows stand 0.96 um apart. Abutted, the lowest M4 pins of the N1 banks (0.096 um above their
# edge) break the M4 spacing to the N2 banks' obstruction below.
set north1_y [snap_down [expr {$top - $row_height}] 0.048]
set north_gap 0.96
set north2_y [expr {$north1_y - $row_height - $north_gap}]
set capture_x [expr {$right - 4 * $cap_width - 2 * $channel}]
set x [place_pair u_acq.cap_bank_0 u_acq.cap_bank_1 $capture_x $north1_y]
place_pair u_acq.cap_bank_2 u_acq.cap_bank_3 $x $north1_y
set x [place_pair u_acq.cap_bank_4 u_acq.cap_bank_5 $capture_x $north2_y]
place_pair u_acq.cap_bank_6 u_acq.cap_bank_7 $x $north2_y

# Twiddle banks in row N2 against the west edge, configuration logic above them
set twiddle_east [place_pair u_acq.tw_bank_0 u_acq.tw_bank_1 $left $north2_y]
if {$capture_x - $twiddle_east < 14.0 + 2 * $halo} {
    error "floorplan: only [expr {$capture_x - $twiddle_east}] um between T1 and C4"
}

# Row S, averages with the averager and peak search between A3 and A4
# Transmit stage 2 takes the east end of the row under the transmit pins when the width allows.
# Otherwise A7 touches the east edge and stage 2 moves up into the data band.
set stage2_width [expr {14.0 + $halo}]
set pairs_width [expr {8 * $bank_width + 4 * $channel}]
set averager_width [expr {$width - $pairs_width - $stage2_width}]
if {$averager_width < 2 * $channel} {
    set stage2_width 0.0
    set averager_width [expr {$width - $pairs_width}]
}
if {$averager_width < $channel} {
    error "floorplan: row S leaves only $averager_width um for the averager"
}
set south_y [expr {ceil($bottom / 0.048 - 1e-9) * 0.048}]
set x [place_pair u_acq.avg_bank_0 u_acq.avg_bank_1 $left $south_y]
set delay_x $x
set x [place_pair u_dp.dly_bank_0 u_dp.dly_bank_1 $x $south_y]
set averager_x $x
set x [place_pair u_acq.avg_bank_4 u_acq.avg_bank_5 [expr {$x + $averager_width}] $south_y]
place_pair u_acq.avg_bank_6 u_acq.avg_bank_7 $x $south_y

# Delay line
# D0 and D1 take the place of A2 and A3 in row S, against the south edge, and A2 and A3 stand on
# them, sharing their channel, which leaves no short row segment between the macros. The register
# files are read and written in every cycle, so with their Liberty power they are the densest load
# of the block; beside the fed south edge their current crosses the least grid. The averager's
# banks A2 and A3, which are clocked only when accessed, take the height above. The sample band
# above them runs from the west pins to the east pins over no macro.
# Their lower edge is snapped up to the M4 pitch, so that their pins stay on M4 tracks.
set stack_y [expr {ceil(($south_y + $delay_height) / 0.048 - 1e-9) * 0.048}]
place_pair u_acq.avg_bank_2 u_acq.avg_bank_3 $delay_x $stack_y
set band_bottom [expr {$stack_y + $row_height}]
set band_top $north2_y
set band_centre [expr {($band_bottom + $band_top) / 2}]

puts [format "floorplan: averager channel %.2f um, stage 2 area %.2f um, sample band %.2f to %.2f um" \
    $averager_width $stage2_width $band_bottom $band_top]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "floorplan: %-26s %-18s %-2s (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] \
            [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]]]
    }
}

# Rows, halos and taps
# Rows are cut 1 um around every macro. The platform's tap distance of 25 um keeps every cell
# within the 30 um rule.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Pins
# Buses take every second track: M4 on the west and east edges, M5 on the north and south edges.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {$matched eq {}} {
            error "floorplan: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc place_column {names x centre} {
    set pitch 0.096
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set y [expr {0.012 + [snap [expr {$first - 0.012}] 0.048]}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
            -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

proc place_line {names y centre} {
    set pitch 0.096
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set x [expr {0.012 + [snap [expr {$first - 0.012}] 0.048]}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# West: samples and the clk_dsp domain's clock and reset
set die [$block getDieArea]
place_column [port_names {din_valid din_data* clk_dsp rst_dsp_n}] [um [$die xMin]] $band_centre

# East: corrected samples, estimate and lock
place_column [port_names {dout_valid dout_data* dout_freq* dout_phase* dout_lock}] [um [$die xMax]] $band_centre

# North: configuration above its logic, transmit input above the C6-C7 channel
set c6_box [[find_macro u_acq.cap_bank_6] getBBox]
set transmit_x [expr {[um [$c6_box xMax]] + $channel / 2}]
place_line [port_names {clk_cfg rst_cfg_n cfg_in* cfg_out*}] [um [$die yMax]] [expr {($left + $capture_x) / 2}]
place_line [port_names {txb_in_valid txb_in_data*}] [um [$die yMax]] $transmit_x

# South: transmit output under the input, scan over the averager
place_line [port_names {txb_out_valid txb_out_data*}] [um [$die yMin]] $transmit_x
place_line [port_names {scan_en scan_in* scan_out*}] [um [$die yMin]] [expr {$averager_x + $averager_width / 2}]

write_db $build/2_floorplan.odb
