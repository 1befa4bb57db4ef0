#!/usr/bin/env bash
# ============================================================================
# own_checks.sh
# Own checks of the finished layout, after the sign-off run
# ============================================================================
#
# Usage: scripts/own_checks.sh SIGNOFF_OUT    (from the repository root)

set -u -o pipefail

out=${1:?sign-off output folder}
flow=build/flow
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
spef_fast=$(ls "$out"/parasitics/ff_*.spef 2>/dev/null | head -1)
if [ -z "$spef_slow" ] || [ -z "$spef_fast" ]; then
    echo "FAIL  parasitics: no slow and fast SPEF under $out/parasitics"
    failed=1
fi

run utilization openroad -python scripts/utilization.py $flow/floorplan.odb --window 44 48
run floorplan openroad -python scripts/check_floorplan.py --placed $flow/final.odb
run clock_trees env ODB=$flow/final.odb SPEF_SLOW="$spef_slow" SPEF_FAST="$spef_fast" \
    openroad -exit -no_init scripts/clock_report.tcl
run gray_buses env ODB=$flow/final.odb SPEF_SLOW="$spef_slow" SPEF_FAST="$spef_fast" \
    REPORT=$log_dir/gray_buses.txt openroad -exit -no_init scripts/gray_bus_report.tcl
run scan_shift bash scripts/scan_shift_sim.sh $flow/final.v $flow/scan_chains.txt
run reset_rtl bash scripts/reset_xcheck.sh
run reset_netlist bash scripts/reset_xcheck.sh $flow/final.v

if [ $failed -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
