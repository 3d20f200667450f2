Outline at RTL freeze
=====================

RTL freeze stands at commit b52a149. The outlines below follow from the areas
measured on the routed layouts of that RTL, and the flow sizes them from the
same figures (``flow/rxb_port/config.mk``, ``flow/rxb_top/floorplan.tcl``).

Partition
---------

The first routed partition (partition route 4) held 5,475 um2 of cells, taps
included: 4,282 um2 from synthesis, then the scan flops, the clock trees, the
port buffers, about 2,900 hold buffers on the lane inputs, and repair. In its
93.42 um square core that was 62.7%, against 58%. At 58% the same area asks
for 9,440 um2, taken as 1,800 sites by 360 rows (97.2 um square) with a margin
of 1.08 um, so the die is 99.36 um square.

Routed on that outline (partition route 6) the partition holds 5,518 um2,
58.4% of its 9,448 um2 core. Placement alone reads 53.8%, because the clock
trees and the hold buffers come later, so the flow check in CI prints the
placed figure without judging it.

Top
---

The first routed top (top route 1) held 14,224 um2 of its own cells against
7,568 um2 in synthesis and stood at 55.8% in an outline sized from synthesis
alone. The outline is now sized for 1.9 times the synthesized area:

=====================  ===================================  ============
Item                   Derivation                           Value
=====================  ===================================  ============
Partitions             8 x 99.36 x 99.36 um                 78,980 um2
SRAMs                  32 x 8.36 x 33.6 um                   8,989 um2
Top cells              7,594 um2 synthesized x 1.9          14,429 um2
Core                   102,398 um2 / 0.52                   197,125 um2
Core height            sqrt(197,125 / 4), in rows           221.94 um
Core width             4 x height, on a 0.432 um grid       888.19 um
Die                    core and a 1.08 um margin            890.35 x 224.10 um
Die area                                                    199,528 um2
Channels               between the partitions               5.62 to 6.05 um
=====================  ===================================  ============

Routed on that outline (top route 3) the top stands at 52.4% (103,261 um2 of
cells and macros in 197,125 um2 of core), aspect 3.97:1, with the partitions
in a row 4.32 um above the south edge. Both figures were read by
``scripts/check_floorplan.py`` on the routed DEFs.
