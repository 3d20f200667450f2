Partition placement 5: EB_DEPTH set to 6
========================================

The elastic-buffer depth is the knob that brings the placed total nearest the
planned 233,000 cells. We synthesized the partition at every depth that the
plan allows and placed it at 8 (run ``port_place_4``):

.. list-table::
   :header-rows: 1

   * - EB_DEPTH
     - Synthesized cells
     - Flops
     - Area (um2)
   * - 6
     - 25,911
     - 7,710
     - 4,282
   * - 7
     - 26,566
     - 7,982
     - 4,427
   * - 8
     - 27,428
     - 8,254
     - 4,560
   * - 10
     - 29,205
     - 8,862
     - 4,889

Placed at depth 8, a partition held 29,884 cells without taps, 1.09 times its
synthesized count before the clock tree. Eight of them alone come to 239,000,
over the planned total before the top is counted. Depth 6 gives the nearest
total, so it was chosen, and the planned sizes were corrected in the
specification instead of cutting function.

The core was then sized again from the placed area at depth 6 (5,065 um2 at
58% gives 8,733 um2, taken as 93.42 um square):

.. list-table::
   :header-rows: 1

   * - Run
     - EB_DEPTH
     - Core (um)
     - Utilization
     - core_clk WNS (ps)
     - Placed cells
   * - ``port_place_4``
     - 8
     - 96.34
     - 58.3%
     - +36.0
     - 29,884
   * - ``port_place_5``
     - 6
     - 93.42
     - 58.0%
     - +53.3
     - 27,837

The elastic-buffer unit bench passes at depths 6, 8 and 10, and the throughput
does not depend on the depth, because the core reads a lane whenever it is not
empty. Clock trees and routing were not run.
