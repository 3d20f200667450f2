Clock root trials: core_clk root at the pin and an H-tree to the partitions
==========================================================================

These trials rebuild the top's core_clk tree on the RTL of commit b1162b5, where
the root clock mux is an AO22 and an inverter from the kit. The partition is
partition route 9 as built on main, and its views were used as they are. The
top was taken through synthesis, the tree step and global routing, with
four threads. It was not routed in detail (see the last section).

Cause
-----

On route 9 the mux came out of synthesis as an OA222 with two core_clk
inputs, and the placer put it at the die's centre, 122 um below the pin. Every
register of both levels therefore started about 183 ps after the pin, and the
partitions' pins hung on repeater chains from trunk buffers of the register
tree, which brought the end partitions 100 ps after the centre ones. The
clock report of the routed top read 625.1 ps of insertion and 122.9 ps of
skew at the slow corner.

Fix
---

The tree step now does the following:

* The mux and its select inverter are placed in the top row under the
  core_clk pin and held there. The tree builder still puts a root buffer
  between the pin and the mux, and it is taken out again after the tree is
  built (37 ps at the slow corner for every register).
* The eight partition pins hang on an H-tree of their own from the mux. A
  root buffer beside the mux drives a centre node at y = 170 um, above the
  SRAM band and clear of the channel between the partitions and the SRAMs,
  where the crossbar's wires crowd global routing. Half and quarter nodes
  follow along that row, with one repeater on each 211 um branch, and a leaf
  buffer over each pin drives a 66 um drop through the gap between the
  partition's two SRAM pairs. Every pin sees six buffers and about 490 um of
  wire.
* The trunk's 18 nets are kept to M6 and M7 (12 ohm/um against 19 on M5)
  at the least width and twice the spacing. The width tables of M4 to M7
  allow only the least width or five times it, so route 10's wires at twice
  the width could not be legal.
* Delay buffers are added one at a time in front of the register tree's root
  until the partitions' flops (pin arrival plus the views' 180 ps) stand a
  set time (``TOP_PARTITION_OFFSET``) after the top's mean register arrival.
  The trunk is timed with M5 wire values at the tree step, and once it was
  routed on M6 and M7 the partitions came about 40 ps earlier against the
  top's mean.

Three faults of the earlier draft were found on the way. The repeater count
of a branch was an integer division and came out as zero, which left 160 ps
of slew at the half nodes. The mux was turned after it had been placed, which
moved it into the row below with the wrong orientation and failed
check_placement. The balance could not put a second delay buffer in front of
a held one (ODB-0370).

Results
-------

Two runs were made from the same placement. The first (commit 6bcbab1) aimed
the partitions 35 ps after the top's mean. At its global route the partitions
came just before the mean, the top's registers still spread to 59 ps after
it, and the SRAMs came 35 to 80 ps after the mean they were aimed at, because
a pair buffer with its four SRAM clock pins takes 50 to 60 ps where the tap
choice counted 35. The second (commit 30c4ce9) counts the pair buffer at
55 ps and aims the partitions 65 ps after the mean, which takes two delay
buffers out of the register tree's root.

Each figure is at the slow corner. Route 9's are from its record and its
routed clock report, with sign-off's parasitics. The trials' clock figures at
global route come from ``make clock-report`` run on a netlist and SPEF
written from the global-route database (the router's estimate, for every
corner), with sign-off's parasitics of the partition.

=========================================  ==========  ============  ============
Figure                                     Route 9     Trial 1,      Trial 2,    
                                           (routed)    first run     second run
=========================================  ==========  ============  ============
core_clk insertion                         625.1 ps    587.4 ps      565.2 ps
core_clk skew                              122.9 ps    75.5 ps       83.0 ps
Top's own registers, earliest              538.7 ps    511.8 ps      482.2 ps
Top's own registers, latest                622.7 ps    587.4 ps      565.2 ps
Partitions' registers, earliest            502.3 ps    513.0 ps      511.0 ps
Partitions' registers, latest              625.1 ps    535.6 ps      535.3 ps
Delay buffers before the register tree     none        5             3
Setup WNS at the tree step                 -143.7 ps   -28.0 ps      -83.3 ps
Setup TNS at the tree step                 not kept    -0.56 ns      -22.6 ns
Setup WNS at global route, after repair    -111.5 ps   -157.3 ps     -104.3 ps
Setup TNS at global route, after repair    not kept    -3.40 ns      -45.3 ns
Gcell edges over the adjusted capacity     1,581       2,227         2,510
(after repair)                                         (3,158)       (3,326)
=========================================  ==========  ============  ============

The second run's report at global route gave 337.9 ps and 62.5 ps at the fast
corner and 415.5 ps and 66.2 ps at the typical one (the first run 357.3 and
64.2 ps, 438.6 and 67.4 ps), so every corner passes its limits there in both
runs. The eight partitions lie within 9 ps of each other, and the skew is
now the top's own spread. In the second run that spread grew by 7 ps, most
likely because the SRAM pair buffers now hang on trunk buffers further up the
register tree and load them.

Tree step and global route of the second run, from the logs::

    clock_root: top flops 455 / 474 / 526 ps, partition pins 361 to 364 ps, their flops about 542 ps, +3 ps from the aim
    clock_root: 0 delay buffers before the partition trunk, 3 before the register tree
    clock_arrivals global route, repaired: top flops 479.8 / 501.2 / 562.3 ps (min / mean / max), partition pins 336.8 to 343.6 ps, their flops about 517 to 524 ps
    [INFO GRT-9010] 3326 gcell edges exceed the adjusted capacity by 3373 tracks; all have free tracks.

In both runs all 18 trunk nets were routed on M6 and M7 alone, with no
detour (each branch net of two ways is 211 um long, each drop 68 um). In the
first, one gcell edge beside the centre buffer is one track over its adjusted
capacity after repair. The tightest area of the die is the channel above
partition 4 at (476.5, 112.9) um, as before, and the picture
``top_clock_congestion.png`` (the placement congestion estimate of the
first run's global-route database) shows the row of the trunk clear of it.
No gcell edge of either run is short of real tracks.

Not done and not checked
------------------------

The top was not routed in detail. The first run's setup at global route
(-157.3 ps) was worse than route 9's -111.5 ps. Its two worst ends were
``g_host[7].u_queue.g_ram[1]`` read data to ``read_word[85]`` (-157.3 ps), where
the read data crosses 27 buffers (645 ps) to a register far from its SRAM and
the SRAM's clock came 87 ps after the top's mean, and ``u_cfg.cfg_data[3]`` to
partition 7 (-155.1 ps), which had lost the useful skew of route 9, where
partition 7's flops came about 60 ps after the top's mean. The second run
meets route 9's figure (-104.3 ps, at ``g_host[0].u_queue.g_ram[3]`` read data
to ``read_word[244]``), but its total is 45 ns, against 3.4 ns in the first.
Its next worst ends run from ``u_sched.space[1]`` to the queues'
``barrier_done`` registers (-95.8 ps), and partition outputs to the queues
(``g_host[0].u_port/q_class[0]`` to ``fetch_address``) lost what the later
partitions gained. The second run ended too late in the session for detailed
routing, the ECO and the final report, so there is no routed clock report,
and DRC was not run. Both runs leave more gcell edges over the adjusted
capacity than route 9 did, which only detailed routing can judge.

The delay buffers in front of the register tree set the insertion. A faster
trunk needs fewer of them: wires at five times the least width on M6 and M7,
or fewer buffer levels, were not tried.

The partition's views were built from the partition's old netlist, in which
the eight lane clock muxes are still synthesis's own mapping. The tree step's
setup repair took 16 to 24 minutes, and one run of the first settings was
stopped when its background shell ended, and was run again.

Routed third run (top route 14)
-------------------------------

The second run's settings were then taken to GDS on partition route 11's
views (the views of top route 13), on four threads. The flow changes are
those of branch ``clock`` at commit 959a4bc, which also holds the clock mux
of ``rxb_clock_mux`` as kit cells. Setup at the slow corner:

=============================  ==============  ==============
Setup WNS                      Route 13        Route 14
=============================  ==============  ==============
Detailed placement             -23.4 ps        +7.7 ps
Global route, after repair     -83.0 ps        -158.5 ps
Routed, functional ECO         -58.0 ps        -135.9 ps
=============================  ==============  ==============

The ECO guard then stopped the stage: a fresh session on the database after
the shift ECO, which changed nothing in that mode, read the functional mode at
-215.6 ps against the -135.9 ps that the functional ECO reported for its own
result. Route 13's two figures were equal (-58.0 ps). The cause was not
found, and the run was not taken further, so there is no routed clock report
of this tree. The tree stays on its branch, and the top keeps route 13's.
