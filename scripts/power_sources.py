#!/usr/bin/env python3
"""Bump feed points for the top's drop analysis: bumps on a 50 um pitch centred on the die, VDD
and VSS alternating, and one of each over the centre of every host's four SRAMs. Each bump is a
16 um square pad on the top straps: it feeds every M9 strap of its net that passes under it, at
points 2 um apart along the strap. A bump with no strap of its net under it lands on the nearest
one. Prints the [power] sources lines of the top's sign-off configuration from a placed or routed
DEF of the top."""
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
pad = 16.0
step = 2.0


def pad_points(name, x, y):
    """Feed points of one pad centred at (x, y): along each strap of the net under the pad."""
    under = [strap for strap in sorted(straps[name]) if abs(strap - x) <= pad / 2]
    if not under:
        under = [min(straps[name], key=lambda strap: abs(strap - x))]
    count = int(pad // step) + 1
    bottom = max(0.0, min(die[1] - pad, y - pad / 2))
    return [f'["M9", {strap:.2f}, {bottom + index * step:.2f}]' for strap in under for index in range(count)]


points = {"VDD": [], "VSS": []}
for host in sorted(srams):
    corners = srams[host]
    centre_x = (min(x for x, _ in corners) + max(x for x, _ in corners) + sram_width) / 2
    centre_y = corners[0][1] + sram_height / 2
    for name in points:
        points[name] += pad_points(name, centre_x, centre_y)

# Bump array, 50 um pitch, centred on the die, the rails alternating like a checkerboard
pitch = 50.0
columns = int(die[0] // pitch)
rows = int(die[1] // pitch)
margin_x = (die[0] - columns * pitch) / 2
margin_y = (die[1] - rows * pitch) / 2
for column in range(columns):
    for row in range(rows):
        name = "VDD" if (column + row) % 2 == 0 else "VSS"
        points[name] += pad_points(name, margin_x + (column + 0.5) * pitch, margin_y + (row + 0.5) * pitch)

for name in points:
    print(f"sources.{name} = [" + ", ".join(points[name]) + "]")
