# ============================================================================
# func.sdc
# Functional mode constraints of gimbalring
# ============================================================================

set lane_count 4

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 12.500 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# axi_clk
# ----------------------------------------------------------------------------

# The divider's clock gate passes every second high phase of core_clk, so
# axi_clk is high from a core_clk rising edge to the next falling edge. The
# register port's phase gates sit on core_clk and pass the same high phases.
# The clock tree copies every gate (u_icg_1, u_icg_2 and so on) next to each
# cluster of its registers, and every copy is a source of axi_clk, as one
# clock.
set phase_gates {u_regs/u_*_gate/u_gate/u_icg* u_regs/g_cfg_gate*/u_gate/u_icg*}
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins [concat u_clock_div2/u_gate/u_icg*/GCLK [lmap gate $phase_gates {string cat $gate /GCLK}]]]
set_clock_uncertainty -setup 0.750 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.050 [get_clocks axi_clk]

# A phase gate's enable is ANDed with axi_phase in front of the latch, and
# axi_phase is low at every core_clk edge but the one that starts an axi_clk
# pulse. An enable launched by axi_clk therefore has the whole axi_clk
# period, and its hold check stays at the launching edge. The testbench
# checks at every core_clk edge of every run that axi_phase alternates while
# axi_clk runs and stays low in the core reset, and the AND is the last gate
# ahead of each latch in the netlist (phase_clock_gate).
set phase_gate_enables [get_pins [lmap gate $phase_gates {string cat $gate /GATE}]]
set_multicycle_path -setup 2 -from [get_clocks axi_clk] -to $phase_gate_enables
set_multicycle_path -hold  1 -from [get_clocks axi_clk] -to $phase_gate_enables

# ----------------------------------------------------------------------------
# rclk0 to rclk3
# ----------------------------------------------------------------------------

# Timed at 78 MHz, the fastest recovered clock
for {set lane 0} {$lane < $lane_count} {incr lane} {
    create_clock -name rclk$lane -period 12.820 [get_ports rclk$lane]
    set_clock_uncertainty -setup 0.385 [get_clocks rclk$lane]
    set_clock_uncertainty -hold  0.050 [get_clocks rclk$lane]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In functional mode the clock muxes pass rclkN, the clock gates follow
# their enables, the reset synchronizers are in use and every scan flop takes
# its D input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# A constant select does not stop a clock in the timer, so the test clock
# input of every clock mux is cut here to keep core_clk off the rclkN trees
set_disable_timing -from A1 -to X [get_cells u_rclk_mux*/u_mux]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they carry a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Lane inputs, north edge
# ----------------------------------------------------------------------------

for {set lane 0} {$lane < $lane_count} {incr lane} {
    set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_valid]]
    set outside [at_mean_arrival rclk$lane]
    set_input_delay {*}$outside -max 5.8 $lane_inputs
    set_input_delay {*}$outside -min 0.6 $lane_inputs
}

# ----------------------------------------------------------------------------
# Write path and result link, south edge
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

set_output_delay {*}$outside -max 5.0 [get_ports wr_*]
set_output_delay {*}$outside -min 0.0 [get_ports wr_*]

set_input_delay  {*}$outside -max 6.2 [get_ports res_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 6.2 [get_ports {res_data* res_valid res_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data* res_valid res_last}]

# ----------------------------------------------------------------------------
# Register port, west edge
# ----------------------------------------------------------------------------

set outside [at_mean_arrival axi_clk]
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]

set_input_delay  {*}$outside -max 11.0 $axi_inputs
set_input_delay  {*}$outside -min 0.0  $axi_inputs
set_output_delay {*}$outside -max 11.0 $axi_outputs
set_output_delay {*}$outside -min 0.0  $axi_outputs

set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 5.0 [get_ports axi_phase]
set_output_delay {*}$outside -min 0.0 [get_ports axi_phase]

# ----------------------------------------------------------------------------
# Scan ports, east edge
# ----------------------------------------------------------------------------

# Idle in this mode, and given a fifth of the core_clk period as in shift
set_input_delay  {*}$outside -max 2.5 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n rst_axi_n rst_rclk*_n}]
set_input_delay 0.0 -clock core_clk [get_ports rst_core_n]
set_input_delay 0.0 -clock axi_clk  [get_ports rst_axi_n]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set_input_delay 0.0 -clock rclk$lane [get_ports rst_rclk${lane}_n]
}

# Each reset is asserted asynchronously and released through a reset
# synchronizer in every domain that it reaches, so the path from the pin is
# bounded like a crossing and has no hold check
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings between rclkN and core_clk
# ----------------------------------------------------------------------------

# The Gray pointers, the toggle and reset synchronizers and the buffer words
# read after their pointer has crossed are bounded to 8 ns of datapath, and
# their hold checks are dropped because the receiving side is synchronized.
# axi_clk, generated from core_clk, is bounded the same way: its only paths
# to and from rclkN are scan paths through a lockup latch, which stitching by
# place can put between an axi_clk and an rclkN register, and which are
# idle in this mode.
set core_clocks [get_clocks {core_clk axi_clk}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rclk$lane] -to $core_clocks
    set_max_delay 8.0 -ignore_clock_latency -from $core_clocks -to [get_clocks rclk$lane]
    set_false_path -hold -from [get_clocks rclk$lane] -to $core_clocks
    set_false_path -hold -from $core_clocks -to [get_clocks rclk$lane]
}
