Scheduler loop trial
====================

The two-cycle scheduler loop (Design review, section Scheduler loop revision)
was built as RTL and compared with the one-cycle loop of main at commit
70ec9a1. Its specification, its scheduler model and cases RV-1 to RV-5 are on
branch ``sched`` (head f030834). Branch ``rtl`` (head 4d7ee37) adds the cases
RV-F1 to RV-F16, the RTL of the loop, the revised Tourcoing-RXB specification
and pending rows with the loop's figures. The RTL was run in the testbench,
the scheduler model and the four-state reset simulation, and the top was
synthesized. Nothing was placed, and the branch is not merged into main.

Results
-------

The revision passes 22 of the 23 regular runs and fixes two of main's listed
misses, ``parked_stall`` and ``side_slot``. It loses stream utilisation in the
workload run, leaves ``stream_stall`` and ``stall_one`` short of their bounds,
and doubles the top's own logic. Those figures decided against it.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Check
     - Bound
     - Main, one-cycle loop
     - Revision, two-cycle loop
   * - Regular testbench runs
     - every run passes
     - 23 of 23
     - 22 of 23 (``credits`` fails)
   * - ``workload``, seed 1
     - at least 90%
     - 81.0%
     - 73.5%
   * - ``workload``, seeds 21 to 27
     - at least 90%
     - 76.8% to 82.0%
     - 72.6% to 74.3%
   * - ``stream_stall``, use of streams 1 to 3
     - at least 85%
     - 0.1% to 0.3%
     - 82.2%, 80.4%, 72.6%
   * - ``stream_stall``, longest gap
     - 16 cycles
     - 4,995 cycles
     - 2, 6 and 7 cycles
   * - ``stall_one``, use of streams 1 to 3
     - at least 85%
     - 0.1% to 0.3%
     - 56.2% to 58.8%
   * - ``stall_one``, longest gap
     - 20 cycles
     - 3,988 and 3,990 cycles (streams 1 and 2)
     - 21 and 26 cycles (streams 1 and 3)
   * - ``backlog_burst``, idle cycles
     - none
     - 1
     - 4
   * - ``class_accept``
     - classes in turn
     - fails (class 3 taken 18 times in a row)
     - fails (two first beats in one cycle, three times)
   * - ``parked_stall``
     - 18 cycles
     - 293 to 296 cycles
     - 13.5 cycles
   * - ``side_slot``
     - release within 5 cycles (7 on branch ``rtl``)
     - fails
     - passes against 7 cycles
   * - ``latency``
     - 18 cycles
     - 12.6 cycles
     - 13.2 cycles
   * - Four-state reset simulation
     - no unknown control output
     - passes (2,024 registers)
     - passes (2,092 registers)
   * - Top's own cells, synthesized
     - 78,000 (size check)
     - 52,351 (top route 9)
     - 111,217
   * - Top's own flops, synthesized
     -
     - 12,222
     - 28,043
   * - Worst setup slack at synthesis, ideal clocks
     - 0 ps
     - -321 ps
     - -579 ps
   * - Routed setup, slow corner
     - 0 ps
     - -118.1 ps (top route 9)
     - not placed

``make model`` passes on branch ``rtl``. The ``credits`` run fails with 60
errors, overruns not seen as link errors and a class above its limit. Before
each pass the run fills the stalled streams with one header-only request of
one class per stream and host, so that no entry leaves its queue during the
pass. On the two-cycle loop three of each host's four requests change stream
and are held, so the normal parts of streams 1 to 3 stay empty, and the pass's
own messages move into them and return their credits. This is believed to be
the run's assumption and not a fault of the design, but no changed run has
confirmed it.

Cause
-----

Class order sets the workload figure. Three in four CXL.mem requests change
stream from the previous message of their class, so they are held until it is
accepted. A side slot belongs to one host until its held beats are taken, so
most held requests find the slot taken and wait in their queue for their
predecessor instead, about seven cycles a predecessor. The stall runs fail
for a related reason. Requests of the stalled stream's hosts that were
granted into side slots in the 8 cycles before the stall flag rises keep
those slots for the whole stall, and other hosts' held requests wait in their
queues.

A side slot shared by several hosts was tried. It reached 76.2% in the
workload run at seed 1 but dropped ``stream_stall`` to 65.1%, and it was
taken back.

The added flops are mostly output buffers, which now hold a head register,
six normal entries and three side entries a stream:

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
   * - Output buffers
     - 10,648
   * - Queue read registers, parked headers and header marks
     - 5,440
   * - Queue descriptors and held-message state
     - about 4,600
   * - Crossbar stage
     - 1,024

The selects of the ten entries of each output buffer take most of the other
added cells. The worst paths at synthesis run through the queue's release of
its held messages and the matcher's chain count:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``g_host[5].u_queue.accepted[4]``
     - ``g_host[5].u_queue.side_posted_ok[11]``
     - -579.1 ps
   * - ``u_sched.last_class[3]``
     - ``u_sched.grant_chain[38]``
     - -563.7 ps
   * - ``u_sched.last_class[3]``
     - ``u_sched.space[5]``
     - -544.3 ps

Not checked
-----------

* No layout. The revision was never placed, so it has no routed timing,
  utilisation, congestion or hold-cell count, and the frozen outline was not
  checked against its cell count.
* The timing budgets of RV-F8 (``mem<S>_ready`` into the space count in one
  cycle) and RV-F9 (the matcher cycle and the return cycle) were not checked.
  The only timing is synthesis with ideal clocks and wires estimated from
  fan-out. The -321 ps of the one-cycle loop is the figure given on branch
  ``rtl`` (Tourcoing-RXB specification, section Size) and was not rerun for
  this record.
* Coverage of the revision's RTL was merged by hand and not through the
  coverage check, so no coverage figure stands for it.
* The runs used the testbench of commit 6f3a767. Main's testbench has since
  cut the ``side_slot`` release bound from 7 to 5 cycles and rebuilt the
  ``class_accept`` backlog behind stalled streams (commit aa42a09), and
  ``side_slot`` now judges a request that reaches its queue after its
  predecessor is taken against a lone message of its host (commit 12a720e).
  The revision was not run on that testbench.
* The scheduler model of the two-cycle loop has neither the chained release
  of held messages nor side slots of three messages.

Next attempt
------------

The side slot is what a next attempt would change first. Held requests that
find it taken wait about seven cycles a predecessor, which costs more than
the two-cycle loop gains, and a slot shared by hosts alone trades the
workload against ``stream_stall`` (76.2% and 65.1%). A held request granted
just before a stall flag rises must also stop keeping its slot for the whole
stall. The output buffers dominate the added flops, so their entries a stream
must come down before the top's own logic can meet the size check. The
queue's release of held messages and the matcher's chain count both need
another pass before the loop can meet its cycle.
