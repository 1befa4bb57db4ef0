#!/usr/bin/env python3
# ============================================================================
# config_crossing_check.py
# Structural check of AXI-reset registers feeding core_clk logic
# ============================================================================
#
# Usage: python3 scripts/config_crossing_check.py [ROOT]    (ROOT defaults to .)

import atexit
import json
import os
import re
import subprocess
import sys
import shutil
import tempfile

# ----------------------------------------------------------------------------
# Register port state that crosses into core_clk by design
# ----------------------------------------------------------------------------

# Each entry is a source register pattern, the reason it may cross and the
# core_clk pins it may reach. Sinks are matched by register or cell name.
ALLOWED = [
    (r"u_axi_rst_sync\.stage", "AXI reset synchronizer",
     r"u_regs\.u_config_reset_sync\.stage"),
    (r"u_regs\.axi_(lane_enable|act_enable|sync_\w+|burst_\w+|wedge_\w+|window|timeout|wedges|amp_min|phase_gain|deskew\d)",
     "configuration, AXI-side copy", r"u_regs\.cfg_\w+"),
    (r"u_regs\.(axi_tick|cmd_sticky|cmd_coef|cmd_bridge)", "command flag, caught by one flop",
     r"u_regs\.(sticky_clear|bridge_start|coef_write|tick_seen)"),
    (r"u_regs\.cmd_(filter|index|write|target|word)", "command field, held while used",
     r"u_regs\.(coef_write|coef_index|bridge_\w+|br_req|u_request_gate\.u_icg)"),
    (r"u_regs\.(w_data|w_strb)", "write data, held until the response",
     r"u_regs\.(sticky|coef_wdata|bridge_wdata|bridge_wstrb)"),
    (r"u_regs\.ar_addr", "read address, held until the response",
     r"u_regs\.core_read_data"),
]

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
         "$sdffce", "$dffsr", "$dffsre"}
ASYNC_PINS = {"ARST", "ALOAD", "SET", "CLR"}
DATA_PINS = {"D", "EN", "SRST", "AD"}
ICG = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
CLOCK_MUX = re.compile(r"sky130_fd_sc_hd__mux2_\d+$")
SRAM = re.compile(r"sky130_sram_")


def fail(message):
    print(f"FAIL  {message}")
    print("FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

root = sys.argv[1] if len(sys.argv) > 1 else "."
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")

try:
    with open(os.path.join(root, "design.json")) as file:
        design = json.load(file)
    files = [os.path.join(root, name) for name in design["files"]]
    top = design["top"]
    masters = design["macros"]
except (OSError, KeyError, ValueError) as error:
    fail(f"design.json cannot be read: {error}")

libraries = [os.path.join(kit, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")]
libraries += [os.path.join(kit, "sky130_sram_macros", "lib", f"{name}_TT_1p8V_25C.lib") for name in masters]
for name in files + libraries:
    if not os.path.isfile(name):
        fail(f"{name} is missing")

# Functional mode only, so test_mode and scan_en are tied to 0
work = tempfile.mkdtemp(prefix="config_crossing_")
atexit.register(shutil.rmtree, work, True)
netlist = os.path.join(work, "design.json")
commands = [f"read_liberty -lib {name}" for name in libraries]
commands += [
    f"read_slang --top {top} {' '.join(files)}",
    f"hierarchy -top {top}",
    "proc",
    "flatten",
    "memory",
    f"delete -port {top}/test_mode {top}/scan_en",
    "connect -set test_mode 1'b0",
    "connect -set scan_en 1'b0",
    "opt_expr",
    "opt_clean",
    f"write_json {netlist}",
]
script = os.path.join(work, "read.ys")
with open(script, "w") as file:
    file.write("\n".join(commands) + "\n")

try:
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), script],
                         capture_output=True, text=True, timeout=600)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"yosys did not run: {error}")
if run.returncode != 0:
    fail(f"yosys ended with status {run.returncode}: {(run.stderr or run.stdout).strip()[-400:]}")

with open(netlist) as file:
    module = json.load(file)["modules"][top]

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

drivers = {}
loads = {}
port_bits = {}
for name, port in module["ports"].items():
    port_bits[name] = port["bits"]
    if port["direction"] == "input":
        for bit in port["bits"]:
            drivers[bit] = ("port", name)

cells = module["cells"]
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if directions.get(pin) == "output":
                drivers[bit] = ("cell", name, pin, index)
            else:
                loads.setdefault(bit, []).append((name, pin, index))

bit_names = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
    for bit in net["bits"]:
        if not isinstance(bit, str):
            bit_names.setdefault(bit, name)


def register_name(cell_name):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    match = re.match(r"^\$memory\\(.+?)\[\d+\]\$\d+$", cell_name)
    if match:
        return match.group(1)
    return bit_names.get(cells[cell_name]["connections"]["Q"][0], cell_name)


def is_combinational(cell_type):
    return cell_type.startswith("$") and cell_type not in FLOPS


def cone(bit, memo):
    """Ports and register outputs behind a bit through combinational cells."""
    if bit in memo:
        return memo[bit]
    memo[bit] = set()
    found = set()
    stack = [bit]
    seen = {bit}
    while stack:
        current = stack.pop()
        source = drivers.get(current)
        if source is None:
            continue
        if source[0] == "port":
            found.add(("port", source[1]))
            continue
        cell = cells[source[1]]
        if not is_combinational(cell["type"]):
            found.add(("cell", source[1]))
            continue
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                continue
            for next_bit in bits:
                if not isinstance(next_bit, str) and next_bit not in seen:
                    seen.add(next_bit)
                    stack.append(next_bit)
    memo[bit] = found
    return found


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The axi_clk sources are the divider's gate and every gate whose enable is
# ANDed with axi_phase, as the constraints define them
phase_bits = set(port_bits.get("axi_phase", []))
if not phase_bits:
    fail(f"{top} has no axi_phase port")


def is_axi_gate(cell):
    gate = cell["connections"]["GATE"][0]
    if gate in phase_bits:
        return True
    source = drivers.get(gate)
    if source and source[0] == "cell":
        driver = cells[source[1]]
        if driver["type"] in {"$and", "$logic_and"}:
            inputs = driver["connections"]["A"] + driver["connections"]["B"]
            return any(bit in phase_bits for bit in inputs)
    return False


def clock_domain(bit):
    axi = False
    for _ in range(64):
        source = drivers.get(bit)
        if source is None:
            return "none"
        if source[0] == "port":
            root_name = source[1]
            if root_name == "core_clk":
                return "axi" if axi else "core"
            return root_name
        cell = cells[source[1]]
        if ICG.match(cell["type"]):
            axi = axi or is_axi_gate(cell)
            bit = cell["connections"]["CLK"][0]
        elif CLOCK_MUX.match(cell["type"]):
            bit = cell["connections"]["A0"][0]
        elif cell["type"] in {"$not", "$pos"} or len(cell["connections"]) == 2:
            bit = cell["connections"]["A"][0]
        else:
            return "logic"
    return "loop"


registers = [name for name, cell in cells.items() if cell["type"] in FLOPS]
domains = {name: clock_domain(cells[name]["connections"]["CLK"][0]) for name in registers}
gates = [name for name, cell in cells.items() if ICG.match(cell["type"])]
gate_domains = {name: clock_domain(cells[name]["connections"]["CLK"][0]) for name in gates}
axi_gates = [name for name in gates if is_axi_gate(cells[name])]
srams = [name for name, cell in cells.items() if SRAM.match(cell["type"])]

print(f"INFO  {len(registers)} register cells, {len(gates)} clock gates "
      f"({len(axi_gates)} axi_clk sources), {len(srams)} SRAM macros")
counts = {}
for domain in domains.values():
    counts[domain] = counts.get(domain, 0) + 1
print("INFO  register cells by clock: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
for domain in ("logic", "none", "loop"):
    if domain in counts:
        fail(f"{counts[domain]} register cells have a clock that cannot be traced")
if "core" not in counts or "axi" not in counts:
    fail("no core_clk or no axi_clk registers found")

# ----------------------------------------------------------------------------
# Registers cleared by rst_axi_n
# ----------------------------------------------------------------------------

memo = {}


def async_sources(name):
    found = set()
    cell = cells[name]
    for pin in ASYNC_PINS & set(cell["connections"]):
        for bit in cell["connections"][pin]:
            if not isinstance(bit, str):
                found |= cone(bit, memo)
    return found


synchronizers = {name for name in registers if ("port", "rst_axi_n") in async_sources(name)}
if not synchronizers:
    fail("no register is cleared by rst_axi_n")
cleared = set(synchronizers)
for name in registers:
    if any(kind == "cell" and source in synchronizers for kind, source in async_sources(name)):
        cleared.add(name)
print(f"INFO  {len(cleared)} register cells cleared asynchronously by rst_axi_n")

# ----------------------------------------------------------------------------
# Paths into core_clk pins
# ----------------------------------------------------------------------------


def sink_pins():
    """Every core_clk data, enable and clock-gate pin with its owner's name."""
    for name in registers:
        if domains[name] != "core":
            continue
        for pin in DATA_PINS & set(cells[name]["connections"]):
            for bit in cells[name]["connections"][pin]:
                yield bit, register_name(name)
    for name in gates:
        if gate_domains[name] == "core" and name not in axi_gates:
            for bit in cells[name]["connections"]["GATE"]:
                yield bit, name
    for name in srams:
        cell = cells[name]
        if clock_domain(cell["connections"]["clk0"][0]) != "core":
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and not pin.startswith("clk"):
                for bit in bits:
                    yield bit, name


reached = {}
for bit, sink in sink_pins():
    if isinstance(bit, str):
        continue
    for kind, source in cone(bit, memo):
        if kind == "cell" and source in cleared:
            reached.setdefault(register_name(source), set()).add(sink)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Word arrays are reported once, as NAME[*]
grouped = {}
for source, sinks in reached.items():
    key = re.sub(r"\[\d+\]", "[*]", source)
    grouped.setdefault(key, set()).update(re.sub(r"\[\d+\]", "[*]", sink) for sink in sinks)
reached = grouped

failures = 0
for source in sorted(reached):
    sinks = sorted(reached[source])
    entry = next((item for item in ALLOWED if re.fullmatch(item[0], source)), None)
    if entry is None:
        failures += 1
        print(f"FAIL  {source} is not classified and reaches {len(sinks)} core_clk sinks, "
              f"for example {', '.join(sinks[:3])}")
        continue
    outside = [sink for sink in sinks if not re.fullmatch(entry[2], sink)]
    if outside:
        failures += 1
        print(f"FAIL  {source} ({entry[1]}) reaches {len(outside)} core_clk sinks outside its "
              f"capture registers, for example {', '.join(outside[:3])}")
    else:
        print(f"PASS  {source} ({entry[1]}) reaches only {', '.join(sinks[:4])}"
              + (" and more" if len(sinks) > 4 else ""))

if not reached:
    fail("no AXI-reset register reaches core_clk logic, so the port itself was not found")
if failures:
    print(f"FAIL  {failures} of {len(reached)} sources")
    print("FAIL")
    sys.exit(1)
print(f"PASS  {len(reached)} sources, all classified")
print("PASS")
