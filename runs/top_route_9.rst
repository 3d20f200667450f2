Top route 9: routed ECO, M5 straps and the scheduler's idle streams
===================================================================

Route 8's setup loss
--------------------

Route 8 read -122.8 ps before its routed ECO and -345.6 ps at the end. Two
steps of the ECO did it, and neither came from the layout's own changes.

The hold repair padded ends that already met hold, to keep something in hand
against coupling. It added 3,213 buffers in the functional mode and 7,907 in
shift, up to twelve on each ``mem*_ready`` input. In route 7 the same step had
judged the wires crowded and padded nothing.

The slew repair that opens the ECO put four small buffers on a long wire from
the scheduler's ``space`` register to host 4's queue, and the path fell from
about -120 to -252 ps. The repair settings stored in the database close only
the ends within reach, so the setup repair that followed counted that path as
met where it stood and left it.

We reran the ECO twice on route 8's routed database (``5_2_route.odb``), on
two threads, with the tool options in ``tools/tools.mk``:

=============================  ==============  ==============  ==============
Functional ECO, slow corner    Route 8         Trial A         Trial B
=============================  ==============  ==============  ==============
Hold repair                    pads all ends   missed only     missed only
Worst ends repaired again      no              no              yes
Setup after the ECO            -254.9 ps       -251.6 ps       -126.6 ps
Hold buffers, functional       3,213           0               0
Hold buffers, shift            7,907           37              37
Shift hold after the ECO       +29.6 ps        +13.3 ps        +11.2 ps
=============================  ==============  ==============  ==============

Trial B's settings are the top's ECO settings from commit 847204c on. The
partition's ECO takes neither option.

Route 9
-------

Route 9 (commit 6f0a7de, partition route 8 unchanged) is the first top built
with those ECO settings, and it brings two more changes:

* M5 supply straps every 2.7 um in place of 5.4 um. The worst static drop of
  route 7 sat in the rows beside the SRAM pins, 27.7 mV on VSS, where dense
  cells reach their straps through the thin M1 and M2 rails. The partition
  had met its own share the same way.
* The scheduler's change for the ``latency_cross_class`` run (commit
  3a2ed99): a stream with no free output entry is no longer offered as about
  to be free. Synthesis counts 161 more cells.

The wider use of M5 did not crowd global routing (1,581 overflowing gcell
edges against 1,112 in route 7, 14.2% of the tracks in use against 14.1%),
and detailed routing ended with no violation. Timing after each stage, at the
slow corner:

=============================  ==============  ==============
Setup WNS (TNS)                Route 7         Route 9
=============================  ==============  ==============
Detailed placement             -84.2 ps        -100.0 ps
Clock tree                     -148.5 ps       -143.7 ps
Global route                   -188.2 ps       -111.5 ps
Routed, before the ECO         -117.6 ps       -96.1 ps
Final report                   -161.5 ps       -123.7 ps
                               (-81.9 ns)      (-50.6 ns)
Sign-off, functional SS        -143.4 ps       -118.1 ps
Failing endpoints (sign-off)   1,900           1,352
Hold buffers                   28,190          24,124
Top's own cells                130,695         128,440
=============================  ==============  ==============

Sign-off's electrical check passes on route 9 (13 of 14 items; the one left
is the pending row that route 7 needed). Its worst setup path now runs inside
a queue, from an SRAM's read data to the read word register
(``g_host[7].u_queue.g_ram[1]`` to ``read_word[88]``), and the scheduler's
loop between the queues and the centre still holds most of the failing
endpoints.

Only the electrical, slack and drop checks were run on route 9
(``signoff run --only electrical,slack,ir``). Its DRC, LVS, equivalence,
gate-level runs and the timing audits have not been run, so route 7 stays the
top's layout with a whole sign-off run on record.
