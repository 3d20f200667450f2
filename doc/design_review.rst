Design review
=============

The plan was reviewed twice against the statement of work before the RTL was
written. Each row below is a fault that the reviewers showed with a concrete
case, the fix that the plan now carries, and the testbench run, model or
sign-off check that covers it. Runs are named as in the testbench README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A two-entry stream output buffer against a five-cycle credit loop
       carries 2 beats in 5 cycles (40%), and a lone host at line rate backs
       up.
     - high
     - The arbiter counts space from grant to acceptance, and the buffer is
       as deep as the loop. The crossbar register was later left out for the
       cell ceiling, so the loop is four cycles and the buffer four entries.
     - ``workload`` (stream utilisation at least 90%), ``backlog``
       (single port at line rate never starves for credits)
   * - DR-2
     - A posted write to stream 1 is read from the SRAM and counted as gone
       while stream 1 stalls, so a later read on stream 0 reaches the memory
       side first.
     - high
     - The ordering point is acceptance at the stream output. A follower on
       another stream is held at its output buffer until the earlier message
       is accepted.
     - ``ordering``, scheduler model
   * - DR-3
     - A read after a posted write waits for a release count carried by the
       next posted write, which may never come.
     - high
     - Arrival counters per class, a snapshot with each posted write, and
       release of everything when no posted write is outstanding.
     - ``ordering`` (write then read, no later write), message model
   * - DR-4
     - With the partition clock gated in L1, dequeue notices and HDM writes
       reach unclocked logic and are lost.
     - high
     - Credit logic, configuration registers and their input registers are
       clocked ahead of the root gate, each behind its own enable gate.
     - ``l1``
   * - DR-5
     - A lane reset or a credit overrun between the flits of one message
       leaves a header without its last entry, which blocks the queue.
     - high
     - Entries are committed on ``q_last``. ``q_flush`` drops uncommitted
       entries, and credits are checked at the header for the whole message.
     - ``lane_reset``, ``config`` (overrun)
   * - DR-6
     - ``core_rst_n`` is released before the PHY locks, so a write pointer
       that never saw a lane edge is read as garbage or X.
     - high
     - A lane's read side leaves reset only after its write side has, and
       every clock gate is open while its domain is in reset.
     - ``lane_reset`` (lane clocks start after release), four-state reset
       simulation
   * - DR-7
     - A lost retry request leaves the port dropping good flits for ever.
     - medium
     - A retry timer repeats the request, and ``link_error`` asks for a
       retrain after four.
     - ``retry``, message model
   * - DR-8
     - Dropped vendor-defined messages on port 3 never return their credits,
       and a configuration write's credit can collide with a dequeue notice.
     - medium
     - A pending count per class, at most one credit a cycle, and credits
       returned at once for every consumed or dropped message.
     - ``config``
   * - DR-9
     - 4 ns of lane skew plus a synchronizer cycle plus tree and Gray-path
       differences needs seven entries against six.
     - medium
     - Eight deskew entries a lane.
     - ``skew``
   * - DR-10
     - Partition supply straps on M7 would pass the partition's own sign-off
       and short the top's M7 straps.
     - medium
     - The partition limits bound supplies to M6.
     - partition sign-off, routing check
   * - DR-11
     - One host's SRAM group draws 8 mW in about 50 x 34 um, so the top grid
       alone drops about 2.6% against a 2% share.
     - medium
     - Shares of 0.5% in a partition and 2.5% at the top, and a bump over
       each SRAM group.
     - ``ir`` check at both levels
   * - DR-12
     - Hold repair at the SRAM inputs (50 ps each) was missing from the size
       and the outline.
     - medium
     - SRAM clock pins are taken off the tree ahead of the registers that feed
       them, and the top's estimate carries 3,000 hold cells.
     - fast-corner hold in sign-off, placed cell count
   * - DR-13
     - The cell ceiling is twice each level's estimate, so a netlist of three
       times the plan passes the size check.
     - none
     - Not adopted. Synthesis settings alone move the count by half, so the
       planned sizes are held by the project's own count of placed cells
       against 233,000, set through ``EB_DEPTH``.
     - placed cell count in the README

Second review
-------------

The second review read the plan and the requirements only. Its six cases were
entered into the design before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - A retrain without a lane reset discards half of flit 40, the host goes
       on with flit 41, which is counted as 40, and the messages of the real
       flit 40 are lost.
     - high
     - Every SDS restart after the first since reset enters the retry state
       with the last good number. The elastic buffer carries an SDS flag of
       its own beside the marker.
     - ``retry`` (retrain in mid-flit), message model
   * - R2-2
     - A repeated retry request after a slow replay gets a second replay, and
       flits 20 to 25 are accepted again as 26 to 31.
     - high
     - The replay-start flit carries the number of its first flit, replayed
       flits below the expected number are discarded, and link-control flits
       are not counted.
     - ``retry`` (late replay), message model
   * - R2-3
     - ``lane_rst_n`` asserting just before a clock edge captures ``q_valid``
       and ``q_last`` but only some class or address bits, so a corrupted
       message or register write is committed.
     - high
     - Assertion and release of ``lane_rst_n`` and of each lane's write-side
       reset are both synchronized on ``core_clk`` ahead of the root gate.
       Only ``core_rst_n`` asserts asynchronously.
     - ``lane_reset``, ``crossings`` check
   * - R2-4
     - A host alternating one-beat requests between two streams waits for
       acceptance before each grant and gets one beat in six cycles, 33% of
       the goal.
     - high
     - The follower is granted at once and held only at the head of its
       output buffer until the earlier message is accepted.
     - ``ordering`` (alternating streams), scheduler model
   * - R2-5
     - 600 ps of core insertion plus 450 ps of output delay and 27 ps of
       uncertainty does not fit 888.8 ps.
     - high
     - Insertion from the ``core_clk`` pin is budgeted at about 300 ps for
       the stream output registers and at most 400 ps for other core flops.
     - own flat timing against the ``core_clk`` pin (after clock tree)
   * - R2-6
     - After one stall, refilling descriptors from the SRAM costs a second
       read per message, so a backlogged host drains at half a message a
       cycle and stays below its line rate.
     - medium
     - A backlogged class offers its head from the SRAM's output latch, so
       an uncontended host reads each entry once. Under overload, idle read
       cycles refill descriptors.
     - ``backlog``
