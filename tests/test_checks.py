# =============================================================================
# test_checks.py
# Each own check script on a good and a bad input
# =============================================================================

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks"
OPENROAD = ["openroad", "-exit", "-no_init", "-threads", "2"]
LANE_CLOCKS = "core_clk rclk0 rclk1 rclk2 rclk3"


def run(command, environment=None, timeout=900):
    merged = dict(os.environ, **(environment or {}))
    result = subprocess.run(command, cwd=ROOT, env=merged, capture_output=True, text=True, timeout=timeout)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines, result.stdout + result.stderr


def verdict(lines):
    return lines[-1] if lines else ""


# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------

def test_reset_xcheck_passes_on_rtl():
    status, lines, text = run(["scripts/reset_xcheck.sh"])
    assert status == 0, text
    assert verdict(lines) == "PASS"
    assert sum(line.startswith("PASS  ") for line in lines) == 17


def test_reset_xcheck_fails_on_unreset_output():
    status, lines, text = run(["scripts/reset_xcheck.sh", str(CASES / "xcheck_unreset.v")])
    assert status != 0, text
    assert verdict(lines) == "FAIL"
    assert any(line.startswith("FAIL  wr_gate0") for line in lines), text
    assert sum(line.startswith("FAIL  ") for line in lines) == 1


def test_reset_xcheck_fails_on_cut_axi_clk_pulse():
    status, lines, text = run(["scripts/reset_xcheck.sh", str(CASES / "xcheck_cut_pulse.v")])
    assert status != 0, text
    assert verdict(lines) == "FAIL"
    assert any(line.startswith("FAIL  axi_clk pulse") for line in lines), text
    assert not any("unknown from cycle" in line for line in lines), text


def test_reset_xcheck_fails_on_missing_netlist(tmp_path):
    status, lines, text = run(["scripts/reset_xcheck.sh", str(tmp_path / "absent.v")])
    assert status != 0 and verdict(lines) == "FAIL", text


# -----------------------------------------------------------------------------
# Placed four-lane fixtures
# -----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def lanes(tmp_path_factory):
    folder = tmp_path_factory.mktemp("lanes")
    built = {}
    for variant in ("good", "three_bits", "slow_bit", "no_tree"):
        paths = {"NETLIST": str(CASES / f"lanes_{variant}.v"),
                 "ODB": str(folder / f"{variant}.odb"),
                 "SPEF": str(folder / f"{variant}.spef")}
        status, _, text = run(OPENROAD + [str(CASES / "build_lanes.tcl")], paths)
        assert status == 0, text
        built[variant] = paths
    return built


def lane_run(script, paths, spef=True, clocks=None, report=None):
    environment = {"ODB": paths["ODB"], "SDC": str(CASES / "lanes.sdc")}
    if report:
        environment["REPORT"] = str(report)
    if spef:
        environment.update(SPEF_SLOW=paths["SPEF"], SPEF_TYPICAL=paths["SPEF"], SPEF_FAST=paths["SPEF"])
    if clocks:
        environment["CLOCKS"] = clocks
    return run(OPENROAD + [f"scripts/{script}"], environment)


# -----------------------------------------------------------------------------
# Gray pointer buses
# -----------------------------------------------------------------------------

def test_gray_bus_report_passes_with_spef(lanes, tmp_path):
    report = tmp_path / "gray_buses.rpt"
    status, lines, text = lane_run("gray_bus_report.tcl", lanes["good"], report=report)
    assert status == 0, text
    assert verdict(lines) == "PASS"
    rows = [line for line in lines if line.startswith("PASS  u_lane")]
    assert len(rows) == 24, text
    written = report.read_text().splitlines()
    assert written[-1] == "PASS"
    assert sum(line.startswith("PASS  u_lane") for line in written) == 24


def test_gray_bus_report_says_placement_estimate(lanes):
    status, lines, text = lane_run("gray_bus_report.tcl", lanes["good"], spef=False)
    assert status == 0, text
    assert any("placement estimate" in line for line in lines)


def test_gray_bus_report_fails_on_three_bit_bus(lanes, tmp_path):
    report = tmp_path / "gray_buses.rpt"
    status, lines, text = lane_run("gray_bus_report.tcl", lanes["three_bits"], report=report)
    assert status == 2, text
    assert verdict(lines) == "FAIL"
    assert any("u_lane2 write_pointer: bits {0 1 2}" in line for line in lines), text
    assert not report.exists()


def test_gray_bus_report_fails_on_slow_bit(lanes, tmp_path):
    report = tmp_path / "gray_buses.rpt"
    status, lines, text = lane_run("gray_bus_report.tcl", lanes["slow_bit"], report=report)
    assert status == 1, text
    assert verdict(lines) == "FAIL"
    assert any(line.startswith("FAIL  u_lane1  read_pointer   slow") for line in lines), text
    assert not any(line.startswith("FAIL  u_lane0") for line in lines), text
    written = report.read_text().splitlines()
    assert written[-1] == "FAIL"
    assert len([line for line in written if " u_lane" in line]) == 24


@pytest.mark.parametrize("given", [("SLOW",), ("SLOW", "FAST")])
def test_gray_bus_report_fails_on_missing_spef(lanes, given):
    environment = {"ODB": lanes["good"]["ODB"], "SDC": str(CASES / "lanes.sdc")}
    environment.update({f"SPEF_{corner}": lanes["good"]["SPEF"] for corner in given})
    status, lines, text = run(OPENROAD + ["scripts/gray_bus_report.tcl"], environment)
    assert status == 2 and verdict(lines) == "FAIL", text


# -----------------------------------------------------------------------------
# Clock insertion delay and skew
# -----------------------------------------------------------------------------

def test_clock_report_passes_on_built_tree(lanes):
    status, lines, text = lane_run("clock_report.tcl", lanes["good"], clocks=LANE_CLOCKS)
    assert status == 0, text
    assert verdict(lines) == "PASS"
    assert sum(line.startswith("PASS  ") for line in lines) == 10


def test_clock_report_fails_without_tree(lanes):
    status, lines, text = lane_run("clock_report.tcl", lanes["no_tree"], clocks=LANE_CLOCKS)
    assert status != 0, text
    assert verdict(lines) == "FAIL"
    assert any("not on a built tree" in line for line in lines), text


def test_clock_report_fails_without_spef(lanes):
    status, lines, text = lane_run("clock_report.tcl", lanes["good"], spef=False, clocks=LANE_CLOCKS)
    assert status != 0 and verdict(lines) == "FAIL", text


# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

def utilization(*arguments):
    return run(["openroad", "-python", "scripts/utilization.py", *arguments])


def test_utilization_passes_inside_window():
    status, lines, text = utilization(str(CASES / "utilization_46.def"))
    assert status == 0, text
    assert "PASS  utilization    46.00%, window 44 to 48%" in lines


def test_utilization_fails_below_window():
    status, lines, text = utilization(str(CASES / "utilization_37.def"))
    assert status != 0, text
    assert "FAIL  utilization    37.00%, window 44 to 48%" in lines
    assert verdict(lines) == "FAIL"


def test_utilization_fails_on_missing_layout(tmp_path):
    status, lines, text = utilization(str(tmp_path / "absent.odb"))
    assert status != 0 and verdict(lines) == "FAIL", text


# -----------------------------------------------------------------------------
# Route detours
# -----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def detours(tmp_path_factory):
    folder = tmp_path_factory.mktemp("detours")
    built = {}
    for variant, layout in (("routed", "detours.def"), ("unrouted", "utilization_46.def")):
        paths = {"DEF": str(CASES / layout), "ODB": str(folder / f"{variant}.odb")}
        status, _, text = run(OPENROAD + [str(CASES / "build_detours.tcl")], paths)
        assert status == 0, text
        built[variant] = paths["ODB"]
    return built


def route_detours(database):
    return run(["openroad", "-python", "-exit", "scripts/route_detours.py", str(database)])


def test_route_detours_lists_only_the_detour(detours):
    status, lines, text = route_detours(detours["routed"])
    assert status == 0, text
    assert any(line.endswith("detailed wires of 3 signal nets, 7898 um") for line in lines), text
    count = next(line for line in lines if line.startswith("detoured nets"))
    assert "): 1, " in count, text
    header = next(i for i, line in enumerate(lines) if line.startswith("net "))
    rows = [line.split() for line in lines[header + 1:]]
    assert [row[:3] for row in rows] == [["detour", "999", "199"]], text


def test_route_detours_fails_without_routed_net(detours):
    status, lines, text = route_detours(detours["unrouted"])
    assert status != 0, text
    assert verdict(lines).startswith("FAIL no signal net with a wire"), text


def test_route_detours_fails_on_missing_database(tmp_path):
    status, _, text = route_detours(tmp_path / "absent.odb")
    assert status != 0, text
