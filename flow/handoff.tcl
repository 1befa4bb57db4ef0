# ============================================================================
# handoff.tcl
# Hand-off views of the finished block
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
set build_dir   build/flow
set handoff_dir build/handoff
set corner      $::env(HANDOFF_CORNER)
file mkdir $handoff_dir

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
    read_liberty $view_dir/$master.lib
}

# One corner a session: with several loaded, a timing model takes the slow
# clock-to-output at every corner
switch $corner {
    ss_100C_1v60 { read_liberty $lib_slow }
    tt_025C_1v80 { read_liberty $lib_typical }
    ff_n40C_1v95 { read_liberty $lib_fast }
    default      { error "unknown corner $corner" }
}
read_db $build_dir/final.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/gimbalring_$corner.spef
write_timing_model -corner default $handoff_dir/gimbalring_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views, written once
# ----------------------------------------------------------------------------

if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/gimbalring.lef
    write_verilog $handoff_dir/gimbalring.v
    file copy -force $build_dir/eco.gds $handoff_dir/gimbalring.gds
    file copy -force constraints/func.sdc $handoff_dir/gimbalring_func.sdc
    file copy -force constraints/shift.sdc $handoff_dir/gimbalring_shift.sdc
}
