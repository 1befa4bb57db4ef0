# ============================================================================
# eco_common.tcl
# Placement and routing procedures of the ECO stages
# ============================================================================

# Master, location and nets of every cell except decap and fill
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

proc count_diodes {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::antenna_cell} { incr count }
    }
    return $count
}

# Detailed routing of the nets that lost their wires, on the routed
# database. Read into a new session, the routed database gives the router
# two faults that no repair made (runs r25 and r26): sdfrtp_1 RESET_B pins
# that have no access point inside the router's first-iteration window, so
# that it stops with DRT-1231, and spacing markers on met3 on the clock
# trunk's non-default-rule nets, whose wires the router then writes back
# short (228 open clock nets in r25). So the trunk's nets lose their wires
# and are routed again with the changed nets. A second detailed_route in the
# session that stopped keeps the first one's markers and no longer
# converges, so the session records the pins that DRT-1231 names, exits with
# status 3, and the step runs again in a new session in which their nets
# lose their wires first. Where markers remain, every signal net loses its
# wires and the block is routed again from its guides.
proc route_detailed {options drc_report tag} {
    set block [ord::get_db_block]
    set blocked_file $::build_dir/eco_${tag}_blocked.txt
    set blocked {}
    if {[file exists $blocked_file]} {
        set blocked [split [string trim [exec cat $blocked_file]] "\n"]
    }
    foreach pin $blocked {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        puts "eco: $pin has had no access point, net [$net getName] loses its wires"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set trunk 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr trunk
    }
    puts "eco: $trunk nets with a non-default rule lose their wires"
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "eco: $unrouted nets without wires, [llength $blocked] of them on pins without an access point"

    if {[catch {detailed_route {*}$options} error]} {
        if {$error ne "DRT-1231"} { error $error }
        set log [exec cat $::env(ECO_LOG)]
        foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
            if {$pin ni $blocked} { lappend blocked $pin }
        }
        set file [open $blocked_file w]
        puts $file [join $blocked "\n"]
        close $file
        puts "eco: DRT-1231, [llength $blocked] pins without an access point, routing again in a new session"
        exit 3
    }
    set markers [count_markers $drc_report]
    if {$markers == 0} {
        return [list $unrouted [llength $blocked] 0]
    }

    puts "eco: $markers router markers after routing the changed nets, every net routed again"
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    detailed_route {*}$options
    return [list $unrouted [llength $blocked] $cleared]
}

proc count_markers {drc_report} {
    if {![file exists $drc_report]} { return 0 }
    return [regexp -all -line {^violation type:} [exec cat $drc_report]]
}

# Legalizes what repair changed and routes it globally, the changed nets
# alone after an incremental start or else every net. Returns the number of
# nets that lost their wires.
proc legalize {start tag {incremental 1}} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters [lindex $::tie_cell 0] -left $::conb_padding -right $::conb_padding
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The route stage's antenna diodes may abut tie cells (r18: three
    # clock_leaf_tie cells), which only the tie padding counts, so the check
    # runs without it, as the route stage's does. Detailed placement above
    # ran with it.
    set_placement_padding -masters [lindex $::tie_cell 0] -left 0 -right 0
    check_placement -verbose

    # A cell that is new, resized, moved or joined to other nets gives its
    # nets new wires
    set now [snapshot]
    set touched {}
    set changed 0
    dict for {name state} $now {
        if {[dict exists $start $name] && [dict get $start $name] eq $state} continue
        incr changed
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    if {$incremental} {
        global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/eco_${tag}_congestion.rpt
    } else {
        global_route -allow_congestion -congestion_report_file $::build_dir/eco_${tag}_congestion.rpt
    }
    set report [open $::report_file a]
    puts $report [format "%s: %d cells new or changed, %d nets lose their wires\n" $tag $changed [dict size $touched]]
    close $report
    return [dict size $touched]
}

# Detailed routing, then the antenna rounds, each of
# which routes only the nets that its diodes changed, in the same session
proc route_and_repair_antennas {tag} {
    set drc_report $::build_dir/eco_${tag}_drc.rpt
    set options [list -output_drc $drc_report -output_maze $::build_dir/eco_${tag}_maze.log \
        -drc_report_iter_step 5 -verbose 1]
    file delete $drc_report
    lassign [route_detailed $options $drc_report $tag] unrouted blocked cleared
    set antennas [check_antennas]
    set first $antennas
    set rounds 0
    while {$antennas > 0 && $rounds < $::antenna_drt_rounds} {
        incr rounds
        set diodes [count_diodes]
        repair_antennas $::antenna_cell -iterations 1 -ratio_margin $::antenna_drt_margin
        if {[count_diodes] == $diodes} break
        detailed_route {*}$options
        set antennas [check_antennas]
    }
    set markers [count_markers $drc_report]
    set report [open $::report_file a]
    puts $report [format "$tag, detailed routing: %d nets without wires (%d on pins without an access point), %d nets routed again as a whole block, %d antenna nets, %d after %d rounds, %d router markers\n" \
                      $unrouted $blocked $cleared $first $antennas $rounds $markers]
    close $report
}

# Decap and fill make way for the new cells; decap comes back at the end
proc remove_decap {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells || $master in $::decap_cells} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

proc insert_decap {} {
    set_placement_padding -masters [lindex $::tie_cell 0] -left 0 -right 0
    filler_placement -prefix DECAP_ [concat $::decap_cells [lrange $::fill_cells end-1 end]]
    add_global_connection -net $::power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net $::ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
    check_placement -verbose
}
