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
Hold after the hold ECO        +5.3 ps                  +5.1 ps
Cells                          29,589                   29,682
=============================  =======================  =======================

Sign-off and the top on the trial (same session)
------------------------------------------------

The trial partition's whole sign-off run (``signoff run -j 8
signoff/rxb_port.toml``, from a worktree at commit 1453ff5, 25 minutes) ends in
SIGNOFF PASS, 28 checks: setup +31.1 ps at SS and hold +5.3 ps at FF (route
11: +30.1 and +4.4 ps). ``make gray-report`` on that run's own netlist and
extraction passes 16 of 16 buses at both corners: longest bit 108.7 ps and
widest spread 24.2 ps at SS, 55.1 and 9.2 ps at FF.

The top was then built on the trial partition's views, from synthesis, with
the flow of route 16 (``make final-top``, 6 threads, 58 minutes beside the
other runs). Called top route 17 here, it is a trial too:

=======================================  ==================  ==================
Figure                                   Top route 16        Top route 17 trial
=======================================  ==================  ==================
Setup, detailed placement                -23.4 ps            -31.4 ps
Setup, tree step                         -74.1 ps            -57.4 ps
Setup, global route                      -83.0 ps            -115.4 ps
Setup, before and after the ECO          -61.7, +32.5 ps     -57.2, +15.2 ps
Setup, final report                      +24.6 ps            -6.8 ps
Sign-off setup at SS, hold at FF         +35.0, +15.0 ps     +11.5, +13.3 ps
Sign-off electrical                      pass                pass
Flat timing, setup SS and hold FF        +17.1, +7.0 ps      +3.8, +7.7 ps
Stream outputs from the clock pin        -416.8 ps           -360.7 ps
core_clk insertion at SS, TT, FF         610.1, 444.2,       576.5, 436.7,
                                         363.9 ps            359.8 ps
core_clk skew at SS, TT, FF              151.7, 101.9,       128.2, 102.9,
                                         90.8 ps             91.1 ps
Scan shift simulation                    40 of 40            40 of 40
Hold cells at the top                    21,555              21,194
Top cells, SLVT cells                    127,045, 1,923      123,293, 193
Utilization, channels                    52.7%, 5.62-6.05    52.6%, 5.62-6.05
=======================================  ==================  ==================

Route 17's sign-off figures come from ``signoff run --only slack,electrical``
and its other figures from the project's scripts on that run's layout; it has
no whole sign-off run. It closes the Gray spread and the slow corner's
core_clk insertion, narrows the skew by 23.5 ps, and keeps less setup in
hand. It is kept on branch ``gray`` until a whole sign-off run of both levels
stands on it; the release build from a clean checkout is the natural place for
that, since it rebuilds every level in any case.
