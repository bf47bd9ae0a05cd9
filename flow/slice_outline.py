#!/usr/bin/env python3
"""Size the ltm_slice outline from its synthesized netlist."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

UTILIZATION = 0.52
ASPECT = 2.0
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_MARGIN = 1.08
CHANNEL = 18.0
BANKS = 4


def lef_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($")
    counts = Counter()
    for line in Path(netlist).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            counts[match.group(1)] += 1
    return counts


def scan_master(name):
    """The scan flop that replaces a DFFHQN of the same drive."""
    return re.sub(r"^DFFHQNx(\d+)_", r"SDFHx\1_", name)


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist (1_2_yosys.v)")
    parser.add_argument("output", help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    areas = {name: width * height for name, (width, height) in sizes.items()}
    counts = netlist_cells(args.netlist)
    missing = sorted(name for name in counts if scan_master(name) not in areas)
    if missing:
        sys.exit(f"slice_outline: no LEF size for {', '.join(missing)}")

    macro_area = sum(n * areas[name] for name, n in counts.items() if name.startswith("fake"))
    cell_area = sum(n * areas[scan_master(name)] for name, n in counts.items() if not name.startswith("fake"))
    flops = sum(n for name, n in counts.items() if name.startswith("DFFHQN"))
    if not macro_area or not flops:
        sys.exit("slice_outline: the netlist has no macros or no flip-flops")

    # Core of 2:1 at the target utilization, rows and sites whole
    core_area = (cell_area + macro_area) / UTILIZATION
    core_height = snap(math.sqrt(core_area / ASPECT), 2 * ROW_HEIGHT)
    core_width = snap(core_area / core_height, SITE_WIDTH)
    row_width = BANKS * (2 * sizes["fakeregfile_128x64"][0] + CHANNEL)
    if core_width < row_width:
        sys.exit(f"slice_outline: core {core_width} um wide holds no macro row of {row_width} um")
    die_width = round(core_width + 2 * CORE_MARGIN, 3)
    die_height = round(core_height + 2 * CORE_MARGIN, 3)
    utilization = (cell_area + macro_area) / (core_width * core_height)

    Path(args.output).write_text(
        "# ltm_slice outline from flow/slice_outline.py\n"
        f"# cells {sum(counts.values())} ({flops} flops as SDFH), cell area {cell_area:.1f} um2,"
        f" macro area {macro_area:.1f} um2, utilization {100 * utilization:.1f}%\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} {round(CORE_MARGIN + core_width, 3)}"
        f" {round(CORE_MARGIN + core_height, 3)}\n"
    )
    print(f"slice_outline: die {die_width} x {die_height} um, core utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
