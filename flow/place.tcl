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
# Result link's output stage
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The registers that drive the result link's ports stand at the foot of the
# centre gap under their pins, so that the gap is crossed by one
# register-to-register path and the ports see a short wire
set core_y0 [[$block getCoreArea] yMin]
foreach term [$block getBTerms] {
    if {![string match res_* [$term getName]] || [$term getIoType] ne "OUTPUT"} continue
    set pin_box [$term getBBox]
    set net  [$term getNet]
    set step 0
    while {$step < 8} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$driver getMaster] getWidth]) / 2}]
        $driver setLocation $x [expr {$core_y0 + round($output_stage_height / 2 * $dbu)}]

        # Buffers that the timing-driven placement put on the port net are
        # walked back to the register
        if {![string match sky130_fd_sc_hd__buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        incr step
    }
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
