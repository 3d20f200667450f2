Top routes 23 and 24: the second queue and scheduler mends laid out
===================================================================

Routes 23 and 24 carry the RTL of commit a525f9d into the top: a follower on
another stream valid in the cycle after its predecessor's take, the
posted-write wait and named write read from the offer while a parked header
stands aside, a stream counted as about to be free only while its ready was
high or its buffer empty, and the head park of a lone class's stalled
backlog. Each runs ``make final-top
THREADS=8`` from synthesis, about 30 minutes to GDS.

Route 23: met, but over the die-area goal
-----------------------------------------

Route 23 ran on partition route 15. The merged RTL synthesized to 67,508
cells at the top against 64,988 (route 22), and the floorplan sizes the
outline from that area, so the die grew to 904.2 x 227.6 um, or 205,800 um2
against the goal of at most 199,528 um2. The flow met timing (+13.0 ps setup,
+16.1 ps hold), but the goal would fail, and the partition's routed
utilization (55.2%) failed its own check as well. Route 23 was kept as a
database only and not signed off.

Route 24: the smaller partition
-------------------------------

With partition route 16's 96.93 um outline the row of partitions shrinks by
19.4 um and the top's outline to 887.8 x 223.6 um (198,467 um2). Placement
and the tree came out as on route 23, and global route read about the same
worst slack with a larger total. Its worst paths are the scheduler loop (from
``g_host[6].u_queue.offer`` to ``g_host[1].u_queue.count``, -106.2 ps) and
the memory side's ready into the stream outputs' slots (``mem1_ready`` to
``g_stream[1].u_stream.write_slot``, -102.3 ps). The second path is new: the
follower's valid in the next cycle takes both values of each stream's ready
to its output buffer and selects late.

The routed ECO's first run stopped. Its threshold-swap step added a hold
buffer, timed worse in full and was taken back, and left that buffer's nets
without wires, so extraction stopped on an open net. The ECO script now
routes such nets before it extracts (commits bffb648 and 7003679), and the
rerun from the routed database routed one net and met timing.

=============================  ================  ================
Figure                         Top route 23      Top route 24
=============================  ================  ================
Partition                      route 15          route 16
Die                            904.2 x 227.6 um  887.8 x 223.6 um
Setup, detailed placement      -10.7 ps          -32.2 ps
Setup after the tree           -29.1 ps          -27.6 ps
Setup at global route          -110.3 ps         -106.2 ps
TNS at global route            -39.9 ns          -102.1 ns
Edges over capacity after      656               4,732
repair (all with free tracks)
ECO, round 1 / round 2         -10.3 / +10.4 ps  -17.5 / +1.3 ps
Threshold swaps                kept, +12.9 ps    taken back
Setup after the ECO (flow)     +13.0 ps          +1.2 ps
Hold after the ECO (flow)      +16.1 ps          +4.9 ps
Router violations              0                 0
=============================  ================  ================

``signoff run --only slack,electrical`` on route 24 (8 cores, 27 minutes)
passed both checks, with +3.2 ps of setup at SS and +14.2 ps of hold.
