Port partition: first placement and core size
=============================================

The first placement of ``rxb_port`` used a core of 93.96 um square, sized from the cell area
of synthesis plus the scan swap at 58%. Placement ended at 61% utilization, three points over
the plan's 58%, because taps, port buffers and repair add more than we had allowed for::

    Instance count before 30559, after 30572
    Design area 5382 um^2 61% utilization.

We sized the core again from the placed area: 5,382 um2 at 58% needs 9,280 um2, so the core is
now 1,784 sites by 357 rows (96.3 um square). The next run placed at 58%.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - core_clk slack (ps)
     - Hold slack (ps)
   * - port_place_1
     - 93.96 x 93.96
     - 61%
     - +73.9
     - +18.5
   * - port_place_2
     - 96.34 x 96.39
     - 58%
     - +78.7
     - +18.6

Slacks are at the slow corner with ideal clocks, 5% derates and the specification's
uncertainty, after detailed placement, and positive values mean that timing is met. The WNS
and hold columns of ``runs.csv`` give the same worst slacks. Nothing was routed, so overflow
and DRC are not known beyond the placer's own overflow. The cell count of run 2 and its DEF were
overwritten by the next run and are not kept.
