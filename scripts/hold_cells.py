#!/usr/bin/env python3
"""Hold cells of one level by endpoint group and mode, from the rows of hold_cells.tcl."""

import argparse
import collections
import csv
import re
import statistics
import sys

INFINITE = float("inf")
MODES = ("func", "shift", "both", "unchecked")


def lane_of_port(name):
    match = re.match(r"rx_(data|valid|start|sync)\[(\d+)\]$", name)
    if not match:
        return None
    bit = int(match.group(2))
    return {"data": bit // 32, "sync": bit // 2}.get(match.group(1), bit)


def is_lane_instance(name):
    return re.match(r"g_lane(_clock|_reset)?\[\d+\]\.", name) is not None


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def pin_of(pin):
    return pin.rsplit("/", 1)[1] if "/" in pin else ""


def is_scan(endpoint):
    return (pin_of(endpoint) == "SI" or instance_of(endpoint).startswith("scan_lockup_")
            or endpoint.startswith("scan_out"))


def port_group(start, endpoint):
    lane = lane_of_port(start)
    if lane is not None:
        return f"rx_* input registers, lane {lane}"
    if is_scan(endpoint):
        return "scan chains"
    if "/" not in start and start:
        return "other input ports"
    if "/" not in endpoint:
        return "output ports"
    start_lane = is_lane_instance(instance_of(start))
    end_lane = is_lane_instance(instance_of(endpoint))
    if start_lane != end_lane:
        return "lane-to-core crossings"
    return "inside a lane" if end_lane else "inside the core"


def top_group(start, endpoint, endpoint_master):
    if is_scan(endpoint) or pin_of(endpoint).startswith("scan_in"):
        return "scan chains"
    if endpoint_master.startswith("rxb_port"):
        pin = pin_of(endpoint)
        if pin.startswith("rx_"):
            return "partition rx_* pins"
        return "partition pins, " + re.sub(r"\[\d+\]$", "", pin).rstrip("_") .split("_")[0] + "_*"
    if endpoint_master.startswith("fakeregfile"):
        return "SRAM pins"
    if instance_of(endpoint).startswith("u_xbar"):
        return "crossbar"
    if "/" not in endpoint:
        return "output ports"
    if "/" not in start and start:
        return "other input ports"
    unit = re.sub(r"\[\d+\]", "[*]", instance_of(endpoint).split(".")[0])
    if unit.startswith("g_host"):
        unit = re.sub(r"\[\d+\]", "[*]", ".".join(instance_of(endpoint).split(".")[:2]))
    return "others: " + unit


def read_rows(paths):
    """{cell: {mode: {corner: [rows]}}}"""
    cells = collections.defaultdict(lambda: collections.defaultdict(dict))
    for path in paths:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                cells[row["cell"]][row["mode"]].setdefault(row["corner"], []).append(row)
    return cells


def slack(rows):
    values = [float(row["slack_ps"]) for row in rows if row["slack_ps"] != "INF"]
    return min(values) if values else INFINITE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("port", "top"), required=True)
    parser.add_argument("--name", required=True, help="layout named in the title")
    parser.add_argument("--cells", required=True, help="file with the number of cells of the level")
    parser.add_argument("rows", nargs="+", help="rows of hold_cells.tcl, one file a mode and corner")
    arguments = parser.parse_args()

    cells = read_rows(arguments.rows)
    if not cells:
        sys.exit("hold_cells.py: no hold cell in the rows")
    runs = {(mode, corner) for modes in cells.values() for mode, corners in modes.items() for corner in corners}
    modes = sorted({mode for mode, _ in runs})
    corners = sorted({corner for _, corner in runs})
    if modes != ["func", "shift"]:
        sys.exit(f"hold_cells.py: the rows hold the modes {modes}, not func and shift")
    for cell, by_mode in cells.items():
        if {(mode, corner) for mode in by_mode for corner in by_mode[mode]} != runs:
            sys.exit(f"hold_cells.py: {cell} is missing from some of the rows")
    with open(arguments.cells) as stream:
        level_cells = int(stream.read().split()[0])

    counts = collections.defaultdict(collections.Counter)
    binding = collections.defaultdict(collections.Counter)
    slacks = collections.defaultdict(list)
    masters = collections.Counter()
    for cell, by_mode in cells.items():
        first = by_mode["func"][corners[0]][0]
        if first["endpoint"] == "-":
            group = "no endpoint"
        elif arguments.level == "port":
            group = port_group(first["start"], first["endpoint"])
        else:
            group = top_group(first["start"], first["endpoint"], first["endpoint_master"])
        worst = {}
        for mode in modes:
            worst[mode] = min((slack(by_mode[mode][corner]), corner) for corner in corners)
        func_slack, shift_slack = worst["func"][0], worst["shift"][0]
        if func_slack == INFINITE and shift_slack == INFINITE:
            mode = "unchecked"
        elif abs(func_slack - shift_slack) < 0.5:
            mode = "both"
        else:
            mode = "func" if func_slack < shift_slack else "shift"
        counts[group][mode] += 1
        if mode != "unchecked":
            lower = min(worst.values())
            slacks[group].append(lower[0])
            binding[group][lower[1]] += 1
        masters[first["master"]] += 1

    total = len(cells)
    print(f"Hold cells of {arguments.name}")
    print(f"Written by scripts/hold_cells.py (make hold-cells-{arguments.level})")
    print()
    print(f"{total} hold cells of {level_cells} cells ({100.0 * total / level_cells:.1f}%)")
    print("cells: " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))
    print()
    print("A cell counts under the mode whose hold slack is lower at the endpoints it pads, under")
    print("both where the two are within 0.5 ps, and as unchecked where neither mode checks hold")
    print(f"there. Slack is the median of the lowest over modes and corners ({', '.join(corners)}), in ps,")
    print("and the last columns count the corner that gives it.")
    print()
    header = (f"{'group':<34}" + "".join(f"{mode:>10}" for mode in MODES) + f"{'total':>8}{'slack':>8}"
              + "".join(f"{corner:>6}" for corner in corners))
    print(header)
    print("-" * len(header))
    for group in sorted(counts, key=lambda name: (-sum(counts[name].values()), name)):
        line = f"{group:<34}" + "".join(f"{counts[group][mode]:>10}" for mode in MODES)
        median = f"{statistics.median(slacks[group]):.1f}" if slacks[group] else "-"
        line += f"{sum(counts[group].values()):>8}{median:>8}"
        print(line + "".join(f"{binding[group][corner]:>6}" for corner in corners))
    print("-" * len(header))
    line = f"{'all':<34}" + "".join(f"{sum(counts[g][mode] for g in counts):>10}" for mode in MODES)
    print(line + f"{total:>8}")


if __name__ == "__main__":
    main()
