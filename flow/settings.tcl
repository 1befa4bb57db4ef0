# ============================================================================
# settings.tcl
# Flow settings of gimbalring, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_name      gimbalring
set platform_dir     $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef         $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef         $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set lib_slow         $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_typical      $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set lib_fast         $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_dir         $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters     {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Run-time copies of the SRAM views, written by flow/views.tcl
set view_dir         build/flow/views
set sram_max_slew    1.5
set sram_antenna     0.06

# Never used by synthesis or repair
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf*
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_period_ps  12500
set abc_driver       sky130_fd_sc_hd__buf_1
set abc_load_ff      5
set tie_cell         {sky130_fd_sc_hd__conb_1 HI LO}
set pass_buffer      {sky130_fd_sc_hd__buf_2 A X}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Macro row on the south edge of the core, west to east: instance,
# orientation, gap to its west. MX and R180 turn port 0's data pins to the
# north, into the logic band, so that neighbours' port-0 side pins share a
# channel and their port-1 side pins share a tie gap.
set macro_row {
    u_sched0  MX     60
    u_terr0   R180   30
    u_rerr0   MX     80
    u_rerr1   R180  453.04
    u_terr1   MX     80
    u_sched1  R180   30
}
set end_channel      60
set tie_gap          30
set port0_channel    80
set centre_channel   453.04

# Core of 9,750 sites by 412 rows gives 46% at the first synthesis, a 4:1
# strip of 4,505.24 x 1,142.40 um of die
set site_width       0.46
set row_height       2.72
set core_width       4485.00
set core_height      1120.64
set die_margin       10.0
set target_util      46.0
set util_window      {44.0 48.0}

# Top edges lie on the global router's 6.9 um gcell grid. At 0.8 um above
# it, the gcell row over port 0's pins lost its vertical capacity and kept
# 15 gcells over after repair (runs r11). Each macro stands at least a halo
# above the core's south edge, so that the ties of port 1's clock and address
# pins, which face south, have room to route.
set macro_top_pitch  6.9
set macro_top_offset 0.0
set macro_south_halo 5.0
set mfg_grid         0.005

set channel_mouth    20.0

# Output stage of the result link, at the foot of the centre gap under its
# ports. The rest of the gap up to the lower macro top is softly blocked.
set output_stage_height 40.0

# SRAM read buffers, one beside every used dout0 pin, in the first rows above
# the macro. buf_4 takes 2.4 fF from the macro pin, against its 27.56 fF
# limit, and drives up to 0.35 pF at ss, about 1.5 mm of the fitted wire.
set sram_buffer      sky130_fd_sc_hd__buf_4
set sram_buffer_rows 3
set min_row_width    14.0
set tap_cell         sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance     14

set signal_layers    {met1 met4}
set clock_layers     {met3 met4}
set pin_layer_hor    met3
set pin_layer_ver    met2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net        VDD
set ground_net       VSS
set rail_width       0.48
set met4_width       1.6
set met4_pitch       55.2
set met4_offset      13.8
set met5_width       1.6
set met5_pitch       27.2
set met5_offset      13.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The free rows hold about 26% of cells (GPL-0019 at placement). At 0.55
# the placer packed them into the middle of the strip and left both ends
# empty, and the band below the SRAM row filled met1 and met3 in every
# gcell row, so that global routing sent 52 nets round the row with up to
# 7 times their span (runs r06). At 0.38 the cells spread over about two
# thirds of the free rows.
set place_density    0.38

# Unit boxes as x0 y0 x1 y1 in um, by instance prefix. Each sequencer stands
# over its schedule macro's read pins and each filter over its error macros'
# pins, with the error calculator above it, and the register port above
# u_wseq0 at the west end. The CORDIC, timebase and result link take the
# centre. Boxes hold about a third of their area in cells and leave channels
# of at least 30 um for clock and repair buffers.
set unit_boxes {
    u_wseq0      80.0  445.0   570.0  700.0
    u_regs       80.0  730.0   570.0  900.0
    u_filter0   600.0  445.0  1900.0  700.0
    u_pes0      900.0  730.0  1600.0  830.0
    u_result   2040.0  445.0  2465.0  590.0
    u_cordic   1925.0  615.0  2580.0 1050.0
    u_timebase 2050.0 1065.0  2455.0 1125.0
    u_pes1     2905.0  730.0  3605.0  830.0
    u_filter1  2605.0  445.0  3905.0  700.0
    u_wseq1    3935.0  445.0  4425.0  700.0
}
# A unit's centroid may lie this far outside its box
set unit_tolerance   50.0
set report_paths     20
set conb_padding     1
set port_buffer      sky130_fd_sc_hd__buf_4

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------

# The technology LEF's RC is about half of the kit's extraction on long
# nets, and the clock tree and repair were sized on it (runs r11). Every
# stage estimates with the RC that scripts/rc_fit.py fitted to an extracted
# layout instead, by layer for global-route parasitics and by net kind for
# placement parasitics.
source flow/wire_rc.tcl

proc set_wire_estimates {corners} {
    foreach corner $corners {
        set scope {}
        if {[llength $corners] > 1} {
            set scope [list -corner $corner]
        }
        dict for {layer rc} [dict get $::wire_rc $corner layer] {
            set_layer_rc {*}$scope -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
        }
        dict for {via ohms} [dict get $::wire_rc $corner via] {
            set_layer_rc {*}$scope -via $via -resistance $ohms
        }
        foreach kind {signal clock} {
            set rc [dict get $::wire_rc $corner $kind]
            set_wire_rc {*}$scope -$kind -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
        }
    }
}
