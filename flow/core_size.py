"""Core outline of a 3:2 landscape block from a synthesized netlist.

Utilization counts standard cells, taps and macros over the core. Flops
count at the area of their scan twins, since every flop is swapped before
placement. Taps take one site per twice the tap distance of every row that
is not under a macro.
"""

import argparse
import math
import re

from unit_cells import read_cells

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
ASPECT = 1.5


def read_sizes(lef_files):
    """Width and height of each macro in the LEF files."""
    sizes = {}
    for lef in lef_files:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def scan_twin(cell_type):
    """The scan flop that replaces a flop, or the cell itself."""
    match = re.match(r"(sky130_fd_sc_hd__)(e?)(df\w+)", cell_type)
    if not match:
        return cell_type
    prefix, enable, flop = match.groups()
    return f"{prefix}s{'e' if enable else ''}{flop}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent")
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--tap-distance", type=float, required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for cell_type, _ in read_cells(args.netlist):
        width, height = sizes[scan_twin(cell_type)]
        if height > ROW_HEIGHT:
            macro_area += width * height
            continue
        if scan_twin(cell_type) != cell_type:
            flops += 1
        cell_area += width * height

    utilization = args.utilization / 100.0
    tap_width = sizes[args.tap_cell][0]
    tap_share = tap_width / (2 * args.tap_distance)
    core_area = (cell_area + macro_area * (1 - tap_share)) / (utilization - tap_share)
    tap_area = tap_share * (core_area - macro_area)

    # Whole sites and rows, the width rounded to keep 3:2
    rows = round(math.sqrt(core_area / ASPECT) / ROW_HEIGHT)
    height = rows * ROW_HEIGHT
    width = round(core_area / height / SITE_WIDTH) * SITE_WIDTH

    print(f"standard cells  {cell_area / 1e6:9.4f} mm2 (flops at scan area: {flops})")
    print(f"taps            {tap_area / 1e6:9.4f} mm2")
    print(f"macros          {macro_area / 1e6:9.4f} mm2")
    print(f"core at {args.utilization:.0f}%     {core_area / 1e6:9.4f} mm2")
    print(f"CORE_WIDTH  = {width:.2f}")
    print(f"CORE_HEIGHT = {height:.2f}")
    used = cell_area + macro_area + tap_share * (width * height - macro_area)
    print(f"utilization of that core {100 * used / (width * height):.2f}%")


if __name__ == "__main__":
    main()
