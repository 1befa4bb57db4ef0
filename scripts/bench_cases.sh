#!/usr/bin/env bash
# ============================================================================
# bench_cases.sh
# Testbench runs beyond the sign-off list
# ============================================================================
#
# Usage: scripts/bench_cases.sh    (from the repository root)
#        BENCH_CASES_BUILD=DIR BENCH_CASES_RTL=DIR scripts/bench_cases.sh

set -u -o pipefail

fail() {
    echo "FAIL  $*"
    echo "FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

cases=(
    gate_pending
    gate_due
    gate_spacing
    disable_accept
    disable_miss
    disable_accept_stalled
    disable_miss_stalled
    lane_reset_accept1
    lane_reset_accept2
    lane_reset_burst1
    lane_reset_burst2
    lane_reset_result1
    lane_reset_result2
    lane_reset_result3
    core_reset_edge
)

build=${BENCH_CASES_BUILD:-build/bench_cases}
rtl=${BENCH_CASES_RTL:-rtl}
jobs=${BENCH_CASES_JOBS:-2}
limit=${BENCH_CASES_SECONDS:-60}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog

command -v verilator > /dev/null || fail "verilator is not on PATH"
[ -f tb/gimbalring_tb.sv ] || fail "tb/gimbalring_tb.sv is missing (run from the repository root)"
[ -f design.json ] || fail "design.json is missing"
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v \
            $kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
            $kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v; do
    [ -f "$file" ] || fail "model $file is missing"
done
for name in "${cases[@]}"; do
    [ -f tests/cases/$name/clocks.hex ] || fail "tests/cases/$name is missing"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The RTL files are those of design.json, taken from the chosen folder
design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json has no file list"
sources=()
for file in $design; do
    [ -f "$rtl/$(basename $file)" ] || fail "$rtl/$(basename $file) is missing"
    sources+=("$rtl/$(basename $file)")
done

mkdir -p $build
start=$(date +%s)
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module gimbalring_tb \
    --Mdir $build/obj -o sim -j $jobs \
    tb/gimbalring_tb.sv "${sources[@]}" \
    $kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    $kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    $cells/primitives.v $cells/sky130_fd_sc_hd.v \
    > $build/build.log 2>&1 || { tail -20 $build/build.log; fail "bench build, log in $build/build.log"; }
echo "INFO  build $(( $(date +%s) - start )) s, RTL from $rtl, log in $build/build.log"

# ----------------------------------------------------------------------------
# Run every case
# ----------------------------------------------------------------------------

failed=0
for name in "${cases[@]}"; do
    log=$build/$name.log
    begin=$(date +%s)
    timeout $limit $build/obj/sim +test=$name +period_ns=12.5 > $log 2>&1
    status=$?
    seconds=$(( $(date +%s) - begin ))
    verdict=PASS
    if [ $status -eq 124 ]; then
        verdict="FAIL (time-out after $limit s)"
    elif grep -q '^BENCH FAIL' $log; then
        verdict="FAIL ($(grep -c '^BENCH FAIL' $log) BENCH FAIL lines)"
    elif [ "$(tail -n 20 $log | grep -c '^BENCH PASS')" -ne 1 ]; then
        verdict="FAIL (no BENCH PASS, exit $status)"
    elif [ $status -ne 0 ]; then
        verdict="FAIL (exit $status)"
    fi
    printf 'INFO  %-24s %3d s  %s\n' $name $seconds "$verdict"
    if [ "$verdict" != PASS ]; then
        grep -m 5 '^BENCH FAIL' $log
        failed=$((failed + 1))
    fi
done

[ $failed -eq 0 ] || fail "$failed of ${#cases[@]} runs failed, logs in $build"
echo "PASS"
