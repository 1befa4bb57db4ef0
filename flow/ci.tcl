# ============================================================================
# ci.tcl
# Landing checks through global placement
# ============================================================================

source flow/settings.tcl
set build_dir build/flow
set mode $::env(MODE)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
    read_liberty $view_dir/$master.lib
}
read_liberty $lib_slow
read_db $build_dir/pdn.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc constraints/$mode.sdc

# check_setup counts a clock pin held by a tie cell as unclocked. The SRAMs'
# port-1 clocks are tied high on purpose, so those pins alone are taken out
# of its findings, and only while they read constant 1.
sta::redirect_string_begin
set setup_clean [check_setup -verbose]
set findings [sta::redirect_string_end]
puts -nonewline $findings
set unexpected {}
set tied 0
set listing ""
foreach line [split $findings \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
        set listing unclocked
    } elseif {[regexp {^Warning:} $line]} {
        set listing other
        lappend unexpected $line
    } elseif {$listing eq "unclocked" && [regexp {^\s+(\S+/u_macro/clk1)$} $line -> name]
              && [sta::pin_sim_logic_value [get_pins $name]] eq "1"} {
        puts "ci: $name is tied high"
        incr tied
    } else {
        lappend unexpected $line
    }
}
if {!$setup_clean && ([llength $unexpected] || !$tied)} {
    error "check_setup reports unconstrained or unclocked objects in $mode mode"
}

if {$mode ne "func"} {
    exit
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$iterm getName]
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins unconnected, first [lindex $floating 0]"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_wire_estimates slow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Placed without timing weights, because at this size their rebuffering
# passes alone take longer than the landing checks may
global_placement -density $place_density

# The floorplan check reads cell positions, which only legalization puts on
# the rows: global placement leaves a few cells in the blocked strip under
# the macros
set_placement_padding -masters [lindex $tie_cell 0] -left $conb_padding -right $conb_padding
detailed_placement

write_db $build_dir/ci.odb
