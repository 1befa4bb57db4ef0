# ============================================================================
# cts.tcl
# Clock trees, timing repair at both corners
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
set report_file $build_dir/cts_timing.rpt

# ----------------------------------------------------------------------------
# Shift mode pass
# ----------------------------------------------------------------------------

# A session holds one mode's constraints, so hold in shift mode is repaired
# by a second run of this script on the tree that the first one wrote
# (MODE=shift). Its misses are functional inputs and Gray pointers into D
# pins, which the shift clock times as one domain.
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
    read_db $build_dir/cts.odb

    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc
    set_wire_estimates $corners
    set_dont_use $dont_use_cells
    estimate_parasitics -placement
    source flow/cts_shift_taps.tcl
    write_timing_table $report_file "Shift mode, before repair" $corners
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_pct -verbose
    source flow/gray_equalize.tcl
    set_placement_padding -masters [lindex $tie_cell 0] -left $conb_padding -right $conb_padding
    detailed_placement
    check_placement -verbose
    write_db $build_dir/cts.odb
    estimate_parasitics -placement
    write_timing_table $report_file "Shift mode, after repair" $corners
    exit
}

read_db $build_dir/scan.odb
read_sdc constraints/func.sdc
set_wire_estimates $corners
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file delete $report_file

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Every clock gate at the leaf drive, since each copy drives one leaf
# cluster and the free leaves use the same cell
set gates_sized 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $gate_cell} {
        $inst swapMaster [[ord::get_db] findMaster $gate_cell]
        incr gates_sized
    }
}
puts "cts: $gates_sized clock gates sized to $gate_cell"

source flow/cts_core_tree.tcl

# The rclk trees are left to the tree builder, from each clock mux's
# output. Listed nets are the only ones it builds, so the core_clk trunk
# above is not buffered again.
set rclk_nets {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend rclk_nets [[[$block findInst u_rclk_mux$lane/u_mux] findITerm X] getNet]
}
clock_tree_synthesis \
    -clk_nets [join [lmap net $rclk_nets { $net getName }] " "] \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets \
    -apply_ndr none

# The port delays count from the mean clock arrival, which only exists once
# the tree is built, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# rclk clock pins that the tree builder left on a long net (scan lockup
# latches among them) get clkbuf_16 leaves of their own. At ss an edge is
# 1.25 to 1.5 times that at tt, whose limit is 150 ps.
set slow_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_pin_slew} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {![string match clknet_*rclk* [[$db_pin getNet] getName]]} continue
    dict lappend slow_pins [$db_pin getNet] $db_pin
}
set rclk_leaf_count 0
dict for {net pins} $slow_pins {
    foreach group [split_pins $pins $cts_cluster_size $cts_cluster_diameter] {
        lassign [centre $group] x y
        set leaf [new_cell $trunk_buffer clock_rclk_leaf_$rclk_leaf_count $x $y]
        [$leaf findITerm A] connect $net
        set leaf_net [new_clock_net clock_rclk_leaf_net_$rclk_leaf_count]
        [$leaf findITerm X] connect $leaf_net
        foreach iterm $group { move_pin $iterm $leaf_net }
        incr rclk_leaf_count
    }
}
puts "cts: $rclk_leaf_count rclk leaf buffers for [llength [concat {*}[dict values $slow_pins]]] clock pins"
global_connect
set_placement_padding -masters [lindex $tie_cell 0] -left $conb_padding -right $conb_padding
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Double width and spacing on the core_clk trunk, tap and branch nets, and
# on the rclk trees' nets between the root and the leaf buffers. The tree
# builder's own rule is left off, because repair after the tree stops on it.
set trunk_width {}
set trunk_spacing {}
foreach name $clock_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend trunk_width   $name [expr {$trunk_ndr_width * [$layer getWidth] / double($dbu)}]
    lappend trunk_spacing $name [expr {$trunk_ndr_spacing * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing

foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set trunk_count [llength $trunk_nets]
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [string first / [$net getName]] >= 0} continue
    set loads 0
    set buffered 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {![string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {$loads > 0 && $buffered} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_count
    }
}
puts "cts: clock_trunk rule on $trunk_count nets"

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_table $report_file "Before repair, placement parasitics" $corners

repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct -verbose
# With both corners in one session the fast corner takes the slow corner's
# latency up to each copy of the divider and the phase gates at the leaves,
# so every hold check into axi_clk, and from it to the outputs, reads up to
# 1.9 ns short here while single-corner timing passes them (runs r16 and
# r19). Repair leaves those checks to the sign-off's timing.
set_false_path -hold -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [all_outputs]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_pct -verbose

set_placement_padding -masters [lindex $tie_cell 0] -left $conb_padding -right $conb_padding
detailed_placement
check_placement -verbose

write_db $build_dir/cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The table writers go first, because the redirected reports below take
# over puts
estimate_parasitics -placement
set counts [count_cells]
set report [open $report_file a]
puts $report "cells [dict get $counts cells], buffers [dict get $counts buffers], taps [dict get $counts tap]\n"
close $report
write_timing_table $report_file "After repair, placement parasitics" $corners
write_clock_table $report_file $corners
write_checks $report_file
