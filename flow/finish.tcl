# ============================================================================
# finish.tcl
# Fill, supplies, final database, DEF, netlist and picture
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/report.tcl
set build_dir build/flow

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
    read_liberty $view_dir/$master.lib
}
read_liberty $lib_slow
read_db $build_dir/clock_eco.odb

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement -prefix FILLER_ $fill_cells
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_placement -verbose

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The netlist names a port's net after the port and has no assign for one
# named otherwise. The tree stage leaves core_clk on core_clk_port, ahead of
# its port buffer, and the buffer's output on core_clk, which run r13's
# netlist joined to the port (two drivers, the buffer's input undriven).
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other ne "NULL"} {
        $other rename ${name}_tree
    }
    puts "finish: net [$net getName] renamed to $name"
    $net rename $name
}

write_db  $build_dir/final.odb
write_def $build_dir/final.def

# Fill, decap and taps have no function, so the netlist leaves them out
set physical_only {}
foreach master [concat $fill_cells $decap_cells [list $tap_cell]] {
    if {[[ord::get_db] findMaster $master] ne "NULL"} { lappend physical_only $master }
}
write_verilog -remove_cells $physical_only $build_dir/final.v


set counts [count_cells]
set report [open $build_dir/finish.rpt w]
puts $report [format "%-16s %8d" cells [dict get $counts cells]]
puts $report [format "%-16s %8d" buffers [dict get $counts buffers]]
puts $report [format "%-16s %8d" taps [dict get $counts tap]]
puts $report [format "%-16s %8d" fill_and_decap [dict get $counts fill]]
close $report
puts [exec cat $build_dir/finish.rpt]
