#!/usr/bin/env python3
"""Bump feed points for the top's drop analysis: bumps on a 50 um pitch over the die, VDD and
VSS alternating, each on the nearest M9 strap of its net, and one of each over the centre of
every host's four SRAMs. Prints the [power] sources lines of the top's sign-off configuration
from a placed or routed DEF of the top."""
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: power_sources.py TOP.def")

straps = {"VDD": set(), "VSS": set()}
srams = {}
in_special = False
net = None
for line in open(sys.argv[1]):
    found = re.match(r"\s*- g_host\\\[(\d)\\\]\.u_queue\.g_ram\\\[\d\\\]\.u_ram\.u_macro "
                     r"fakeregfile_128x64 \+ FIXED \( (\d+) (\d+) \)", line)
    if found:
        srams.setdefault(int(found.group(1)), []).append((int(found.group(2)) / 1000, int(found.group(3)) / 1000))
    if line.startswith("SPECIALNETS"):
        in_special = True
        continue
    if line.startswith("END SPECIALNETS"):
        break
    if not in_special:
        continue
    found = re.match(r"\s*- (\S+)", line)
    if found:
        net = found.group(1)
    for stripe in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \)", line):
        if net in straps:
            straps[net].add(int(stripe.group(1)) / 1000)

if len(srams) != 8 or not straps["VDD"] or not straps["VSS"]:
    sys.exit("power_sources: no eight SRAM groups or no M9 straps in the DEF")

die = None
for line in open(sys.argv[1]):
    found = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
    if found:
        die = (int(found.group(1)) / 1000, int(found.group(2)) / 1000)
        break
if die is None:
    sys.exit("power_sources: no DIEAREA in the DEF")

sram_width = 8.36
sram_height = 33.6
points = {"VDD": [], "VSS": []}
for host in sorted(srams):
    corners = srams[host]
    centre_x = (min(x for x, _ in corners) + max(x for x, _ in corners) + sram_width) / 2
    centre_y = corners[0][1] + sram_height / 2
    for name in points:
        x = min(straps[name], key=lambda strap: abs(strap - centre_x))
        points[name].append(f'["M9", {x:.2f}, {centre_y:.2f}]')

# Bump array, 50 um pitch, the rails alternating like a checkerboard
pitch = 50.0
columns = int(die[0] // pitch)
rows = int(die[1] // pitch)
for column in range(columns):
    for row in range(rows):
        name = "VDD" if (column + row) % 2 == 0 else "VSS"
        x = min(straps[name], key=lambda strap: abs(strap - (column + 0.5) * pitch))
        y = (row + 0.5) * pitch
        points[name].append(f'["M9", {x:.2f}, {y:.2f}]')

for name in points:
    print(f"sources.{name} = [" + ", ".join(points[name]) + "]")
