#!/usr/bin/env python3
# ============================================================================
# unit_placement.py
# Unit places, centre gap and SRAM read buffers
# ============================================================================
#
# Run inside OpenROAD: openroad -python scripts/unit_placement.py [options]

import argparse
import os
import re
import sys

import odb

# Cells that may stand in the centre gap besides the result link's output
# stage and the buffers of its ports
GAP_KINDS = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|buf_|clkbuf_|inv_|clkinv_|dlygate|dlymetal)")
GAP_PORTS = re.compile(r"^(res_.*|rst_core_n)$")

# A macro pin's wire to its read buffer, pin edge to buffer input
READ_WIRE_LIMIT = 20.0


def read_settings(path):
    """Values of the 'set NAME VALUE' lines, with braced lists as word lists."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def fail_now(message):
    print(f"FAIL  {message}")
    sys.stdout.flush()
    os._exit(1)


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL':5s} {name:24s} {detail}")
        if not passed:
            self.failures += 1


def distance_outside(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def check_units(block, dbu, settings, report):
    boxes = settings.get("unit_boxes")
    tolerance = settings.get("unit_tolerance")
    if not boxes or len(boxes) % 5 or tolerance is None:
        fail_now("settings: unit_boxes or unit_tolerance missing")
    tolerance = float(tolerance)

    cells = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        unit = inst.getName().split("/")[0]
        box = inst.getBBox()
        cells.setdefault(unit, []).append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))

    print(f"{'':5s} {'unit':12s} {'cells':>6s} {'bounding box, um':>30s} {'centroid':>16s} "
          f"{'target box, um':>30s} {'off':>6s}")
    for index in range(0, len(boxes), 5):
        unit = boxes[index]
        target = [float(value) for value in boxes[index + 1:index + 5]]
        points = cells.get(unit, [])
        if not points:
            report.result(unit, False, "no placed cells")
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        x = sum(xs) / len(xs)
        y = sum(ys) / len(ys)
        off = distance_outside(target, x, y)
        passed = off <= tolerance
        print(f"{'PASS' if passed else 'FAIL':5s} {unit:12s} {len(points):6d} "
              f"{min(xs):7.0f} {min(ys):6.0f} {max(xs):7.0f} {max(ys):6.0f}  {x:7.0f} {y:6.0f}  "
              f"{target[0]:7.0f} {target[1]:6.0f} {target[2]:7.0f} {target[3]:6.0f} {off:6.0f}")
        if not passed:
            report.failures += 1
    print(f"{'':5s} a unit fails when its centroid lies more than {tolerance:.0f} um outside its box")


# ----------------------------------------------------------------------------
# Centre gap
# ----------------------------------------------------------------------------

def check_centre_gap(block, dbu, report):
    macros = {inst.getName().split("/")[0]: inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    if "u_rerr0" not in macros or "u_rerr1" not in macros:
        fail_now("centre gap: u_rerr0 or u_rerr1 missing")
    west = macros["u_rerr0"].getBBox()
    east = macros["u_rerr1"].getBBox()
    gap = [west.xMax(), block.getCoreArea().yMin(), east.xMin(), min(west.yMax(), east.yMax())]

    # Port nets, and the nets behind the buffers that drive them
    port_nets = set()
    for term in block.getBTerms():
        if not GAP_PORTS.match(term.getName()) or term.getNet() is None:
            continue
        net = term.getNet()
        while net is not None and net.getName() not in port_nets:
            port_nets.add(net.getName())
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("sky130_fd_sc_hd__buf_"):
                break
            net = drivers[0].findITerm("A").getNet()

    counts = {"output stage": 0, "port buffers": 0, "buffers and taps": 0, "macro ties": 0, "other logic": 0}
    others = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = inst.getBBox()
        if box.xMax() <= gap[0] or box.xMin() >= gap[2] or box.yMax() <= gap[1] or box.yMin() >= gap[3]:
            continue
        driven = {iterm.getNet().getName() for iterm in inst.getITerms()
                  if iterm.getNet() is not None and iterm.isOutputSignal()}
        touched = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None}
        if GAP_KINDS.match(inst.getMaster().getName()):
            counts["port buffers" if touched & port_nets else "buffers and taps"] += 1
        elif driven & port_nets:
            counts["output stage"] += 1
        elif inst.getName().split("/")[0] in ("u_rerr0", "u_rerr1") and inst.getMaster().getName().startswith(
                "sky130_fd_sc_hd__conb"):
            counts["macro ties"] += 1
        else:
            counts["other logic"] += 1
            others.append(inst.getName())

    detail = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    if others:
        detail += f" (first: {others[0]})"
    report.result("centre gap", not others and counts["output stage"] > 0, detail)


# ----------------------------------------------------------------------------
# SRAM read buffers
# ----------------------------------------------------------------------------

def check_read_buffers(block, dbu, report):
    pins = 0
    buffered = 0
    longest = 0.0
    longest_name = ""
    loose = []
    for macro in block.getInsts():
        if not macro.getMaster().isBlock():
            continue
        for iterm in macro.getITerms():
            if not iterm.getMTerm().getName().startswith("dout0"):
                continue
            net = iterm.getNet()
            if net is None or len(net.getITerms()) + len(net.getBTerms()) < 2:
                continue
            pins += 1
            pin = iterm.getBBox()
            loads = [other for other in net.getITerms() if other.getInst().getName() != macro.getName()]
            kept = (len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sky130_fd_sc_hd__buf_")
                    and loads[0].getInst().isDoNotTouch() and net.isDoNotTouch()
                    and loads[0].getInst().getPlacementStatus() in ("FIRM", "LOCKED", "COVER"))
            reach = 0.0
            for load in loads:
                box = load.getBBox()
                dx = max(pin.xMin() - box.xMax(), 0, box.xMin() - pin.xMax())
                dy = max(pin.yMin() - box.yMax(), 0, box.yMin() - pin.yMax())
                reach = max(reach, (dx + dy) / dbu)
            if reach > longest:
                longest, longest_name = reach, f"{macro.getName()}/{iterm.getMTerm().getName()}"
            if kept and reach <= READ_WIRE_LIMIT:
                buffered += 1
            else:
                loose.append(f"{macro.getName()}/{iterm.getMTerm().getName()}")
    detail = (f"{buffered} of {pins} used dout0 pins drive one fixed, kept buffer within "
              f"{READ_WIRE_LIMIT:.0f} um, longest {longest:.1f} um at {longest_name}")
    if loose:
        detail += f" (first miss: {loose[0]})"
    report.result("SRAM read buffers", pins > 0 and not loose, detail)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the placed units, centre gap and read buffers to the plan.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("layout", nargs="?", default="build/flow/place.odb")
    args = parser.parse_args()

    if not os.path.isfile(args.settings):
        fail_now(f"settings: {args.settings} is missing")
    if not os.path.isfile(args.layout):
        fail_now(f"database: {args.layout} is missing")
    settings = read_settings(args.settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.layout)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    report = Report()

    check_units(block, dbu, settings, report)
    check_centre_gap(block, dbu, report)
    check_read_buffers(block, dbu, report)

    print(f"{report.failures} check(s) failed" if report.failures else "unit placement targets met")
    sys.stdout.flush()
    os._exit(1 if report.failures else 0)


main()
