Top routes 32 to 37: the head park, the local release reports and two ordering mends
=====================================================================================

Routes 32 to 36 were laid out on partition route 16 with the top flow of
route 31, each by ``make final-top THREADS=8`` from synthesis. Route 37, the
layout of the design, is route 33 with one threshold swap after fill: the RTL
of commit 5c34cf2 (unchanged since, up to the records and documents), 69,383
synthesized cells of the top's own and an outline of 889.1 x 223.8 um
(198,998 um2). Routes 34 to 36 carried two mends that were taken out of the
design again; their commits stay in the history.

Route 32: the head park
-----------------------

Commit b98e1c0 lets a queue count the time its offered head has stood only
while the head's stream is not about to be free. A head that only waits its
turn on a stream that other hosts keep busy is then no longer parked, so the
stream takes it at a last beat like any other and keeps a beat every cycle
(busy_stream_gapless: no idle cycle, against 21 to 23 on commit 5384033).

The change touches no path of note, but its layout came out far worse than
route 31: -243.5 ps at global route and -206.4 ps once routed, against -115.9
and -93.3 ps, and the ECO's six rounds ended at -35.7 ps. The worst paths ran
from one stream's register of accepted last beats (``done_number``) to the
wait registers of another stream at the far end of the die: the wire crossed
the die twice, out to the wait compares placed between the two streams and
back to the registers, with the capture clock 89 ps ahead of the launch.

Route 33: the release reports kept at each stream
-------------------------------------------------

Commit 5c34cf2 gives each stream output its own registers of the other three
streams' accepted last beats, taken from their heads and readies (the same
values as their done registers, which an assertion holds in simulation). The
wire across the die then ends at a register, and the compares that clear a
wait are local.

=============================  =========  =========
Figure (flow extraction)       Route 32   Route 33
=============================  =========  =========
Setup after placement (ps)     not kept   -45.0
Setup after the tree (ps)      not kept   -68.9
Setup at global route (ps)     -243.5     -151.5
Setup once routed (ps)         -206.4     -127.5
Setup after the ECO (ps)       -35.7      -1.0
Hold after the ECO (ps)        +10.1      +15.5
ECO rounds kept                6          3
=============================  =========  =========

Route 33's ECO met setup (+0.7 ps) in its third round, and the final report
reads -1.0 ps on one input path, from ``mem3_ready`` to the enable of stream
3's head clock gate. Its whole sign-off run passed every check up to slack
and corners (setup +3.7 ps at SS, hold +15.5 ps at FF) and was stopped after
28 minutes for route 37. Flat timing on its extraction read -8.4 ps on that
same path, its only failing end (``runs/reports`` under ``top_route_33``): the
gate's clock arrives 183 ps before the mean insertion from which the input
budget counts, and the RVT gate wants 53.3 ps of enable setup.

Route 37: a threshold swap after fill
-------------------------------------

The flow's last stage before extraction now swaps named cells between
flavours of one footprint (``flow/rxb_top/swap.tcl``, ``TOP_SWAPS`` in the
top's ``config.mk``), which leaves the routing as it is. Route 37 swaps stream
3's head clock gate to LVT, whose enable setup is 16 ps shorter. The flow's
final report went from -1.0 to +9.3 ps, and flat timing from -8.4 to +4.7 ps.

=======================================  ==============  ==============
Figure (sign-off extraction, SS)         Route 31        Route 37
=======================================  ==============  ==============
core_clk insertion (ps)                  584.1           532.9
core_clk skew (ps)                       56.5            98.2
Top's own registers, mean (ps)           555.4           479.0
Flat setup, functional (ps)              +11.4           +4.7
Flat hold, FF / SS (ps)                  +4.4 / +21.7    +4.0 / +21.0
Outputs from the clock pin (ps)          -407.1          -361.3
Hold cells at the top                    20,245          21,266
Placed cells at the top                  145,468         153,384
=======================================  ==============  ==============

The partitions' mean arrivals spread from 452.0 ps (``g_host[5]``) to 529.0
ps (``g_host[0]``) at SS, which sets the skew of 98.2 ps, close to its limit
of 100. At TT and FF the insertion reads 405.2 and 332.3 ps and the skew 82.3
and 72.1 ps. The worst lane clock reads 279.9 ps of insertion and 49.9 ps of
skew. The reports are in ``runs/reports`` under the suffix ``top_route_37``.

Routes 34 and 35: a side slot for each stream output
-----------------------------------------------------

A held message, one that waits for a message on another stream, stands at
the head of its stream's output buffer and stops the stream for every host
while the awaited stream stalls. The side slot (commits b9ffb1b to 38ba8db)
puts such a message aside in three beats of its own for one host at a time,
reserved at grant, and lets the other hosts pass. In simulation stall_hosts
(140 of 140 taken), side_slot and every regular run passed, while
stream_stall (80.5%) and stall_one (64.0%) stayed under their 85% bound, and
the top synthesized to 84,612 cells.

Route 34 read -675.8 ps after placement. The decision whether a request goes
aside joined every request of the scheduler, after the waits that each queue
shows, and those waits came from the reports of accepted last beats across
the die and from the queues' offer choice, which itself follows the
scheduler's stream_idle registers. Route 35 showed the waits from the grant
records alone and ended a wait pushed in the cycle of its report at the
output buffer (commit 38ba8db), and read -583.7 ps after placement. Neither
was routed, and the side slot was taken out of the design.

Route 36: an exact wait for each message's own posted write
-----------------------------------------------------------

The queue kept one posted-write count a class, so a message waited for the
newest posted write that any later message of its class followed. Commits
cc01966 to 78f3913 count each segment of a class (its messages between two
posted writes) by a mark per write number, a FIFO of class masks, 16 slots of
held writes and a count a class, exact for every set of class limits.
posted_wait_own passed (34.6 cycles against 50), so did the 46 regular runs,
and the workload read 80.6% (seed 1).

The top synthesized to 100,166 cells, under the size check's ceiling of
103,500, and the floorplan gave 921.5 x 231.9 um (213,713 um2) against the
outline goal of 213,000. Setup read -138.1 ps after placement, -277.3 ps at
global route and -248.9 ps once routed, and six ECO rounds ended at -72.5 ps
(total -81.7 ns). The worst ends were the segment counts updated at the late
grant, the waits from the held-write slots into the stream outputs, and the
grant loop's own paths, which the larger queues had spread out. The mend was
taken out of the design (commit 9a6de01).

Not done and not checked
------------------------

Routes 32, 34, 35 and 36 were kept as logs only, and no sign-off run or own
script was run on them. Route 32's clock figures came from ``make
clock-report`` on the flow's own extraction (core_clk insertion 522.1 ps and
skew 84.6 ps at SS), not from a sign-off run. Routes 34 and 35 were stopped
after placement.
