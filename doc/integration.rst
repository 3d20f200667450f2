Integration notes
=================

Tourcoing-RXB is delivered as the routed top level ``rxb_top``, which holds the
eight ``rxb_port`` partitions in a row along its south edge and 32
``fakeregfile_128x64`` SRAMs, four for each host, in a band above them. The
chip takes the top's views only. The ports, formats and registers are in the
Tourcoing-RXB interface document, and this note gives what the layout adds
to them.

The current layout of the top is route 37 (``runs/top_route_33.rst``), on the
RTL of commit 5c34cf2 and the flow of commit f459154, and its hand-off views
have not yet been built, so these notes still describe the views of route 24.
The outline has been 889.06 x 223.83 um since route 25, against route 24's
887.76 x 223.56 um below, and the timing views and SRAM margins differ too.
The figures of route 37 are in the README.

The views are built from top route 24, with partition route 16 inside it, by
``make views`` at commit f856b3c (see Hand-off views below). The manifests
note local edits at that commit to ``README.rst``, ``signoff/pending`` and
these notes only, and the top's also to ``runs/signoff.rst``. Top route 24 ran
the flow of commit 7003679 on the RTL of commit a525f9d, where a follower on
another stream is valid in the cycle after its predecessor's take and a lone
class's stalled backlog is parked at the head (``runs/top_route_24.rst``).
Partition route 16 ran the flow of commit 77a24fe, which sizes the core again
from route 15's routed area to 94.77 um square and changes nothing else
(``runs/port_route_16.rst``). Every figure below names the run it comes from,
and a few that were not measured again on these layouts still come from
earlier routes. Figures that still miss their goal are open in
``signoff/pending``, and the row is named where they appear.

Partition route 16 passes its whole sign-off run, with +23.1 ps of setup and
+4.7 ps of hold at 58.3% utilization. Top route 24 meets setup and hold in
both modes in the top's sign-off run, by +3.2 ps of setup at SS and +14.2 ps
of hold at FF. The top's whole run, at commit 437b7dc, has no verdict yet.
Its slack, electrical, power and drop checks pass, its DRC, LVS and timing
audits had not reported when these notes were written
(``top_timing_audits``), and its coverage and mutation checks stopped with
an error on two testbench runs that have since left the sign-off bench.

Every figure that rests on the SRAM's typical-only view is an estimate: the
top's setup at SS, flat timing's setup and the SRAM hold margins. The SRAM
read access is timed at 239.8 ps (218 ps from the view with a late derate of
1.10), while the kit's cells are 1.33 to 1.37 times slower at SS than at TT.
The slowest access that top route 24 tolerates on its worst read path is
243.0 ps (``make flat-timing``).

Outline and pins
----------------

The top measures 887.76 x 223.56 um (top route 24) and each partition
96.93 x 96.93 um (partition route 16). The top routes signals up to M7 and the
partitions up to M6. The supply is an M8 and M9 mesh on top of everything,
with the block's VDD and VSS pins on M9. On top route 24 the mesh has a
1.6 um strap of each rail every 5.4 um on both layers, half the spacing of
route 9 (see Power).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position
   * - south
     - M5
     - ``lane_clk``, ``rx_*``, ``lane_rst_n``, ``pm_l1`` and ``link_*`` of
       port ``P`` directly under partition ``P``, port 0 at the west end
     - x = 35.4 to 852.1 um
   * - north
     - M5
     - ``core_clk``
     - x = 443.87 um
   * - north
     - M5
     - ``mem0_*``, ``mem1_*``, ``mem2_*``, ``mem3_*``, one group each
     - x = 362.4 to 387.8, 397.9 to 442.8, 444.9 to 492.5 and 499.9 to
       525.4 um
   * - west
     - M4
     - ``core_rst_n``, ``scan_clk``, ``scan_mode``
     - y = 102.7 to 102.9 um
   * - west
     - M4
     - ``scan_en``
     - y = 143.96 um
   * - west
     - M4
     - ``scan_in[31:0]``
     - y = 99.6 to 102.6 um
   * - west
     - M4
     - ``scan_in[33:32]``, ``scan_in[39:34]``
     - y = 222.5 to 222.6 um, y = 0.7 to 1.2 um
   * - east
     - M4
     - ``scan_out[39:0]``
     - y = 99.7 to 117.5 um
   * - top face
     - M9
     - ``VDD``, ``VSS`` (the mesh)
     - whole die

The positions are pin centres in the routed DEF of top route 24, and the
delivered LEF gives the same. Port
``P``'s south pins lie under its partition, whose own pins sit right above
them, and the top buffers every signal on the way without inverting it. In
the routed netlist of top route 24, 2,296 of the 2,384 inputs pass one
buffer and 88 ``rx_*`` bits two, while 80 of the 120 ``link_*`` outputs
pass one buffer and the other 40 two to four, most of them hold buffers.

Clocks
------

``core_clk`` enters at the centre of the north edge and reaches every core
register of both levels through one tree. The lane clocks are eight clocks,
``lane_rx0`` to ``lane_rx7``. Clock ``lane_rx<L>`` is defined on the eight
pins ``lane_clk[8P+L]``, one for each port ``P``, since the ports never
exchange lane data. Each lane clock runs only inside its own partition, from a
buffer on the partition pin through the lane's root mux to its 261 registers
(partition route 16). The lane's 36 input registers hang on a branch of
their own behind the root mux, one level shorter than the rest of the tree
(partition route 11).
``scan_clk`` is used in shift mode only.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Corner
     - Insertion from the pin (ps)
     - Skew (ps)
     - Run
   * - ``core_clk``
     - 888.8 ps
     - SS
     - 498.7 to 637.4, mean 572.1
     - 138.7
     - top route 24, partition route 16
   * - ``core_clk``
     -
     - TT
     - 365.3 to 473.6, mean 426.3
     - 108.3
     - top route 24, partition route 16
   * - ``core_clk``
     -
     - FF
     - 290.2 to 381.2, mean 344.1
     - 91.0
     - top route 24, partition route 16
   * - ``lane_rx<L>``
     - 999.7 ps
     - SS
     - 164.2 to 279.8
     - 49.9 at most
     - top route 24, partition route 16
   * - ``lane_rx<L>``
     -
     - TT
     - 116.2 to 202.1
     - 38.8 at most
     - top route 24, partition route 16
   * - ``lane_rx<L>``
     -
     - FF
     - 89.7 to 158.3
     - 32.4 at most
     - top route 24, partition route 16
   * - ``scan_clk``
     - 10 ns
     - any
     - not balanced against the functional clocks
     -
     -

The core figures are from ``make clock-report`` with both levels linked flat
and every register counted. The goals are 600 ps of insertion and 100 ps of
skew. Insertion misses its goal at SS by 37.4 ps (``core_clk_insertion``)
and meets it at TT and FF. Skew misses it by 38.7 ps at SS and 8.3 ps at TT
(``core_clk_skew``) and meets it at FF. Each partition's registers lie
within 22.6 ps of each other at SS and the top's own within 70.3 ps (567.0
to 637.4 ps). The latest registers are the top's own, and by mean arrival
at SS the partitions are clocked between 516.7 ps (partition 5) and 604.1 ps
(partition 0). The chip should plan on the figures above, not on the goals.

The lane figures are taken from each ``lane_clk`` pin of the top to the 261
registers of its lane, for all 64 pins, with the same report. Each lane tree
meets its own goals of 350 ps and 80 ps. The lane skew is larger than on
partition route 8 (12.3 ps at most at SS) because the input registers sit
on their shorter branch. By mean arrival at the slow corner, lane 7 is the
latest in every port and lane 4 the earliest.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Reference
   * - ``rx_data``, ``rx_valid``, ``rx_start``, ``rx_sync`` of lane ``8P+L``
     - 400 ps input delay, hold 0
     - the edge of ``lane_clk[8P+L]`` at the block's pin
   * - ``link_*``
     - 350 ps output delay, hold 0
     - ``core_clk`` at the mean register arrival
   * - ``mem<S>_valid``, ``_data``, ``_first``, ``_last``, ``_host``,
       ``_class``
     - 450 ps output delay, hold 0
     - ``core_clk`` at the mean register arrival
   * - ``mem<S>_ready``
     - 450 ps input delay, hold 0
     - ``core_clk`` at the mean register arrival

The lane inputs are source synchronous. The block times them against its own
``lane_clk`` pin, before the lane tree, and the partition holds its lane input
registers against data that may change 120 ps before their mean clock
arrival, so the chip need not delay the data for hold.

The core budgets count from the mean ``core_clk`` arrival at the top's own
registers, as the sign-off constraints read them. That mean is 592.7 ps
after the pin at SS, 442.0 ps at TT and 358.2 ps at FF on top route 24
(``make clock-report``). Seen from the ``core_clk`` pin, a stream output is
therefore valid up to 592.7 + 888.8 - 450 - 27 = 1,004.5 ps after the
launching edge at SS, where 27 ps is the setup uncertainty. The
chip must clock the registers that face these ports with about the same
latency, or take the difference out of its own side of the budget. The
delivered SDC names the reference register of every budget.

``core_rst_n``, ``lane_rst_n[7:0]`` and ``pm_l1[7:0]`` are asynchronous. The
block bounds each of them at 700 ps from its pin to the first stage of every
synchronizer, without clock latency, and checks no hold on them. ``port_id``
is tied inside the top.

Hold is met in both modes at every corner, +14.2 ps at worst at FF, and
setup at the slow corner by 3.2 ps (sign-off, top route 24), where top
route 21 missed setup by 87.1 ps on 2,083 endpoints. The worst core paths
are SRAM reads into host 1's queue fetch address, met by 3.2 ps, an estimate
on the SRAM's typical view. The next, from ``g_host[6].u_queue.reading`` into
the read enable of host 7's first SRAM (+4.1 ps), is checked against the same
view. The top's 700 ps bound into
``g_host[7].u_port/core_rst_n`` is met by 107.9 ps at SS. Timed flat across
both levels (``make flat-timing``), the same layouts meet functional setup at
SS by 3.2 ps, on the same SRAM read, and the shift mode by 480.3 ps of setup
and 3.8 ps of hold at FF. Functional hold is missed by 7.4 ps at FF and
2.8 ps at SS on paths from the ``mem<S>_ready`` inputs into the scheduler's
accept registers and the stream counters (``flat_hold``). Flat timing counts
the input budgets from the mean arrival over the registers of both levels
(344.1 ps at FF against the top's own 358.2 ps), so these inputs see their
data earlier than in the top's own timing, and the chip should not clock the
registers that drive ``mem<S>_ready`` earlier than the top's own mean. The
flat run also measures the stream outputs against the ``core_clk`` pin
rather than the mean register arrival: counted so, they are 454.2 ps late
against their 450 ps budget (``stream_register_budget``), which is why the
chip must take the budgets' reference register into account as above.

Resets and the first access
---------------------------

``core_rst_n`` is asserted asynchronously and released through two-flop
synchronizers, one on ``core_clk`` at the top, whose output each partition
synchronizes again, and one on each lane clock for that lane's write side.
Behind the synchronizers the core logic of both levels resets on clock edges,
so ``core_clk`` must run while ``core_rst_n`` is low. The testbench holds it
low for 12 core cycles (``core_reset`` run), and the chip must do no less.
The lane clocks need not run during a core reset. A lane whose clock has not
started keeps its read side in reset, and its port stays closed until the
clock runs.

``lane_rst_n[P]`` alone resets port ``P``'s link and nothing else. Both its
assertion and its release pass a two-flop synchronizer on ``core_clk``, so
every core register of the partition enters and leaves the reset in the same
cycle. The partition raises ``q_flush`` at once and the top drops host
``P``'s uncommitted entries, while committed messages of host ``P`` keep
draining to the streams. The testbench holds it low for 16 to 26 core cycles
(``lane_reset`` run), with the lane clocks running or stopped.

After either release the port reopens only once every lane of the port has
left reset and the host's queue reports ``q_empty``. It then returns every
class limit as credits on ``link_credit`` and takes flits from the next SDS
on. The first access after a reset is therefore an SDS followed by flits
within the credits returned. Configuration writes arrive as flits on port 0
and follow the same rule. New class limits wait for the next reopening of the
port, and HDM and ``IO_STREAM`` writes act on every header whose flit ends 16
core cycles or more after the configuration flit.

``pm_l1[P]`` lets the partition gate its receive path once no unit is in
flight. The chip may stop port ``P``'s lane clocks after raising it. After
``pm_l1[P]`` falls, the port receives again within 8 core cycles of the lane
clocks restarting.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, every clock root mux
selects ``scan_clk`` and every flop but the reset synchronizers shifts.
``scan_clk`` may run at up to 100 MHz, and both scan ports take 2 ns of
outside delay against it. The functional clocks must be stopped and the lane
data (``rx_*``) held low during shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in``, ``scan_out``
     - Flops a chain
     - Lockup latches
     - Inverting
   * - partition ``P``
     - ``4P+3`` to ``4P``
     - 1,927
     - 2 in every chain (chain ``4P+K`` crosses from lane ``2K`` to lane
       ``2K+1`` and then into the core tree)
     - all four
   * - top
     - 39 to 32
     - 1,621
     - none
     - all eight

A full load takes 1,927 ``scan_clk`` cycles. The ASAP7 scan flop has only an
inverting output, so a chain with an odd number of flops returns its data
inverted (partition route 16, top route 24). Outside scan mode every
``scan_out`` is held at 0 by an AND2 with ``scan_mode``.

Every partition chain ends on a flop of the core tree (partition route 16),
so the top times all 40 scan outputs in the shift mode, and
``make constraints-check`` passes both modes on top route 24. The routed scan
shift simulation (``make scan-sim-routed``) passes 40 of 40 chains on top
route 24 with partition route 16.

The scan enable and the scan inputs are held by case analysis in the
constraints, so the layout's repair did not see their trees' slew, and on top
route 13 the scan enable broke the 320 ps limit at the slow corner on 50 pins
(at worst 343.5 ps). Since top route 16 the flow repairs those trees in a
step of their own, and top route 24 meets every electrical limit (sign-off,
top route 24). The scan enable reaches the top's 12,968 scan flops and the
partitions' scan ports through that buffer tree. Its timing into the flops
is not checked by either mode, so the chip should settle ``scan_en`` a
``scan_clk`` cycle before the first shift or capture edge.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V (0.63 V in the slow
views and 0.77 V in the fast ones), with no power domain and no switch. The
drop analysis assumes flip-chip bumps on a 50 um pitch,
centred on the die, VDD and VSS alternating like a checkerboard (17 columns
and 4 rows, the first column centre at x = 43.88 um and the rows at y = 36.78,
86.78, 136.78 and 186.78 um), and one VDD and one VSS bump above the centre
of each host's four SRAMs. Each bump is taken as a 16 um square pad that feeds
every M9 strap of its rail below it, 1,134 feed points a rail in all. These
positions come from the sign-off configuration of the top, generated by
``scripts/power_sources.py`` on the outline of top route 24, and the chip's
bump plan must give at least as much.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD drop
     - VSS drop
     - Run
   * - partition
     - 0.5%
     - 0.34% (2.4 mV)
     - 0.48% (3.4 mV)
     - sign-off, partition route 16
   * - top, mesh every 5.4 um
     - 2.5%
     - 1.51% (10.6 mV)
     - 1.80% (12.6 mV)
     - sign-off, top route 24
   * - top, mesh every 10.8 um
     - 2.5%
     - 2.50%
     - 2.87% (20.1 mV), open
     - sign-off, top route 9

The delivered views are of route 24, whose grid keeps both rails within the
limit in that analysis. The last row shows why the mesh was made denser. With a strap every
10.8 um, route 9 dropped too much on VSS in the band of the SRAM rows.

The SRAM power rests on the kit's model view, which is characterized at the
typical corner only. In sign-off's power analysis of top route 24 the 32
SRAMs draw 198.7 mW, about 6.2 mW each. The drop analysis adds the 2.0 mW a
macro that the top's sign-off limits set, 262.7 mW in all, and places the
SRAM current in the SRAM band. It counts each partition instance at the
21.35 mW of partition route 16's own sign-off run, so the top's drop
includes the partitions' load, and the analysis draws 482 mW in all.
On top route 9
the SRAMs drew 263 mW. ``make idle-power`` prices them at 199.1 mW at full
load and 197.8 mW with every port in L1 (top route 24), because the model
charges a fixed energy per clock edge and the SRAM clocks are not gated in
L1 (``sram_idle_clock``). Both are estimates.

The standard cells draw 281.9 mW at full load and 4.58 mW with every port in
L1 and ``core_clk`` running, 1.63% against a limit of 15% (typical corner,
top route 24 with partition route 16, ``runs/reports/idle_power.rst``). With
the SRAMs' estimate added the block draws 202.41 mW idle and 480.9 mW at full
load, so it idles at 42.1% of full load.

Hand-off views
--------------

``make views`` writes one folder for each level under ``build/views``, from
each level's last routed database and its GDS, without placing or routing
again. The top's folder is the one the chip takes. The partition's folder
holds the same set for ``rxb_port``, whose netlist the top's netlist needs for
simulation or LVS below the top. It has no shift models, because each of its
timing models covers both modes (see below).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rxb_top.gds``
     - the layout, with the partitions' layout merged in and the SRAMs left
       as empty cells for the chip to fill
   * - ``rxb_top.lef``
     - the abstract, every layer in use blocked over the die
   * - ``rxb_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - functional timing models at SS, TT and FF, each written by a session
       of its own that reads that corner's Liberty and the partition's model
       of the same corner
   * - ``rxb_top_shift_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - shift timing models at the same corners, written the same way on the
       same SPEF
   * - ``rxb_top.v``
     - the routed netlist, with ``rxb_port`` and the SRAMs as cells
   * - ``rxb_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the extracted wires of each corner
   * - ``rxb_top_func.sdc``, ``rxb_top_shift.sdc``
     - the constraints of both modes as the timer read them, with the
       reference register of every budget named
   * - ``manifest.txt``
     - the databases, the commit and the checksum of every file

The timing models are written from constraints without the driving cell
of the inputs, which would otherwise be counted inside every input arc. The
kit has one set of extraction rules, so the three SPEF files hold the same
extraction, apart from rounding in the last digit of a few values. The SRAM
has a typical view only, which every corner of the top's model takes with
the derates of the constraints. The models leave out the
path exceptions given with ``-to`` or ``-through`` (the top's bound into the
partitions' ``core_rst_n`` pins, the partition's on ``scan_out``), so those
paths are timed as ordinary ones.

The top links one model of the partition in both of its modes, so each
corner's partition model is its functional model with the arcs of the
``scan_clk`` pin added from a shift model of the same corner. These are the
pin's clock checks and the setup and hold checks of ``scan_in[3:0]``, whose
chains start on lane trees. In shift the lane root muxes select the
``scan_clk`` pin, while the core tree and the ``scan_out`` arcs stay on
``core_clk``, which the top drives with ``scan_clk``. The two modes are
characterized apart because the root muxes' delays depend on the levels of
``scan_mode`` and ``scan_clk``, which one set of constraints cannot hold at
both modes' values.

The log of the build on top route 24 with partition route 16 records no times.
On top route 22 with partition route 15 the whole target took 2 minutes 27
seconds on four threads, beside the top's sign-off run, whose timing audits
were still going. The partition's folder took 22 seconds, 6 to 7 seconds a
corner with its merge, and the top's 2 minutes 5 seconds. On top route 16 with
partition route 11 the target took 5 minutes 27 seconds, beside a sign-off run
that held 13 of the machine's 15 cores (4 minutes 33 seconds on four threads
on route 13, whose largest session peaked at 1.2 GB). The split between the
top's sessions was last measured on top route 9 with partition route 8, where
each of the top's three timing models took about 1 minute 45 seconds and most
of the rest went to the partition's sessions (16 to 24 seconds a corner) and
to copying the GDS. The shift sessions read the SPEF of their corner instead
of extracting again, so they are short. The databases
of other runs are named on the command line, for example::

    make views PORT_VIEW_DATABASE=build/r16/rxb_port/results/asap7/rxb_port/base/6_final.odb \
        PORT_VIEW_GDS=build/r16/rxb_port/final.gds TOP_VIEW_DATABASE=build/r24/rxb_top/5_4_fill.odb \
        TOP_VIEW_GDS=build/r24/rxb_top/final.gds TOP_PORT_LEF=build/r16/rxb_port/views/rxb_port.lef \
        PORT_LAYOUT='partition route 16' TOP_LAYOUT='top route 24'

The delivered SDC and timing models name the nine clocks described under
Clocks (``core_clk`` and ``lane_rx0`` to ``lane_rx7``) in the functional mode
and ``scan_clk`` in the shift mode. The top's functional models have no arc on
``scan_clk``, ``scan_in`` or ``scan_out``, and its shift models carry the setup
and hold checks of all 40 ``scan_in`` pins and the arcs to all 40 ``scan_out``
pins.

What the chip provides
----------------------

* ``core_clk`` at 1.125 GHz at the north pin, and clocks for the registers
  that face the ``mem<S>_*`` and ``link_*`` ports with about the block's own
  latency (see Port timing).
* Each lane's recovered clock at its south pin, with the lane's data changing
  between 0 and 400 ps after the clock edge, and ``lane_rst_n``, ``pm_l1`` and
  ``core_rst_n`` as above.
* The bumps over the mesh as assumed under Power, including a pair over each
  host's SRAM group.
* The SRAM macros themselves, with their own views, in place of the kit's
  model.
* For test, ``scan_clk`` at up to 100 MHz, ``scan_mode`` and ``scan_en``, the
  40 chains' inputs and outputs, and the lane data held low during shift.
