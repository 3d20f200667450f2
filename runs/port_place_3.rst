Port partition: lane columns
============================

Without any guide, the placer put each lane's elastic buffer where the deskew pulls it, not
under the lane's own pins. The median x of each lane's instances (``g_lane[L].u_eb``) after
run 2 was out of order, for example lane 2 at 51.9 um and lane 4 at 32.4 um, while their pin
columns run from 23.4 to 35.1 um and from 51.7 to 63.4 um. A lane clock tree would then span
half the partition, and the Gray pointers would cross it.

The plan puts each lane's input registers, buffer and synchronizers in its column along the
south edge. ``flow/rxb_port/lane_regions.tcl`` now makes one inclusive region a lane, the width
of its pin column and 24 um tall, and adds the lane's buffer and reset synchronizer to it. Other
cells may still use the space. Every lane's instances then stayed in their column::

    lane_regions: lane 0, 346 instances in x 0.0 to 11.7 um
    lane_regions: lane 7, 346 instances in x 86.8 to 98.5 um

The price is wire length and some core slack, because the deskew now reads its lanes from the
south band. Both rows below come from the same netlist, which was newer than that of run 2.

.. list-table::
   :header-rows: 1

   * - Run
     - HPWL (um)
     - core_clk slack (ps)
     - Worst lane slack (ps)
     - Worst crossing slack (ps, of 700)
   * - no regions
     - 126,700
     - +71.1
     - +343.0
     - +299.0
   * - lane regions (port_place_3)
     - 217,100
     - +51.6
     - +229.8
     - +237.1

We kept the regions. With the newer RTL of run 4 the worst core path runs from a lane's read
pointer in the south band to the deskew FIFO write enable (``g_lane[6].u_eb.rd_ptr_gray[1]`` to
``u_deskew.g_lane[6].fifo[5][10]``, +36.0 ps). Routing congestion from the longer wires has not
been looked at yet, since nothing has been routed.

The picture ``runs/rxb_port_place.png`` is written by ``make picture-port`` from the DEF of run
port_place_4 (cells and pins, without the supply grid).
