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

    # Buffers of the flattened gated trees, and their nets
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm A] getNet] ne "NULL" || [[$inst findITerm X] getNet] ne "NULL"} continue
        odb::dbInst_destroy $inst
        incr loose
    }
    foreach net [$block getNets] {
        if {[string match clknet_* [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    puts "cts: $loose loose clock buffers deleted"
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

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers, so the SRAM clock pins are left off during the
# build and joined to the nearest register leaf afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk0]
    dict set sram_clocks $inst [[$iterm getNet] getName]
    foreach pin {clk0 clk1} {
        [$inst findITerm $pin] disconnect
    }
}

# Clock gates at the largest drive, so that a gate's delay hardly depends on
# its load and gated branches balance against free ones
set gates_sized 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $gate_cell} {
        $inst swapMaster [[ord::get_db] findMaster $gate_cell]
        incr gates_sized
    }
}
puts "cts: $gates_sized clock gates sized to $gate_cell"

# The port's driver in the constraints (buf_4) took 0.5 ns to drive the
# wire from the north-edge pin to the tree's root, and gave the root buffer
# a 0.65 ns edge (r11's placement). A root-size buffer beside the pin drives
# the tree net instead, and the port keeps only that buffer's input.
set clock_port [$block findBTerm core_clk]
set tree_net [$clock_port getNet]
set port_net [odb::dbNet_create $block core_clk_port]
$port_net setSigType CLOCK
$clock_port disconnect
$clock_port connect $port_net
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clock_port_buf]
set pin_box [$clock_port getBBox]
$port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[[$block getCoreArea] yMax] - int(2 * $row_height * $dbu)}]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $tree_net
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
global_connect

# Gates are plain sinks of the tree (-no_insertion_delay). Counting each
# gate's own tree as insertion delay, the builder balanced every branch to
# the latest gated one with delay buffers at the root, 131 of them and seven
# clkbuf_16 (1.7 ns) ahead of all free core_clk registers on run r11's
# placement. Early gates are trimmed below instead.
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets \
    -no_insertion_delay \
    -apply_ndr none

# The tree net at the input of a clock net's driving buffer, if any
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} { return "" }
        set parent [[$driver findITerm A] getNet]
        if {$parent ne "NULL" && [string match clknet_* [$parent getName]]} { return $parent }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Gated trees
# ----------------------------------------------------------------------------

# The tree builder gives every gate a tree of its own with a root buffer and
# a branch level, even for 18 registers, so gated registers came two levels
# after the free ones. A gate with at most gate_flatten_max registers loses
# that tree for one level of leaf buffers. Larger gated trees stay, since a
# gate driving their spread leaf buffers itself took 1.1 ns with a 1.0 ns
# edge. The builder's buffers are only cut loose here and deleted by the
# shift-mode pass, because repair in this session crashed in the resizer
# (signal 11) once they were deleted.
# Each flattened gate drives one clkbuf_16 for every group of at most
# gate_leaf_size registers within gate_leaf_diameter (half perimeter), split
# at the median of the wider side, with the buffer at the group's centre. Run r13's gates drove up to 30 registers
# straight, and 2,187 of their clock pins had an edge over 150 ps at tt
# (sdlclkp_4 with 8 to 15 registers: 236 ps median).
set gate_leaf_count 0
proc split_sinks {sinks size diameter} {
    if {[llength $sinks] < 2} { return [list $sinks] }
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $sinks] <= $size && $width + $height <= $diameter * $dbu} { return [list $sinks] }
    set index [expr {$width >= $height ? 1 : 2}]
    set points [lsort -real -index $index $points]
    set half [expr {[llength $points] / 2}]
    set low  [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 0 }]
    set high [lmap point [lrange $points $half end] { lindex $point 0 }]
    return [concat [split_sinks $low $size $diameter] [split_sinks $high $size $diameter]]
}
proc add_leaf_buffers {root sinks prefix} {
    global gate_leaf_size gate_leaf_diameter gate_leaf_buffer gate_leaf_count
    set block [ord::get_db_block]
    foreach group [split_sinks $sinks $gate_leaf_size $gate_leaf_diameter] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_leaf_buffer] "${prefix}_$gate_leaf_count"]
        $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${prefix}_net_$gate_leaf_count"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        incr gate_leaf_count
    }
}

set gates_flattened 0
set buffers_removed 0
foreach gate [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} continue
    if {[string match u_clock_div2/* [$gate getName]]} continue
    set root [[$gate findITerm GCLK] getNet]
    if {$root eq "NULL"} continue
    set buffers {}
    set sinks {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[string match sky130_fd_sc_hd__clkbuf_* [[$load getMaster] getName]]} {
                lappend buffers $load
                set out [[$load findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } else {
                lappend sinks $iterm
            }
        }
    }
    if {![llength $buffers] || [llength $sinks] > $gate_flatten_max} continue
    foreach buffer $buffers {
        foreach pin {A X} {
            [$buffer findITerm $pin] disconnect
        }
        incr buffers_removed
    }
    add_leaf_buffers $root $sinks clock_gate_leaf
    incr gates_flattened
}
puts "cts: $gates_flattened gated trees rebuilt with $gate_leaf_count leaf buffers, $buffers_removed buffers removed"

# Leaf drivers of the tree built on a source net
proc leaf_drivers {source} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[string match "clknet_leaf_*_$source" $name] || [string match "clknet_leaf_*_${source}_regs" $name]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers $iterm }
            }
        }
    }
    return $drivers
}

# Every SRAM clock pin gets a clkbuf_16 of its own beside it, fed from the
# net above the leaf nearest to the pin, so that it arrives one buffer after
# that net like the registers. Run r13 hung each macro on its nearest leaf,
# or a buffer beyond 150 um, with clk1 on the same net as clk0: clk1 sits in
# the strip between the macro and the south edge, 400 to 600 um from clk0
# round the macro, and reached 0.55 ns of edge at tt behind a leaf with 32
# registers.
foreach {inst source} $sram_clocks {
    set macro [lindex [split [$inst getName] /] 0]
    foreach pin_name {clk0 clk1} {
        set pin [$inst findITerm $pin_name]
        lassign [$pin getAvgXY] found x y
        set best ""
        set best_distance 1e12
        foreach driver [leaf_drivers $source] {
            set box [[$driver getInst] getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $driver
            }
        }
        if {$best eq ""} {
            error "no leaf of the $source tree for [$inst getName]/$pin_name"
        }
        set source_net [parent_net [$best getNet]]
        if {$source_net eq ""} { set source_net [$best getNet] }
        # The legalizer takes the buffer to the nearest free site: clk1's
        # lies in the channel beside the macro's corner
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] "sram_clock_buf_${macro}_$pin_name"]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set clock_net [odb::dbNet_create $block "sram_clock_${macro}_$pin_name"]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm X] connect $clock_net
        $pin connect $clock_net
        puts "cts: [$inst getName]/$pin_name on [$clock_net getName] from [$source_net getName], [format %.0f [expr {$best_distance / double($dbu)}]] um from [[$best getNet] getName]"
    }
}
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
global_connect

# ----------------------------------------------------------------------------
# Divided branch
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which only exists once
# the tree is built, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One tap buffer for every tree net that takes clock pins, placed at the
# net's pin nearest to their centre, or the pins straight onto the direct
# net. The stubs hang on the buffer, so the tree sees one more input.
set tap_count 0
proc add_taps {taps {direct ""}} {
    global tap_buffer tap_count
    set block [ord::get_db_block]
    dict for {key pins} $taps {
        set net [lindex $key 0]
        if {$net eq $direct} {
            foreach pin $pins {
                $pin disconnect
                $pin connect $net
            }
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [$pin getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        set best_distance 1e15
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found x1 y1
            set distance [expr {abs($x1 - $x) + abs($y1 - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set tap_x $x1
                set tap_y $y1
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] "clock_tap_$tap_count"]
        $buffer setLocation [expr {int($tap_x)}] [expr {int($tap_y)}]
        $buffer setPlacementStatus PLACED
        set stub [odb::dbNet_create $block "clock_tap_net_$tap_count"]
        $stub setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $stub
        foreach pin $pins {
            $pin disconnect
            $pin connect $stub
        }
        incr tap_count
    }
    add_global_connection -net $::power_net  -pin_pattern {^(VPWR|VPB)$} -power
    add_global_connection -net $::ground_net -pin_pattern {^(VGND|VNB)$} -ground
    global_connect
}

# The divider gate hangs on a tap buffer at the root of the core_clk tree,
# so that the axi_clk tree below it ends near the core_clk registers. Left
# in the tree, the gate got a chain of twelve delay buffers ahead of it and
# the axi_clk registers arrived up to 7 ns after the core_clk ones.
set divider [$block findInst u_clock_div2/u_gate/u_icg]
set root_net [[[$block findInst clock_port_buf] findITerm X] getNet]
add_taps [dict create [list $root_net 0] [list [$divider findITerm CLK]]]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The tree builder leaves a gate's registers up to 0.4 ns from the free ones,
# and a gate's own registers within a few ps of each other. An early gate
# gets clock buffers in front of its clock pin until its registers arrive
# no earlier than the window below the free registers' mean. A late gate
# moves up to the net that feeds its driving buffer, at most twice, which
# gives that net one load more, and is trimmed from there if it then comes
# early.
proc gate_sinks_mean {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { return "" }
    set values {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets next]
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[string match sky130_fd_sc_hd__clkbuf_* [[$load getMaster] getName]]} {
                set out [[$load findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
                lappend values [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            }
        }
    }
    if {![llength $values]} { return "" }
    return [mean $values]
}

# A clock buffer between a clock pin and its net
set trim_count 0
proc trim_pin {clock_pin} {
    global trim_buffer trim_count
    set block [ord::get_db_block]
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trim_buffer] "clock_trim_$trim_count"]
    lassign [[$clock_pin getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set stub [odb::dbNet_create $block "clock_trim_net_$trim_count"]
    $stub setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    $clock_pin disconnect
    $clock_pin connect $stub
    incr trim_count
}

foreach clock {core_clk axi_clk} {
    set free_values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[regexp "^clknet_.*${clock}(_regs)?\$" [get_full_name [get_nets -of_objects $pin]]]} {
            lappend free_values [get_property $pin arrival_max_rise]
        }
    }
    dict set free_means $clock [mean $free_values]
    dict set free_lows $clock [lindex [lsort -real $free_values] [expr {[llength $free_values] / 50}]]
}
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} continue
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ni {core_clk axi_clk}} continue
    lappend gates $inst [get_full_name [lindex $clocks 0]]
}

set lifted {}
set lift_count 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
    set changed 0
    foreach {inst clock} $gates {
        set free_mean [dict get $free_means $clock]
        set arrival [gate_sinks_mean $inst]
        if {$arrival eq ""} continue
        set clock_pin [$inst findITerm CLK]
        set lifts [expr {[dict exists $lifted $inst] ? [dict get $lifted $inst] : 0}]
        if {$arrival < $free_mean - $trim_window} {
            trim_pin $clock_pin
            dict set lifted $inst $gate_lifts
            incr changed
        } elseif {$arrival > $free_mean + $trim_window && $lifts < $gate_lifts} {
            dict set lifted $inst [incr lifts]
            set parent [parent_net [$clock_pin getNet]]
            if {$parent ne ""} {
                $clock_pin disconnect
                $clock_pin connect $parent
                incr lift_count
                incr changed
            }
        }
    }
    add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB)$} -power
    add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
    global_connect
    estimate_parasitics -placement
    puts "cts: trim round $round, $changed gates moved"
    if {!$changed} break
}

# Registers and lockup latches that the tree hangs near its root arrive ahead
# of nearly every free register of their clock, and get a buffer each. The
# gates and the SRAMs are left out.
for {set round 1} {$round <= $trim_rounds} {incr round} {
    set early {}
    foreach clock {core_clk axi_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            if {[string match sky130_fd_sc_hd__sdlclkp_* [get_name $cell]] || [string match sky130_sram_* [get_name $cell]]} continue
            if {[get_property $pin arrival_max_rise] < [dict get $free_lows $clock]} { lappend early $pin }
        }
    }
    foreach pin $early {
        trim_pin [sta::sta_to_db_pin $pin]
    }
    global_connect
    estimate_parasitics -placement
    puts "cts: early round $round, [llength $early] sinks buffered"
    if {![llength $early]} break
}
puts "cts: $trim_count trim buffers, $lift_count gates moved up"

# Clock pins left on a long net, often one level above the leaves, get
# leaf buffers of their own. At the slow corner an edge is 1.25 to 1.5
# times that at tt, whose limit is 150 ps.
for {set round 1} {$round <= 2} {incr round} {
    set slow_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $clock_pin_slew} continue
        set db_pin [sta::sta_to_db_pin $pin]
        if {[[[$db_pin getInst] getMaster] isBlock]} continue
        dict lappend slow_pins [$db_pin getNet] $db_pin
    }
    set count 0
    dict for {net pins} $slow_pins {
        add_leaf_buffers $net $pins clock_pin_leaf
        incr count [llength $pins]
    }
    global_connect
    estimate_parasitics -placement
    puts "cts: edge round $round, $count clock pins on new leaf buffers"
    if {!$count} break
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Double width and spacing on the nets between the root and the leaf
# buffers of the core_clk, axi_clk and rclkN trees. The tree builder's own
# rule is left off, because repair after the tree stops on it.
set trunk_width {}
set trunk_spacing {}
foreach name $clock_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend trunk_width   $name [expr {$trunk_ndr_width * [$layer getWidth] / double($dbu)}]
    lappend trunk_spacing $name [expr {$trunk_ndr_spacing * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing

set trunk_nets 0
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
        incr trunk_nets
    }
}

# The SRAMs' clk1 nets run round the macro into the strip
foreach net [$block getNets] {
    if {[string match sram_clock_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: clock_trunk rule on $trunk_nets nets"

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# The mean arrivals moved with the gates, so the port budgets are read again
read_sdc constraints/func.sdc
estimate_parasitics -placement
write_timing_table $report_file "Before repair, placement parasitics" $corners

repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct -verbose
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
