Partition trial: a tighter bound on the Gray pointer bits in the layout
=======================================================================

Partition route 11 passes 15 of its 16 Gray pointer buses. Lane 6's read
pointer, from ``core_clk`` to the lane's first synchronizer stages, has bits of
131.0, 162.9, 227.5 and 229.0 ps at the slow corner: a spread of 98.0 ps
against the specification's 80 (``make gray-report``, pending row
``gray_bus_spread``). The sign-off constraints bound each bit at 700 ps and
nothing bounds the spread, so placement and repair had no reason to keep the
bits alike.

The trial, on branch ``gray`` (commit 1453ff5), appends a 160 ps bound on the
write and read pointer bits to the constraints that the partition's layout
reads (``constraints/rxb_port_gray_flow.sdc``, after the sign-off file, from
the floorplan through the tree step's repair). Sign-off, the routed ECO and
the views still read the sign-off constraints alone.

The partition was built from synthesis in a folder of its own (``make
final-port views-port``, 4 threads, 449 s, beside the top's sign-off run).
``make gray-report`` then ran on its routed netlist with the layout tool's own
extraction of each corner (the views' SPEF files), not sign-off's:

=============================  =======================  =======================
Figure                         Partition route 11       Trial
=============================  =======================  =======================
Buses within both limits, SS   15 of 16                 16 of 16
Longest bit, SS                229.0 ps (lane 6 read)   109.9 ps (lane 3 write)
Widest spread, SS              98.0 ps (lane 6 read)    23.6 ps (lane 3 write)
Lane 6 read pointer, SS        131.0 to 229.0 ps        88.8 to 107.8 ps
Routed ECO's setup reading     +24.1 ps                 +19.3 ps
Hold after the fast-corner ECO +5.3 ps                  +5.1 ps
Cells                          29,589                   29,682
=============================  =======================  =======================

The trial is not in the design: its partition has no sign-off run, and the top
would have to be rebuilt on its views and signed off again. Both fit in a
session of their own with the release build, which rebuilds every level from
a clean checkout in any case.
