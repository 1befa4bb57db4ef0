# ============================================================================
# place.tcl
# Timing-driven placement, repair and legalization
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
read_db $build_dir/pdn.odb
read_sdc constraints/func.sdc

set_wire_estimates slow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# scan_en is held constant in this mode, and rebuffering its 11,000 loads in
# every timing-driven pass is wasted time, so it is left alone until
# repair_design buffers it
set_dont_touch [get_nets scan_en]

# Routability mode is left off, because it inflates the cells beside the
# macro channels and packs the bands until they overflow
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------------
# Units by data flow
# ----------------------------------------------------------------------------

# The placer left units far from their macros and ports (runs r10 and r15),
# and its fences do not converge here (run r09). Each unit's placement is
# therefore scaled into its box, keeping its cells' order, and held there
# while the placer spreads the rest around it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set anchored {}
foreach {unit x0 y0 x1 y1} $unit_fences {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $unit/* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend cells $inst
        }
    }
    set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
    set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
    set from_x0 [percentile $xs 0.05]
    set from_x1 [expr {max([percentile $xs 0.95], $from_x0 + 1)}]
    set from_y0 [percentile $ys 0.05]
    set from_y1 [expr {max([percentile $ys 0.95], $from_y0 + 1)}]
    set to_x0 [expr {round($x0 * $dbu)}]
    set to_y0 [expr {round($y0 * $dbu)}]
    set to_x1 [expr {round($x1 * $dbu)}]
    set to_y1 [expr {round($y1 * $dbu)}]
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {$to_x0 + round(double($x - $from_x0) / ($from_x1 - $from_x0) * ($to_x1 - $to_x0))}]
        set y [expr {$to_y0 + round(double($y - $from_y0) / ($from_y1 - $from_y0) * ($to_y1 - $to_y0))}]
        set x [expr {min(max($x, $to_x0), $to_x1 - $width)}]
        set y [expr {min(max($y, $to_y0), $to_y1 - $height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
    }
    puts [format "unit %-10s %6d cells from (%.0f %.0f) (%.0f %.0f) into (%.0f %.0f) (%.0f %.0f)" $unit \
        [llength $cells] [expr {$from_x0 / double($dbu)}] [expr {$from_y0 / double($dbu)}] \
        [expr {$from_x1 / double($dbu)}] [expr {$from_y1 / double($dbu)}] $x0 $y0 $x1 $y1]
}

# The registers that drive the result link's ports stand at the foot of the
# centre gap under their pins, so that the gap is crossed by one
# register-to-register path and the ports see a short wire
set core_y0 [[$block getCoreArea] yMin]
foreach term [$block getBTerms] {
    if {![string match res_* [$term getName]] || [$term getIoType] ne "OUTPUT"} continue
    set pin_box [$term getBBox]
    foreach iterm [[$term getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$core_y0 + round($output_stage_height / 2 * $dbu)}]
        $inst setPlacementStatus FIRM
    }
}

global_placement -skip_initial_place -density $place_density
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}
source flow/gray_cluster.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# repair_design leaves nets under case analysis alone, so the mode ports are
# set free for it and scan_en and test_mode get their buffer trees
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]

# Every signal port gets a buffer of its own beside its pin, so that the
# chip sees one known load or driver at each port. Clock ports keep their
# trees.
buffer_ports -buffer_cell $port_buffer
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# conb_1 abutting some cells breaks npc.2, so it keeps a site free each side
set_placement_padding -masters [lindex $tie_cell 0] -left $conb_padding -right $conb_padding
detailed_placement
check_placement -verbose

write_db $build_dir/place.odb

# ----------------------------------------------------------------------------
# Timing at ss_100C_1v60
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $build_dir/place_timing.rpt
set report [open $report_file w]

puts $report "Setup at ss_100C_1v60, placement parasitics\n"
puts $report [format "%-10s %10s %12s %10s" clock wns_ns tns_ns failing]
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_property $clock name]
}
foreach clock [lsort $clock_names] {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0.0 -to [get_clocks $clock]] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    puts $report [format "%-10s %10.3f %12.3f %10d" $clock $worst $total $failing]
}
close $report

sta::redirect_file_append_begin $report_file
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 3
sta::redirect_file_end
puts [exec head -20 $report_file]
