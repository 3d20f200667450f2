Partition routes 1 to 4: from placement to GDS
==============================================

These runs took the partition from its placed layout (``port_place_6``) through
the clock trees, scan stitching, global and detailed routing to GDS. Each run
is the whole partition at EB_DEPTH 6, on 8 threads, and the layout steps from
clock tree to GDS take about three minutes.

Read mux outside the lane columns (route 1)
-------------------------------------------

The first global route overflowed on 4,994 gcell edges, almost all vertical
(M3 2,791, M5 2,179), in a band 18 to 30 um above the south edge, up to 132%
near (20.5, 22.8) um. Cell density there was only about 40%. The nets on the
overflowing edges were the elastic buffers' entry outputs and unnamed gates:
synthesis leaves the read mux unnamed, so it joined no lane region and the
placer put it above the columns, between the entries and the deskew. Every
entry bit, six times the lane's width, then crossed the column's top edge.

The lane regions now also take every gate whose inputs all come from the
lane's own cells, a level at a time (305 to 438 gates a lane). Only the mux
outputs leave the column.

===========================  ==========  ==========
Global route                 Before      After
===========================  ==========  ==========
Overflow (gcell edges)       4,994       164
Usage                        36.1%       27.4%
Wire length                  294.5 mm    233.6 mm
Setup after the tree         +44 ps      +41 ps
===========================  ==========  ==========

Detailed routing then finished with no violation in 8 seconds.

Scan chains and shift mode (routes 2 and 3)
-------------------------------------------

With the chains stitched after global placement, hold repair in shift mode
found 412 endpoints and inserted 3,415 buffers. The session had read the shift
constraints without ``::clock_tree_built``, so the port budgets counted from the
ideal clock and every input looked about 200 ps early. With the flag set, 324
endpoints and 1,382 buffers remained, 289 of them on the lane input registers:
under the short lane trees they see ``rx_*`` ahead of the core-tree mean. The
tester holds the lane data during shift, so ``rx_*`` now take case analysis in
that mode, and 125 buffers remain.

Reading the shift constraints after the functional ones in one session mixed
the two (``scan_clk`` kept on the ``core_clk`` pin, -2,371 ps on ``scan_out``),
so shift hold is repaired in a session of its own after the tree.

Lane input hold against the top (route 4)
-----------------------------------------

The top times ``rx_*`` against ``lane_clk`` at its pins, since it has no lane
registers of its own, and found 2,306 hold misses at the partition pins (up to
104 ps), padded with 20,645 buffers. The partition now takes the data changing
120 ps before the mean arrival at its lane registers. A first try with 200 ps
(the slow corner's lane tree) asked for 3,400 buffers and left 59 ps of misses.
At 120 ps the partition inserts 2,929 hold buffers after the tree, and the top
reads +80.7 ps of hold at ``g_host[0].u_port/rx_data[100]``.

The lockup latch between lane 7 and the core tree showed as -162 ps of setup
in functional mode. Its only load is a scan input, which ``scan_en`` low
ignores, so the functional constraints declare it false.

Result (route 4)
----------------

Timing read by the project on the routed database, extracted with the
platform's rules, slow corner for setup and fast for hold:

=======  =========  ========
Mode     Setup      Hold
=======  =========  ========
func     +58.5 ps   +0.4 ps
shift    +472 ps    -12.1 ps
=======  =========  ========

The layout holds 31,457 cells, 1,214 taps and 32,306 fill and decap cells,
with 250.8 mm of wire and no routing violation. The shift hold misses are
scan inputs that the repair after the tree left at +15 ps and that global
route repair and extraction moved. These figures are the project's own
estimate; the sign-off runs are recorded in ``runs/signoff.csv``.

Routes 7 and 8
--------------

Route 7 is the partition rebuilt after the RTL's invariant assertions were
made to wait for their resets (commit 5441720). Synthesis ignores those
blocks, and its netlist is byte for byte the one of route 6. Sign-off's
gate-level runs now pass, but its shift-mode hold at the fast corner read
-0.3 ps from ``scan_in[2]`` to the first flop of a chain, where the routed ECO
had read +14 ps.

The difference was the ECO's own timing. The layout tool's extraction
reaches the timer only through a SPEF, and the port budgets count from the
register of mean clock arrival, which is chosen when the constraints are
read. The ECO read its constraints before any parasitics, so it measured the
scan inputs from another register than sign-off does. Route 8 (commit
ba8d6b9) reads the SPEF into both corners first. Shift hold at the fast
corner on the route 7 database:

==============================================  ==========  ===============
Timing                                          Worst end   ``scan_in[2]``
==============================================  ==========  ===============
Constraints read before the parasitics (old)    +14.4 ps    +22.1 ps
Constraints read after them (route 8's ECO)     -4.5 ps     not kept
Sign-off                                        -0.3 ps     -0.3 ps
==============================================  ==========  ===============

Route 8's ECO then found shift hold at -29.1 ps before its repair and +12.7 ps
after it. Route 8 has 32,025 cells at 58.2% utilization and passes every
sign-off check (``runs/signoff.rst``).
