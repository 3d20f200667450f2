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

Routes 5 to 7
-------------

Route 5 (commit 47d3436) hangs the top's ``scan_clk`` pins on repeater chains.
Until then the port buffer drove the root clock mux and the eight partitions'
``scan_clk`` pins over about 800 um, the mux took 1.1 ns early and 1.6 ns late,
and shift-mode hold repair answered the spread with 23,920 buffers. With the
chains it needed 4,370. The same route kept the port nets from repair, and a
loop over the ports marked the supplies too, so the buffers added after
placement were left without supply pins (fixed in commit cbe41db). It also
met the functional bound of 700 ps on ``scan_out`` for the first time: the west
partitions' chains end about 850 um from the east-edge pins, missed by 540 ps
at placement, and the repair then judged the whole clock out of reach.

Route 6 (commit cf58b21) added the tool layer's repair settings and was
stopped at global route, because its synthesis had seen the same paths and
relaxed the clock (FLOW-042). Route 7 (commit cbe41db) gates every top-level
``scan_out`` with ``scan_mode`` at the stitch, so the functional mode has no
path to them and gives them no delay.

The final report of route 4 had read -84.6 ps. It read the router's own
extraction into one corner only. With the SPEF read into both corners, the
same layout reads -364.8 ps, which is what sign-off read; the final stage now
does this (commit b333e16).

=========================  ==============  ==============
Slow corner, final report  Route 4         Route 7
=========================  ==============  ==============
Setup WNS                  -364.8 ps       -161.5 ps
Setup TNS                  not kept        -81.9 ns
Failing endpoints          2,906           2,151
Hold buffers               44,724          28,190
Top's own cells            142,706         130,695
=========================  ==============  ==============

The worst route 7 paths are the crossbar's read data into the stream
buffers at the north centre (``mem_data``, -161.5 ps, and the entries, -132.9
ps), the queues' read words from the SRAMs (-126.3 ps) and their read heads
(-108.4 ps). The SRAM read addresses, worst in route 4, are at -78.7 ps.

Route 8 (commit 274389f) mends the two electrical misses of route 7: a port
buffer behind each scan output's gate, and repeaters every 80 um between a
far tap and an SRAM pair buffer. Sign-off's electrical check passes on it
(``signoff run --only electrical,slack``). Its setup, though, reads -330.4 ps
at the slow corner and -92.8 ps at the typical one, on the memory side's
ready inputs: hold repair strung up to twelve buffers on each of them
(``mem2_ready`` to ``g_stream[2].u_stream.count[2]``). Why hold repair found
those inputs short in route 8 and not in route 7 is not yet known, so the
figures on record stay those of route 7.
