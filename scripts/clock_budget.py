#!/usr/bin/env python3
# ============================================================================
# clock_budget.py
# Level budget of the core_clk tree from the Liberty
# ============================================================================
"""Prints the level budget of the core_clk tree as the table of the
specification's section on clock trees, from the kit's Liberty at ss and tt
and the fitted clock wire RC of flow/wire_rc.tcl.

    python3 scripts/clock_budget.py [--check] [--wire-rc FILE]

--check exits 1 when the farthest sink's insertion at ss passes 3.5 ns or a
leaf's clock-pin edge at tt passes 150 ps.
"""

import bisect
import math
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIB_DIR = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib"
LIBS = {
    "ss": f"{LIB_DIR}/sky130_fd_sc_hd__ss_100C_1v60.lib",
    "tt": f"{LIB_DIR}/sky130_fd_sc_hd__tt_025C_1v80.lib",
}
PREFIX = "sky130_fd_sc_hd__"

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def group_body(text, start):
    """Text between the brace that follows start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for i in range(open_at, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:i]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def table(body, name):
    match = re.search(name + r'\s*\([^)]*\)\s*\{', body)
    if not match:
        raise ValueError(f"no {name} table")
    inner = group_body(body, match.start())
    index_1 = numbers(re.search(r'index_1\s*\("([^"]*)"\)', inner).group(1))
    index_2 = numbers(re.search(r'index_2\s*\("([^"]*)"\)', inner).group(1))
    values = numbers(re.search(r'values\s*\((.*?)\)\s*;', inner, re.S).group(1))
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return index_1, index_2, rows


class Cell:
    def __init__(self, text, name, input_pin, output_pin):
        match = re.search(r'cell\s*\(\s*"' + PREFIX + name + r'"\s*\)', text)
        if not match:
            raise ValueError(f"{name} is not in the Liberty")
        body = group_body(text, match.start())
        pin = re.search(r'pin\s*\(\s*"' + input_pin + r'"\s*\)', body)
        self.input_cap = float(re.search(r'\bcapacitance\s*:\s*([\d.eE-]+)', group_body(body, pin.start())).group(1))
        out = re.search(r'pin\s*\(\s*"' + output_pin + r'"\s*\)', body)
        out_body = group_body(body, out.start())
        self.delay = self.transition = None
        for timing in re.finditer(r'timing\s*\(\s*\)', out_body):
            inner = group_body(out_body, timing.start())
            if re.search(r'related_pin\s*:\s*"' + input_pin + '"', inner) and "cell_rise" in inner:
                self.delay = table(inner, "cell_rise")
                self.transition = table(inner, "rise_transition")
                break
        if self.delay is None:
            raise ValueError(f"{name}: no arc {input_pin} to {output_pin}")


def lookup(tab, slew, load):
    """Bilinear interpolation, linear extrapolation at the edges."""
    index_1, index_2, rows = tab

    def bracket(axis, value):
        i = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return i, (value - axis[i]) / (axis[i + 1] - axis[i])

    i, u = bracket(index_1, slew)
    j, v = bracket(index_2, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


# ----------------------------------------------------------------------------
# Wire RC
# ----------------------------------------------------------------------------


def wire_rc(path, kind):
    """kohm/um and pF/um of the slow corner's fit for clock or signal wires."""
    text = open(path).read()
    match = re.search(r"dict set wire_rc slow " + kind + r"\s+\[list ([\d.eE+-]+) ([\d.eE+-]+)\]", text)
    return float(match.group(1)), float(match.group(2))


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Name, cell, drivers on one net, wire kind, wire driven (um), length to
# the next level's input along the path (um), next-level inputs on the net
# and their cell
LEVELS = [
    ("Port driver (constraint model)", "buf_4", 1, "signal", 10, 10, 1, "clkbuf_16"),
    ("Port buffer", "clkbuf_16", 1, "clock", 340, 340, 4, "clkbuf_16"),
    ("Trunk, halves", "clkbuf_16", 2, "clock", 1121, 1121, 2, "clkbuf_16"),
    ("Trunk, quarters", "clkbuf_16", 1, "clock", 560, 560, 2, "clkbuf_16"),
    ("Trunk, eighths", "clkbuf_16", 1, "clock", 280, 280, 2, "clkbuf_16"),
    ("Trunk, sixteenths", "clkbuf_16", 1, "clock", 140, 140, 7, "clkbuf_16"),
    ("Tap, split in y", "clkbuf_16", 1, "clock", 420, 250, 4, "clkbuf_16"),
    ("Branch", "clkbuf_16", 1, "clock", 350, 100, 10, "sdlclkp_4"),
    ("Leaf (clock gate)", "sdlclkp_4", 1, "signal", 90, 30, 8, "sdfrtp_1"),
]


def budget(cells, rc_file):
    rows = []
    slew = 0.05
    total = 0.0
    distance = 0.0
    for index, (name, cell, parallel, kind, length, path, loads, load_cell) in enumerate(LEVELS):
        r, c = wire_rc(rc_file, kind)
        after = LEVELS[index + 1][2] if index + 1 < len(LEVELS) else 1
        pins = loads * after * cells[load_cell].input_cap
        load = length * c + pins
        delay = lookup(cells[cell].delay, slew, load / parallel)
        out_slew = lookup(cells[cell].transition, slew, load / parallel)
        # Elmore to the farthest input, the other inputs spread along the wire
        elmore = r * path * (length * c / 2 + pins) * (path / length)
        far_slew = math.hypot(out_slew, math.log(9) * elmore)
        total += delay + elmore
        distance += path
        label = f"{parallel} x {cell}" if parallel > 1 else cell
        rows.append((name, label, load * 1000, length, delay + elmore, far_slew, total, distance))
        slew = far_slew
    return rows


def main():
    check = "--check" in sys.argv[1:]
    rc_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "wire_rc.tcl")
    if "--wire-rc" in sys.argv[1:]:
        rc_file = sys.argv[sys.argv.index("--wire-rc") + 1]
    if not os.path.exists(rc_file):
        print(f"FAIL  {rc_file} is missing")
        return 1
    cells = {}
    results = {}
    for corner, path in LIBS.items():
        if not os.path.exists(path):
            print(f"FAIL  {path} is missing")
            return 1
        text = open(path).read()
        cells = {
            "buf_4": Cell(text, "buf_4", "A", "X"),
            "clkbuf_16": Cell(text, "clkbuf_16", "A", "X"),
            "sdlclkp_4": Cell(text, "sdlclkp_4", "CLK", "GCLK"),
            "sdfrtp_1": Cell(text, "sdfrtp_1", "CLK", "Q"),
        }
        results[corner] = budget(cells, rc_file)

    header = ("Level", "Cells", "Load (fF)", "Wire (um)", "Delay ss (ns)", "Slew tt (ps)", "Sum ss (ns)")
    widths = (30, 14, 9, 9, 13, 12, 11)
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for slow, typical in zip(results["ss"], results["tt"]):
        name, cell, load, length, delay, _, total, distance = slow
        fields = (name, cell, f"{load:.0f}", f"{length:.0f}", f"{delay:.3f}",
                  f"{typical[5] * 1000:.0f}", f"{total:.3f}")
        print("  ".join(f.ljust(w) for f, w in zip(fields, widths)).rstrip())
    print(rule)

    insertion = results["ss"][-1][6]
    leaf_slew = results["tt"][-1][5]
    path = results["ss"][-1][7]
    print(f"farthest sink, {path:.0f} um of wire from the pin: {insertion:.3f} ns at ss, "
          f"leaf clock-pin edge at tt {leaf_slew * 1000:.0f} ps")
    if check:
        failed = insertion > 3.5 or leaf_slew > 0.150
        print("FAIL" if failed else "PASS")
        return 1 if failed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
