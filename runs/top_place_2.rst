Top placement 2: reset, barrier and space paths
===============================================

Run ``top_place_1`` failed by 675 ps. Two causes were fixed here, and one was
found to need more than the cell budget allows. Timing is at the slow corner with
ideal clocks, after detailed placement, with the same floorplan and settings.

Reset
-----

The worst paths of ``top_place_1`` ran from the top's reset synchronizer into
the partitions' ``core_rst_n`` pins and into every queue register across the die.
Every partition releases that pin through its own synchronizer, so the pin is now
bounded like the reset inputs (700 ps without clock latency, no hold check)
instead of being timed as a one-cycle path. Inside the top, every queue, the
scheduler, each stream output and the configuration register take the reset
through a register of their own, which the placer puts among their loads. This
moves the release of the top's own logic one cycle later, which the partitions
already trail by their own synchronizers.

Barrier release and output space
--------------------------------

The barrier flags compared the grant-updated count of posted writes against each
class's barrier. Both outcomes of the grant are now compared ahead and the late
grant only selects, so the function is unchanged. A first attempt that released
the barrier a cycle later from the registered count cost two points of stream
use (78.1% against 80.0% in the ``workload`` run) and was dropped.

The scheduler's ``space`` flags are now registers of their own, loaded with
``free != 0`` of the next count, rather than decoded from ``free`` after the
clock. The function is the same, and an assertion in the scheduler checks it.

Parked header
-------------

A header parked in the SRAM output latch is offered to the scheduler in the cycle
it arrives, so the SRAM's late read data (218 ps, typical view, 10% derate) runs
through the scheduler's pick and back into the grant logic of every host, and on
into the read address of the SRAMs. Every one of the 50 worst endpoints of the
final run is an SRAM read address or read enable reached this way::

    g_host[0].u_queue.g_ram[0].u_ram.u_macro/rdata_out[0]
      -> g_host[7].u_queue.g_ram[3].u_ram.u_macro/raddr_in[2]     -326.47
      -> g_host[7].u_queue.g_ram[3].u_ram.u_macro/raddr_in[6]     -325.45

The same start reaches the registers behind the grant as well. In ``top_place_2b``
the offer register was 254 ps short, the descriptor barrier bits 290 ps and the
message count 271 ps, so registering the read address alone would not be enough.

In a trial, the parked header's stream and length were registered before any
decision used them, and the header was offered a cycle after it arrived. The
placed setup slack was then -34.2 ps, within the 44 ps allowed, with a read
address fed by the scheduler's ``space`` register as the worst path. The
``backlog`` run failed, though: a lone class drained one header-only message
every two cycles and the host ran 109 flits short of credit in 600 cycles.
To offer a message every cycle from registered fields, the queue has to hold
three headers at once (the SRAM output latch, a held header and the read
register), so a second 256-bit register for every host. That is about 2,000
cells more, and the top is at 50,000 of its 51,000. The trial RTL was therefore
not kept, and this remains open.

Two more changes were tried and dropped. Picking the read address of each kind
of read ahead, with the late space and grant selecting last, added 1,000 cells
and did not help (-382.6 ps). The reset and barrier changes alone gave -349.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Synthesized cells
     - Bench
   * - ``top_place_1``
     - as committed
     - -674.7
     - -488,497
     - +45.8
     - about 49,600
     - 12 of 12
   * - ``top_place_2a``
     - reset, space, barrier a cycle late, parked fields registered
     - -34.2
     - -654
     - +46.0
     - 50,528
     - 11 of 12, ``backlog`` fails
   * - ``top_place_2b``
     - reset, space, barrier a cycle late
     - -349.3
     - -600,810
     - +46.5
     - 49,973
     - 12 of 12, stream use 78.1%
   * - ``top_place_2c``
     - as ``top_place_2``, read address picked ahead
     - -382.6
     - -611,648
     - +45.3
     - 50,968
     - 12 of 12
   * - ``top_place_2``
     - reset, space, barrier compared ahead
     - -326.5
     - -592,752
     - +46.1
     - 50,899
     - 12 of 12

The final RTL passes all 12 runs of the testbench. The ``workload`` run gives a
stream use of 80.0% (seed 1), and seeds 21, 22 and 23 give 77.8%, 81.5% and
79.6%, the same as before. The latency figure is 12.60 cycles and
``QUEUE_TO_STREAM`` stays at 5, since no change adds a cycle to an uncontended
message.

The top's synthesized cell count is 50,899, under the 51,000 limit but with
little room left. It moves by several hundred cells between runs of nearly the
same RTL.

Setup timing is not closed. The failing list is still entirely the parked header,
which the cell budget blocks as described above. The class-limit sum and the
offer logic were not cut, because neither reached the 50 worst endpoints while the
parked header dominates. The stream output registers were not pinned to the north
edge, and no mem* output was among the 50 worst endpoints. In ``top_place_2b`` a
path between two stream outputs (``done_number`` to ``waiting``) was 241 ps
short, and it was not checked in the other runs. Clock trees, routing and the
fast corner were not run.
