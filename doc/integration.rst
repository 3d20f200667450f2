Integration notes
=================

These notes are for the chip team that places Tourcoing-RXB in the switch.
The block is delivered as the top level ``rxb_top`` with its eight
``rxb_port`` partitions and 32 ``fakeregfile_128x64`` macros inside it. Ports,
formats and registers are in the Tourcoing-RXB interface document.

Outline and pins
----------------

The block measures 890.35 x 224.10 um. Signals route up to M7. The block's
own supply straps reach M7, and an M8 and M9 mesh of 1.6 um straps, one of
each rail every 10.8 um on both layers, lies on top for the bumps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``lane_clk``, ``rx_*``, ``lane_rst_n``, ``pm_l1`` and ``link_*`` of port
       ``P`` under partition ``P``, port 0 at the west end
   * - north
     - ``mem<S>_*`` grouped at the centre, ``core_clk`` at the centre
   * - west
     - ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``
   * - east
     - ``scan_out``

Clocks and resets
-----------------

``core_clk`` runs at 1.125 GHz. The 64 lane clocks run at 1.0 GHz, each
asynchronous to the others and to ``core_clk``, and may stop while their port
is in L1. ``scan_clk`` is used only in shift mode. ``core_rst_n``,
``lane_rst_n`` and ``pm_l1`` are asynchronous and are synchronized inside the
block.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Reference
   * - ``rx_*``
     - 400 ps input delay
     - the port's own lane clock (source synchronous)
   * - ``link_*``
     - 350 ps output delay
     - ``core_clk``
   * - ``mem<S>_*`` outputs
     - 450 ps output delay
     - ``core_clk``
   * - ``mem<S>_ready``
     - 450 ps input delay
     - ``core_clk``

The budgets count from the mean clock arrival at the block's registers, as
the sign-off constraints do. The core tree takes about 560 ps from the
``core_clk`` pin to the registers at the slow corner, so the chip's clock
should reach the pin that much ahead of the registers that face these ports.

Power
-----

Static IR drop must stay within 3% of the supply, of which 2.5% is the top
grid's share and 0.5% a partition's. The drop analysis assumes flip-chip
bumps on a 50 um pitch, supply and ground alternating, each landing on a
16 um pad over the M9 straps of its rail. Each host's four SRAMs draw about
8 mW in about 50 x 34 um, so the bumps should include a supply and a ground
bump above the centre of each host's four SRAMs. With all ports in L1 and
``core_clk`` running, standard-cell power stays near 1% of the full-load
figure, against a limit of 15%.

Test
----

In shift mode ``scan_mode`` and ``scan_en`` are 1 and every register shifts on
``scan_clk`` at up to 100 MHz. There are 40 chains: four per partition
(``scan_in[4P+3:4P]``) and eight for the top's own registers, of 1,527 to
1,929 flops, so a full load takes 1,929 cycles. The ASAP7 scan flop has only
an inverting output, so a chain with an odd number of flops inverts its data.
Outside scan mode every ``scan_out`` is held at 0. The tester must hold the
lane data (``rx_*``) low during shift.
