# ============================================================================
# floorplan.tcl
# Outline, macro row, blockages, pins and taps
# ============================================================================

source flow/settings.tcl
set build_dir build/flow

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
    read_liberty $view_dir/$master.lib
}
read_liberty $lib_slow
read_verilog $build_dir/synth.v
link_design $design_name
read_sdc constraints/func.sdc

set block [ord::get_db_block]

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Scan enable and placeholder scan data
# ----------------------------------------------------------------------------

# Synthesis ties SCE and SCD low in every module. SCE joins scan_en here,
# and each SCD takes its own flop's Q until the chains are stitched after
# global placement, which keeps thousands of loads off the tie cells.
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set sce [$inst findITerm SCE]
    $sce disconnect
    $sce connect $scan_enable
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL"} {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $q_net
    }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $tie_cell 0]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_x0 [expr {ceil($die_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($die_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Instances of block masters, keyed by their unit's instance name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] /] 0] $inst
    }
}
if {[dict size $macros] != [llength $macro_row] / 3} {
    error "found [dict size $macros] macros, the row plans [expr {[llength $macro_row] / 3}]"
}

# Each macro stands a halo above the core's south edge, and is raised from
# there until its top edge lies at a routable height
set x $core_x0
foreach {unit orient gap} $macro_row {
    set inst   [dict get $macros $unit]
    set width  [to_um [[$inst getMaster] getWidth]]
    set height [to_um [[$inst getMaster] getHeight]]
    set top    [expr {$core_y0 + $macro_south_halo + $height}]
    set top    [expr {ceil(($top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
    set y      [expr {round(($top - $height) / $mfg_grid) * $mfg_grid}]
    set x      [expr {round(($x + $gap) / $mfg_grid) * $mfg_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
}
if {abs($core_x1 - $x - $end_channel) > $site_width} {
    error "macro row ends [format %.2f [expr {$core_x1 - $x}]] um from the core edge, planned $end_channel"
}

# ----------------------------------------------------------------------------
# Gaps, channels and rows
# ----------------------------------------------------------------------------

# Spans between neighbouring macros and between the end macros and the core
# edge, west to east, as x0 x1 y0 y1 from the core's south edge up to the
# lower and the higher top edge of the two sides
set boxes {}
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

set gaps {}
set west_x1  $core_x0
set west_top {}
foreach box [lsort -real -index 0 $boxes] {
    lassign $box x0 y0 x1 y1
    set tops [concat $west_top $y1]
    lappend gaps [list $west_x1 $x0 [tcl::mathfunc::min {*}$tops] [tcl::mathfunc::max {*}$tops]]
    set west_x1  $x1
    set west_top $y1
}
lappend gaps [list $west_x1 $core_x1 $west_top $west_top]

# Rows under and beside the macros go, and so do those in the strip between
# each macro and the core's south edge, which only port 1's ties and clock cross.
# The same halo above each macro keeps cells off port 0's pin edge.
set strip 0.0
foreach inst [dict values $macros] {
    set strip [expr {max($strip, [to_um [[$inst getBBox] yMin]] - $core_y0)}]
}
cut_rows -row_min_width $min_row_width -halo_width_y $strip

# Tie gaps take no cells, taps included, so a hard blockage covers each one
# up to the higher neighbour's top and its halo. Rows in it are removed, and
# rows that run into it over the lower neighbour end at its edge, so that no
# tap stands inside.
foreach gap $gaps {
    lassign $gap x0 x1 low high
    if {$x1 - $x0 > $tie_gap + $site_width} continue
    set top [expr {$high + $strip}]
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $core_y0] [to_dbu $x1] [to_dbu $top]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [to_dbu $x0] || [$box xMin] >= [to_dbu $x1] || [$box yMin] >= [to_dbu $top]} continue
        set site   [$row getSite]
        set orient [$row getOrient]
        set name   [$row getName]
        set y      [$box yMin]
        set width  [$site getWidth]
        set east   [expr {[$box xMin] + int(ceil(double([to_dbu $x1] - [$box xMin]) / $width)) * $width}]
        set pieces [list [list [$box xMin] [to_dbu $x0]] [list $east [$box xMax]]]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece start end
            set sites [expr {($end - $start) / $width}]
            if {$sites * $width < [to_dbu $min_row_width]} continue
            odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL $sites $width
            incr index
        }
    }
}

# The strip between each macro and the core's south edge is blocked too, so
# that global placement leaves it empty as well
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [to_dbu $core_y0] [$box xMax] [$box yMin]
}

# Port-0 and end channels keep their rows for the clock and repair buffers,
# and a soft blockage over each channel and its mouth keeps the placer's
# logic out, which otherwise overflows global routing there.
foreach gap $gaps {
    lassign $gap x0 x1 low high
    set width [expr {$x1 - $x0}]
    if {$width <= $tie_gap + $site_width || $width > $port0_channel + $site_width} continue
    set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $core_y0] \
        [to_dbu $x1] [to_dbu [expr {$high + $channel_mouth}]]]
    $blockage setSoft
}

# The centre gap holds only the result link's output stage and port buffers
# at its foot. Logic placed higher in the gap detoured to reach the band
# above (runs r14 and r15), so a soft blockage covers the rest of it up to
# the lower macro top.
foreach gap $gaps {
    lassign $gap x0 x1 low high
    if {$x1 - $x0 <= $port0_channel + $site_width || $x0 <= $core_x0 || $x1 >= $core_x1} continue
    set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu [expr {$core_y0 + $output_stage_height}]] \
        [to_dbu $x1] [to_dbu $low]]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return $names
}

proc pin_region {edge centre names} {
    set half [expr {max(20.0, 2.5 * [llength $names])}]
    return "$edge:[format %.2f [expr {$centre - $half}]]-[format %.2f [expr {$centre + $half}]]"
}

# Lane groups centred at 1/8, 3/8, 5/8 and 7/8 of the north edge
for {set lane 0} {$lane < 4} {incr lane} {
    set names [port_names "^(rclk$lane|rst_rclk${lane}_n|lane${lane}_.*)$"]
    set centre [expr {$core_x0 + (2 * $lane + 1) * $core_width / 8}]
    set_io_pin_constraint -pin_names $names -region [pin_region top $centre $names] -group
}

# Core clock between the lane groups of lanes 1 and 2, at the north centre
set_io_pin_constraint -pin_names core_clk -region [pin_region top [expr {($core_x0 + $core_x1) / 2}] core_clk]

# Write path through each actuator's port-0 channel, core reset and result
# link through the centre gap
for {set actuator 0} {$actuator < 2} {incr actuator} {
    set terr [[dict get $macros u_terr$actuator] getBBox]
    set rerr [[dict get $macros u_rerr$actuator] getBBox]
    set west [expr {max([$terr xMin], [$rerr xMin])}]
    set east [expr {min([$terr xMax], [$rerr xMax])}]
    set centre [to_um [expr {($west + $east) / 2}]]
    set names [port_names "^wr_(phase|gate)$actuator.*$"]
    set_io_pin_constraint -pin_names $names -region [pin_region bottom $centre $names] -group
}

set names [port_names {^(res_.*|rst_core_n)$}]
set_io_pin_constraint -pin_names $names -region [pin_region bottom [expr {($core_x0 + $core_x1) / 2}] $names] -group

# Register port and scan on the side edges, above the macro row
set row_top 0.0
foreach inst [dict values $macros] {
    set row_top [expr {max($row_top, [to_um [[$inst getBBox] yMax]])}]
}
set side_span "[format %.2f [expr {$row_top + $channel_mouth}]]-[format %.2f [expr {$die_y1 - 20.0}]]"
set_io_pin_constraint -pin_names [port_names {^(s_axi_.*|rst_axi_n|axi_phase)$}] -region left:$side_span
set_io_pin_constraint -pin_names [port_names {^(scan_.*|test_mode)$}] -region right:$side_span

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 4 -corner_avoidance 20

# ----------------------------------------------------------------------------
# Taps and supplies
# ----------------------------------------------------------------------------

tapcell -tapcell_master $tap_cell -distance $tap_distance

# ----------------------------------------------------------------------------
# SRAM read buffers
# ----------------------------------------------------------------------------

# Each used dout0 pin drives one buffer in the rows just above its macro,
# fixed and kept from repair, so that the pin sees a few microns of wire and
# read data crosses the band at the buffer's drive
set buffer_master [[ord::get_db] findMaster $sram_buffer]
set buffer_width  [$buffer_master getWidth]
set site_dbu      [to_dbu $site_width]
set read_buffers  {}
foreach inst [dict values $macros] {
    set macro_box [$inst getBBox]

    # Lowest row pieces above the macro, and what stands on them
    set levels {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [$macro_box yMax] || [$box xMax] <= [$macro_box xMin] || [$box xMin] >= [$macro_box xMax]} continue
        lappend levels [$box yMin]
    }
    set levels [lrange [lsort -integer -unique $levels] 0 [expr {$sram_buffer_rows - 1}]]
    set taken {}
    foreach other [$block getInsts] {
        if {![$other isPlaced] || [[$other getMaster] isBlock]} continue
        set box [$other getBBox]
        if {[$box yMin] in $levels} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match dout0* $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set pin_box [$iterm getBBox]
        set centre  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

        # Nearest free sites to the pin, lowest row first
        set spot {}
        foreach y $levels {
            foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
                foreach row [$block getRows] {
                    set box [$row getBBox]
                    if {[$box yMin] != $y || $centre < [$box xMin] || $centre > [$box xMax]} continue
                    set x [expr {[$box xMin] + (($centre - $buffer_width / 2 - [$box xMin]) / $site_dbu + $shift) * $site_dbu}]
                    if {$x < [$box xMin] || $x + $buffer_width > [$box xMax]} continue
                    set free 1
                    if {[dict exists $taken $y]} {
                        foreach span [dict get $taken $y] {
                            if {$x < [lindex $span 1] && $x + $buffer_width > [lindex $span 0]} {
                                set free 0
                                break
                            }
                        }
                    }
                    if {$free} {
                        set spot [list $x $y [$row getOrient]]
                        break
                    }
                }
                if {$spot ne ""} break
            }
            if {$spot ne ""} break
        }
        if {$spot eq ""} {
            error "no site for the read buffer of [$inst getName]/$pin"
        }
        lassign $spot x y orient
        dict lappend taken $y [list $x [expr {$x + $buffer_width}]]

        regsub -all {[][]} $pin _ suffix
        set unit   [lindex [split [$inst getName] /] 0]
        set buffer [odb::dbInst_create $block $buffer_master $unit/read_buffer_[string trim $suffix _]]
        set output [odb::dbNet_create $block $unit/read_data_[string trim $suffix _]]
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        lappend read_buffers $buffer
    }
}
puts "SRAM read buffers: [llength $read_buffers]"

add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# Kept from repair once their supplies are joined, because global_connect
# skips cells marked do-not-touch
foreach buffer $read_buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm A] getNet] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Utilization and checkpoint
# ----------------------------------------------------------------------------

# Counted as the sign-off tool does: cells, taps and macros over the core
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set tap_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
            incr flop_count
        } elseif {[$master getName] eq $tap_cell} {
            incr tap_count
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set report [open $build_dir/floorplan.rpt w]
puts $report [format "%-22s %12s" die_um "[format %.2f $die_x1] x [format %.2f $die_y1]"]
puts $report [format "%-22s %12s" core_um "[format %.2f $core_width] x [format %.2f $core_height]"]
puts $report [format "%-22s %12d" cells $cell_count]
puts $report [format "%-22s %12d" taps $tap_count]
puts $report [format "%-22s %12d" scan_flops $flop_count]
puts $report [format "%-22s %12d" other_cells [expr {$cell_count - $tap_count - $flop_count}]]
puts $report [format "%-22s %12.0f" cell_area_um2 $cell_area]
puts $report [format "%-22s %12.0f" macro_area_um2 $macro_area]
puts $report [format "%-22s %12.2f" utilization_pct $utilization]
foreach {unit orient gap} $macro_row {
    set inst [dict get $macros $unit]
    set box [$inst getBBox]
    puts $report [format "%-22s %-4s %10.3f %10.3f %10.3f %10.3f" [$inst getName] [$inst getOrient] \
        [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
close $report
puts [exec cat $build_dir/floorplan.rpt]

write_db $build_dir/floorplan.odb
