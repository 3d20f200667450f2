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
     - ``backlog``, ``backlog_data``

Scheduler loop revision
-----------------------

Top route 9 missed setup by 118 ps in the functional mode, and most of its
failing endpoints lie on the scheduler's one-cycle loop from the queues to the
centre and back. The workload run also stays below its goal of 90% stream
utilisation (81.0% at seed 1). The loop was therefore revised to two cycles,
with head tables in the queues, a matcher, a grant in flight, a side slot per
stream for held messages and a crossbar stage. The revised sections of the
Tourcoing-RXB specification (Queues to Throughput, and Size, as they stand on
branch rtl) were reviewed and the loop was modelled in Murphi with its faults
before any of its RTL was written. Cases RV-1 to RV-5 were found while the
revision was specified and modelled, and RV-F1 to RV-F16 in a further review
of the revised sections. The RTL was then built on a branch of its own.

The revision is not part of the design. Its workload run reached 72.6% to
74.3% over seeds 1 and 21 to 27, below the one-cycle loop, ``stream_stall``
and ``stall_one`` still failed, and the top's own logic synthesized to 111,217
cells against the 78,000 that the size check allows, with a worst slack of
-579 ps against -321 ps for the one-cycle loop. The run record Scheduler loop
trial gives the figures. The built design keeps the one-cycle loop, with no
head table, matcher, side slot or crossbar stage, and the last column gives
each case's status in it. Runs are named as in the testbench README, and open
items by their rows in the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 28

   * - Id
     - Failing case
     - Severity
     - What the revision did
     - Status in the built design
   * - RV-1
     - The matcher needs a class's second message before the first one's
       grant reaches the queue. Filled by a second header read, that entry
       would let an uncontended host with 32 one-entry requests drain only a
       message every two cycles.
     - high
     - Both head-table entries of a class came from the first slice's
       read-ahead, with parked-header registers so that every entry is read
       once.
     - Open. ``backlog_burst`` fails on the built design with 2 idle cycles
       against 32 consecutive grants (``bench_backlog_burst``).
   * - RV-2
     - Host 2 sends M1 (class 3, stream 1), a posted write P (stream 0) and
       M2 (class 3, stream 2). A wait for one predecessor alone releases M2
       when M1 is accepted while stream 0 stalls, or when P is accepted while
       stream 1 stalls.
     - high
     - A message was granted once both predecessors were granted, and
       released once both had their last beat accepted.
     - Closed. ``ordering_two_waits`` passes on the built design with each
       stream stalled in turn.
   * - RV-3
     - A held message at the head of a stream's output buffer stops that
       stream for every host while its predecessor's stream is stalled.
     - high
     - A side slot per stream held such messages and let other beats pass
       (up to three messages of one host in the RTL).
     - Open. The built design holds the message at the head of the output
       buffer, and ``stream_stall``, ``stall_one`` and ``side_slot`` fail on
       it.
   * - RV-4
     - With crossbar registers on some host paths only, two hosts granted in
       successive cycles can reach one stream's buffer in the same cycle, and
       beats leave grant order.
     - high
     - One stage register per stream served all eight hosts, and each
       stream's crossbar input was given to one host a cycle.
     - Not applicable to the built design, which has no crossbar stage, so
       every host reaches a stream in the same time. The crossbar assertion
       (one host reads for each stream) holds in every regular run.
   * - RV-5
     - The revision adds about 12,000 cells to a top whose placed count is
       already far above the plan, and the frozen outline might not take
       them.
     - minor
     - No change at review. Its RTL synthesized to 111,217 cells of the
       top's own logic against 52,351 on top route 9.
     - Not applicable to the built design, which has none of the added
       cells. The top's own size is open on its own (``placed_cells``).
   * - RV-F1
     - A lone host has two-entry backlogs of class 1 for stream 0 and of
       class 2 for stream 3. With a first picking stream that moves on every
       cycle, a posted write for stream 1 waits about 40 cycles.
     - high
     - A three-step match, in which each host names a class for each stream,
       the streams pick at once, and a host picked by several streams
       accepts its classes in turn.
     - Closed. ``class_turns_streams`` passes on the built design, with at
       most 4 grants of the host ahead of the write.
   * - RV-F2
     - In ``stall_one`` the requests of hosts 0 to 3, held on their posted
       writes to the stalled stream, take the side slots of the other three
       streams for the whole stall, so hosts 4 to 7 run at about 27%.
     - high
     - A stream was flagged as stalled after 8 cycles of a beat presented
       and not taken, and a held message waiting on it stayed in its queue.
     - Open. ``stall_one`` fails on the built design, with 0.1% to 0.3% use
       against 85% and gaps of 3,988 and 3,990 cycles against 20
       (``bench_stall_one``).
   * - RV-F3
     - Three in four CXL.mem successors change stream and need a side slot
       or about 7 cycles in the queue, which caps a read-heavy mix near 50%.
       The 90% goal states no mix, and the HDM-miss and skewed runs have no
       pass figure.
     - high
     - The mix was stated with a throughput estimate (about 3.8 beats a
       cycle against 3.6), and the HDM-miss and skewed runs were given a
       drain bound of 2,000 cycles.
     - Open. ``workload`` reads 79.6% against 90% on the built design
       (``rxb_top:goals:bench_stream_util_pct``). ``hdm_miss`` and
       ``skewed`` have no drain bound there.
   * - RV-F4
     - Held messages are matched to acceptance reports by host and class.
       The report of P1 releases a message that waits for P2, a report that
       comes before the message reaches its slot is missed, and one posted
       bit cannot tell which posted write a message follows.
     - high
     - Each queue counted granted and accepted messages per class, and each
       descriptor carried its message's posted count.
     - Closed. ``ordering_two_posted`` and ``ordering_two_waits`` pass on
       the built design.
   * - RV-F5
     - The grant carries no path bit. A message released between grant and
       arrival enters a full six-entry part, a released held message returns
       space that was never taken, and a second held message can find the
       slot free on arrival.
     - high
     - The grant carried the path with the beats, only beats of the normal
       part returned space, and the side-slot owner was set at the grant.
     - Not applicable to the built design, which has one path into each
       output buffer and no side slot.
   * - RV-F6
     - The outline's 52% to 55% counts the data path only. With the control
       cells the top is at about 56%.
     - medium
     - The estimate counted every cell (about 13,000), and the outline was
       kept.
     - Not applicable to the built design, which has none of the added
       cells. Top route 7 is routed at 53.0%.
   * - RV-F7
     - A CXL 2.0 flit can carry four M2S requests, so a port would write up
       to 1.9 entries a cycle against one write port.
     - none
     - No change, because the link's flit carries two 32-byte units, at
       most 0.84 entries a cycle.
     - No fault in the built design either (Tourcoing-RXB specification,
       Throughput). ``backlog`` passes with one port at line rate.
   * - RV-F8
     - The space count needs ``mem<S>_ready`` in the same cycle with no
       timing budget, and registering it would make a seven-cycle loop.
     - medium
     - The path was kept in one cycle, with the ready pins, the output
       buffers and the matcher at the centre of the north edge.
     - Open, no run. The built design has the same one-cycle path from
       ``mem<S>_ready`` into its space count, and top route 9, which misses
       setup (``rxb_top:slack``), gives no figure for it alone.
   * - RV-F9
     - The matcher cycle and the return cycle have no wire or logic budget.
     - medium
     - Per-cycle estimates were added, and the three match steps ran side
       by side with no chain of stream picks.
     - Not applicable to the built design, which has no matcher. Its
       one-cycle loop holds most of the failing endpoints of top route 9
       (``rxb_top:slack``).
   * - RV-F10
     - The parked registers of a stalled class's second and third messages
       are never given back, because only a class head is timed.
     - medium
     - Every parked register aged from its read and was given back after
       eight cycles.
     - Closed. ``parked_header`` passes on the built design.
   * - RV-F11
     - The new state has no reset values, and no case resets one domain in
       mid-traffic.
     - medium
     - A Reset subsection gave every new register's value and what a lane
       reset leaves.
     - Not applicable to the built design, which has none of the new state.
       ``core_reset``, ``lane_reset`` and the four-state reset simulation
       pass on it.
   * - RV-F12
     - A held message or a grant in flight could freeze in L1, and the new
       flops are clocked in every cycle.
     - medium
     - The matcher's clock was never gated, a queue or stream stage counted
       as idle only with nothing granted, held or buffered, and the new data
       registers loaded through clock gates.
     - Not applicable to the built design, which has no grant in flight or
       side slot. ``l1`` passes on it.
   * - RV-F13
     - The pipeline model does not cover the new loop, and the gap bound of
       the first draft was scaled by hand.
     - medium
     - The scheduler model ran the two-cycle loop with the accept step, the
       grant's path and counted waits, and the 20-cycle gap was derived.
     - Not applicable to the built design. The case concerns the model of
       the two-cycle loop only.
   * - RV-F14
     - A message committed while its class's read-ahead is in flight gets a
       descriptor ahead of the header being read.
     - minor
     - A read-ahead in flight counted as a message waiting in the SRAM,
       with an assertion that descriptors follow the SRAM order.
     - Open, no run. The built queue also reads headers ahead, and no run
       is aimed at the case.
   * - RV-F15
     - A parked header's release and its grant in the same cycle are not
       ordered.
     - minor
     - A grant in the eighth cycle kept the register.
     - Closed. ``parked_header`` passes on the built design, with grants
       meeting parked headers at several ages.
   * - RV-F16
     - The size text calls 7,600 cells flops, leaves the parked headers out
       of the control sum and cites figures with no record.
     - minor
     - The text was corrected, and the synthesized count was added later.
     - Not applicable to the built design, whose Size section does not
       carry that text.
