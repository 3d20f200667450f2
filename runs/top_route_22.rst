Top route 22: the scheduler loop restructured, and a tighter clock tree
=======================================================================

Top route 22 rebuilds the top on partition route 15 with two changes, each
found by reading route 21's failing paths. It ran the flow of commit 231140a
(``make final-top THREADS=8``, 16 minutes to GDS); main holds the same files
from commit c136af6 on.

Cause
-----

Flat timing of route 21 put almost every failing endpoint on the one-cycle
scheduler loop, and the layout tool's path breakdown of its global route split each
path into logic, repeaters, wire and clock skew. From the scheduler's
registers to the queues' (375 endpoints at global route) a path held about
470 ps of logic, 215 ps of repeaters, 140 ps of wire and 68 ps of skew
against it. The scheduler's flops were clocked 50 to 90 ps after the queues'
ones: with ``-max_skew 60`` the tree builder kept skew on purpose, and the
loop paid for it in both directions.

Fixes
-----

* RTL, cycle for cycle unchanged (every testbench log equal to main's before
  the change, the new decisions checked by assertions against the
  expressions they replace). The scheduler registers its accept decisions a
  cycle ahead, one bit for each offer length, and takes the late ready and
  taken beat in the last stage. The queues compute each register's next
  value for both values of ``grant`` and select late, and the same for
  ``space``, ``stream_idle`` and the partition's ``q_class`` and
  ``q_valid``. The stream outputs compare each stored wait against every
  stream's report on its own and select by the push last.
* Clock tree: ``-max_skew 25``. On route 21's placement global route went
  from -265 ps to -119 ps with nothing else changed.
* The new netlist puts an inverter pair between ``g_host[0].u_port/link_ack``
  and its port, so the floorplan's pin placement follows buffers and
  inverters back from an output port to its partition pin.

Trials on route 21's netlist, from its placement, judged at global route:

===========================================  =========================
Trial                                        Setup at global route
===========================================  =========================
Route 21 as built (``-max_skew 60``)         -272.6 ps
``-max_skew 25``                             -119.0 ps
``-max_skew 12``                             -119.0 ps (same tree)
``-max_skew 60 -useful_skew 60``             -265.0 ps (no change)
Tree repair with useful skew after the tree  -244.7 ps
Wider late nets in the global-route repair   no change
===========================================  =========================

On the new netlist, synthesis at high effort placed worse (-106.2 ps against
-85.4 ps) and was dropped, and putting the 125 nets longer than 150 um on M5
to M7 gave -132.9 ps against -151.1 ps at global route but a larger TNS, and
was dropped.

Results
-------

=============================  ================  ================
Figure                         Top route 21      Top route 22
=============================  ================  ================
Synthesized cells, top         60,529            64,988
Synthesis estimate             60 ps short       44 ps short
Setup, detailed placement      -138.8 ps         -10.2 ps
Setup after the tree           -118.6 ps         -28.9 ps
Setup at global route          -272.6 ps         -104.1 ps
Setup after the ECO (flow)     -89.9 ps          +7.8 ps
Hold after the ECO (flow)      not kept          +12.4 ps
Router violations              0                 0
Core area, routed              106,490 um2       102,214 um2 (51%)
=============================  ================  ================

The partitions' clock pins were aimed at 286 ps against a mean register
arrival of 496 ps, and the end partitions' chains landed at 361 ps, as on
route 21: the trunk reaches the row's centre at about 215 ps and each 80 um
repeater adds 35 ps.

What was not kept: the global-route log of route 22 was overwritten by a
stopped rerun of the same stages (same placement and tree figures), so the
global-route figures above come from the flow's console output.
