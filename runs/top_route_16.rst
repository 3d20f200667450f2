Top route 16: threshold swaps and the scan trees' limits in the routed ECO
==========================================================================

Route 16 is route 13 (``runs/top_route_13.rst``) from its routed database on:
every stage up to detailed routing has the same inputs, and only the routed
ECO and the stages after it changed (commits 8f1a892 to 222cbcd). It stands on
partition route 11, as route 13 does.

What changed, and why
---------------------

Route 13's whole sign-off run left two checks open: setup at -49.4 ps on 300
endpoints, mostly on the scheduler's one-cycle loop, and the electrical check
on 50 pins of the scan enable's tree (343.5 ps of slew against 320).

* Setup. The routed ECO may now swap cells on late paths to SLVT, whose cells
  have the footprint and pins of the other flavours, so that a swap needs no
  new wires. The specification (Power) keeps SLVT to critical paths and at
  most 28% of the cells. The ECO reads the SLVT LEF into the database and the
  Liberty after it, and ends with a setup repair by threshold swaps alone, at
  a margin of 15 ps. The stages before the ECO keep to RVT and LVT.
* Scan enable. The scan enable is held by case analysis in both modes, and the
  layout tool's timer reads no slew on a constant net, while sign-off reads
  what the tree gives. The ECO's design repair therefore never saw those
  pins. A session of its own now lifts the case analysis on ``scan_en`` and
  ``scan_in[*]`` and repairs the limits of their buffer trees alone, with
  every other net held for the session.
* Mode order. The shift mode's design repair buffers functional nets that the
  shift mode does not time. It now repairs hold alone, runs first, and the
  functional ECO comes last. A guard checks that the functional ECO leaves
  the shift mode's setup and hold within 2 ps of where they were, or at the
  ECO's margins (hold 5 ps, setup 15 ps).

Tries on the way (same routed database, each to the ECO's own reading of
functional setup; the stage's logs were overwritten by the next try):

====================================================  ================================
Try                                                   Functional setup (ECO's reading)
====================================================  ================================
Route 13's ECO (reference)                            -58.1 ps
SLVT LEF read after the Liberty                       -59.4 ps (9 swaps)
Swaps alone, in a session of their own (experiment)   +10.0 ps (499 cells swapped)
Liberty read after the LEF, functional ECO first      +33.1 ps, then -33.5 ps after
                                                      the shift ECO (guard failed)
Shift ECO first, with its design repair               -286.9 ps after the shift ECO,
                                                      +8.9 ps after the functional
                                                      one; guard failed (shift hold
                                                      18.6 to 8.1 ps)
Shift ECO hold only; functional with -case_ports      +33.1 ps; sign-off (slack,
                                                      electrical) left 52 slew pins
Route 16 as built: scan trees' session added          +32.5 ps
====================================================  ================================

The ``-case_ports`` try is the one whose electrical check was run
(``signoff run --only slack,electrical``): setup passed at +49.4 ps, but the
scan enable's pins stood where they were, and ``-case_ports`` had put a delay
cell on ``scan_in[30]``'s net that sign-off read at 358 ps.

The ECO of route 16, as built (``make final-top``, 8 threads):

=======================  ==========================  ==========================
Session                  Before                      After
=======================  ==========================  ==========================
Shift, hold only         +468.9 ps setup,            unchanged
                         +18.9 ps hold
Scan trees' limits       1,999 pins at or over the   0; 164 buffers in 163 nets
                         limit less 10%
Functional               -61.7 ps (TNS 6.18 ns),     +32.5 ps, hold +15.1 ps
                         644 pins at or over limits
Guard, shift mode        --                          +468.8 ps setup, +18.5 ps
                                                     hold
Final report             --                          +24.6 ps setup, +15.1 ps
                                                     hold
=======================  ==========================  ==========================

The functional ECO's second round resized 1,342 cells, 973 of them to a faster
flavour, and swapped pins on 149. ``make slvt-share`` counts 1,923 SLVT cells
of the top's 127,045 (1.5%; 0.5% of the design's 363,757). The whole ECO, from
the routed database to GDS, took about 6 minutes.

Sign-off and the project's checks
---------------------------------

The whole sign-off run of route 16 (``runs/signoff.rst``, at commit 0e63895,
13 cores) passed every check that reported: 23 checks in 1 hour 41 minutes,
with setup +35.0 ps at SS (the worst path from host 0's SRAM 2 into its read
word register), hold +15.0 ps at FF, the electrical limits, the DRC deck, LVS
and the drop (1.65% VDD, 1.81% VSS). Its timing audits of the slow corner did
not end within the session, so the run has no verdict. The sign-off figures
are recorded in ``runs/signoff.csv`` from a run with ``--record``.

The project's own checks on the same layouts (partition route 11 for the
partitions):

=======================================  ==============================  ==============
Check                                    Result                          Route 13
=======================================  ==============================  ==============
``make constraints-check``               both modes pass                 both pass
``make flat-timing``, setup at SS        +17.1 ps; the stream outputs    -50.2 ps
                                         miss their budget from the
                                         clock pin by 416.8 ps (open)
``make flat-timing``, hold at FF         +7.0 ps; shift +469.5 and       met
                                         +6.9 ps
``make clock-report``, core_clk at SS    610.1 ps, 151.7 ps skew (open)  609.2, 151.0
``make clock-report``, core_clk at TT    444.2 ps, 101.9 ps skew (open)  not run
``make clock-report``, core_clk at FF    363.9 ps, 90.8 ps skew          364.4, 91.3
``make scan-sim-routed``                 40 of 40 chains                 40 of 40
``make hold-cells-top``                  21,555 cells, 17.0%             21,555, 17.0%
``make idle-power``                      1.53% of full load              not run
``make slvt-share``                      0.5% (1,923 cells)              0%
``make check-floorplan-top``             pass, 52.7%                     pass
``make views``                           11 views a level, 327 s         273 s
=======================================  ==============================  ==============

``make views`` ran beside the sign-off run. CI on a clean checkout of commit
222cbcd with an empty HOME passed its 10 steps in 38 minutes, at low priority
beside the same sign-off run.
