# ============================================================================
# cts_shift_taps.tcl
# Shift-mode clock of each rclk branch from a matching trunk tap
# ============================================================================

# In shift mode each lane's rclk tree takes scan_clk through its clock mux.
# Fed from the port, the lane registers would arrive ahead of the core_clk
# registers by the depth of the core_clk tree, and hold repair would have to
# fill that gap on every lane input. Each mux's test input is therefore moved
# to a buffer on the core_clk tree net whose arrival, plus the rclk tree's
# own depth, lands on the core_clk registers' mean. Sourced by cts.tcl in the
# shift pass, with the shift constraints and placement parasitics loaded.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc shift_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins by branch: rclk trees, or the core_clk tree with its
# gated branches
set lane_arrivals {}
set core_arrivals {}
foreach pin [all_registers -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {[regexp {rclk\\?\[(\d)\\?\]} $net -> lane]} {
        dict lappend lane_arrivals $lane $arrival
    } elseif {![string match sky130_sram_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
        lappend core_arrivals $arrival
    }
}
set core_mean [shift_mean $core_arrivals]
puts "shift taps: core_clk registers' mean arrival [format %.3f $core_mean] ns"

# Buffer outputs of the core_clk tree, with their arrival and location
set tree_pins {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^core_clk_(root|trunk|tap|branch)} $name]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
        set arrival [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lappend tree_pins [list $net $arrival {*}[$inst getLocation]]
    }
}

for {set lane 0} {$lane < 4} {incr lane} {
    if {![dict exists $lane_arrivals $lane]} {
        error "no rclk$lane registers found in shift mode"
    }
    set mux [$block findInst u_rclk_mux$lane/u_mux]
    set test_pin [$mux findITerm A1]
    set test_arrival [get_property [get_pins u_rclk_mux$lane/u_mux/A1] arrival_max_rise]
    set lane_mean [shift_mean [dict get $lane_arrivals $lane]]
    set depth [expr {$lane_mean - $test_arrival}]
    set target [expr {$core_mean - $depth - $shift_tap_delay}]
    lassign [$mux getLocation] mux_x mux_y

    # The latest tree net from which a chain of tap buffers, one for each
    # spacing of the way, still reaches the mux by the target
    # If none does, the earliest is taken and hold repair covers the rest.
    set best ""
    set best_arrival -1e9
    set earliest ""
    set earliest_arrival 1e9
    foreach entry $tree_pins {
        lassign $entry net arrival x y
        set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / double($dbu)}]
        set stages [expr {max(1, int(ceil($distance / $shift_tap_spacing)))}]
        set reached [expr {$arrival + ($stages - 1) * $shift_tap_delay}]
        if {$reached < $earliest_arrival} {
            set earliest [list $net $reached $stages $x $y]
            set earliest_arrival $reached
        }
        if {$reached > $target} continue
        if {$reached > $best_arrival} {
            set best $net
            set best_arrival $reached
            set best_stages $stages
            set best_x $x
            set best_y $y
        }
    }
    if {$best eq ""} {
        lassign $earliest best best_arrival best_stages best_x best_y
        puts [format "shift taps: lane %d, no tree net reaches the mux by %.3f ns, the earliest is taken" $lane $target]
    }

    # The first buffer stands beside the tree net's driver, so that the
    # functional tree takes one short load, and the others follow an L from
    # there to the mux. In run r11 the buffer stood at the mux, and the
    # trunk net that fed it grew by 2 mm (0.65 pF) in func mode as well.
    set input $best
    set run_x [expr {abs($mux_x - $best_x)}]
    set run   [expr {$run_x + abs($mux_y - $best_y)}]
    for {set stage 0} {$stage < $best_stages} {incr stage} {
        set walk [expr {$run * $stage / double($best_stages)}]
        if {$walk <= $run_x} {
            set x [expr {$best_x + ($mux_x > $best_x ? 1 : -1) * $walk}]
            set y $best_y
        } else {
            set x $mux_x
            set y [expr {$best_y + ($mux_y > $best_y ? 1 : -1) * ($walk - $run_x)}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $shift_tap_buffer] "clock_shift_tap_${lane}_$stage"]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "clock_shift_tap_net_${lane}_$stage"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        set input $output
    }
    $test_pin disconnect
    $test_pin connect $input
    puts [format "shift taps: lane %d, rclk depth %.3f ns, test input was at %.3f ns, now %d buffers from %s, estimated %.3f ns" \
        $lane $depth $test_arrival $best_stages [$best getName] $best_arrival]
}

add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_placement_padding -masters [lindex $tie_cell 0] -left $conb_padding -right $conb_padding
detailed_placement
estimate_parasitics -placement

# Result, lane by lane
for {set lane 0} {$lane < 4} {incr lane} {
    set values {}
    foreach pin [all_registers -clock_pins] {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[regexp "rclk\\\\?\\\[$lane\\\\?\\\]" $net]} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    puts [format "shift taps: lane %d registers' mean %.3f ns against core_clk's %.3f ns" \
        $lane [shift_mean $values] $core_mean]
}
