# ============================================================================
# clock_eco.tcl
# Late core_clk branches onto nearer taps
# ============================================================================
#
# CLOCK_ECO_STEP=place   eco.odb and its slow parasitics in,
#                        clock_eco_placed.odb out
# CLOCK_ECO_STEP=route   clock_eco_placed.odb in, clock_eco.odb out
# CLOCK_ECO_STEP=report  parasitics, leaf arrivals and timing of clock_eco.odb

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/report.tcl
source flow/eco_common.tcl
set build_dir   build/flow
set corners     {slow fast}
set report_file $build_dir/clock_eco.rpt
set step        $::env(CLOCK_ECO_STEP)
if {$step ni {place route report}} {
    error "clock_eco: unknown CLOCK_ECO_STEP $step"
}

# Tree targets of core_clk, the margin under them at which a tap gives up
# branches, and the least distance that a branch must gain by its move. The
# margin covers the change in the leaves' arrivals from this stage's routing
# and the sign-off's own extraction.
set skew_target      0.6
set insertion_target 3.5
set tree_margin      0.05
set tap_gain         100
set antenna_drt_rounds 6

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
set input [dict get {place eco route clock_eco_placed report clock_eco} $step]
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Leaf arrivals
# ----------------------------------------------------------------------------

# Arrival of the clock's rising edge at a pin at the slow corner, in ns, with
# the name of the clock
proc rise_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || ![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        return {}
    }
    return [list [expr {[$path arrival] * 1e9}] $clock]
}

proc is_leaf {inst} {
    return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

# Latest leaf output below a tap, through its branches
proc latest_leaf {inst} {
    set latest -1
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_leaf $load]} {
            lassign [rise_arrival "[$load getName]/GCLK"] arrival
            set latest [expr {max($latest, $arrival)}]
        } elseif {[string match sky130_fd_sc_hd__clkbuf_* [[$load getMaster] getName]]} {
            set latest [expr {max($latest, [latest_leaf $load])}]
        }
    }
    return $latest
}

# Latest leaf of every core_clk tap, and the earliest and latest core_clk
# leaf outputs
proc measure {} {
    sta::worst_slack_cmd max
    set earliest 1e6
    set latest 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_leaf $inst]} continue
        lassign [rise_arrival "[$inst getName]/GCLK"] arrival clock
        if {$clock ne "core_clk"} continue
        set earliest [expr {min($earliest, $arrival)}]
        set latest   [expr {max($latest, $arrival)}]
    }
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_tap_* [$inst getName]]} continue
        dict set taps [$inst getName] [latest_leaf $inst]
    }
    return [list $earliest $latest $taps]
}

proc write_leaves {title earliest latest} {
    set report [open $::report_file a]
    puts $report [format "%s: core_clk leaf outputs at the slow corner from %.3f to %.3f ns, %.3f ns apart\n" \
                      $title $earliest $latest [expr {$latest - $earliest}]]
    close $report
}

# ----------------------------------------------------------------------------
# Branches to nearer taps
# ----------------------------------------------------------------------------

# The taps of a column side all sit at the centre of its leaves, and some of
# their branches lie far away: on run r28's layout clock_tap_8_south_56 took
# 0.596 ns from input to output at the slow corner with a branch 0.69 mm
# off, against about 0.4 ns for its neighbours, and its leaves were the
# latest of the tree. Each branch of a tap whose latest leaf is within the
# margin of a target moves to the nearest tap that is at least tap_gain um
# nearer to it, has fewer than tap_size branches and a latest leaf at least
# twice the margin earlier. Only tap nets change. A second driver beside such a tap, routed
# by this stage, made the tap nets and their column net longer and the
# leaves up to 0.08 ns later (two trials on r28's database).
proc tap_distance {branch tap} {
    lassign [[$branch findITerm A] getAvgXY] found x y
    lassign [[$tap findITerm X] getAvgXY] found tap_x tap_y
    return [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Branch buffers on a tap's net, which also carries the test input of an
# rclk multiplexer on some north taps
proc branches_of {tap} {
    set branches {}
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match clock_branch_* [$load getName]]} continue
        lappend branches $load
    }
    return $branches
}

if {$step eq "place"} {
    file delete $report_file $build_dir/eco_clock_blocked.txt
    read_spef -corner slow $build_dir/eco_slow.spef
    lassign [measure] earliest latest taps
    write_leaves "Before the clock ECO" $earliest $latest
    set limit [expr {min($insertion_target, $earliest + $skew_target) - $tree_margin}]

    set block [ord::get_db_block]
    set loads {}
    dict for {name arrival} $taps {
        dict set loads $name [llength [branches_of [$block findInst $name]]]
    }
    set report [open $report_file a]
    puts $report [format "Branches of the taps whose latest leaf is at or after %.3f ns
" $limit]
    set removed [remove_decap]
    set start [snapshot]
    set moved 0
    set involved {}
    dict for {name arrival} $taps {
        if {$arrival < $limit} continue
        set tap [$block findInst $name]
        foreach branch [branches_of $tap] {
            set best ""
            set best_distance [expr {[tap_distance $branch $tap] - $tap_gain}]
            dict for {other other_arrival} $taps {
                if {$other_arrival > $limit - 2 * $tree_margin || [dict get $loads $other] >= $tap_size} continue
                set distance [tap_distance $branch [$block findInst $other]]
                if {$distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            puts $report [format "  %-18s from %-24s (latest leaf %.3f ns, %4.0f um) to %-24s (%.3f ns, %4.0f um)" \
                              [$branch getName] $name $arrival [tap_distance $branch $tap] $best \
                              [dict get $taps $best] $best_distance]
            dict set involved $name $arrival
            dict set involved $best [dict get $taps $best]
            set iterm [$branch findITerm A]
            $iterm disconnect
            $iterm connect [[[$block findInst $best] findITerm X] getNet]
            dict incr loads $best
            dict incr loads $name -1
            incr moved
        }
    }
    puts $report "\n$moved branches move\n"
    close $report
    set file [open $build_dir/clock_eco_taps.txt w]
    dict for {name arrival} $involved {
        puts $file "$name $arrival"
    }
    close $file

    # Global routing of the whole block, since routed incrementally the
    # changed clock nets lost their non-default rule to congestion at the
    # taps (GRT-0273) and came out on met1 and met2 or twice as long
    legalize $start clock 0
    write_db $build_dir/clock_eco_placed.odb
    exit
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {$step eq "route"} {
    route_and_repair_antennas clock
    insert_decap
    write_db $build_dir/clock_eco.odb
    exit
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract_corners $build_dir/clock_eco $corners
lassign [measure] earliest latest taps
write_leaves "After the clock ECO" $earliest $latest
set report [open $report_file a]
puts $report "Latest leaf of each tap, before and after\n"
foreach line [split [exec cat $build_dir/clock_eco_taps.txt] "\n"] {
    if {$line eq ""} continue
    lassign $line name before
    puts $report [format "  %-24s %.3f %.3f ns" $name $before [dict get $taps $name]]
}
puts $report ""
close $report
write_timing_table $report_file "After the clock ECO, functional mode, extracted parasitics" $corners
write_checks $report_file
