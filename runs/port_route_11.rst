Partition routes 9 to 11: scan chains on the core tree, and the hold cells
==========================================================================

Routes 9 to 11 rebuild the partition from synthesis to GDS with two faults of
route 8 mended. Chain 0 ended on a flop of lane 7's tree, so the top saw
``lane_clk[7]`` as an unclocked register pin in shift and left eight scan
outputs untimed. And 4,080 of the partition's 32,312 cells (12.6%) were hold
cells. Each run takes about 3 minutes from synthesis to its three timing views
on 8 threads (``make final-port views-port``).

Where the hold cells sat
------------------------

``make hold-cells-port`` and ``make hold-cells-top`` follow each hold cell to
the endpoints it pads and time those in both modes at the fast and slow
corners, one corner a session as sign-off does
(``runs/reports/hold_cells_*.rpt``). On route 8:

- 2,645 cells padded the ``rx_*`` inputs in the functional mode, about nine
  BUFx4 an input. ``rx_*`` may change 120 ps before the lane mean, and the
  input registers sat under the same two buffer levels as the rest of the
  lane, often late in it. The platform's ``*xp*`` bar kept the kit's delay
  cells (HB1xp67 to HB4xp67) out of reach.
- 996 cells padded the outputs in shift, with a median of 37.7 ps in hand at
  sign-off. The port budgets count from the register nearest the mean clock
  arrival, chosen as the constraints are read. In shift the lane trees come
  30 to 40 ps after the core tree, the scan input of the lane root mux alone
  taking 68 ps at the fast corner. A session with both corners loaded chose
  a lane register 47 ps after the fast mean, and the flow padded against it,
  where sign-off's one-corner session chooses one at the mean.
- 333 cells padded scan inputs, with a median of 26.8 ps in hand.

What changed
------------

=====================================  ========================================
Change                                 Commit
=====================================  ========================================
Chains end on the core tree            7750705
Delay cells free, BUFx2 port buffers   620846b
scan_clk buffer BUFx12f                728b1c0
Lane input branch                      c5e7ec2
Hold at the fast corner alone          99d191a, c29d056
Routed hold ECO pads only misses       30ded10, c63916f
Port nets held before setup repair     8f879cc (route 10), 8022819 (route 11)
Lane input branch on BUFx12f           6a9350b (routes 10 and 11)
=====================================  ========================================

Each chain now runs through two lane trees and ends on a stripe of the core
tree, with two lockup latches. The chain check fails a chain that ends off the
largest tree, and the fault case ``lane_end`` is seen to fail it (``chain 0
ends on g_lane[1].u_eb.in_data[30] of lane_clk[1], not on the core_clk
tree``). Route 8's database fails the same check on chain 0.

After the clock trees each lane's 36 input registers move to a branch behind
the lane root mux, one level shorter than the tree above them. Hold is
repaired only in sessions with the fast corner alone, after the tree
(``flow/rxb_port/hold.tcl``, once for each mode) and in the routed ECO. Setup
keeps both corners, and global route repairs setup only.

Route 9's whole sign-off run failed two checks. Setup repair after the tree
had rebuffered ``core_rst_n`` and wired the port straight to the reset bypass
gate (``fail port_buffers: 1 ports meet logic with no buffer or pad between:
core_rst_n``), and the lane input branch, one BUFx6f for 36 registers, gave
79.5 ps of clock slew at the typical corner against 60 (``fail
slew/func/TT: 79.462 ps (at most 60), g_lane[6].u_eb.in_data[8]$_DFF_P_/CLK;
109 of 7742 pins over``). Route 10 held every port net before that repair and
took BUFx12f for the branch. It then missed shift hold by 48 ps at
``scan_in[3]``, which is wired straight to the scan input of its first flop,
because the held net could take no hold buffer (``RSZ-0064``). Route 11 holds
only the port nets that reach buffers alone.

Results
-------

The flow's own figures after the routed ECO, slow corner for setup and fast
corner for hold:

============================  ==========  ==========  ==========
Figure                        Route 9     Route 10    Route 11
============================  ==========  ==========  ==========
Functional setup (ps)         +12.0       +35.8       +24.1
Functional hold (ps)          +5.3        +5.1        +5.3
Shift hold (ps)               +6.4        -48.1       +6.6
============================  ==========  ==========  ==========

Route 11's whole sign-off run (``signoff run -j 4 signoff/rxb_port.toml -D
build=build/p11``, 56 minutes) passed 27 checks, setup at +30.1 ps and hold at
+4.4 ps among them, and failed only ``record``, because the main figures moved
from those recorded on route 8::

    fail bench_stream_util_pct: 81, recorded as 77.2 (within 1.54)
    fail cell_area_um2: 5210.6, recorded as 5459.6 (within 109)
    fail power_mw: 21.577, recorded as 22.494 (within 0.45)
    fail wire_length_um: 1.8132e+05, recorded as 1.8573e+05 (within 3.71e+03)

The workload figure follows the testbench's new workload, in which every
CXL.mem address hits a range. The area, power and wire length fall with the
hold cells. The figures were recorded again with ``--only
bench,power,placement,routing --record``.

Hold cells by report group (``make hold-cells-port``):

========================================  ============  ============
Hold cells (report groups)                Route 8       Route 11
========================================  ============  ============
``rx_*`` input registers (8 lanes)        2,645         991
Output ports                              996           0
Scan chains                               333           99
Other input ports                         91            45
Inside the core or a lane, crossings      15            4
All                                       4,080         1,139
Share of the partition's cells            12.6%         3.8%
========================================  ============  ============

Open
----

The partition holds 3.8% hold cells against an aim of 2%. The ``rx_*``
inputs take 991 of them, about 3.4 delay cells an input, because the
functional constraints let ``rx_*`` change 120 ps before the lane mean, and
the input registers can come at most 50 ps ahead of that mean at the slow
corner. A budget per lane would save some of them, but that budget is the
top's to give.
