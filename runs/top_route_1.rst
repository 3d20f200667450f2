Top route 1: clock tree, routing and GDS of rxb_top
===================================================

The first runs of the top past placement, on the routed partition's views
(partition route 4). Each run is the whole top, on 8 threads; the steps from
clock tree to GDS take about 15 minutes, detailed routing 2 of them.

Clock tree
----------

With the builder's own cell choice the core tree went 15 levels deep, the
partitions' pins sat near 520 ps and their flops near 800 ps from the root.
A BUFx24 root and BUFx12f, BUFx8 and BUFx4 trunk buffers up to 100 um apart
brought the partitions' pins to 348-383 ps in a trial at the tree stage. Two
other tries were worse: a skew limit of 100 ps (pins 432-471 ps) and buffers
160 um apart (376-411 ps).

The builder took the SRAMs' clock pins as early sinks and clocked them about
440 ps ahead of the registers around them, so their write side's setup failed
(-58 ps into ``ren_in``). Their pins now come off the tree before it is built
and hang afterwards on a BUFx12f for each face-to-face pair, fed from the
nearest ungated trunk buffer that leads the mean register arrival by 120 to
200 ps. A first try that hung them straight on leaf buffers put 335 ps of
slew delay on the pins and failed the read side by 327 ps.

Phantom port misses
-------------------

The stages after the tree read the constraints without ``::clock_tree_built``,
so the port budgets counted from the ideal edge, about 586 ps ahead of the
registers. Global-route repair chased port misses of about 430 ps that sign-off
would not see. The stages now read the budgets against the built tree.

Congestion
----------

Global route overflowed on 3,538 gcell edges at a placement density of 0.60,
mostly on M6 (1,896) and M4 (935), in the centre of the SRAM band, where the
crossbar and the queues' read side gather and M6 is the only free horizontal
layer over the SRAMs. A density of 0.40 did not spread them (3,355, then
4,025 in the final run). Detailed routing finished all the same with no
violation in 116 seconds.

Result
------

Timing read by the flow's last step on extracted parasitics:

========================================  ===============
Setup, slow corner                        -149.4 ps, TNS -3,986 ps
Hold, fast corner                         +1.3 ps
Paths that miss setup                     ``mem*_ready`` into the stream buffers only
Hold buffers (tree stage, functional)     9,056
Cells                                     107,777, 20,931 taps, 327,253 fill
Wire                                      1,571 mm
Utilization                               55.8% against 52%
========================================  ===============

The ``mem*_ready`` paths miss because the stream registers by the north pins
are clocked up to 180 ps ahead of the median register: the builder balances
gated branches against free ones only coarsely (top flops 427 to 648 ps at the
tree stage). Against the mean arrival their port paths took hold buffers, up to
seven on one path, and then missed setup. A pass that delayed early leaf nets
by a buffer a round was tried on a copy and dropped: the median moved up with
every round and the earliest registers, driven straight by clock gates, did not
move. ``repair_clock_tree`` changed nothing on the tree.

The partitions' pins are clocked at 462 to 495 ps, and their own trees add
about 210 ps, so the core insertion from the top's root to the partitions'
flops is about 690 ps against 600.

The routed top is 55.8% utilized, because its own cells grew from 7,568 um2 in
synthesis to 14,224 um2 routed. The outline is now sized for 1.9 times the
synthesized area.

Routes 2 to 4
-------------

Route 2 (commit 070a954) took the outline sized for the routed areas and the
routed ECO in both modes. The ECO cleared 621 slew and load misses and the
hold misses (-9.7 to +6.5 ps), while setup read -194 ps in the router's own
extraction. Route 3 (commit a7fb1b4) is the same top on the partition with
its scan_clk buffer and shift crossings without hold checks.

Route 4 (commit 11fcb42) takes the partitions' clock pins off the tree and
hangs them on repeater chains of their own. The builder then balances the
top's registers alone, and the partitions follow:

==========================  =================  =================
Slow corner                 Route 3            Route 4
==========================  =================  =================
core_clk insertion          716.3 ps           562.1 ps
core_clk skew               154.0 ps           108.0 ps
Top's own flops             562 to 648 ps      459 to 535 ps
Partitions' flops           up to 716 ps       454 to 562 ps
Setup after the ECO         -101.7 ps          -84.6 ps
Hold after the ECO          -0.1 ps            +0.7 ps
==========================  =================  =================

Clock figures are from ``make clock-report`` (route 4 on the flow's own
extraction, route 3 on sign-off's), timing from the flow's last step. The
fast and typical corners meet both clock limits in route 4 (348 and 425 ps
insertion, 81 and 89 ps skew). The skew that remains comes from the end
partitions, whose pins lie about 400 um from the root with no earlier trunk
buffer near them. The worst setup paths are now a centre partition's queue
write into its count (``g_host[4].u_port/q_valid``, -82.6 ps) and SRAM read
addresses (-84.6 ps).
