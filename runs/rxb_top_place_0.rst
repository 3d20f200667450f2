Top placement 0: scripts tried against the planned partition outline
=====================================================================

These runs tried the top's floorplan and placement scripts before the
partition had an abstract. The partition was stood in for by a LEF of its
planned outline (90.72 x 90.72 um, pins where the partition's pin script puts
them, supply straps on M6) and a Liberty stub with its ports and no arcs, both
made in a scratch folder and not kept. So the slacks below leave out every
path into and out of the partitions, and every figure here is an estimate.
Timing is at the slow corner with ideal clocks, after detailed placement.

What worked
-----------

The floorplan script derived the outline, placed the eight partitions and the
32 SRAMs by query and put every south pin under its partition pin (2,504 pins
checked, none off by even one database unit). The grid passed
``check_power_grid`` on both nets, with no M5 or M6 strap over a partition.

In runs f and g the die is 796.2 x 200.6 um (core 794.0 x 198.5 um). The
partitions stand 5.6 or 6.05 um apart, because their lower left corners sit on
a 0.432 um grid, and each SRAM group spans y = 107.0 to 140.6 um. The bumps
for the drop analysis go over the centre of each group, at y = 123.8 um and
x = 59.6, 156.4, 253.2, 349.9, 446.3, 543.0, 639.8 and 736.6 um (hosts 0 to 7).
``runs/rxb_top_place.png`` shows run g.

Queue controller fences
-----------------------

Without guidance the placer gathers all eight queue controllers in the middle
of the die, next to the scheduler and the crossbar, and leaves the bands above
the outer partitions almost empty. We tried to hold each host's queue
registers above its own partition with inclusive regions. Synthesis is flat,
so only the registers carry their module's name, and the logic between them
was stretched between the fence and the middle. A region of the queue band
alone gave long queue-internal paths and a crossbar that the repair could not
buffer (an INVx2 driving 76 fF at a 454 ps slew):

.. code-block:: text

   g_host[0].u_queue.read_data[135]  u_xbar.g_stream[3].held[135]     -1028.17
   g_host[6].u_queue.stored[15]      g_host[6].u_queue.head_length[27] -486.27

A region of the whole column above each partition was worse: global placement
still had an overflow of 0.21 after 360 iterations, with a wire estimate of
5.4 m um against 1.07 m um without regions, and we stopped it. The regions
were taken out of the flow.

Results
-------

The runs are listed in ``runs.csv`` as ``top_place_0a`` to ``top_place_0g``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Setting
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - a
     - first RTL, 78,720 own cells
     - no regions, design repair only
     - -84.1
     - -1,286
     - 46.8
   * - b
     - first RTL
     - no regions, timing repair added
     - 14.9
     - 0
     - 46.1
   * - c
     - first RTL
     - queue band regions
     - -1,028.2
     - -677,509
     - 53.6
   * - d
     - first RTL
     - column regions
     - stopped in global placement
     -
     -
   * - e
     - second RTL, 52,248 own cells
     - no regions, timing repair
     - -355.8
     - -557,930
     - 45.5
   * - f
     - third RTL, 45,731 own cells
     - no regions, timing repair
     - -330.3
     - -448,903
     - 44.4
   * - g
     - third RTL
     - as f, with buffers on the test inputs
     - -282.3
     - -445,147
     - 44.6

In run a the worst paths ran from the core reset synchronizer to the queue
registers, whose synchronous reset it drives across the whole die. Run b
repaired them. In run e the RTL reads the SRAM output without a register, and
the worst path goes from host 7's SRAM through the queue logic in the middle
of the die and back to the read enables of the same host's SRAMs:

.. code-block:: text

   g_host[7].u_queue.g_ram[0].u_ram.u_macro/rdata_out[1]  .../g_ram[3].u_ram.u_macro/ren_in   -355.81
   g_host[7].u_queue.g_ram[0].u_ram.u_macro/rdata_out[0]  g_host[5].u_queue.count[0]          -338.77
   g_host[7].u_queue.g_ram[0].u_ram.u_macro/rdata_out[1]  g_host[6].u_queue.read_head[10]     -309.45

Of its 1,162 ps, 240 ps are the SRAM's clock to output (with its 10% derate),
about 250 ps each way are wire buffers over some 350 um, and 400 ps are logic.
A register on the SRAM output beside the macros cuts this path in two.

Run f still has the SRAM paths (-293 ps to ``barrier_done``), and its worst
path now lies inside one queue controller, from ``offer[18]`` to ``offer[22]``
of host 6. It has 22 levels of logic and 1,169 ps with almost no wire, so no
placement mends it. The repair gave up early because it judged the target out
of reach. Both need a pipeline register in the RTL.

.. code-block:: text

   g_host[6].u_queue.offer[18]   g_host[6].u_queue.offer[22]        -330.31
   g_host[5].u_queue.offer[18]   g_host[5].u_queue.offer[22]        -302.70
   g_host[7].u_queue.g_ram[0].u_ram.u_macro/rdata_out[1]
                                 g_host[7].u_queue.barrier_done[3]  -293.18

Early sign-off on the netlist
-----------------------------

The early run on the third netlist passes ``lock``, ``exceptions`` and
``constrained``. A first run had shown ``scan_clk`` and the scan inputs
without a delay in the functional mode, ``core_clk`` without one in shift,
and an early check derate of 0.90 on the SRAM that shortened its hold time.
The functional constraints now hold the scan clock and inputs low, the shift
constraints hold the functional clocks low, and the SRAM's setup and hold
times are both derated by 1.10. What still fails in ``sdc`` needs entries in
the sign-off configuration, not in the constraints:

.. code-block:: text

   fail driver/func: core_clk, core_rst_n, lane_clk[0] and 2387 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail load/func: link_ack[0], link_ack[1], link_ack[2] and 1209 more: no [[timing.port]] gives load_ff (the SDC has 3)
   fail input_delay/shift: mem0_ready, mem1_ready, mem2_ready and 2337 more: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

A ``[[timing.port]]`` entry for every port with the driver and a load of
3 fF, and one for the shift mode with 0 to 2 ns on inputs and outputs, would
cover them. Without the partition's Liberty the paths through the partitions
were not judged.

Not checked
-----------

Paths through the partitions, the shift mode, hold with a clock tree, routing
and the drop analysis were not looked at. The own-cell counts of both netlists
are above the specification's ceiling of 34,000 cells for the top.
