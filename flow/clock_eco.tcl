# ============================================================================
# clock_eco.tcl
# Second drivers for the late core_clk taps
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

# Tree targets of core_clk, and the margin under them at which a tap gets a
# second driver. The margin covers the change in the leaves' arrivals from
# the ECO's routing and the sign-off's own extraction.
set skew_target      0.6
set insertion_target 3.5
set tree_margin      0.1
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
        if {![string match clock_tap_* [$inst getName]] || [string match *_parallel [$inst getName]]} continue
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
# Second drivers
# ----------------------------------------------------------------------------

# A tap drives its branches from the centre of its column side, and some of
# them lie far from it: run r28's layout had one tap 0.6 ns from input to
# output at the slow corner with 0.86 mm of loads, against 0.3 ns for a
# light tap. Each tap whose latest leaf is within the margin of a target gets
# a second clkbuf_16 beside it, on the same input and output nets, as the
# trunk's halves have.
if {$step eq "place"} {
    file delete $report_file $build_dir/eco_clock_blocked.txt
    read_spef -corner slow $build_dir/eco_slow.spef
    lassign [measure] earliest latest taps
    write_leaves "Before the clock ECO" $earliest $latest
    set limit [expr {min($insertion_target, $earliest + $skew_target) - $tree_margin}]

    set removed [remove_decap]
    set start [snapshot]
    set block [ord::get_db_block]
    set report [open $report_file a]
    puts $report [format "Taps whose latest leaf is at or after %.3f ns get a second driver\n" $limit]
    set added 0
    dict for {name arrival} $taps {
        if {$arrival < $limit} continue
        set tap [$block findInst $name]
        lassign [$tap getLocation] x y
        set driver [odb::dbInst_create $block [$tap getMaster] ${name}_parallel]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect [[$tap findITerm A] getNet]
        [$driver findITerm X] connect [[$tap findITerm X] getNet]
        puts $report [format "  %-28s latest leaf %.3f ns" $name $arrival]
        incr added
    }
    puts $report "\n$added taps get a second driver\n"
    close $report
    # Routed incrementally, the tap and column nets lost their non-default
    # rule to congestion at the taps (GRT-0273) and came out on met1 and
    # met2 or twice as long, later by up to 0.15 ns. Global routing of the
    # whole block gives them their guides as the route stage did.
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
dict for {name arrival} $taps {
    if {[[ord::get_db_block] findInst ${name}_parallel] eq "NULL"} continue
    puts $report [format "  %-28s latest leaf %.3f ns" $name $arrival]
}
puts $report ""
close $report
write_timing_table $report_file "After the clock ECO, functional mode, extracted parasitics" $corners
write_checks $report_file
