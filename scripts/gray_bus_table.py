#!/usr/bin/env python3
"""Gray pointer bus summary of both corners as a reStructuredText report."""

import argparse
import filecmp
import re
import sys
import textwrap

BIT_ROW = re.compile(r"^(g_lane\[\d+\] (?:read|write))\s+(\d+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
BUS_ROW = re.compile(r"^(PASS|FAIL) (g_lane\[(\d+)\] (read|write)) pointer: longest (-?[\d.]+) ps, spread (-?[\d.]+) ps "
                     r"\((?:with|without) latency (-?[\d.]+) and (-?[\d.]+) ps\)$")
VERDICT_ROW = re.compile(r"^gray_bus: (PASS|FAIL) corner (\S+), (\d+) of (\d+) buses over a limit$")
HEADER_ROW = re.compile(r"^(Netlist|Parasitics|Constraints|Liberty|Clocks|Judged|Limits): (.*)$")
LIMITS = re.compile(r"^path at most ([\d.]+) ps, spread at most ([\d.]+) ps$")
IGNORED = (re.compile(r"^Gray pointer buses of \S+, corner \S+$"), re.compile(r"^Written by "),
           re.compile(r"^bus\s+bit\s+launch"), re.compile(r"^\s+clock\s+clock"))


class ReportError(Exception):
    pass


def read_report(path, corner):
    header = {}
    clocks = {}
    buses = []
    verdict = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            if not text.strip() or any(pattern.match(text) for pattern in IGNORED):
                continue
            match = HEADER_ROW.match(text)
            if match:
                header[match.group(1)] = match.group(2)
                continue
            match = BIT_ROW.match(text)
            if match:
                clocks.setdefault(match.group(1), set()).add((match.group(3), match.group(4)))
                continue
            match = BUS_ROW.match(text)
            if match:
                buses.append({
                    "verdict": match.group(1), "name": match.group(2), "lane": int(match.group(3)),
                    "direction": match.group(4), "longest": float(match.group(5)),
                    "spread": float(match.group(6)), "other_longest": float(match.group(7)),
                    "other_spread": float(match.group(8)),
                })
                continue
            match = VERDICT_ROW.match(text)
            if match:
                verdict = match.groups()
                continue
            raise ReportError(f"{path}:{number}: unparsed line: {text[:80]}")
    missing = [name for name in ("Netlist", "Parasitics", "Constraints", "Judged", "Limits") if name not in header]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    if verdict is None:
        raise ReportError(f"{path}: no verdict line, the report was cut short")
    if verdict[1] != corner:
        raise ReportError(f"{path}: the report is of corner {verdict[1]}, not {corner}")
    if int(verdict[3]) != len(buses) or not buses:
        raise ReportError(f"{path}: {len(buses)} bus rows against {verdict[3]} in the verdict")
    limits = LIMITS.match(header["Limits"])
    if not limits:
        raise ReportError(f"{path}: unreadable limits: {header['Limits']}")
    for bus in buses:
        pairs = clocks.get(bus["name"])
        if not pairs or len(pairs) != 1:
            raise ReportError(f"{path}: {bus['name']} has no single launch and capture clock")
        bus["launch"], bus["capture"] = next(iter(pairs))
    return header, (float(limits.group(1)), float(limits.group(2))), buses, verdict


def share(bus, limits):
    return max(bus["longest"] / limits[0], bus["spread"] / limits[1])


def table(buses, limits):
    rows = [["Bus", "Clocks", "Longest bit (ps)", "Spread (ps)", "Share of limit", "Verdict"]]
    for bus in sorted(buses, key=lambda bus: (-share(bus, limits), bus["lane"], bus["direction"])):
        direction = "write pointer" if bus["direction"] == "write" else "read pointer"
        rows.append([f"lane {bus['lane']} {direction}", f"{bus['launch']} to {bus['capture']}",
                     f"{bus['longest']:.1f}", f"{bus['spread']:.1f}", f"{share(bus, limits):.0%}",
                     bus["verdict"]])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="report of the slow corner")
    parser.add_argument("--fast", required=True, help="report of the fast corner")
    parser.add_argument("--layout", required=True, help="name of the layout, such as its route and commit")
    parser.add_argument("--commit", required=True, help="repository commit that wrote the report")
    parser.add_argument("--target", required=True, help="make target that wrote the report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    corners = {}
    try:
        for corner, path in (("slow", arguments.slow), ("fast", arguments.fast)):
            corners[corner] = read_report(path, corner)
    except (OSError, ReportError) as error:
        print(f"gray_bus_table: ERROR {error}")
        return 2

    header, limits = corners["slow"][0], corners["slow"][1]
    if corners["fast"][1] != limits or corners["fast"][0]["Netlist"] != header["Netlist"]:
        print("gray_bus_table: ERROR the two corners differ in limits or netlist")
        return 2

    title = "Gray pointer buses"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Generated by ``make {arguments.target}`` (``scripts/gray_bus_report.tcl`` and "
                 f"``scripts/gray_bus_table.py``) at commit {arguments.commit}, on {arguments.layout}. "
                 "Do not edit by hand.")
    lines.append("")
    lines.append("Every lane of the partition has a write pointer (lane clock to core_clk) and a read "
                 "pointer (core_clk to lane clock), each four bits in Gray code. A bus is judged on its "
                 f"longest bit, at most {limits[0]:.0f} ps, and on the spread between its bits, at most "
                 f"{limits[1]:.0f} ps. The path runs from the launching register's clock pin to the D pin of "
                 "the first synchronizer stage, clock latency excluded, as the partition's constraints "
                 "bound it. Buses are listed worst first, by the larger of the two figures as a share "
                 "of its limit. The partition is placed eight times with one layout, so its 16 buses stand "
                 "for all 128 of the block.")
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Input", "     - Used"]
    lines += ["   * - Netlist", f"     - ``{header['Netlist']}``"]
    for corner in ("slow", "fast"):
        lines += [f"   * - Parasitics, {corner} corner", f"     - ``{corners[corner][0]['Parasitics']}``"]
    lines += ["   * - Constraints", f"     - ``{header['Constraints']}``"]
    lines += ["   * - Clocks", f"     - {header.get('Clocks', 'propagated')}"]
    lines.append("")
    spef = [corners[corner][0]["Parasitics"] for corner in ("slow", "fast")]
    if "none" not in spef and spef[0] != spef[1] and filecmp.cmp(spef[0], spef[1], shallow=False):
        lines.append("The kit has one set of extraction rules, so both parasitics files hold the same "
                     "extraction and the corners differ in their Liberty alone.")
        lines.append("")

    for corner, label in (("slow", "Slow corner (SS)"), ("fast", "Fast corner (FF)")):
        _, _, buses, verdict = corners[corner]
        worst_path = max(buses, key=lambda bus: bus["longest"])
        worst_spread = max(buses, key=lambda bus: bus["spread"])
        lines += [label, "-" * len(label), ""]
        lines.append(f"{int(verdict[3]) - int(verdict[2])} of {verdict[3]} buses are within both limits. "
                     f"The longest bit is {worst_path['longest']:.1f} ps (lane {worst_path['lane']} "
                     f"{worst_path['direction']} pointer) and the widest spread {worst_spread['spread']:.1f} ps "
                     f"(lane {worst_spread['lane']} {worst_spread['direction']} pointer).")
        lines.append("")
        lines += table(buses, limits)
        lines.append("")

    with open(arguments.out, "w") as out:
        for line in lines:
            out.write((line if line.startswith((" ", ".")) else textwrap.fill(line, 100)) + "\n")
    failed = sum(int(corners[corner][3][2]) for corner in corners)
    print(f"gray_bus_table: {'FAIL' if failed else 'PASS'} {arguments.out}, {failed} bus misses over both corners")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
