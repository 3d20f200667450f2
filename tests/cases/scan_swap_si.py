#!/usr/bin/env python3
"""Bad input for the scan shift bench: a copy of a stitched netlist with the scan inputs of two
flops swapped, the first scan flop of the file and the one halfway down."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

scan_input = re.compile(r"\.SI\((\\\S+ |[^)]+)\)")
flops = []
for match in re.finditer(r"^\s*SDFHx\w+\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
    pin = scan_input.search(match.group(2))
    if pin:
        flops.append((match.group(1).strip(), match.start(2) + pin.start(1), match.start(2) + pin.end(1)))
if len(flops) < 2:
    sys.exit(f"{source}: fewer than two scan flops")

first, second = flops[0], flops[len(flops) // 2]
first_net = text[first[1]:first[2]]
second_net = text[second[1]:second[2]]
text = text[:first[1]] + second_net + text[first[2]:second[1]] + first_net + text[second[2]:]
open(target, "w").write(text)
print(f"swapped SI of {first[0]} ({first_net.strip()}) and {second[0]} ({second_net.strip()})")
