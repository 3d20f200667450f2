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
    "port": {"utilization": 58.0, "top_layer": "M6"},
    "top": {"utilization": 52.0, "top_layer": "M7"},
}
UTILIZATION_TOLERANCE = 2.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Pin sides of the partition, first matching pattern wins
PORT_PIN_SIDES = [
    (r"lane_clk\[\d+\]|rx_\w+\[\d+\]|lane_rst_n|pm_l1|link_\w+(\[\d+\])?", "south"),
    (r"q_\w+(\[\d+\])?|deq_\w+(\[\d+\])?|cfgo?_\w+(\[\d+\])?|port_id\[\d+\]", "north"),
    (r"core_clk|core_rst_n|scan_\w+(\[\d+\])?", "north"),
]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_cell_sizes():
    sizes = {}
    classes = {}
    for path in glob.glob(os.path.join(LEF_DIR, "*.lef")):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    options = parser.parse_args()

    targets = TARGETS[options.level]
    settings = read_config(options.config)
    sizes, classes = read_cell_sizes()
    design = read_def(options.def_file)
    units = design["units"]
    failures = []

    # Utilization: cells, taps and macros over the core
    rows = design["rows"]
    core_area = sum(count_x * step_x * 0.27 * units for _, _, count_x, _, step_x, _ in rows) / units**2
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
    if abs(utilization - targets["utilization"]) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {targets['utilization']}%")

    # Keep-outs: the margin between core and die holds no cell, and every cell is placed
    core = [float(value) * units for value in settings["CORE_AREA"].split()]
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
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the plan gives {top_layer}")
    above = [layer for layer in design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_layer)]
    if above:
        failures.append(f"supply wires on {sorted(above)}, above {top_layer}")
    print(f"layers: signals up to {settings.get('MAX_ROUTING_LAYER')}, supplies on {sorted(design['special_layers'])}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
