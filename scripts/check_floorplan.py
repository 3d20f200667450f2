#!/usr/bin/env python3
"""Hold a placed DEF and its flow settings to the floorplan and scan targets of the plan."""

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")

# Targets by level
TARGETS = {
    "port": {"utilization": 58.0, "top_layer": "M6", "supply_layer": "M6", "layer_setting": "MAX_ROUTING_LAYER"},
    "top": {"utilization": 52.0, "top_layer": "M7", "supply_layer": "M9", "layer_setting": "TOP_MAX_ROUTING_LAYER"},
}
UTILIZATION_TOLERANCE = 2.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Top outline and the row of partitions
PARTITION = "rxb_port"
PARTITION_COUNT = 8
ASPECT = 4.0
ASPECT_TOLERANCE = 0.03
SOUTH_BAND = 5.0
CHANNEL_MAX = 10.0

# Pin sides of the partition, first matching pattern wins
PORT_PIN_SIDES = [
    (r"lane_clk\[\d+\]|rx_\w+\[\d+\]|lane_rst_n|pm_l1|link_\w+(\[\d+\])?", "south"),
    (r"q_\w+(\[\d+\])?|deq_\w+(\[\d+\])?|cfgo?_\w+(\[\d+\])?|port_id\[\d+\]", "north"),
    (r"core_clk|core_rst_n|scan_\w+(\[\d+\])?", "north"),
]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_cell_sizes(extra_lefs):
    sizes = {}
    classes = {}
    for path in sorted(glob.glob(os.path.join(LEF_DIR, "*.lef"))) + extra_lefs:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    design = {"components": [], "pins": {}, "special_layers": set(), "rows": []}
    section = None
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append(tuple(int(value) for value in row.groups()))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append((name.replace("\\", ""), master, status, int(x), int(y), orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"].append((name[0], name[1], "UNPLACED", 0, 0, "N"))

    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in pins.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        design["pins"][name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    if "\nSPECIALNETS" in text:
        special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", special))
    return design


def side_of(pin, die):
    x, y = pin["place"]
    x_min, y_min, x_max, y_max = die
    distances = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
    return min(distances, key=distances.get)


def check_partition_row(design, sizes, units):
    """Partitions placed N in one row at the south edge, port 0 to the west, with narrow channels."""
    failures = []
    partitions = []
    for name, master, status, x, y, orient in design["components"]:
        if master == PARTITION:
            port = re.search(r"g_host\[(\d+)\]", name)
            partitions.append((int(port.group(1)) if port else -1, name, x, y, orient))
    if len(partitions) != PARTITION_COUNT:
        return [f"{len(partitions)} partitions placed, {PARTITION_COUNT} expected"]
    if PARTITION not in sizes:
        return [f"no LEF size for {PARTITION}"]
    width = sizes[PARTITION][0]
    south = design["die"][1]
    partitions.sort(key=lambda entry: entry[2])
    if [entry[0] for entry in partitions] != list(range(PARTITION_COUNT)):
        failures.append(f"partitions from west to east are ports {[entry[0] for entry in partitions]}")
    rows = {entry[3] for entry in partitions}
    if len(rows) != 1:
        failures.append(f"partitions stand at {len(rows)} heights")
    for port, name, x, y, orient in partitions:
        if orient != "N":
            failures.append(f"{name} is {orient}, the plan places partitions N")
        if (y - south) / units > SOUTH_BAND:
            failures.append(f"{name} is {(y - south) / units:.2f} um above the south edge, more than {SOUTH_BAND} um")
    channels = [(partitions[index + 1][2] - partitions[index][2]) / units - width for index in range(len(partitions) - 1)]
    print(f"partitions: {len(partitions)} in a row {(partitions[0][3] - south) / units:.2f} um above the south edge, "
          f"channels {min(channels):.2f} to {max(channels):.2f} um")
    for index, channel in enumerate(channels):
        if channel <= 0 or channel > CHANNEL_MAX:
            failures.append(f"channel between {partitions[index][1]} and {partitions[index + 1][1]} is "
                            f"{channel:.2f} um, the plan allows 0 to {CHANNEL_MAX} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block that the platform lacks")
    parser.add_argument("--placed", action="store_true",
                        help="a placed layout: utilization is printed, and judged on the routed one only")
    options = parser.parse_args()

    targets = TARGETS[options.level]
    settings = read_config(options.config)
    sizes, classes = read_cell_sizes(options.lef)
    design = read_def(options.def_file)
    units = design["units"]
    failures = []

    # Core: the flow's setting where there is one, else the extent of the rows, which the top's
    # floorplan script sets
    rows = design["rows"]
    if not rows:
        failures.append("the DEF has no rows")
        rows = [(0, 0, 0, 0, 0, 0)]
    row_height = 0.27 * units
    row_box = (min(row[0] for row in rows), min(row[1] for row in rows),
               max(row[0] + row[2] * row[4] for row in rows), max(row[1] + row_height for row in rows))
    if "CORE_AREA" in settings:
        core = [float(value) * units for value in settings["CORE_AREA"].split()]
    else:
        core = list(row_box)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units**2

    # Utilization: cells, taps and macros over the core
    cell_area = 0.0
    unknown = set()
    for name, master, status, x, y, orient in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        cell_area += width * height
    if unknown:
        failures.append(f"cells without a LEF size: {sorted(unknown)[:5]}")
    utilization = 100.0 * cell_area / core_area
    print(f"utilization: {utilization:.1f}% ({cell_area:.0f} um2 of cells in {core_area:.0f} um2 of core)")
    if options.placed:
        print("utilization: not judged before routing, which adds the clock trees and hold buffers")
    elif abs(utilization - targets["utilization"]) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {targets['utilization']}%")

    # Keep-outs: the margin between core and die holds no cell, and every cell is placed
    outside = []
    for name, master, status, x, y, orient in design["components"]:
        if status == "UNPLACED":
            outside.append(f"{name} is not placed")
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if x < core[0] or y < core[1] or x + width * units > core[2] + 1 or y + height * units > core[3] + 1:
            outside.append(f"{name} ({master}) at ({x / units:.2f}, {y / units:.2f})")
    print(f"keep-outs: {len(outside)} cells outside the core")
    failures += [f"keep-out: {entry}" for entry in outside[:10]]

    # Outline and the row of partitions along the south edge
    if options.level == "top":
        die = design["die"]
        die_width = (die[2] - die[0]) / units
        die_height = (die[3] - die[1]) / units
        aspect = die_width / die_height
        print(f"outline: {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.2f}:1")
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
            failures.append(f"aspect {aspect:.2f}:1 is not within {ASPECT_TOLERANCE:.0%} of {ASPECT:.0f}:1")
        failures += check_partition_row(design, sizes, units)

    # Pin sides, lane order and the core clock at the north edge centre
    pin_failures = []
    if options.level == "port":
        die = design["die"]
        lanes = {}
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["place"] is None:
                pin_failures.append(f"{name} is not placed")
                continue
            expected = next((side for pattern, side in PORT_PIN_SIDES if re.fullmatch(pattern, name)), None)
            actual = side_of(pin, die)
            if expected is None:
                pin_failures.append(f"{name} has no side in the plan")
            elif actual != expected:
                pin_failures.append(f"{name} is on the {actual} edge, the plan puts it {expected}")
            lane = re.fullmatch(r"lane_clk\[(\d)\]|rx_valid\[(\d)\]|rx_start\[(\d)\]", name)
            bus = re.fullmatch(r"rx_data\[(\d+)\]|rx_sync\[(\d+)\]", name)
            if lane:
                lanes.setdefault(int(next(group for group in lane.groups() if group)), []).append(pin["place"][0])
            elif bus:
                bit = int(bus.group(1)) // 32 if bus.group(1) else int(bus.group(2)) // 2
                lanes.setdefault(bit, []).append(pin["place"][0])
        for lane in range(7):
            if lane in lanes and lane + 1 in lanes and max(lanes[lane]) >= min(lanes[lane + 1]):
                pin_failures.append(f"lane {lane} pins reach into the column of lane {lane + 1}")
        clock = design["pins"].get("core_clk")
        if clock and clock["place"] and abs(clock["place"][0] - (die[0] + die[2]) / 2) > units:
            pin_failures.append("core_clk is more than 1 um from the north edge centre")
        for name, pin in design["pins"].items():
            if pin["layer"] and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > LAYERS.index(targets["top_layer"]):
                pin_failures.append(f"{name} is on {pin['layer']}, above {targets['top_layer']}")
        print(f"pins: {len(design['pins'])} checked, {len(pin_failures)} off their side or layer")
    else:
        print("pins: sides not checked at the top")
    failures += pin_failures

    # Macro orientation
    macros = [entry for entry in design["components"] if classes.get(entry[1], "").startswith("BLOCK")]
    allowed = {"port": {"N"}, "top": {"N", "FN"}}[options.level]
    for name, master, status, x, y, orient in macros:
        if orient not in allowed:
            failures.append(f"macro {name} is {orient}, the plan allows {sorted(allowed)}")
    print(f"macros: {len(macros)}")

    # Scan: every flop is a scan flop but the reset synchronizer stages
    flops = [entry for entry in design["components"] if re.match(r"(DFF|SDF|ASYNC_DFF)", entry[1])]
    plain = [entry for entry in flops if not entry[1].startswith("SDFH")]
    misplaced = [entry for entry in plain if not (entry[1].startswith("DFFASRHQN") and "reset_sync" in entry[0])]
    print(f"scan: {len(flops) - len(plain)} scan flops, {len(plain)} reset synchronizer flops")
    failures += [f"scan: {name} ({master}) is no scan flop" for name, master, *rest in misplaced[:10]]

    # Routing layers of the flow and of the supply grid
    top_layer = targets["top_layer"]
    layer_setting = targets["layer_setting"]
    if settings.get(layer_setting) != top_layer:
        failures.append(f"{layer_setting} is {settings.get(layer_setting)}, the plan gives {top_layer}")
    supply_layer = targets["supply_layer"]
    above = [layer for layer in design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply_layer)]
    if above:
        failures.append(f"supply wires on {sorted(above)}, above {supply_layer}")
    print(f"layers: signals up to {settings.get(layer_setting)}, supplies on {sorted(design['special_layers'])}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
