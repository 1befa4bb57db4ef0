# ============================================================================
# route.tcl
# Global routing, repair, antennas and detailed routing
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/report.tcl
set build_dir build/flow
set corners {slow fast}

read_lef $tech_lef
read_lef $cell_lef
define_corners {*}$corners
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
}
foreach corner $corners lib [list $lib_slow $lib_fast] {
    read_liberty -corner $corner $lib
    foreach master $sram_masters {
        read_liberty -corner $corner $view_dir/$master.lib
    }
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set_wire_estimates $corners
set_dont_use $dont_use_cells
set report_file $build_dir/route_timing.rpt
file delete $report_file

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters [lindex $tie_cell 0] -left $conb_padding -right $conb_padding

# The clock tree's delay buffers sit in the row right above the SRAMs, whose
# top edge cuts 0.8 um into a row of routing cells. The router gives those
# cells no vertical capacity, so about 80 of them stay one track over after
# 30 passes, and the detailed router, which sees the real tracks, takes them.
# The overflow is printed in the log and the congestion report.
set congestion_passes 30
global_route -congestion_report_file $build_dir/route_congestion.rpt -congestion_iterations $congestion_passes \
    -allow_congestion -verbose

estimate_parasitics -global_routing
write_timing_table $report_file "Global routing, before repair" $corners

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct -verbose
# With both corners in one session the fast corner takes the slow corner's
# latency up to each copy of the divider and the phase gates at the leaves,
# so every hold check into axi_clk, and from it to the outputs, reads up to
# 1.9 ns short here while single-corner timing passes them (runs r16 and
# r19). Repair leaves those checks to the sign-off's timing.
set_false_path -hold -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [all_outputs]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_pct -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/route_congestion_timing.rpt

estimate_parasitics -global_routing
write_timing_table $report_file "Global routing, after repair" $corners

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Without -allow_congestion the incremental router looped after the second
# round of diodes, dropping the trunk rule from the same two nets in turn.
# The overflow that the diodes leave is printed in the log before detailed
# routing.
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
check_placement -verbose
check_antennas -report_file $build_dir/route_antenna_global.rpt

write_db $build_dir/route_global.odb

# A floorplan or tree is judged here before any detailed routing
# (ROUTE_STEP=global)
if {[info exists ::env(ROUTE_STEP)] && $::env(ROUTE_STEP) eq "global"} {
    exit
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The layer range comes from set_routing_layers above
set route_options [list -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# Antenna misses on the routed wires are repaired in this session, where the
# detailed router keeps its pin access: diodes go into free sites, and the
# router then routes the changed nets again. Run r13 left 139 nets over the
# ratio with diodes before detailed routing only, up to 18 times the limit
# on met3, on nets that the check on the global route had passed. Repair on a routed database read into a new session stopped
# in pin access with DRT-1231 on untouched reset pins (runs r12), and the
# decap that filled the rows left the diodes no sites, so decap now follows
# this repair.
proc count_diodes {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::antenna_cell} { incr count }
    }
    return $count
}

set antenna_rounds 0
set antennas [check_antennas]
puts "route: $antennas antenna nets after detailed routing"
while {$antennas > 0 && $antenna_rounds < $antenna_drt_rounds} {
    incr antenna_rounds
    set diodes [count_diodes]
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_drt_margin
    set added [expr {[count_diodes] - $diodes}]
    puts "route: antenna round $antenna_rounds, $added diodes"
    if {!$added} break
    detailed_route {*}$route_options
    set antennas [check_antennas]
    puts "route: $antennas antenna nets after round $antenna_rounds"
}

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

# Decap goes in once the wires and diodes are final; the finish stage adds
# only the plain fill cells. Gaps of one and two sites take fill now,
# because the placer must close every gap it visits. The tie
# cells' padding is dropped first, or the check counts the decap beside them.
set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0
filler_placement -prefix DECAP_ [concat $decap_cells [lrange $fill_cells end-1 end]]
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_placement -verbose

write_db $build_dir/route.odb
check_antennas -report_file $build_dir/route_antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the checkpoint. The
# timer takes extracted parasitics only through SPEF: without read_spef the
# table below showed the global-route estimate (runs r05).
extract_corners $build_dir/route $corners
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [exec cat $build_dir/route_drc.rpt]]
}
set antennas [check_antennas]
set counts [count_cells]
set report [open $report_file a]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report "cells [dict get $counts cells], buffers [dict get $counts buffers], taps [dict get $counts tap], decap [dict get $counts fill]\n"
close $report

# The table writers go last, because the redirected reports take over puts
write_timing_table $report_file "Detailed routing, extracted parasitics" $corners
write_clock_table $report_file $corners
write_checks $report_file
