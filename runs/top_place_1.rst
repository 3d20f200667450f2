Top placement 1: first run on the placed partition's views
==========================================================

This was the first top-level placement with the real partition abstract and
its slow-corner timing view, written from the placed partition of run
``port_place_5``. Timing is at the slow corner with ideal clocks, after
detailed placement.

The outline, macro and pin placement and the grid came out as in the trial
runs. The timing did not: the worst setup slack is -675 ps, and nearly every
failing endpoint lies in the queue controllers. The worst paths start at an
SRAM's read data and end at the same SRAMs' read enable, at the descriptor
barrier flags and at the read head of other hosts::

    g_host[7].u_queue.g_ram[3].u_ram.u_macro/ren_in    806.80 1185.25 -378.45
    g_host[4].u_queue.barrier_done[4]/D                 843.49 1179.62 -336.13
    g_host[5].u_queue.read_head[31]/D                   832.44 1161.62 -329.18

The SRAM's read data is used in the cycle it arrives (218 ps after the clock,
typical view, 10% derate), through the parked-header logic, before it is
registered. The placer also gathers all eight queue controllers near the
scheduler in the middle of the die, so these paths carry long wires too.
Repair added about 26,000 buffers to the 46,094 synthesized cells, so the
placed count (71,961 cells and 20,876 taps) is not a measure of the design
yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, core_clk
     - -674.7 ps
   * - Setup TNS
     - -488,497 ps
   * - Hold WNS (slow corner)
     - +45.8 ps
   * - Utilization
     - 53.7%
   * - Placed cells, taps
     - 71,961, 20,876

The fix is in the RTL: the SRAM read data must be registered before any
decision uses it, and the offer and barrier logic must be cut into stages.
Clock trees, routing and the fast corner were not run.
