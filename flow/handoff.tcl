# ============================================================================
# handoff.tcl
# Hand-off views of the signed-off layout
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
set layout      $::env(HANDOFF_LAYOUT)
set corner      $::env(HANDOFF_CORNER)
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set handoff_dir build/handoff
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded the timing model of the
# fast corner takes the slow clock-to-output
switch $corner {
    ss_100C_1v60 { set liberty $lib_slow;    set rules [dict get $rcx_rules slow] }
    tt_025C_1v80 { set liberty $lib_typical; set rules [dict get $rcx_rules typical] }
    ff_n40C_1v95 { set liberty $lib_fast;    set rules [dict get $rcx_rules fast] }
    default      { error "unknown corner $corner" }
}

read_db $layout.odb
foreach master $sram_masters {
    read_liberty $view_dir/$master.lib
}
read_liberty $liberty

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The shift session reads the typical SPEF of the functional one
set spef $handoff_dir/gimbalring_$corner.spef
if {$mode eq "func"} {
    dict for {layer ohms} $cut_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port delays count from the register nearest the mean clock arrival, which
# needs the parasitics, so the constraints are read after them. Each mode's
# file is written as the timer holds it, so that it needs neither the
# sign-off's SDC procedures nor the flow's variables.
#
# write_timing_model counts the input ports' driving cell into every arc
# from them (about 25 ps in the sign-off's notes), so the constraints are
# read without set_driving_cell, and each SDC view gets those lines back
# after the timer has written it.
proc read_text {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return $text
}
set sdc_text [read_text constraints/$mode.sdc]
set drive_lines [regexp -all -inline -line {^set_driving_cell .*$} $sdc_text]
if {![llength $drive_lines]} { error "constraints/$mode.sdc has no set_driving_cell" }
regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text
set session_sdc $handoff_dir/session_${corner}_$mode.sdc
set file [open $session_sdc w]
puts -nonewline $file $sdc_text
close $file
set ::clock_tree_built 1
read_sdc $session_sdc
file delete $session_sdc

proc write_sdc_view {path} {
    write_sdc -no_timestamp $path
    set file [open $path a]
    puts $file "\n# Input drive of the block's constraints, which the timing models leave out"
    foreach line $::drive_lines { puts $file $line }
    close $file
}

# A session holds one mode's constraints, so the shift constraints are
# written by a session of their own on the typical parasitics (MODE=shift)
if {$mode eq "shift"} {
    write_sdc_view $handoff_dir/gimbalring_shift.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model $handoff_dir/gimbalring_$corner.lib
write_timing_model -library_name gimbalring_$corner -cell_name gimbalring $model

# The model is written with the typical nominal conditions at every corner,
# so the cell library's own are copied into it
set kit_text   [read_text $liberty]
set model_text [read_text $model]
foreach key {nom_process nom_temperature nom_voltage} {
    if {![regexp "\\m$key\\s*:\\s*(\[^;\]+);" $kit_text -> value]} { error "$liberty has no $key" }
    if {![regsub "(\\m$key\\s*:\\s*)\[^;\]+;" $model_text "\\1[string trim $value];" model_text]} {
        error "$model has no $key"
    }
}
set file [open $model w]
puts -nonewline $file $model_text
close $file

# ----------------------------------------------------------------------------
# Views without a corner, written once
# ----------------------------------------------------------------------------

if {$corner ne "tt_025C_1v80"} {
    exit
}

write_sdc_view $handoff_dir/gimbalring_func.sdc
write_abstract_lef -bloat_occupied_layers $handoff_dir/gimbalring.lef

# Fill, decap and taps have no function, so the netlist leaves them out
set physical_only {}
foreach master [concat $fill_cells $decap_cells [list $tap_cell]] {
    if {[[ord::get_db] findMaster $master] ne "NULL"} { lappend physical_only $master }
}
write_verilog -remove_cells $physical_only $handoff_dir/gimbalring.v

file copy -force $layout.gds $handoff_dir/gimbalring.gds
