"""Hold a placed DEF of ctf and the flow's settings to the floorplan.

Checks the outline and starting utilization, the macro rows, orientations,
grid and keep-outs, the soft blockages in the channels, the pin sides of
each interface, the routing and power layers, and the scan flops. Prints
one line per check and exits 1 if any fails.

A case file (--case) edits the layout before the checks, to show that a
check catches a fault: move_pin PORT EDGE FRACTION, orient INSTANCE
ORIENTATION, drop_blockages, and expect CHECK for the check that must fail.
"""

import argparse
import re
import sys

from core_size import read_sizes, scan_twin
from unit_cells import read_cells

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
ROW_HEIGHT = 2.72
ASPECT = 1.5
MIN_SLIVER = 14.0
GRID = 0.005


def read_config(path):
    """Variables of a make include of the form 'export NAME = value'."""
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def read_pin_order(path):
    """(edge, start, end, patterns) for each line of the pin order file."""
    groups = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            groups.append((words[0], float(words[1]), float(words[2]), words[3:]))
    return groups


def statements(lines):
    """Join the lines of a DEF section into statements ending in ';'."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_layers = {}
        self.signal_layers = set()
        sections = {}
        section = None
        for line in open(path):
            head = line.split()[:1]
            if not head:
                continue
            if section:
                if head[0] == "END" and line.split()[1:2] == [section]:
                    section = None
                else:
                    sections[section].append(line)
                continue
            if head[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = head[0]
                sections[section] = []
            elif head[0] == "UNITS":
                self.units = float(line.split()[3])
            elif head[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                self.die = [n / self.units for n in numbers[:4]]
            elif head[0] == "ROW":
                words = line.split()
                x, y, count = float(words[3]), float(words[4]), int(words[7])
                step = float(words[11])
                self.rows.append((x / self.units, y / self.units, count * step / self.units))

        for text in statements(sections.get("COMPONENTS", [])):
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name.replace("\\", "")] = {
                    "master": master, "status": status, "orient": orient,
                    "x": int(x) / self.units, "y": int(y) / self.units}

        for text in statements(sections.get("PINS", [])):
            name = text.split()[1].replace("\\", "")
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            self.pins[name] = {
                "layers": {layer[0] for layer in layers},
                "place": [int(n) / self.units for n in places[0]] if places else None,
                "use": use.group(1) if use else "SIGNAL"}

        for text in statements(sections.get("BLOCKAGES", [])):
            if "PLACEMENT" in text:
                numbers = [int(n) / self.units for n in re.findall(r"-?\d+", text)]
                self.blockages.append({"soft": "+ SOFT" in text, "box": numbers[:4]})

        for text in statements(sections.get("SPECIALNETS", [])):
            name = text.split()[1]
            found = set(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
            self.special_layers.setdefault(name, set()).update(found)
        for text in statements(sections.get("NETS", [])):
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))

    def core(self):
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + ROW_HEIGHT
        return x0, y0, x1, y1


class Checks:
    def __init__(self):
        self.failed = []

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def apply_case(layout, path):
    """Edit the layout as the case file says, and return the expected failure."""
    expected = None
    x0, y0, x1, y1 = layout.die
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "move_pin":
            port, edge, fraction = words[1], words[2], float(words[3])
            along_x = x0 + fraction * (x1 - x0)
            along_y = y0 + fraction * (y1 - y0)
            layout.pins[port]["place"] = {
                "south": [along_x, y0], "north": [along_x, y1],
                "west": [x0, along_y], "east": [x1, along_y]}[edge]
        elif words[0] == "orient":
            layout.components[words[1]]["orient"] = words[2]
        elif words[0] == "drop_blockages":
            layout.blockages = []
        elif words[0] == "expect":
            expected = words[1]
        else:
            sys.exit(f"{path}: unknown edit {words[0]}")
    return expected


def edge_of(layout, place):
    """The die edge that a pin lies on, and its fraction along that edge."""
    x0, y0, x1, y1 = layout.die
    x, y = place
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(distances, key=distances.get)
    if edge in ("south", "north"):
        return edge, (x - x0) / (x1 - x0)
    return edge, (y - y0) / (y1 - y0)


def overlaps(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--case")
    args = parser.parse_args()

    config = read_config(args.config)
    sizes = read_sizes(args.lef)
    layout = Layout(args.def_file)
    expected = apply_case(layout, args.case) if args.case else None
    checks = Checks()

    # Outline
    x0, y0, x1, y1 = layout.core()
    width, height = x1 - x0, y1 - y0
    wanted = float(config["CORE_WIDTH"]), float(config["CORE_HEIGHT"])
    checks.report("outline", abs(width - wanted[0]) < 0.5 and abs(height - wanted[1]) < 0.5
                  and abs(width / height / ASPECT - 1) < 0.02,
                  f"core {width:.2f} x {height:.2f} um, settings {wanted[0]} x {wanted[1]}, "
                  f"aspect {width / height:.3f}")

    # Utilization: the synthesized cells (as swapped) with taps and macros
    core_area = width * height
    synthesized = {name for _, name in read_cells(args.netlist)}
    start_area = 0.0
    placed_area = 0.0
    for name, component in layout.components.items():
        cell_width, cell_height = sizes[component["master"]]
        area = cell_width * cell_height
        placed_area += area
        if name in synthesized or component["master"] == config["TAP_CELL_NAME"]:
            start_area += area
    start = 100 * start_area / core_area
    target = float(config["CORE_UTILIZATION"])
    checks.report("utilization", abs(start - target) <= 1.0,
                  f"starting {start:.1f}% against {target:.0f}%, placed {100 * placed_area / core_area:.1f}%")

    # Macros
    macros = {name: c for name, c in layout.components.items()
              if sizes[c["master"]][1] > ROW_HEIGHT}
    boxes = {}
    for name, macro in macros.items():
        macro_width, macro_height = sizes[macro["master"]]
        boxes[name] = (macro["x"], macro["y"], macro["x"] + macro_width, macro["y"] + macro_height)
    banks = {}
    buffers = []
    for name in macros:
        match = re.match(r"g_row\[(\d+)\]\.u_bank", name)
        if match:
            banks[int(match.group(1))] = name
        elif name.startswith("u_tracklet_buffer."):
            buffers.append(name)
    checks.report("macro_count", sorted(banks) == list(range(8)) and len(buffers) == 2,
                  f"{len(banks)} banks and {len(buffers)} buffer SRAMs")
    if sorted(banks) != list(range(8)) or len(buffers) != 2:
        sys.exit(1)

    south = [banks[row] for row in (3, 2, 1, 0)]
    north = [banks[row] for row in (4, 5, 6, 7)]
    wrong = [name for name in south + buffers if macros[name]["orient"] != "N"]
    wrong += [name for name in north if macros[name]["orient"] != "FS"]
    checks.report("macro_orientation", not wrong,
                  "south banks and buffer R0, north banks MX" + (f"; wrong: {wrong}" if wrong else ""))

    def in_row(names):
        same_y = len({boxes[name][1] for name in names}) == 1
        west_to_east = all(boxes[a][2] < boxes[b][0] for a, b in zip(names, names[1:]))
        return same_y and west_to_east

    south_top = boxes[south[0]][3]
    north_bottom = boxes[north[0]][1]
    between = all(south_top < boxes[name][1] and boxes[name][3] < north_bottom for name in buffers)
    checks.report("macro_rows", in_row(south) and in_row(north) and between,
                  "banks 3 to 0 south and 4 to 7 north, west to east, buffer between")

    grid = float(config["MACRO_GRID_Y"])
    offset = float(config["MACRO_TOP_OFFSET"])
    off_grid = []
    for name, box in boxes.items():
        top_error = (box[3] - offset) / grid - round((box[3] - offset) / grid)
        on_grid = all(abs(value / GRID - round(value / GRID)) < 1e-6 for value in box[:2])
        if abs(top_error * grid) > 0.01 or not on_grid:
            off_grid.append(name)
    checks.report("macro_grid", not off_grid,
                  f"top edges {offset} um above a multiple of {grid} um, origins on the "
                  f"{GRID} um grid" + (f"; off: {off_grid}" if off_grid else ""))

    channel = float(config["MACRO_CHANNEL"])
    least_gap = float(config["MACRO_MIN_GAP"])
    narrow = []
    channels = []
    names = sorted(boxes)
    for index, a in enumerate(names):
        for b in names[index + 1:]:
            box_a, box_b = boxes[a], boxes[b]
            if overlaps(box_a[1], box_a[3], box_b[1], box_b[3]):
                gap = max(box_b[0] - box_a[2], box_a[0] - box_b[2])
                if gap < least_gap - 1e-6:
                    narrow.append(f"{a} {b} {gap:.2f}")
                elif gap <= 2 * channel:
                    left, right = sorted([box_a, box_b])
                    channels.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
            if overlaps(box_a[0], box_a[2], box_b[0], box_b[2]):
                gap = max(box_b[1] - box_a[3], box_a[1] - box_b[3])
                if gap < least_gap - 1e-6:
                    narrow.append(f"{a} {b} {gap:.2f}")
    for name, box in boxes.items():
        for side, gap in (("west", box[0] - x0), ("south", box[1] - y0),
                          ("east", x1 - box[2]), ("north", y1 - box[3])):
            if 1e-6 < gap < MIN_SLIVER:
                narrow.append(f"{name} {side} edge {gap:.2f}")
    checks.report("macro_keepouts", not narrow,
                  f"at least {least_gap:.0f} um between macros, flush or {MIN_SLIVER:.0f} um to the core edge"
                  + (f"; too close: {narrow}" if narrow else ""))

    def covered(box):
        return any(b["soft"] and b["box"][0] <= box[0] + 1e-6 and b["box"][1] <= box[1] + 1e-6
                   and b["box"][2] >= box[2] - 1e-6 and b["box"][3] >= box[3] - 1e-6
                   for b in layout.blockages)

    open_channels = [channel_box for channel_box in channels if not covered(channel_box)]
    checks.report("channel_blockages", channels and not open_channels,
                  f"{len(channels)} channels, {len(channels) - len(open_channels)} under soft blockages")

    # Pin sides
    misplaced = []
    listed = set()
    signal_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] == "SIGNAL"}
    for edge, start, end, patterns in read_pin_order(args.pin_order):
        for pattern in patterns:
            regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
            for name, pin in signal_pins.items():
                if not regex.match(name):
                    continue
                listed.add(name)
                found_edge, fraction = edge_of(layout, pin["place"])
                if found_edge != edge or not start - 0.005 <= fraction <= end + 0.005:
                    misplaced.append(f"{name} on {found_edge} at {fraction:.3f}")
    unlisted = sorted(set(signal_pins) - listed)
    checks.report("pin_sides", not misplaced and not unlisted,
                  f"{len(listed)} pins as the pin order gives"
                  + (f"; misplaced: {misplaced[:8]}" if misplaced else "")
                  + (f"; not in the pin order: {unlisted[:8]}" if unlisted else ""))

    # Layers
    low, high = config["MIN_ROUTING_LAYER"], config["MAX_ROUTING_LAYER"]
    power = config["POWER_LAYER"]
    allowed = LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]
    settings_ok = (low, high, power) == ("li1", "met4", "met5")
    pin_layers = set().union(*(pin["layers"] for pin in signal_pins.values()))
    power_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")}
    power_pin_layers = set().union(*(pin["layers"] for pin in power_pins.values())) if power_pins else set()
    on_power_layer = [name for name, found in layout.special_layers.items()
                      if power in found and not power_pins.get(name)]
    bad_signals = sorted(pin_layers - set(allowed)) + sorted(layout.signal_layers - set(allowed))
    checks.report("routing_layers",
                  settings_ok and not bad_signals and not on_power_layer
                  and power_pin_layers == {power} and len(power_pins) == 2,
                  f"signals on {low} to {high}, {power} for power alone, power pins "
                  f"{sorted(power_pins)} on {sorted(power_pin_layers)}"
                  + (f"; signal layers outside: {bad_signals}" if bad_signals else "")
                  + (f"; other nets on {power}: {on_power_layer}" if on_power_layer else ""))

    # Scan
    flops = [c["master"] for c in layout.components.values()
             if scan_twin(c["master"]) != c["master"] or re.search(r"__s?e?sdf|__sedf", c["master"])]
    plain = [master for master in flops if scan_twin(master) != master]
    chains = int(config["SCAN_CHAINS"])
    ports = all(f"scan_in[{i}]" in layout.pins and f"scan_out[{i}]" in layout.pins for i in range(chains))
    checks.report("scan_flops", not plain and ports and len(flops) > 0,
                  f"{len(flops) - len(plain)} scan flops, {len(plain)} plain flops, "
                  f"ports for {chains} chains" + ("" if ports else " missing"))

    if expected:
        print(f"case {args.case}: expects {expected} to fail")
        if expected not in checks.failed:
            print(f"FAIL case: {expected} passed")
            checks.failed.append("case")
    if checks.failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
