# ============================================================================
# eco.tcl
# Repair on the routed database, in each mode, with incremental routing
# ============================================================================
#
# ECO_STEP=func    route.odb and the route stage's extracted parasitics in,
#                  eco_func.odb out: slew, capacitance, setup and hold in
#                  functional mode, placed and globally routed
# ECO_STEP=shift   eco_func.odb in, eco_shift_placed.odb out: hold in shift
#                  mode, equal delay cells on the Gray pointer buses
# ECO_STEP=route_shift   eco_shift_placed.odb in, eco_shift.odb out:
#                  detailed routing, antennas, decap
# ECO_STEP=extract parasitics of eco_shift.odb and its misses: slew and
#                  capacitance pins and setup endpoints in functional mode
# ECO_STEP=second  eco_shift.odb and its parasitics in, eco_second_placed.odb
#                  out: slew, capacitance and setup again on the ECO's own
#                  routing, or eco_second.odb unchanged where nothing is over
# ECO_STEP=route_second  eco_second_placed.odb in, eco_second.odb out
# ECO_STEP=extract_second, third, route_third   the same once more, from
#                  eco_second.odb to eco.odb
# ECO_STEP=report  parasitics and functional-mode timing of eco.odb
#
# Each repair session starts an incremental global route, repairs,
# legalizes the new and resized cells with every other cell locked, deletes
# the wires of each net whose pins changed or moved and ends the incremental
# global route. Detailed routing of the nets without wires runs in the
# shift session, on the rest of the routed block, then up to
# antenna_drt_rounds rounds of diodes, and again in the second round when
# that has anything to repair (antenna_drt_rounds is the ECO's own, below).
# Extraction leaves wires that the detailed
# router refuses (DRT-1010), so it runs in sessions of its own, and the
# shift session times with the route stage's parasitics, which a net routed
# again keeps from before the functional-mode repair.

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/report.tcl
set build_dir build/flow
set corners {slow fast}
# Margins of repair_design on extracted parasitics. Routing after the repair
# lengthens some nets: with 10% for both, r14's layout came
# out with 41 slew pins (38 at 1.56 ns) and 3 SRAM outputs over their limits
# at ss; with 20% and 30%, 3 and 2 (runs r15, trials B and C).
set eco_slew_margin 20
set eco_cap_margin  30
# Antenna rounds after the ECO's routing. With the route stage's
# three, run r23's ECO went from 66 antenna nets to 9, 2 and 1: the last
# round's routing left a violation on a net that had no diode before it
# (u_regs/net13133, met1 side-area ratio 765.83 against 400 in the
# sign-off's antenna check), and no round was left to repair it. Each
# further round runs only while nets violate and routes only the nets that
# its diodes changed. Set here and not in settings_backend.tcl, whose
# content the stages before the ECO hash.
set antenna_drt_rounds 6
set step $::env(ECO_STEP)
if {$step ni {func shift route_shift extract second route_second extract_second third route_third report}} {
    error "eco: unknown ECO_STEP $step"
}

# A further round's routing has nothing to do where the round before it
# left no miss, and its repair step then wrote the round's output
if {$step in {route_second route_third}} {
    set name [dict get {route_second eco_shift route_third eco_second} $step]
    if {[string trim [exec cat build/flow/$name.misses]] eq "0"} { exit }
}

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
set input [dict get {func route shift eco_func route_shift eco_shift_placed extract eco_shift
                      second eco_shift route_second eco_second_placed extract_second eco_second
                      third eco_second route_third eco_placed report eco} $step]
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set report_file $build_dir/eco.rpt

set ::clock_tree_built 1
read_sdc [expr {$step eq "shift" ? "constraints/shift.sdc" : "constraints/func.sdc"}]
set_wire_estimates $corners
set_dont_use $dont_use_cells

# Parasitics of the nets that a repair session changes. A session that has
# read SPEF has no parasitics source of its own, so a net that repair makes
# or splits has no wire at all in its timing (EST-0027, wire-load models,
# which the kit's Liberty leaves empty): in run r21 the functional-mode
# repair put a clkbuf_1 on a net whose new part, once routed, was 0.327 pF
# with a 5.98 ns slew at ss. With placement as the source, such nets are
# estimated on their Steiner trees with the fitted wire RC, and the nets
# that repair leaves alone keep their extracted parasitics.
proc estimate_changed_nets {} {
    est::set_parasitics_src placement
}

proc write_electrical {file title} {
    set report [open $file a]
    puts $report [format "%s: %d slew, %d capacitance, %d antenna violations\n" $title \
                      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [check_antennas]]
    close $report
}

# Misses that a further round repairs: slew and capacitance pins, and
# endpoints that miss setup in functional mode, on extracted parasitics
if {$step in {extract extract_second}} {
    set name [dict get {extract eco_shift extract_second eco_second} $step]
    set title [dict get {extract "the first routing" extract_second "the second routing"} $step]
    # Where the first routing left no miss, the second round changed nothing
    if {$step eq "extract_second" && [string trim [exec cat $build_dir/eco_shift.misses]] eq "0"} {
        set misses [open $build_dir/$name.misses w]
        puts $misses 0
        close $misses
        exit
    }
    extract_corners $build_dir/$name $corners
    write_timing_table $report_file "After $title, functional mode, extracted parasitics" $corners
    write_electrical $report_file "After $title"
    set setup_misses [sta::endpoint_violation_count max]
    set misses [open $build_dir/$name.misses w]
    puts $misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $setup_misses}]
    close $misses
    set report [open $report_file a]
    puts $report "After $title: $setup_misses endpoints miss setup\n"
    close $report
    exit
}

if {$step eq "report"} {
    extract_corners $build_dir/eco $corners
    write_timing_table $report_file "After the ECO, functional mode, extracted parasitics" $corners
    write_electrical $report_file "After the ECO"
    write_checks $report_file
    exit
}

source flow/eco_common.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

if {$step eq "func"} {
    file delete $report_file {*}[glob -nocomplain $build_dir/eco_*_blocked.txt]
    foreach corner $corners {
        read_spef -corner $corner $build_dir/route_$corner.spef
    }
    write_timing_table $report_file "Routed, functional mode, the route stage's extracted parasitics" $corners
    write_electrical $report_file "Routed"

    # With both corners in one session the fast corner takes the slow corner's
    # latency up to each copy of the divider and the phase gates at the leaves,
    # so every hold check into axi_clk, and from it to the outputs, reads up to
    # 1.9 ns short here while single-corner timing passes them (runs r16 and
    # r19). Repair leaves those checks to the sign-off's timing.
    set_false_path -hold -to [get_clocks axi_clk]
    set_false_path -hold -from [get_clocks axi_clk] -to [all_outputs]

    set removed [remove_decap]
    set start [snapshot]
    estimate_changed_nets
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct -verbose
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_pct -verbose
    legalize $start func
    write_db $build_dir/eco_func.odb
    exit
}

# ----------------------------------------------------------------------------
# Second round on the ECO's own routing
# ----------------------------------------------------------------------------

# Routing after the repair lengthens some nets, so slew,
# capacitance and setup are repaired again on the extracted parasitics of
# that routing, which is then routed again: up to two such rounds, the
# second only where the first leaves a miss. Run r21 had one such round,
# and the net that the functional-mode repair had left at 0.327 pF still
# missed after it, with setup 2.2 ns short on the path through it.
if {$step in {second third}} {
    set name [dict get {second eco_shift third eco_second} $step]
    set output [dict get {second eco_second third eco} $step]
    set misses [string trim [exec cat $build_dir/$name.misses]]
    if {![string is integer -strict $misses]} { error "eco: no miss count from the extraction of $name" }
    set report [open $report_file a]
    puts $report "$step round: $misses slew, capacitance and setup misses on $name\n"
    close $report
    if {$misses == 0} {
        write_db $build_dir/$output.odb
        exit
    }
    foreach corner $corners {
        read_spef -corner $corner $build_dir/${name}_$corner.spef
    }
    set_false_path -hold -to [get_clocks axi_clk]
    set_false_path -hold -from [get_clocks axi_clk] -to [all_outputs]
    remove_decap
    set start [snapshot]
    estimate_changed_nets
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct -verbose
    legalize $start $step
    write_db $build_dir/${output}_placed.odb
    exit
}

# ----------------------------------------------------------------------------
# Detailed routing of each round
# ----------------------------------------------------------------------------

if {$step in {route_shift route_second route_third}} {
    set tag [string range $step 6 end]
    set output [dict get {route_shift eco_shift route_second eco_second route_third eco} $step]
    route_and_repair_antennas $tag

    insert_decap
    write_db $build_dir/$output.odb
    exit
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $build_dir/route_$corner.spef
}
write_timing_table $report_file "After the functional-mode repair, shift mode, the route stage's parasitics" $corners

set start [snapshot]
estimate_changed_nets
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_pct -verbose
source flow/gray_equalize.tcl
legalize $start shift
write_db $build_dir/eco_shift_placed.odb
