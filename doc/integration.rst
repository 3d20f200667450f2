Integration notes
=================

Tourcoing-RXB is delivered as the routed top level ``rxb_top``, which holds the
eight ``rxb_port`` partitions in a row along its south edge and 32
``fakeregfile_128x64`` SRAMs, four for each host, in a band above them. The
chip takes the top's views only. The ports, formats and registers are in the
Tourcoing-RXB interface document, and this note gives what the layout adds
to them.

The views are built from top route 22, with partition route 15 inside it, by
``make views`` at commit e07b408 (see Hand-off views below). The manifests
note local edits at that commit to ``README.rst`` and ``signoff/pending``
only. Top route 22 ran the flow of commit 231140a on the RTL that main holds
from commit c136af6 on, with the scheduler loop restructured and the clock
tree built to a 25 ps skew limit (``runs/top_route_22.rst``). Partition
route 15 ran the flow of commit 0dc35ea, with the elastic buffer's full flag
decoded from the synchronized read pointer and a do-not-touch buffer at each
scan input (``runs/port_route_15.rst``). Every figure below names the run it comes from,
and a few that were not measured again on these layouts still come from
earlier routes. Figures that still miss their goal are open in
``signoff/pending``, and the row is named where they appear.

Partition route 15 passes its whole sign-off run, with +52.9 ps of setup and
+4.1 ps of hold. Top route 22 meets setup and hold in both modes in the top's
sign-off run, by +10.4 ps of setup at SS and +11.2 ps of hold at FF.
The top's whole run has no verdict yet: its mutation check read 83.3% against 85
before two runs were added for its survivors, and its shift-mode timing audits
did not end within the session (``top_timing_audits``).

Every figure that rests on the SRAM's typical-only view is an estimate: the
top's setup at SS, flat timing's setup and the SRAM hold margins. The SRAM
read access is timed at 239.8 ps (218 ps from the view with a late derate of
1.10), while the kit's cells are 1.33 to 1.37 times slower at SS than at TT.
The slowest access that top route 22 tolerates on its worst read path is
254.3 ps (``make flat-timing``).

Outline and pins
----------------

The top measures 902.02 x 227.07 um (top route 22) and each partition
99.36 x 99.36 um (partition route 15). The top routes signals up to M7 and the
partitions up to M6. The supply is an M8 and M9 mesh on top of everything,
with the block's VDD and VSS pins on M9. On top route 22 the mesh has a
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
     - x = 32.8 to 869.1 um
   * - north
     - M5
     - ``core_clk``
     - x = 451.02 um
   * - north
     - M5
     - ``mem0_*``, ``mem1_*``, ``mem2_*``, ``mem3_*``, one group each
     - x = 369.6 to 395.0, 419.6 to 449.9, 452.0 to 494.0 and 507.0 to
       532.5 um
   * - west
     - M4
     - ``core_rst_n``, ``scan_clk``, ``scan_mode``
     - y = 105.1 to 105.3 um
   * - west
     - M4
     - ``scan_en``
     - y = 141.56 um
   * - west
     - M4
     - ``scan_in[31:0]``
     - y = 102.0 to 105.0 um
   * - west
     - M4
     - ``scan_in[38:32]``, ``scan_in[39]``
     - y = 225.1 to 226.3 um, y = 0.7 um
   * - east
     - M4
     - ``scan_out[39:0]``
     - y = 102.1 to 119.5 um
   * - top face
     - M9
     - ``VDD``, ``VSS`` (the mesh)
     - whole die

The positions are pin centres in the routed DEF of top route 22, and the
delivered LEF gives the same. Port ``P``'s south pins lie under its
partition, whose own pins sit right above them, and the top buffers each
signal once on the way. On route 22 one output, port 0's ``link_ack``, passes
an inverter pair instead (``runs/top_route_22.rst``).

Clocks
------

``core_clk`` enters at the centre of the north edge and reaches every core
register of both levels through one tree. The lane clocks are eight clocks,
``lane_rx0`` to ``lane_rx7``. Clock ``lane_rx<L>`` is defined on the eight
pins ``lane_clk[8P+L]``, one for each port ``P``, since the ports never
exchange lane data. Each lane clock runs only inside its own partition, from a
buffer on the partition pin through the lane's root mux to its 261 registers
(partition route 15). The lane's 36 input registers hang on a branch of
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
     - 465.3 to 591.2, mean 518.8
     - 125.8
     - top route 22, partition route 15
   * - ``core_clk``
     -
     - TT
     - 341.6 to 451.5, mean 389.3
     - 109.8
     - top route 22, partition route 15
   * - ``core_clk``
     -
     - FF
     - 271.2 to 372.5, mean 316.1
     - 101.3
     - top route 22, partition route 15
   * - ``lane_rx<L>``
     - 999.7 ps
     - SS
     - 164.7 to 224.5
     - 51.9 at most
     - top route 22, partition route 15
   * - ``lane_rx<L>``
     -
     - TT
     - 116.7 to 163.0
     - 39.6 at most
     - top route 22, partition route 15
   * - ``lane_rx<L>``
     -
     - FF
     - 90.6 to 128.6
     - 32.8 at most
     - top route 22, partition route 15
   * - ``scan_clk``
     - 10 ns
     - any
     - not balanced against the functional clocks
     -
     -

The core figures are from ``make clock-report`` with both levels linked flat
and every register counted. The goals are 600 ps of insertion and 100 ps of
skew. Insertion meets its goal at every corner, and skew misses it at all
three, by 25.8 ps at SS, 9.8 ps at TT and 1.3 ps at FF (``core_clk_skew``).
Each partition's registers lie within 18.2 ps of each other at SS and the
top's own within 39.9 ps (494.2 to 534.1 ps). What is left is between the
partitions: by mean arrival at SS the end partitions (0 and 7) are clocked at
588.2 and 570.3 ps, against 480.5 to 501.3 ps for partitions 2 to 5. The
chip should plan on the figures above, not on the goals.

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
registers, as the sign-off constraints read them. That mean is 504.2 ps
after the pin at SS, 374.0 ps at TT and 301.3 ps at FF on top route 22
(``make clock-report``). Seen from the ``core_clk`` pin, a stream output is
therefore valid up to 504.2 + 888.8 - 450 - 27 = 916.0 ps after the
launching edge at SS, where 27 ps is the setup uncertainty. The
chip must clock the registers that face these ports with about the same
latency, or take the difference out of its own side of the budget. The
delivered SDC names the reference register of every budget.

``core_rst_n``, ``lane_rst_n[7:0]`` and ``pm_l1[7:0]`` are asynchronous. The
block bounds each of them at 700 ps from its pin to the first stage of every
synchronizer, without clock latency, and checks no hold on them. ``port_id``
is tied inside the top.

Hold is met in both modes at every corner, +11.2 ps at worst at FF, and
setup at the slow corner by 10.4 ps (sign-off, top route 22), where top
route 21 missed setup by 87.1 ps on 2,083 endpoints. The worst core path runs
from the configuration data register into host 0's queue limit word. The
next are partition 0's ``q_valid`` into its queue's stored entries (+12.4 ps)
and the configuration address into partition 7 (+13.5 ps). The worst SRAM
read, into host 0's queue fetch address, is met by 15.5 ps, an estimate on
the SRAM's typical view. The top's 700 ps bound into
``g_host[7].u_port/core_rst_n`` is met by 63.4 ps at SS. Timed flat across
both levels (``make flat-timing``), the same layouts meet functional setup at
SS by 6.1 ps and hold at FF by 6.4 ps, and the shift mode by 373.3 and 6.3
ps. The flat run's SRAM read paths (+14.5 ps at worst) are estimates. It also
measures the stream outputs against the ``core_clk`` pin rather than the mean
register arrival: counted so, they are 394.3 ps late against their 450 ps
budget (``stream_register_budget``), which is why the chip must take the
budgets' reference register into account as above.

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
     - 1,616 or 1,617
     - none
     - 32 to 35

A full load takes 1,927 ``scan_clk`` cycles. The ASAP7 scan flop has only an
inverting output, so a chain with an odd number of flops returns its data
inverted (partition route 15, top route 22). Outside scan mode every
``scan_out`` is held at 0 by an AND2 with ``scan_mode``.

Every partition chain ends on a flop of the core tree (partition route 15),
so the top times all 40 scan outputs in the shift mode, and
``make constraints-check`` passes both modes on top route 22. The routed scan
shift simulation (``make scan-sim-routed``) passes 40 of 40 chains on top
route 22 with partition route 15.

The scan enable and the scan inputs are held by case analysis in the
constraints, so the layout's repair did not see their trees' slew, and on top
route 13 the scan enable broke the 320 ps limit at the slow corner on 50 pins
(at worst 343.5 ps). Since top route 16 the flow repairs those trees in a
step of their own, and top route 22 meets every electrical limit (sign-off,
top route 22). The scan enable reaches the top's 12,932 scan flops and the
partitions' scan ports through that buffer tree. Its timing into the flops
is not checked by either mode, so the chip should settle ``scan_en`` a
``scan_clk`` cycle before the first shift or capture edge.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V (0.63 V in the slow
views and 0.77 V in the fast ones), with no power domain and no switch. The
drop analysis assumes flip-chip bumps on a 50 um pitch,
centred on the die, VDD and VSS alternating like a checkerboard (17 columns
and 4 rows, the first column centre at x = 45.2 um and the rows at y = 37.05,
87.05, 137.05 and 187.05 um), and one VDD and one VSS bump above the centre
of each host's four SRAMs. Each bump is taken as a 16 um square pad that feeds
every M9 strap of its rail below it. These positions come from the sign-off
configuration of the top and ``scripts/power_sources.py``, and the chip's
bump plan must give at least as much. The configuration was generated on the
outline of top routes 13 and 16 and was not generated again for route 22,
whose die is 11.67 um wider and 2.97 um taller, so the drop figures of route
22 below use the array as given here, no longer exactly centred on the die.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD drop
     - VSS drop
     - Run
   * - partition
     - 0.5%
     - 0.25% (1.8 mV)
     - 0.34% (2.4 mV)
     - sign-off, partition route 15
   * - top, mesh every 5.4 um
     - 2.5%
     - 1.46% (10.2 mV)
     - 1.81% (12.7 mV)
     - sign-off, top route 22
   * - top, mesh every 10.8 um
     - 2.5%
     - 2.50%
     - 2.87% (20.1 mV), open
     - sign-off, top route 9

The delivered views are of route 22, whose grid keeps both rails within the
limit in that analysis. The last row shows why the mesh was made denser. With a strap every
10.8 um, route 9 dropped too much on VSS in the band of the SRAM rows.

The SRAM power rests on the kit's model view, which is characterized at the
typical corner only. In sign-off's power analysis of top route 22 the 32
SRAMs draw 198.8 mW, about 6.2 mW each. The drop analysis adds the 2.0 mW a
macro that the top's sign-off limits set, 262.8 mW in all, and places the
SRAM current in the SRAM band. It gives the eight partition instances no
current of their own, so the top's drop does not count the partitions' load,
while partition route 15's own sign-off run puts one partition at 21.22 mW.
On top route 9
the SRAMs drew 263 mW. ``make idle-power`` prices them at 199.1 mW at full
load and 197.8 mW with every port in L1 (top route 22), because the model
charges a fixed energy per clock edge and the SRAM clocks are not gated in
L1 (``sram_idle_clock``). Both are estimates.

The standard cells draw 280.7 mW at full load and 4.42 mW with every port in
L1 and ``core_clk`` running, 1.57% against a limit of 15% (typical corner,
top route 22 with partition route 15, ``runs/reports/idle_power.rst``). With
the SRAMs' estimate added the block draws 202.24 mW idle and 479.8 mW at full
load, so it idles at 42.2% of full load.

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

On top route 22 with partition route 15 the whole target took 2 minutes 27
seconds on four threads, beside the top's sign-off run, whose timing audits
were still going. The partition's folder took 22 seconds, 6 to 7 seconds a
corner with its merge, and the top's 2 minutes 5 seconds. On top route 16
with partition route 11 the target took 5 minutes 27 seconds, beside a
sign-off run that held 13 of the machine's 15 cores (4 minutes 33 seconds on
four threads on route 13, whose largest session peaked at 1.2 GB). The split
between the top's sessions was last measured on top route 9 with partition
route 8, where each of the top's three timing models took about 1 minute 45
seconds and most of the rest went to the partition's sessions (16 to 24
seconds a corner) and to copying the GDS. The shift sessions read the SPEF of
their corner instead of extracting again, so they are short. The databases
of other runs are named on the command line, for example::

    make views PORT_VIEW_DATABASE=build/r15/rxb_port/results/asap7/rxb_port/base/6_final.odb \
        PORT_VIEW_GDS=build/r15/rxb_port/final.gds TOP_VIEW_DATABASE=build/r22/rxb_top/5_4_fill.odb \
        TOP_VIEW_GDS=build/r22/rxb_top/final.gds TOP_PORT_LEF=build/r15/rxb_port/views/rxb_port.lef \
        PORT_LAYOUT='partition route 15' TOP_LAYOUT='top route 22'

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
