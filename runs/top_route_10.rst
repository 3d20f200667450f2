Top route 10: clock root, partition chains and the M8/M9 mesh
=============================================================

Route 10 set out to close the top's core_clk insertion and skew and its
static drop, on route 9's placement (the same netlist and floorplan; the
placement steps reproduced route 9's to the picosecond).

Clock root
----------

Route 9's clock report put every register of both levels at least 183 ps
after the ``core_clk`` pin before the main tree began. The mux that gives the
tree ``core_clk`` or ``scan_clk`` came out of synthesis as one OA222 in
consensus form, ``(!s + scan)(s + core)(scan + core)``, with two core_clk
inputs. The placer put it at the die's centre, 122 um below the pin, and the
tree builder gave the pin's net a tree of its own: a BUFx24 at 68.5 ps (the
port's driver into 68 um of wire), a BUFx4 at 103 ps and a leaf buffer for
each of the two inputs at 128 ps. The OA222 then took 55 ps.

The clock tree step now rebuilds the mux as an AO22,
``s.scan + !s.core``, with one core_clk input, at the pin's x and 12 um above
the partitions' clock pins, and holds it there (the tree builder moved it
80 um otherwise). The select is static in both modes.

Experiments on route 9's placed database, with the tree alone (no repair), at
the slow corner with placement parasitics:

==========================================  ============  ============  ================
Tree                                        Top latest    Top mean      Partition pins
==========================================  ============  ============  ================
Route 9's flow                              609.5 ps      560.3 ps      332 to 427 ps
OA222 moved beside the pin                  491.8 ps      464.9 ps      252 to 385 ps
OA222 beside the pin, BUFx24 of our own     (the builder put a root buffer in front of it)
AO22 12 um above the partitions, chains     502.4 ps      464.5 ps      242 to 305 ps
from the root, one delay repeater
==========================================  ============  ============  ================

Partition chains
----------------

On route 9 the partitions' pins hung on repeater chains from trunk buffers,
and no trunk buffer towards the end partitions was early enough: their flops
sat 100 ps after the centre ones. The chains now start at a BUFx24 of their
own on the mux's output, and delay buffers in front of each pin trim it to
the top's mean register arrival less the partition's own 210 ps, first by
estimate and then by the measured arrival. The end partitions still need
five repeaters (40 ps each, measured), so repeaters in front of the main
tree's root hold the top's registers back until their mean stands 60 ps
before the end partitions' earliest arrival.

M8 and M9 mesh
--------------

Route 9's worst static drop (VSS 2.87%, 20.1 mV) sat in the band of the SRAM
rows, where the 32 SRAMs draw 263 mW of the top's 490 mW in sign-off's power
analysis, about 8.2 mW each. A drop analysis of our own on route 9's routed
database (uniform power for the standard cells, the SRAMs at 8.2 mW, the
bump pads of ``scripts/power_sources.py``; it reads higher than sign-off's
but finds the same worst cell) rebuilt the grid in four ways:

=====================================  ============  ============
Grid                                   Worst VSS     Worst VDD
=====================================  ============  ============
Route 9 (M8, M9 every 10.8 um)         33.7 mV       30.8 mV
M8 and M9 every 5.4 um                 18.9 mV       16.4 mV
M7 every 5.4 um                        29.4 mV
M6 every 2.7 um                        28.3 mV
=====================================  ============  ============

The mesh set the drop, and neither M8 nor M9 carries signals, so both now
have a 1.6 um strap of each rail every 5.4 um. Each 16 um bump then lands on
two or three straps of its rail, where host 3's pad had landed on one.

Attempts
--------

Every attempt started from the same placed database (route 9's placement,
rebuilt with the new mesh), with the flow's tool options of ``tools/tools.mk``
on eight threads.

=====  ===========================  =========================================================
Try    Flow                         Outcome
=====  ===========================  =========================================================
1      commit f6ad434: chains at    Tree step: setup -111.6 ps. Global route: -171.0 ps after
       twice the width and spacing  repair, overflow 177 edges before it. Detailed routing
                                    stalled at about 630 violations after eleven passes, 270
                                    of them M6 shorts, where the chains held 180 M6 guides;
                                    stopped.
2      commit 2d0bbf9: plain        The end partitions' pins came at 330 ps against 305 ps with
       chains                       the wide rule, 40 ps a repeater; stopped in the tree step
                                    to correct the root delay's estimate.
3      commit fd4907f: 40 ps a      Tree step: setup -121.9 ps (route 9: -143.7 ps), two
       repeater in the estimate     repeaters before the root, the top's mean register arrival
                                    472 ps, partition pins 254 to 332 ps. The incremental
                                    global route after repair gave up (430 nets left an
                                    overflow of 66,464, its fallback ended at 20,082).
4, 5   commits 9c2ec07, d08baff:    A whole new route after repair ended at 21,369 overflowing
       whole route after repair     edges, with setup at -351 ps; reverted (commit 3029045).
6      commit a85a4d2: chains at    The global route after repair passed, but setup read
       twice the spacing only       -387.9 ps (TNS -156 ns) against -111 ps on route 9:
                                    ``u_cfg.cfg_addr[1]`` to partition 7's ``cfg_addr[1]``
                                    through 36 buffers and 1 ns of wire, and the end hosts'
                                    SRAM read data to ``read_word``; stopped.
=====  ===========================  =========================================================

Commit 9c2ec07 also carried a draft of the specification's text on the new
tree and the record of route 9's stopped whole run in ``runs/signoff.rst``;
the draft was taken back with the tree.

What was learned
----------------

* The root mux's placement and form cost the whole core tree about 120 ps at
  the tree step, and rebuilding it is enough to bring the top's latest
  register well under 600 ps there.
* Hanging every partition chain on one buffer near the centre, with delay
  buffers above the centre partitions' pins, put their repeaters and wires in
  the 12 um channel between the partitions' top edges and the SRAM rows,
  where the crossbar's wires run. Try 6's route after repair detoured the
  configuration and SRAM read paths, and setup after global routing read
  -387.9 ps. Try 1's -171.0 ps does not single the tree out, though: route 11,
  with route 9's tree on the same placement and mesh, read -178.3 ps at the
  same point, where route 9 had read -111.5 ps. The global-route figure
  moves by 60 ps or more between runs that differ little before it.
* The tree step's setup figure did not foretell the routed one.
* Whether the new tree costs setup once routed was therefore not settled: no
  attempt reached the routed database. A next attempt should keep the chains
  out of the channel above the partitions (or spread them) and run to the
  end before it is judged.

The tree step went back to route 9's (commit f697ec6). The M8 and M9 mesh
stays, and route 11 builds it with route 9's tree.

Route 11
--------

Route 11 (the flow of commit f697ec6, which later commits leave unchanged)
builds route 9's tree on the same placement with the new mesh. It
routed clean (no violation left after 30 passes) and went to GDS. Its timing
is worse than route 9's, for a reason outside the mesh: after the tree step
(-133.6 ps against -143.7 ps) and global routing (-178.3 ps against
-111.5 ps), the shift mode's routed ECO met a hold miss of 41.7 ps on the
``mem*_ready`` inputs, which the shift mode times against ``scan_clk`` with a
minimum delay of 0, and padded them with 48 hold buffers (3 on route 9).
Those inputs are also the functional mode's worst ends: the final report read
-249.6 ps, with up to eight hold buffers on a ``mem1_ready`` path.

``signoff run -j 12 --record -D build=build/r11 --out build/so_r11 --only
ir,slack,electrical``::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        37 of 39 items passed
          fail setup/func/SS: -0.24011 ns (at least 0), mem1_ready to u_sched.space[1]$_DFF_P_/D;
          1357 of 29685 endpoints miss, by 66.6 ns in all
          fail setup/func/TT: -0.037478 ns (at least 0), mem1_ready to u_sched.space[1]$_DFF_P_/D;
          20 of 29685 endpoints miss, by 0.3293 ns in all
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row rxb_top:ir: remove the row
    figures: period_ns=0.8888 setup_slack_ns=-0.24011 hold_slack_ns=0.020845

Both rails now meet the 2.5% limit: VDD drops 1.71% (12.0 mV, in partition
1's supply pins) and VSS 2.10% (14.7 mV at ``hold225843``, 414.855 um,
132.84 um, the same spot as route 9's 2.87%). The ``ir`` check's one failure
is the pending row, which was then removed. Route 11's DRC was not run. Route 9 stays the top's
best-timed layout, and its layout picture and reports stay in ``runs/``.
