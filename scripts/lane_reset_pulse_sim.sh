#!/usr/bin/env bash
# ============================================================================
# lane_reset_pulse_sim.sh
# Lane reset pulses with crossing wire delays
# ============================================================================
#
# Usage: scripts/lane_reset_pulse_sim.sh    (from the repository root)
#   LANE_RESET_PULSE_RTL    RTL folder (default rtl)
#   LANE_RESET_PULSE_BUILD  build folder (default build/lane_reset_pulse)

set -u -o pipefail

fail() {
    echo "FAIL  $*"
    echo "FAIL"
    exit 1
}

rtl=${LANE_RESET_PULSE_RTL:-rtl}
work=${LANE_RESET_PULSE_BUILD:-build/lane_reset_pulse}
time_limit=${LANE_RESET_PULSE_TIMEOUT:-600}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog

# Crossing wire and reset tree delays in ns, one run per pair
delays=("2.0 1.0" "4.0 1.5")

command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
[ -f tb/lane_reset_pulse_tb.sv ] || fail "tb/lane_reset_pulse_tb.sv is missing (run from the repository root)"
for file in $rtl/gimbalring_lane.sv $rtl/clock_gate.sv $rtl/cdc_sync.sv $rtl/reset_sync.sv \
            $cells/primitives.v $cells/sky130_fd_sc_hd.v; do
    [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.log "$work"/*.vvp "$work"/*_rtl.sv

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The testbench wraps the RTL's synchronizers in shells of the same name that
# add the wire delays, so the RTL's own modules are renamed in a copy
for module in cdc_sync reset_sync; do
    grep -q "^module $module\b" $rtl/$module.sv || fail "$rtl/$module.sv does not declare module $module"
    sed "s/^module $module\b/module ${module}_rtl/" $rtl/$module.sv > "$work/${module}_rtl.sv"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s lane_reset_pulse_tb -o "$work/sim.vvp" \
    tb/lane_reset_pulse_tb.sv $rtl/gimbalring_lane.sv $rtl/clock_gate.sv \
    "$work/cdc_sync_rtl.sv" "$work/reset_sync_rtl.sv" \
    $cells/primitives.v $cells/sky130_fd_sc_hd.v \
    > "$work/build.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/build.log"; fail "iverilog build failed with status $status, log in $work/build.log"; }
echo "INFO  build $(( $(date +%s) - start )) s, RTL from $rtl"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

verdict=0
for pair in "${delays[@]}"; do
    read -r crossing tree <<< "$pair"
    log="$work/run_${crossing}_${tree}.log"
    begin=$(date +%s)
    timeout "$time_limit" vvp -n "$work/sim.vvp" +crossing_ns=$crossing +tree_ns=$tree > "$log" 2>&1
    status=$?
    echo "INFO  crossings $crossing ns, reset tree $tree ns: run $(( $(date +%s) - begin )) s, log in $log"
    [ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
    [ $status -eq 0 ] || fail "simulation ended with status $status"
    grep -E '^(SWEEP|LANE FAIL)' "$log" | sed 's/^/INFO  /'
    result=$(grep -E '^LANE RESET PULSE (PASS|FAIL)' "$log" | tail -1)
    [ -n "$result" ] || fail "the testbench printed no verdict"
    pulses=$(awk '/^FIGURE pulses /{print $3}' "$log")
    events=$(awk '/^FIGURE pulses_with_event /{print $3}' "$log")
    lost=$(awk '/^FIGURE pulses_with_lost_word /{print $3}' "$log")
    dropped=$(awk '/^FIGURE words_dropped_per_pulse /{print $3, $4, $5}' "$log")
    summary="crossings $crossing ns, reset tree $tree ns: $pulses pulses, $events with an event, $lost with a lost word, $dropped words dropped per pulse"
    if [ "$result" = "LANE RESET PULSE PASS" ]; then
        echo "PASS  $summary"
    else
        echo "FAIL  $summary"
        verdict=1
    fi
done

[ $verdict -eq 0 ] || { echo "FAIL"; exit 1; }
echo "PASS"
