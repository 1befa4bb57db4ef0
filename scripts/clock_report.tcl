# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew per clock and corner
# ============================================================================
#
# ODB=DB SPEF_SLOW=FILE SPEF_FAST=FILE [SDC=FILE] [CLOCKS=LIST] \
#     openroad -exit -no_init scripts/clock_report.tcl
# CORNER=slow or fast reports one corner alone. SPEF_SLOW=placement (or
# SPEF_FAST) takes the flow's placement estimate instead of a SPEF.

# Clock, skew limit and insertion limit in ns
set targets {
    core_clk 0.6 3.5
    axi_clk  0.6 3.5
    rclk0    0.5 3.0
    rclk1    0.5 3.0
    rclk2    0.5 3.0
    rclk3    0.5 3.0
}
proc fail {message} {
    puts "FAIL  $message"
    puts "FAIL"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------

# With both corners loaded, a generated clock takes the slow delays up to its
# source at the fast corner too, so each corner is reported by a session of
# its own (CORNER) and the results are joined here
if {[env_or CORNER ""] eq ""} {
    set failed 0
    set header ""
    set rows {}
    set notes {}
    foreach corner {slow fast} {
        set ::env(CORNER) $corner
        set status [catch {exec openroad -exit -no_init [info script] 2>@1} output]
        set verdict ""
        foreach line [split $output "\n"] {
            if {[string match "verdict *" $line]} {
                set header $line
            } elseif {[regexp {^(PASS|FAIL|INFO) } $line]} {
                if {[string match "INFO *" $line]} { lappend notes $line } else { lappend rows $line }
            } elseif {$line in {PASS FAIL}} {
                set verdict $line
            }
        }
        if {$status || $verdict ne "PASS"} { set failed 1 }
        if {$verdict eq ""} { lappend rows "FAIL  the $corner session gave no verdict" }
    }
    if {$header ne ""} { puts $header }
    foreach line [concat $rows $notes] { puts $line }
    puts [expr {$failed ? "FAIL" : "PASS"}]
    exit $failed
}
set corners [list [env_or CORNER ""]]
if {$corners ni {slow fast}} { fail "unknown corner $corners (CORNER is slow or fast)" }

# ----------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ----------------------------------------------------------------------------

proc load {} {
    if {![file exists flow/settings.tcl]} { fail "flow/settings.tcl is missing (run from the repository root)" }
    uplevel #0 source flow/settings.tcl

    set odb [env_or ODB ""]
    set sdc [env_or SDC constraints/func.sdc]
    set corner [lindex $::corners 0]
    set spef [env_or SPEF_[string toupper $corner] ""]
    if {$odb eq ""} { fail "no database given (ODB)" }
    if {$spef eq ""} { fail "no SPEF given for the $corner corner (SPEF_[string toupper $corner])" }
    foreach file [concat $odb $sdc [expr {$spef eq "placement" ? {} : $spef}]] {
        if {![file exists $file]} { fail "$file is missing" }
    }

    # SRAM views are read only for the macros that the database holds
    read_db $odb
    set macros {}
    foreach master $::sram_masters {
        if {[[ord::get_db] findMaster $master] eq "NULL"} continue
        if {![file exists $::view_dir/$master.lib]} { fail "$::view_dir/$master.lib is missing" }
        lappend macros $::view_dir/$master.lib
    }
    define_corners $corner
    read_liberty -corner $corner [expr {$corner eq "slow" ? $::lib_slow : $::lib_fast}]
    foreach view $macros { read_liberty -corner $corner $view }
    if {$spef eq "placement"} {
        set_wire_estimates [list $corner]
        estimate_parasitics -placement
    } else {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc $sdc]
    puts "INFO  parasitics at $corner: SPEF $spef"
}

# ----------------------------------------------------------------------------
# Sinks and latencies
# ----------------------------------------------------------------------------

# Clock pins of the registers that generate a clock: each one's Q drives the
# pin that a generated clock is defined on, through combinational cells. Such a
# register's latency is the start of the generated clock's tree and counts
# into that clock's insertion; it is reported apart from its master's skew.
proc generator_pins {} {
    foreach cell [all_registers -cells] { set register([get_full_name $cell]) 1 }
    set pins {}
    foreach clock [all_clocks] {
        if {![$clock is_generated]} continue
        foreach source [$clock sources] {
            foreach start [get_fanin -to $source -startpoints_only -flat] {
                foreach cell [get_cells -quiet -of_objects $start] {
                    if {![info exists register([get_full_name $cell])]} continue
                    foreach pin [get_pins -of_objects $cell -filter "is_clock"] { lappend pins [get_full_name $pin] }
                }
            }
        }
    }
    return [lsort -unique $pins]
}

# Register clock pins, and every macro input that a clock reaches
proc sink_pins {} {
    set pins [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            lappend pins $pin
        }
    }
    return $pins
}

# {clock {corner seconds}}: the late latency of the clock's rising edge
proc pin_latencies {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner clock kind]} continue
            if {$kind eq "ideal"} { fail "$clock reaches [get_full_name $pin] as an ideal clock" }
            set latency [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            if {![dict exists $found $clock $corner] || $latency > [dict get $found $clock $corner]} {
                dict set found $clock $corner $latency
            }
        }
        $paths finish
    }
    return $found
}

# A sink is on a built tree when a buffer, an inverter or a clock gate
# drives its clock net
proc on_tree {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    set name [get_full_name $net]
    if {[info exists ::buffered($name)]} { return $::buffered($name) }
    set ::buffered($name) 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} { set ::buffered($name) 1 }
        if {$cell ne "" && [string match sky130_fd_sc_hd__sdlclkp_* [get_name $cell]]} { set ::buffered($name) 1 }
    }
    return $::buffered($name)
}


# Cells between the clock port and a clock pin, and whether one of them is a
# clock gate with a live enable
proc net_levels {net} {
    set name [$net getName]
    if {[info exists ::levels($name)]} { return $::levels($name) }
    set result {0 0}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
            set input CLK
            set gate_driver [[$inst findITerm GATE] getNet]
            set live 1
            foreach other [$gate_driver getITerms] {
                if {[$other isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$other getInst] getMaster] getName]]} { set live 0 }
            }
        } elseif {[string match sky130_fd_sc_hd__mux2* $master]} {
            set input A0
            set live 0
        } else {
            set input A
            set live 0
        }
        set upstream [$inst findITerm $input]
        if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} { break }
        lassign [net_levels [$upstream getNet]] depth gated
        set result [list [expr {$depth + 1}] [expr {$gated || $live}]]
        break
    }
    set ::levels($name) $result
    return $result
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {[catch {
    load
    set named {}
    foreach {name skew insertion} $targets { lappend named $name }
    set clocks [env_or CLOCKS $named]
    foreach name $clocks {
        if {$name ni $named} { fail "$name has no target" }
        set clock [sta::find_clock $name]
        if {$clock eq "NULL"} { fail "$name is not defined by the SDC" }
        if {![$clock is_propagated]} { fail "$name is not propagated" }
    }

    sta::worst_slack_cmd max
    set generators [generator_pins]
    set latencies {}
    set unbuffered {}
    set generated {}
    set histogram {}
    foreach pin [sink_pins] {
        set name [get_full_name $pin]
        dict for {clock by_corner} [pin_latencies $pin] {
            if {$name in $generators} {
                dict for {corner latency} $by_corner { lappend generated [list $name $clock $corner [expr {$latency * 1e9}]] }
                continue
            }
            dict for {corner latency} $by_corner { dict lappend latencies $clock,$corner [expr {$latency * 1e9}] }
            if {![on_tree $pin]} { dict incr unbuffered $clock }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL"} {
                lassign [net_levels $net] depth gated
                dict incr histogram "$clock [expr {$gated ? "gated" : "free"}] $depth"
            }
        }
    }

    set rows {}
    set failures 0
    foreach {name skew_limit insertion_limit} $targets {
        if {$name ni $clocks} continue
        foreach corner $corners {
            if {![dict exists $latencies $name,$corner]} {
                fail "$name has no sinks with a propagated latency at $corner"
            }
            set values [dict get $latencies $name,$corner]
            set count [llength $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
            set high [tcl::mathfunc::max {*}$values]
            set skew [expr {$high - [tcl::mathfunc::min {*}$values]}]
            set loose [expr {[dict exists $unbuffered $name] ? [dict get $unbuffered $name] : 0}]
            set passed [expr {$loose == 0 && $high > 0.0 && $skew <= $skew_limit && $high <= $insertion_limit}]
            if {!$passed} { incr failures }
            set note [expr {$loose ? "$loose sinks not on a built tree" : ""}]
            if {$high <= 0.0} { append note " no propagated latency" }
            lappend rows [format "%-5s %-9s %-5s %6d %9.3f %9.3f %9.3f %5.1f %5.1f  %s" [expr {$passed ? "PASS" : "FAIL"}] \
                              $name $corner $count $mean $high $skew $insertion_limit $skew_limit $note]
        }
    }
} message]} {
    fail "script error: $message"
}

puts [format "%-5s %-9s %-5s %6s %9s %9s %9s %5s %5s" verdict clock corner sinks mean_ns max_ns skew_ns max<= skew<=]
foreach row $rows { puts [string trimright $row] }
foreach item $generated {
    lassign $item name clock corner latency
    puts [format "INFO  clock generator %s on %s at %s: %.3f ns, counted in the generated clock's insertion, not in %s skew" \
              $name $clock $corner $latency $clock]
}
# Levels per sink, once
if {$corners eq "slow"} {
    set lines {}
    foreach key [lsort -dictionary [dict keys $histogram]] {
        lassign $key clock kind depth
        dict lappend lines "$clock $kind" "$depth:[dict get $histogram $key]"
    }
    dict for {key counts} $lines {
        puts "INFO  levels of $key sinks (levels:sinks) [join $counts { }]"
    }
}
if {![llength $rows]} { fail "no clock reported" }
puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
