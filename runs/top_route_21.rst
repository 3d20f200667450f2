Top route 21: the rebuild with the queue mends
=============================================

Top route 21 is the rebuild of the top with the first queue and port mends:
the elastic buffer's decoded full flag (in partition route 15), class limits
applied once at the reopening, a message waiting only for the posted write
committed before it, a parked header that stands aside and a backlog with data
drained a beat a cycle. It runs the flow of commit 0dc35ea on partition route 15 (``make
final-top THREADS=8``, about 35 minutes), with the read registers of SRAM
slices 1 to 3 started halfway to the stream ports (``runs/top_route_20.rst``).

The mends cost the top's timing
-------------------------------

Synthesis gives 60,529 cells against 51,736 before, and its own estimate
misses the clock by 60 ps against 38. At placement the scheduler loop reads
-138.8 ps against -46.7 ps on top route 20: a pick in a stream arbiter
(``u_sched.g_stream[0].beats``, ``space``) reaches the queues' SRAM read
enables and their new registers (``named_number``, ``header_after``,
``read_head``) through about 30 levels::

    u_sched.g_stream[0].beats[1]/QN                  52.1
    ... 26 gates and repeaters ...
    g_host[0].u_queue.g_ram[0].u_ram.u_macro/ren_in 945.6   required 806.8, slack -138.8

The routed ECO took -272.2 ps to -89.9 ps, and sign-off reads -87.1 ps on
2,083 of 31,053 endpoints, all on that loop or on the partitions' queue writes
into it (worst ``g_host[7].u_port/q_class[0]`` to
``g_host[7].u_queue.fetch_address[25]``). Hold and every electrical limit are
met.

The router's first call ended after three rounds with 824 violations around
the scheduler (end-of-line keep-outs on M2 and M4), and the ECO's extraction
stopped on the shorts (RCX-0577). A second call with a time limit
(commit 0dc35ea) cleared them.

=============================  ================  ================
Figure                         Top route 20      Top route 21
=============================  ================  ================
RTL                            before the mends  mends 1, 2, 3, 5, 7
Synthesized cells, top         51,736            60,529
Setup, detailed placement      -46.7 ps          -138.8 ps
Setup at global route          -148.7 ps         -272.6 ps
Setup after the ECO (flow)     +0.8 ps           -89.9 ps
Sign-off setup, SS             +4.1 ps           -87.1 ps
Sign-off hold, FF              +15.2 ps          +11.5 ps
Placed cells, top              not kept          148,459
=============================  ================  ================

Project checks on route 21 with partition route 15
--------------------------------------------------

All at commit 0dc35ea or later with scripts unchanged, on the whole sign-off
runs' extractions (``runs/reports/*_top_route_21.rpt``):

- Flat timing: functional setup -87.5 ps at SS, hold +6.4 ps at FF and
  +20.7 ps at SS; shift setup +500.5 ps, hold +6.3 ps at FF and +20.7 ps at
  SS. The stream outputs sit 392.0 ps short of the budget counted from the
  ``core_clk`` pin. The SRAM paths rest on a typical-only view and are
  estimates: the worst read data path has -77.3 ps, the access is timed at
  239.8 ps and the layout tolerates 162.5 ps, and the SRAM inputs keep 20.4 ps
  of hold at FF and 119.5 ps at SS.
- Clock report: ``core_clk`` insertion 592.1 ps at SS (met), 450.9 ps at TT
  and 371.8 ps at FF; skew 127.7 ps at SS and 108.1 ps at TT (missed) and
  97.7 ps at FF. Lane clocks from the top's pins: 224.4 ps and 51.9 ps at SS
  at worst.
- Gray buses (partition route 15): 16 of 16 within 400 ps and 80 ps; longest
  bit 99.9 ps, widest spread 13.3 ps.
- Constraints check: both modes pass. SLVT share 0.6% (2,377 of 382,819
  cells). Top utilization 53.0%. Idle power 1.48% of full load (4.25 mW
  against 286.5 mW). Scan shift on the routed netlists: 40 of 40 chains.
- Hold cells: 1,118 of 29,295 in the partition (3.8%) and 19,915 of 148,499
  at the top (13.4%), 11,631 of them on the scan chains.

What was not done
-----------------

The side-slot mend of defects 4 and 6 (branch fix-stream, merged onto this
RTL as integ2) passed every regular run but left two runs failing and lowered
the workload to 77.2%. It deepens the same scheduler loop, so it was not laid
out. No second attempt was made on the loop's depth in this session.
