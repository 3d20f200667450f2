#!/usr/bin/env python3
"""Turn outputs of a flat netlist's top module into internal wires, for a copy that is compared
with a reference written without them."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
if not start:
    sys.exit(f"remove_port: no module {args.top} in {args.netlist}")
header_end = text.index(");", start.end())
header = text[start.end():header_end]
body_end = text.index("endmodule", header_end)
body = text[header_end:body_end]

for port in args.port:
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit(f"remove_port: {port} is no port of {args.top}")
    header = ",".join(part for part in header.split(",") if part.strip() != port)
    body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port}")

open(args.output, "w").write(text[:start.end()] + header + body + text[body_end:])
