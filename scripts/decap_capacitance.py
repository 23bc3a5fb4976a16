#!/usr/bin/env python3
# Capacitance of the kit's decap cells, VPWR to VGND, by small-signal analysis in ngspice

import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CELLS = [f"sky130_fd_sc_hd__decap_{width}" for width in (3, 4, 6, 8, 12)]

# name, model section, supply in V, temperature in C
CORNERS = [
    ("ss_100C_1v60", "ss", 1.60, 100.0),
    ("tt_025C_1v80", "tt", 1.80, 25.0),
]

FREQUENCY = 1.0e6
TIMEOUT = 600

# In a placed cell the wells sit on the rails through the taps.
PIN_NODES = {"VPWR": "supply", "VPB": "supply", "VGND": "0", "VNB": "0"}

REPOSITORY = Path(__file__).resolve().parent.parent
OUTPUT = REPOSITORY / "flow" / "decap_cells.tsv"


def fail(message):
    sys.exit(f"decap_capacitance: {message}")


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    kit = Path(root) / "sky130A"
    netlist = kit / "libs.ref" / "sky130_fd_sc_hd" / "spice" / "sky130_fd_sc_hd.spice"
    models = kit / "libs.tech" / "combined" / "sky130.lib.spice"
    for path in (netlist, models):
        if not path.is_file():
            fail(f"{path} cannot be read")
    return netlist, models


def cell_pins(netlist):
    lines = []
    for line in netlist.read_text().splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)

    pins = {}
    devices = {}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt" and len(words) > 1 and words[1] in CELLS:
            current = words[1]
            pins[current] = words[2:]
            devices[current] = 0
        elif keyword == ".ends":
            current = None
        elif current and re.match(r"[xm]", keyword) and re.search(r"__[np]fet_", line):
            devices[current] += 1

    for cell in CELLS:
        if cell not in pins:
            fail(f"{cell} not found in {netlist}")
        if devices[cell] == 0:
            fail(f"{cell} has no transistor in {netlist}")
        unknown = [pin for pin in pins[cell] if pin not in PIN_NODES]
        if unknown:
            fail(f"{cell} has pins {' '.join(unknown)} that the deck cannot tie")
    return pins


def deck(corner, section, supply, temperature, netlist, models, pins):
    lines = [
        f"* decap cells, VPWR to VGND, {corner}",
        f'.lib "{models}" {section}',
        f'.include "{netlist}"',
        f".temp {temperature}",
    ]
    for index, cell in enumerate(CELLS):
        nodes = [PIN_NODES[pin].replace("supply", f"vpwr{index}") for pin in pins[cell]]
        lines.append(f"v{index} vpwr{index} 0 dc {supply} ac 1")
        lines.append(f"x{index} {' '.join(nodes)} {cell}")

    lines += [".control", f"ac lin 1 {FREQUENCY} {FREQUENCY}"]
    for index, cell in enumerate(CELLS):
        lines.append(f"let capacitance{index} = -imag(i(v{index})) / (2 * pi * {FREQUENCY})")
        lines.append(f'echo "capacitance {cell} $&capacitance{index}"')
    lines += [".endc", ".end", ""]
    return "\n".join(lines)


def simulate(corner, section, supply, temperature, netlist, models, pins):
    with tempfile.TemporaryDirectory(prefix="decap_") as folder:
        folder = Path(folder)
        # ngspice settings that the kit asks for
        (folder / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")
        (folder / "decap.sp").write_text(deck(corner, section, supply, temperature, netlist, models, pins))
        try:
            run = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=folder, capture_output=True, text=True,
                                 timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            fail(f"ngspice at {corner} ran past {TIMEOUT} s")
    output = run.stdout + run.stderr
    if run.returncode != 0:
        fail(f"ngspice at {corner} ended with {run.returncode}:\n{output[-2000:]}")

    values = {}
    for cell, value in re.findall(r"^capacitance (\S+) (\S+)$", output, re.MULTILINE):
        try:
            values[cell] = float(value) * 1e15
        except ValueError:
            fail(f"ngspice at {corner} gave {value} for {cell}")
    for cell in CELLS:
        if cell not in values:
            fail(f"ngspice at {corner} gave no capacitance for {cell}:\n{output[-2000:]}")
        if not math.isfinite(values[cell]) or values[cell] <= 0.0:
            fail(f"ngspice at {corner} gave {values[cell]} fF for {cell}")
    return values


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else OUTPUT
    if shutil.which("ngspice") is None:
        fail("ngspice is not on PATH")
    netlist, models = kit_paths()
    pins = cell_pins(netlist)

    results = {corner: simulate(corner, section, supply, temperature, netlist, models, pins)
               for corner, section, supply, temperature in CORNERS}

    rows = [f"# Generated by scripts/decap_capacitance.py: VPWR to VGND in fF, small-signal at "
            f"{FREQUENCY / 1e6:g} MHz with the rail at the corner's supply",
            "\t".join(["cell"] + [corner for corner, *_ in CORNERS])]
    for cell in CELLS:
        rows.append("\t".join([cell] + [f"{results[corner][cell]:.3f}" for corner, *_ in CORNERS]))
    output.write_text("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
