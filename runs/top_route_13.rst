Top routes 12 and 13: nine clocks, wired partition views and SRAM taps by arrival
=================================================================================

Routes 12 and 13 rebuild the top from synthesis with the changes made since
route 9:

* nine launching clocks in place of 65 (``runs/top_lane_clocks.rst``),
* partition views that carry the routed partition's wires, which route 9
  lacked (pending row ``partition_view_wires``),
* each SRAM clock tap chosen by the predicted arrival at the macro, aimed at
  the mean register arrival (commit 40fd3fd; route 9 clocked host 7's SRAMs
  110 to 120 ps after the mean and host 2's 70 to 105 ps before it),
* ``mem*_ready`` held at 0 in the shift mode and the scan flops' data arcs
  dropped there, so that the shift mode's routed ECO no longer pads the
  functional mode's worst inputs, and a guard session that fails the stage if
  the shift ECO costs functional setup more than 2 ps.

Route 12 was built on partition route 9 and route 13 on partition route 11
(``runs/port_route_11.rst``). Route 12's ECO guard stopped on a missing
output name, and its partition was rebuilt under it, so it never reached GDS.
Route 13 was built twice from the same commit, the first time stopping at the
same guard (a ``return`` outside a procedure in the report-only session); the
second run reproduced every stage's figures exactly.

Timing after each stage, slow corner:

=============================  ==============  ==============  ==============
Setup WNS (TNS)                Route 9         Route 12        Route 13
=============================  ==============  ==============  ==============
Detailed placement             -100.0 ps       -38.4 ps        -23.4 ps (-0.07 ns)
Clock tree                     -193.2 ps       -44.4 ps        -74.1 ps (-5.5 ns)
Global route                   not kept        -129.5 ps       -83.0 ps (-27.6 ns)
Routed, functional ECO         -123.7 ps       -82.7 ps        -58.0 ps
=============================  ==============  ==============  ==============

Route 9's tree-step figure came from the constraints of that time, with 65
clocks. Global route overflowed on 1,960 gcell edges in route 12 and 2,377 in
route 13 before repair (1,581 in route 9), and detailed routing ended with no
violation.

What still fails
----------------

At the tree step and at global route the worst ends fall into four groups:

* ``q_class`` from partition 7 into host 7's ``fetch_address`` and SRAM write
  address. The partition's clock-to-output arc is 359 ps from its pin, of
  which about 175 ps is the partition's own tree, and the top then spends
  227 ps in six buffers before the first gate and 385 ps in the class select,
  the compare and the increment. The partition's constraints give the top
  480 ps beyond its pin and assume that ``q_*`` go straight to SRAM pins,
  which holds for ``q_data`` but not for ``q_class``.
* SRAM read data into ``read_word`` (host 0 in route 12). Placing the read
  registers beside their SRAM pins (``TOP_READ_REGISTERS``) was tried on
  route 12's floorplan and lengthened the scheduler's one-cycle loop from host
  0 to host 7: placement setup fell from -38.4 to -261.8 ps. It stays off
  until the scheduler loop is split.
* ``read_word`` of the east hosts into stream 0's ``mem_data`` (route 13, the
  crossbar path across the die).
* The scheduler's loop (``busy``, ``space`` and ``staged`` into the queues'
  read enables and addresses).

Sign-off and the project's checks
---------------------------------

Route 13's whole sign-off run (``signoff run -j 4 signoff/rxb_top.toml -D
build=FOLDER``, at commit 70ec9a1, from a worktree of its own) reported::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  structure    6 of 6 items passed, 209 s
    PASS  crossings    5 of 5 items passed, 526 s
    PASS  placement    4 of 4 items passed, 877 s
    PASS  equiv        6 of 6 items passed, 1819 s
    PASS  bench        80 of 80 items passed, 1859 s
    PASS  grid         7 of 7 items passed, 2048 s
    PASS  coverage     3 of 3 items passed, 2100 s
    PASS  rtl          6 of 6 items passed, 2122 s
    PASS  power        67 of 67 items passed, 2956 s
    PASS  parasitics   3 of 3 items passed, 3365 s
    FAIL  electrical   11 of 13 items passed, 3366 s
            fail slew/func/SS: 50 pins over; worst g_host[1].u_queue.u_low_gate.u_icg/SE 0.3435 ns (at most 0.32)
    OPEN  slack        38 of 39 items passed, 3370 s
            fail setup/func/SS: -0.049407 ns (at least 0), u_sched.g_stream[3].busy$_DFFE_PP_/QN to
            g_host[4].u_queue.u_low_gate.u_icg/ENA; 300 of 29685 endpoints miss, by 2.615 ns in all
    PASS  corners      11 of 11 items passed, 3372 s
    PASS  lvs          7 of 7 items passed, 3594 s
    PASS  gatesim      24 of 24 items passed, 4296 s
    PASS  ir           2 of 2 items passed, 5659 s
    PASS  macros       11 of 11 items passed, 5850 s

The run was stopped after 2 hours 53 minutes, to land within the session.
The DRC deck had finished 95 of its 414 windows in 2 hours 17 minutes on four
jobs, about 1.45 minutes a window, so it alone needs about 10 hours. The slow
corner's timing audits of both modes (clocks, constrained, exceptions, sdc,
levels and goals), one core each, had run for 1 hour 53 minutes without
ending. The mutants check had not reported either. With 65 clocks the audits
took about 7.5 hours (``runs/signoff.rst``, route 9's stopped run).

Setup closes from -118.1 ps on 1,352 endpoints (43.18 ns) on route 9 to -49.4
ps on 300 (2.62 ns). Hold is met in both modes at every corner (+17.9 ps at
the fast corner). The scan enable's tree breaks the slew limit on 50 pins in
hosts 0, 1, 4 and 5, by up to 23.5 ps, where route 9 passed. The routed ECO
repairs limits only where its own quicker extraction finds them broken, and
it found none. That row was added to the pending list after the run started,
so the run reads it as a plain failure.

The project's own checks on the same layouts (partition route 11 for the
partitions):

=======================================  ==============================  ==============
Check                                    Result                          Route 9
=======================================  ==============================  ==============
``make constraints-check``               both modes pass                 shift left 8
                                                                         scan outputs
                                                                         untimed
``make flat-timing``, setup at SS        -50.2 ps (open)                 -163.7 ps
``make flat-timing``, hold and shift     met                             shift hold
                                                                         -38.9 ps
``make clock-report``, core_clk at SS    609.2 ps, 151.0 ps skew (open)  625.1, 122.9
``make clock-report``, core_clk at FF    364.4 ps, 91.3 ps skew          386.6, 92.1
``make scan-sim-routed``                 40 of 40 chains                 40 of 40
``make hold-cells-top``                  21,555 cells, 17.0%             24,124, 18.8%
=======================================  ==============================  ==============

The scan chain check first stopped short of the top's scan outputs: it
followed buffers 64 levels deep, and the chains now pass through more hold
delay cells than that on their way to the east edge (commit 8c59acf).

The partitions' registers now sit 458 to 584 ps after the root and the top's
own 488 to 609 ps. The end partitions come about 110 ps after the centre
ones, so skew grew while insertion fell.

``make slvt-share`` passes (no SLVT cell in 363,614) and ``make
check-floorplan-top`` passes (channels 5.62 to 6.05 um). Not run on this
layout: the idle-power report and ``make views``.
