Top routes 25 to 31: the clock root at the pin, and the parked header's turn
============================================================================

Routes 25 to 31 carry the scheduler of commit e6178c0 into the top: a parked
header whose turn comes in a stream's round holds the stream until it is idle,
so a host whose only queued class drains through parked headers is no longer
passed over while other hosts keep the stream busy. The RTL synthesized to
68,994 cells of the top's own (67,508 on route 24), and the floorplan gave
889.1 x 223.8 um (198,998 um2 against the goal of at most 199,528). Each
route reran ``make final-top THREADS=8`` from the stage that changed, on
partition route 16.

Route 24 had missed two targets that route 22 met: core_clk insertion (637.4
ps at SS, on the top's own registers) and hold in flat timing (-7.4 ps at FF
on the ready inputs). Its skew (138.7 ps) and the stream outputs' budget
(454.2 ps short from the clock pin) were also worse than route 22's.

Cause
-----

The mux that picks core_clk or scan_clk sat at the die's centre, 122 um below
the pin, and the tree builder drove that wire through three buffers of its own.
Every register of both levels started about 186 ps after the pin at the slow
corner (placement parasitics), which left the rest of the tree no room.

The SRAM pair chains hung 50 to 80 um of wire directly on trunk buffers of the
register tree, several of them BUFx4 with a single load. The few registers
behind those buffers (queue and stream resets, queue busy flags, scheduler
state) came 60 to 90 ps after the mean, which set the insertion and most of
the skew. The partitions' chains are aimed from the mean at the tree step, and
the top's own tree gains about 30 ps more than they do on its way to routed
wires, so the partitions' flops came 30 ps ahead of the top's on average.
That gap moved the flat timing's input budgets, which count from the mean over
both levels, 20 ps earlier than the top's own registers, and the short paths
from the ``mem<S>_ready`` pins missed hold.

Fixes
-----

* Route 25: the tree step places the mux and its select inverter in the top
  row under the pin and holds them there, and takes the builder's buffers
  between the pin and the mux out after the tree is built
  (``flow/rxb_top/clock_root.tcl``).
* Route 26: each SRAM chain's first repeater stands beside its tap, so a tap
  drives no long wire, and the partitions are aimed 30 ps later (180 ps before
  the mean instead of 210).
* Route 27: the scheduler loop had lost the skew that the loaded taps gave it,
  and global route read -147.0 ps with 2,610 failing ends from the scheduler
  to the queues. The scheduler's 14 leaves move up their chains of single-load
  buffers past one buffer (about 27 ps), and the routed ECO may take up to six
  rounds (three ended at -11.9 ps on route 26).
* Routes 28 and 29: the paths from the stream head registers to the pins had
  been repaired to the constraints alone and kept 275 ps of the weakest cells.
  The global-route repair now sees the stream outputs 100 ps later than the
  constraints (60 ps on route 28, which gained only 15 ps), and puts the
  constraints back for hold and the stages after it.
* Routes 30 and 31: route 29's sign-off failed the port-buffer item of its
  electrical check, since the pin now drove the mux's inputs directly. One
  BUFx24 goes back beside the mux, and the mux goes from RVT to LVT to pay for
  it. Route 30 swapped the mux before the tree was built, the builder made
  another tree, and global route read -143.4 ps (TNS -219 ns), so the run was
  stopped. Route 31 does both after the tree, which moves every register
  alike, 10.6 ps later than on route 29 at the tree step.

Results
-------

Clock figures at route 25 and 26 come from ``make clock-report`` on the
flow's own extraction, the others from the whole sign-off run's extraction.

=============================  =========  =========  =========  =========  =========  =========
Figure                         Route 24   Route 25   Route 26   Route 27   Route 29   Route 31
=============================  =========  =========  =========  =========  =========  =========
Setup at the tree step (ps)    -27.6      -42.6      -80.2      -36.9      -36.9      -22.5
Setup at global route (ps)     -106.2     -96.6      -147.0     -95.6      -93.5      -115.9
TNS at global route (ns)       -102.1     -48.6      -216.9     -92.4      -70.2      -108.2
Setup after the ECO (ps)       +1.2       +15.0      -8.9       +15.0      +15.1      +15.0
Hold after the ECO (ps)        +4.9       +14.4      +11.8      +14.6      +15.5      +15.5
core_clk insertion, SS (ps)    637.4      610.0      588.1      567.8      567.9      584.1
core_clk skew, SS (ps)         138.7      129.8      61.2       59.8       57.3       56.5
Flat hold, FF / SS (ps)        -7.4/-2.8  not run    not run    +4.2/21.5  +4.2/21.4  +4.4/21.7
Outputs from the clock pin     -454.2     not run    not run    -416.8     -393.8     -407.1
=============================  =========  =========  =========  =========  =========  =========

Route 28 (60 ps of output margin) closed at +15.0 ps and +15.5 ps and was
judged on the worst stream output alone. Route 31's ECO rounds were all undone
and its threshold swaps took setup from -93.3 to +15.0 ps.

Route 31 at the fast and typical corners reads 357.1 and 436.0 ps of
insertion and 45.1 and 46.4 ps of skew. The top's own registers lie between
532.3 and 584.1 ps at SS (mean 555.4) and the partitions' means between 546.0
and 570.5 ps. Flat timing meets setup by 11.4 ps in the functional mode and
546.4 ps in shift, and hold by 4.4 ps at FF (inside a partition, on a scan
input) and 21.7 ps at SS. The stream outputs' budget from the clock pin, a
listed miss, is 407.1 ps short, 12.8 ps worse than route 22's 394.3 ps: the
port buffer moves every register about 15 ps later, and route 29 without it
read 393.8 ps. Hold cells are 20,245 of 145,508 (13.9%). The reports are in
``runs/reports`` under the suffixes ``top_route_29`` and ``top_route_31``.

The hold of the scheduler costs a stream one idle cycle for each parked
header that it waits for: in the testbench's busy_stream_turn run the stream
carries 22 beats in 23 cycles while the parked host is served. The workload
reads 80.4% against 77.2% on route 24.

Not done and not checked
------------------------

Routes 25 to 30 were kept as logs only. Route 26's and 28's clock and output
figures were read on the flow's extraction, not sign-off's. The whole sign-off
runs of routes 27 and 29 were stopped when the next route overwrote their
layout. Route 29's had passed every check that reported (lock to grid, power,
parasitics, slack and corners) but the port-buffer item of the electrical
check. No route after 29 tried to win back the stream outputs' 12.8 ps.
