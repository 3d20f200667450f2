#!/usr/bin/env python3
"""Share of SLVT standard cells in each level and in the whole design."""

import argparse
import re
import sys

LIMIT = 0.28
PARTITION = "rxb_port"
PARTITION_COUNT = 8
BLOCKS = {PARTITION, "fakeregfile_128x64"}

# Flavour by master name, and the physical cells that carry no logic
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


def def_masters(path):
    """Master of every component of a DEF."""
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise NetlistError(f"{path}: no COMPONENTS section")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    masters = []
    for entry in text[start:end].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            words = words[2:]
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"{path}: unparsed component: {' '.join(words)[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise NetlistError(f"{path}: {len(masters)} components read, the section declares {declared}")
    return masters


def verilog_masters(path, top):
    """Master of every leaf instance below the top module of a structural netlist."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#].*?\bendmodule\b", text, re.S):
        body = match.group(0)
        instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
        keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
        modules[match.group(1)] = [master for master, name in instances if master not in keywords]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")

    def expand(module, depth=0):
        if depth > 50:
            raise NetlistError(f"{path}: hierarchy too deep at {module}")
        leaves = []
        for master in modules[module]:
            if master in modules and master not in BLOCKS:
                leaves += expand(master, depth + 1)
            else:
                leaves.append(master)
        return leaves

    return expand(top)


def read_level(path, top):
    masters = def_masters(path) if path.endswith(".def") else verilog_masters(path, top)
    counts = {"logic": 0, "slvt": 0, "physical": 0, "partitions": 0, "blocks": 0}
    for master in masters:
        if master == PARTITION:
            counts["partitions"] += 1
            counts["blocks"] += 1
        elif master in BLOCKS:
            counts["blocks"] += 1
        else:
            flavour = FLAVOUR.search(master)
            if not flavour:
                raise NetlistError(f"{path}: {master} is neither a standard cell nor a known block")
            if PHYSICAL.match(master):
                counts["physical"] += 1
            else:
                counts["logic"] += 1
                if flavour.group(1) == "SL":
                    counts["slvt"] += 1
    if counts["logic"] == 0:
        raise NetlistError(f"{path}: no standard cells")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True, help="partition DEF or netlist")
    parser.add_argument("--top", required=True, help="top-level DEF or netlist")
    options = parser.parse_args()

    try:
        port = read_level(options.port, "rxb_port")
        top = read_level(options.top, "rxb_top")
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        print("slvt_share: FAIL")
        return 1

    failures = []
    if top["partitions"] != PARTITION_COUNT:
        failures.append(f"the top holds {top['partitions']} partitions, {PARTITION_COUNT} expected")
    copies = top["partitions"]
    design = {key: top[key] + copies * port[key] for key in ("logic", "slvt", "physical")}

    rows = [
        ("rxb_port", options.port, port),
        ("rxb_top own cells", options.top, top),
        (f"design (top + {copies} x port)", "", design),
    ]
    print(f"{'level':<28}{'cells':>10}{'SLVT':>9}{'share':>9}{'physical':>10}  source")
    for label, source, counts in rows:
        share = counts["slvt"] / counts["logic"] if counts["logic"] else 0.0
        print(f"{label:<28}{counts['logic']:>10}{counts['slvt']:>9}{share:>9.1%}{counts['physical']:>10}  {source}")
    share = design["slvt"] / design["logic"]
    print(f"limit: at most {LIMIT:.0%} of the design's cells, taps, fillers and decaps not counted")
    if share > LIMIT:
        failures.append(f"SLVT share {share:.1%} is over {LIMIT:.0%}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("slvt_share: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
