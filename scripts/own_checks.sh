#!/usr/bin/env bash
# ============================================================================
# own_checks.sh
# Own checks of the finished layout, after the sign-off run
# ============================================================================
#
# Usage: scripts/own_checks.sh SIGNOFF_OUT [LAYOUT]    (from the repository root)
#
# LAYOUT is the signed-off database without its extension (build/flow/final).

set -u -o pipefail

out=${1:?sign-off output folder}
flow=build/flow
layout=${2:-$flow/final}
log_dir=build/own_checks
mkdir -p "$log_dir"
failed=0

run() {
    local name=$1
    shift
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (see $log_dir/$name.log)"
        failed=1
    fi
}

# Parasitics extracted by the sign-off run
spef_slow=$(ls "$out"/parasitics/ss_*.spef 2>/dev/null | head -1)
spef_typical=$(ls "$out"/parasitics/tt_*.spef 2>/dev/null | head -1)
spef_fast=$(ls "$out"/parasitics/ff_*.spef 2>/dev/null | head -1)
if [ -z "$spef_slow" ] || [ -z "$spef_typical" ] || [ -z "$spef_fast" ]; then
    echo "FAIL  parasitics: no slow, typical and fast SPEF under $out/parasitics"
    failed=1
fi

run utilization openroad -python scripts/utilization.py $flow/floorplan.odb --window 44 48
run floorplan openroad -python scripts/check_floorplan.py --placed $layout.odb
run unit_placement openroad -python scripts/unit_placement.py $layout.odb
run clock_trees env ODB=$layout.odb SPEF_SLOW="$spef_slow" SPEF_FAST="$spef_fast" \
    openroad -exit -no_init scripts/clock_report.tcl
run gray_buses env ODB=$layout.odb SPEF_SLOW="$spef_slow" SPEF_TYPICAL="$spef_typical" \
    SPEF_FAST="$spef_fast" REPORT=$log_dir/gray_buses.txt openroad -exit -no_init scripts/gray_bus_report.tcl
run scan_shift bash scripts/scan_shift_sim.sh $layout.v $flow/scan_chains.txt
run reset_rtl bash scripts/reset_xcheck.sh
run reset_netlist bash scripts/reset_xcheck.sh $layout.v

if [ $failed -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
