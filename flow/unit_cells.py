"""Cells and flops of a flat netlist by unit, against the plan's estimates."""

import argparse
import collections
import re

# Plan's estimate of cells per instance
ESTIMATES = {
    "ingest": 4000,
    "afifo": 2900,
    "feed": 1500,
    "row engine": 5000,
    "bank": 600,
    "link stage": 2600,
    "writer": 1000,
    "buffer": 1200,
    "config": 2500,
    "clock ctrl": 200,
    "reset sync": 200,
    "pass-through": 300,
}

# Top-level instance paths to units
UNITS = [
    (r"g_group\[\d+\]\.u_ingest", "ingest"),
    (r"g_group\[\d+\]\.u_fifo", "afifo"),
    (r"u_feed", "feed"),
    (r"g_row\[\d+\]\.u_engine", "row engine"),
    (r"g_row\[\d+\]\.u_bank", "bank"),
    (r"g_stage\[\d+\]\.u_stage", "link stage"),
    (r"u_writer", "writer"),
    (r"u_tracklet_buffer", "buffer"),
    (r"u_config", "config"),
    (r"(g_group\[\d+\]\.)?u_\w*clock", "clock ctrl"),
    (r"(g_group\[\d+\]\.)?u_\w*(reset|clear)\w*", "reset sync"),
    (r"u_passthrough", "pass-through"),
    (r"g_fe_state\[\d+\]\.\w+", "synchronizers"),
]

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
FLOP = re.compile(r"__(s?e?df|dl)")


def read_cells(netlist):
    """Yield (cell type, instance name) of each instance in the netlist."""
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match:
                yield match.group(1), match.group(2).lstrip("\\")


def unit_of(name):
    """The unit and the top-level instance that a cell belongs to."""
    for pattern, unit in UNITS:
        match = re.match(pattern + r"(\.|/|$)", name)
        if match:
            return unit, match.group(0).rstrip("./")
    return "top level", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = collections.Counter()
    flops = collections.Counter()
    instances = collections.defaultdict(set)
    macros = 0
    for cell_type, name in read_cells(args.netlist):
        if cell_type.startswith("sky130_sram"):
            macros += 1
            continue
        unit, instance = unit_of(name)
        cells[unit] += 1
        instances[unit].add(instance)
        if FLOP.search(cell_type):
            flops[unit] += 1

    order = list(ESTIMATES) + sorted(set(cells) - set(ESTIMATES))
    row = "{:<14} {:>9} {:>8} {:>8} {:>9} {:>9} {:>7}"
    print(row.format("unit", "instances", "cells", "flops", "per inst", "estimate", "ratio"))
    total_estimate = 0
    for unit in order:
        if unit not in cells:
            continue
        count = max(len(instances[unit]), 1)
        per_instance = cells[unit] / count
        estimate = ESTIMATES.get(unit)
        if estimate:
            total_estimate += estimate * count
            ratio = f"{per_instance / estimate:.2f}"
        else:
            ratio = "-"
        print(row.format(unit, count, cells[unit], flops[unit], f"{per_instance:.0f}",
                         estimate or "-", ratio))
    total = sum(cells.values())
    print(row.format("total", "", total, sum(flops.values()), "", total_estimate,
                     f"{total / total_estimate:.2f}" if total_estimate else "-"))
    print(f"macros: {macros}")


if __name__ == "__main__":
    main()
