# ============================================================================
# gray_equalize.tcl
# The same delay cells on every bit of a Gray pointer bus
# ============================================================================

# Hold repair in shift mode, where one test clock times the pointers and
# their first synchronizer stage as one domain, puts delay cells on some
# bits of a pointer bus and not on others. In run r14 bits 0 to 2 of lane 0's
# and lane 3's write pointers each took a dlygate4sd3_1 (1.26 ns at ss) and
# bit 3 none, and the functional bit-to-bit skew came to 1.2 ns against the
# 1.0 ns limit. After each hold repair, every bit gets the delay cells of the
# bus's slowest bit that it lacks, at its first stage's D pin, so that the
# bits stay alike. Sourced after repair_timing -hold, before legalization, in
# a session with parasitics and constraints loaded; sets
# ::gray_equalize_count to the number of cells added.

# Cells that repair puts on a data path and that this script copies
set gray_delay_pattern {^sky130_fd_sc_hd__(buf|dlygate|dlymetal|clkdlybuf|clkbuf)}

# Masters of the single-input cells between a first stage's D pin and the
# pointer register, nearest the D pin first
proc gray_chain {d_iterm} {
    set chain {}
    set net [$d_iterm getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "gray equalize: net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $::gray_delay_pattern $master]} { break }
        lappend chain $master
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

proc gray_equalize {} {
    set block [ord::get_db_block]
    set buses {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_lane(\d+)/g_pointer_sync\[(\d+)\]\.u_(wr|rd)_sync/stage\[0\]_reg$} $name -> lane bit bus]} continue
        dict lappend buses "u_lane$lane $bus" [$inst findITerm D]
    }
    if {[dict size $buses] != 8} { error "gray equalize: found [dict size $buses] Gray pointer buses, expected 8" }

    set added 0
    dict for {bus d_iterms} $buses {
        # The slowest bit's chain is the longest multiset of delay cells
        set longest {}
        foreach d $d_iterms {
            set chain [gray_chain $d]
            if {[llength $chain] > [llength $longest]} { set longest $chain }
        }
        foreach d $d_iterms {
            set missing $longest
            foreach master [gray_chain $d] {
                set at [lsearch -exact $missing $master]
                if {$at >= 0} { set missing [lreplace $missing $at $at] }
            }
            set inst [$d getInst]
            set pin_name "[$inst getName]/D"
            foreach master $missing {
                lassign [$inst getLocation] x y
                set dbu [$block getDbUnitsPerMicron]
                incr added
                insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name gray_eq_$added -net_name gray_eq_net_$added
            }
            if {[llength $missing]} {
                puts "gray equalize: $bus $pin_name takes [join $missing {, }]"
            }
        }
        set chains {}
        foreach d $d_iterms { lappend chains [llength [gray_chain $d]] }
        puts "gray equalize: $bus pointer, delay cells per bit: [join $chains { }]"
    }
    set ::gray_equalize_count $added
    puts "gray equalize: $added cells added"
}

gray_equalize
