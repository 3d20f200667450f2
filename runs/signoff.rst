Sign-off runs
=============

Whole runs of the sign-off command, both modes, every check. The figures of
each level's last run are in ``runs/signoff.csv``, which the command writes
with ``--record``.

Top, route 24 (flow of commit 7003679, partition route 16)
----------------------------------------------------------

``signoff run -j 12 --record signoff/rxb_top.toml``, at commit b89b779 on the
same layouts, stopped after 4 hours 12 minutes to land::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 81 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 144 s
    PASS  structure    6 of 6 items passed, 150 s
    PASS  bench        80 of 80 items passed, 271 s
    PASS  placement    4 of 4 items passed, 386 s
    PASS  crossings    5 of 5 items passed, 431 s
    PASS  coverage     3 of 3 items passed, 439 s
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  rtl          6 of 6 items passed, 535 s
    PASS  gatesim      24 of 24 items passed, 1000 s
    FAIL  mutants      1 of 2 items passed, 1536 s
    PASS  grid         7 of 7 items passed, 1544 s
    PASS  macros       11 of 11 items passed, 1574 s
    PASS  parasitics   3 of 3 items passed, 1954 s
    PASS  electrical   13 of 13 items passed, 1954 s
    PASS  slack        39 of 39 items passed, 1958 s
    PASS  corners      11 of 11 items passed, 1960 s
    PASS  power        67 of 67 items passed, 2418 s
    PASS  ir           2 of 2 items passed, 3960 s
    PASS  drc          3 of 3 items passed, 6133 s
    PASS  routing      5 of 5 items passed, 6186 s

Every check that reported passes but the mutation check, which caught 25 of
30 with the bench of that commit (survivors 2, 4, 17, 19 and 27). Setup,
hold (+3.2 ps at SS, +14.2 ps at FF) and the drop (1.51% and 1.80%) equal
the run below. DRC took 1 hour 42 minutes on 410 of the die's 2047 windows. LVS had not started, and the slow
corner's timing audits had not ended: the functional mode's had finished
their first pass over the 3,488 ports and 1,503 of the second, and the shift
mode's had stood at 1,180 ports of the first (at ``mem3_valid``) for 3 hours
6 minutes (``top_timing_audits``). The run has no
verdict and recorded no figures.

With ``lone_refill`` added to the sign-off bench (commit 50e8342),
``signoff run --only bench,mutants`` caught 26 of 30 (86.7%), and so did
CI's function checks at commit 12fdafc::

    PASS  bench        80 of 80 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 1492 s
            note: survivor 4 (all): rtl/rxb_credit.sv:45: '|waiting' stuck at 1, ...
            note: survivor 17 (all): rtl/rxb_reset_sync.sv:16: ... stage_first stuck at 1
            note: survivor 19 (all): rtl/rxb_port_pm.sv:23: g_host[1].u_port.u_pm.busy_seen stuck at 1
            note: survivor 27 (all): rtl/rxb_queue.sv:473: g_host[3].u_queue.sram_data[3] inverted ...

The earlier run on route 24:


``signoff run -j 12 --record signoff/rxb_top.toml``, at commit 437b7dc,
stopped after 3 hours 20 minutes to land::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 90 s
    PASS  design       14 of 14 items passed, 100 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 153 s
    ERROR coverage     1 of 2 items passed, 260 s
    PASS  bench        80 of 80 items passed, 267 s
    PASS  crossings    5 of 5 items passed, 426 s
    PASS  equiv        6 of 6 items passed, 516 s
    PASS  rtl          6 of 6 items passed, 530 s
    PASS  grid         7 of 7 items passed, 554 s
    ERROR mutants      0 of 1 items passed, 954 s
    PASS  gatesim      24 of 24 items passed, 990 s
    PASS  macros       11 of 11 items passed, 1250 s
    PASS  placement    4 of 4 items passed, 1325 s
    PASS  power        67 of 67 items passed, 1562 s
    PASS  electrical   13 of 13 items passed, 1865 s
    PASS  parasitics   3 of 3 items passed, 1874 s
    PASS  slack        39 of 39 items passed, 1876 s
    PASS  corners      11 of 11 items passed, 1879 s
    PASS  ir           2 of 2 items passed, 2998 s
    PASS  routing      5 of 5 items passed, 6285 s
    PASS  drc          3 of 3 items passed, 6721 s

Setup +3.2 ps at SS and hold +14.2 ps at FF (``runs/top_route_24.rst``). The
drop analysis gave each partition its own 21.35 mW. Coverage and mutants
stopped with an error on ``parked_aside_posted``, which reads inside the queue
(commit cbd20be takes it and ``parked_aside_order`` out of the sign-off
bench). ``signoff run --only coverage`` at commit f856b3c passed. LVS and the
slow corner's timing audits had not reported, and the run recorded no
figures (``top_timing_audits``; the mutation check's row is closed above).

Partition, route 16 (flow of commit 77a24fe)
--------------------------------------------

``signoff run -j 6 --record signoff/rxb_port.toml``, at commit 77a24fe::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  crossings    8 of 8 items passed, 196 s
    PASS  electrical   13 of 13 items passed, 332 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  slack        33 of 33 items passed, 334 s
    PASS  corners      11 of 11 items passed, 334 s
    PASS  routing      6 of 6 items passed, 349 s
    PASS  equiv        5 of 5 items passed, 670 s
    PASS  grid         7 of 7 items passed, 739 s
    PASS  rtl          6 of 6 items passed, 918 s
    PASS  bench        24 of 24 items passed, 1156 s
    PASS  power        11 of 11 items passed, 1284 s
    PASS  coverage     3 of 3 items passed, 1420 s
    PASS  exceptions   3 of 3 items passed, 1596 s
    PASS  constrained  19 of 19 items passed, 1597 s
    PASS  clocks       34 of 34 items passed, 1597 s
    PASS  sdc          31 of 31 items passed, 1598 s
    PASS  ir           2 of 2 items passed, 1726 s
    PASS  drc          3 of 3 items passed, 1818 s
    PASS  gatesim      24 of 24 items passed, 1857 s
    PASS  mutants      2 of 2 items passed, 2015 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +23.1 ps at SS and hold +4.7 ps at FF, 9,395 um2 of die and 21.35 mW
in the workload (``runs/port_route_16.rst``). The run took 34 minutes on 6
cores, beside the top's layout. A run before it on the same RTL, on route 15
rebuilt at commit a525f9d, passed 27 checks and failed ``record`` alone,
since it was started without ``--record`` and the stream utilisation had
moved from the recorded 82.6% to 77.2% with the queue mends of that RTL
(the posted-write wait beside a parked header and the head park).

Top, route 22 (flow of commit 231140a, partition route 15)
----------------------------------------------------------

``signoff run -j 12 --record signoff/rxb_top.toml``, at commit 9a54d2e::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 74 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  bench        80 of 80 items passed, 138 s
    PASS  crossings    5 of 5 items passed, 181 s
    PASS  placement    4 of 4 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  rtl          6 of 6 items passed, 258 s
    PASS  gatesim      24 of 24 items passed, 571 s
    PASS  grid         7 of 7 items passed, 651 s
    PASS  macros       11 of 11 items passed, 695 s
    PASS  power        67 of 67 items passed, 841 s
    PASS  parasitics   3 of 3 items passed, 900 s
    PASS  electrical   13 of 13 items passed, 901 s
    PASS  slack        39 of 39 items passed, 904 s
    PASS  corners      11 of 11 items passed, 908 s
    PASS  ir           2 of 2 items passed, 1638 s
    FAIL  mutants      1 of 2 items passed, 2098 s
    PASS  routing      5 of 5 items passed, 2914 s
    PASS  drc          3 of 3 items passed, 3103 s
    PASS  lvs          7 of 7 items passed, 9440 s

Setup and hold are met in both modes at every corner: +10.4 ps of setup at SS
and +11.2 ps of hold at FF (``runs/top_route_22.rst``). A first start of the
same run, at commit c136af6, failed ``slack`` on its pending row alone, which
named the route 21 miss that is gone, and was stopped after 17 minutes so that
the row could be removed. The mutation check caught 25 of 30 of its whole
draw (83.3% against 85). Survivors 1 and 2 sit in the restructured queue and
scheduler, and the runs ``completion_refill`` and ``header_burst`` were
written for them; survivor 3 (the credit unit's clock gate held open) is
equivalent, and 17 and 19 show at no port (testbench README).
The slow corner's timing audits started after 16 minutes. The functional
mode's had finished both passes over the ports after about 2 hours 25
minutes; the shift mode's had stopped growing at 1,260 ports of its second
pass for the last 30 minutes when the run was stopped, after 3 hours 2
minutes, to land. The run has no verdict and recorded no figures
(``top_timing_audits``). LVS reported after 2 hours 37 minutes, once the
functional audits were done. ``signoff run --only bench,mutants`` at commit
d314026 caught 27 of 30 (90.0%), and 24 of 30 by the design's own runs
(80.0%) once backlog and ordering ended with the two new cases (commit
d31bc8a). ``signoff run --only ir`` with feed points placed for route 22's
outline reads 1.64% on VDD and 1.58% on VSS with the partitions' load
(``top_partition_power``).

Partition, route 15: release run
--------------------------------

``signoff run -j 4 --release signoff/rxb_port.toml`` at commit 12cc183, with
the figures of the run below committed, 25 minutes beside the top's run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 12 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  lvs          7 of 7 items passed, 74 s
    PASS  equiv        5 of 5 items passed, 86 s
    PASS  routing      6 of 6 items passed, 221 s
    PASS  grid         7 of 7 items passed, 231 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   13 of 13 items passed, 241 s
    PASS  slack        33 of 33 items passed, 241 s
    PASS  corners      11 of 11 items passed, 241 s
    PASS  crossings    8 of 8 items passed, 264 s
    PASS  rtl          6 of 6 items passed, 348 s
    PASS  constrained  19 of 19 items passed, 862 s
    PASS  clocks       34 of 34 items passed, 862 s
    PASS  exceptions   3 of 3 items passed, 862 s
    PASS  sdc          31 of 31 items passed, 863 s
    PASS  bench        24 of 24 items passed, 1006 s
    PASS  power        11 of 11 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 1073 s
    PASS  coverage     3 of 3 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  gatesim      24 of 24 items passed, 1250 s
    PASS  mutants      2 of 2 items passed, 1415 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults

Top, route 21 (layout of commit 0dc35ea, partition route 15)
------------------------------------------------------------

``signoff run -j 12 --record signoff/rxb_top.toml -D build=FOLDER``, at
commit 0dc35ea, from a worktree of its own, stopped after 2 hours 15 minutes
in the slow corner's timing audits, to land within the session::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 80 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  bench        80 of 80 items passed, 116 s
    PASS  placement    4 of 4 items passed, 164 s
    PASS  crossings    5 of 5 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  rtl          6 of 6 items passed, 346 s
    PASS  gatesim      24 of 24 items passed, 470 s
    PASS  grid         7 of 7 items passed, 647 s
    PASS  electrical   13 of 13 items passed, 755 s
    PASS  parasitics   3 of 3 items passed, 760 s
    FAIL  slack        38 of 39 items passed, 762 s
    PASS  corners      11 of 11 items passed, 764 s
    PASS  macros       11 of 11 items passed, 812 s
    PASS  power        67 of 67 items passed, 844 s
    FAIL  mutants      1 of 2 items passed, 911 s
    PASS  lvs          7 of 7 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 1758 s
    PASS  drc          3 of 3 items passed, 2797 s
    PASS  routing      5 of 5 items passed, 2925 s

Setup fails at the slow corner: -87.1 ps on 2,083 of 31,053 endpoints, on the
scheduler loop (``rxb_top:slack``, ``runs/top_route_21.rst``). Hold is met
(+11.5 ps at FF), and so are every electrical limit, LVS, DRC (47 minutes on
12 jobs) and the drop. The mutation check caught 25 of 30 of its whole draw
(83.3% against 85); the runs ``hdm_carry`` and ``granted_write`` were then
written for survivors 9 and 22, and ``signoff run --only bench,mutants`` at
commit 8334b5e passes both checks (80 of 80 runs). The audits and the checks
they feed (clocks, constrained, exceptions, sdc, levels, goals, faults,
record) had not reported, so the run has no verdict and recorded no figures
(``top_timing_audits``). With the setup failure it would end in SIGNOFF
FAIL.

Partition, route 15 (layout of commit 79d93d3's flow, rebuilt at 0dc35ea)
-------------------------------------------------------------------------

``signoff run -j 3 --record signoff/rxb_port.toml -D build=FOLDER``, at commit
0dc35ea, from a worktree of its own, 29 minutes::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 15 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  lvs          7 of 7 items passed, 79 s
    PASS  routing      6 of 6 items passed, 252 s
    PASS  grid         7 of 7 items passed, 307 s
    PASS  equiv        5 of 5 items passed, 358 s
    PASS  electrical   13 of 13 items passed, 549 s
    PASS  parasitics   3 of 3 items passed, 550 s
    PASS  corners      11 of 11 items passed, 550 s
    PASS  slack        33 of 33 items passed, 551 s
    PASS  crossings    8 of 8 items passed, 571 s
    PASS  rtl          6 of 6 items passed, 758 s
    PASS  exceptions   3 of 3 items passed, 1215 s
    PASS  constrained  19 of 19 items passed, 1216 s
    PASS  clocks       34 of 34 items passed, 1216 s
    PASS  sdc          31 of 31 items passed, 1216 s
    PASS  coverage     3 of 3 items passed, 1264 s
    PASS  bench        24 of 24 items passed, 1273 s
    PASS  power        11 of 11 items passed, 1392 s
    PASS  ir           2 of 2 items passed, 1513 s
    PASS  drc          3 of 3 items passed, 1523 s
    PASS  gatesim      24 of 24 items passed, 1583 s
    PASS  mutants      2 of 2 items passed, 1737 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.052949 hold_slack_ns=0.004065 power_mw=21.218 placed_cells=29295 ...
    SIGNOFF PASS rxb_port: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` and so compared none. The
release run on the same layout and commit (``--release``, 29 minutes) passed
the same 27 checks and failed ``record`` alone, because it started before
those figures were committed: the wire length (163,050 um against route 11's
181,320) and the longest bounded delay (1.1 against 0.7 ns) differed from the
recorded ones. It was not run again after the commit. The mutation check's
whole draw reads 93.3% (control 90.0%) with the runs added for the survivors
of route 13's draw.

Top, route 16 (layout of commit 222cbcd, partition route 11)
-------------------------------------------------------------

``signoff run -j 13 signoff/rxb_top.toml -D build=FOLDER``, at commit 0e63895,
from a worktree of its own, stopped after 2 hours 48 minutes in
the slow corner's timing audits, to land within the session::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  size         2 of 2 items passed, 126 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 195 s
    PASS  bench        80 of 80 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 401 s
    PASS  placement    4 of 4 items passed, 499 s
    PASS  crossings    5 of 5 items passed, 509 s
    PASS  equiv        6 of 6 items passed, 534 s
    PASS  rtl          6 of 6 items passed, 626 s
    PASS  gatesim      24 of 24 items passed, 1116 s
    PASS  grid         7 of 7 items passed, 1393 s
    PASS  macros       11 of 11 items passed, 1415 s
    PASS  mutants      2 of 2 items passed, 1525 s
    PASS  power        67 of 67 items passed, 1800 s
    PASS  parasitics   3 of 3 items passed, 1895 s
    PASS  electrical   13 of 13 items passed, 1896 s
    PASS  slack        39 of 39 items passed, 1901 s
    PASS  corners      11 of 11 items passed, 1904 s
    PASS  lvs          7 of 7 items passed, 2414 s
    PASS  ir           2 of 2 items passed, 3556 s
    PASS  routing      5 of 5 items passed, 5799 s
    PASS  drc          3 of 3 items passed, 6073 s

Every check but the timing audits passed within 1 hour 41 minutes: setup +35.0
ps at SS, hold +15.0 ps at FF, every electrical limit, the drop at 1.65% on
VDD and 1.81% on VSS, and the DRC deck on 414 of the die's 2,070 windows (from
its 22nd to its 101st minute on up to 13 jobs, where route 13's run on four
jobs had done 95 windows in 2 hours 17 minutes). The mutant check caught the whole control set
and its usual four survivors in the whole set, which show at no port in any
run (testbench README, Not covered).

The audits of the slow corner run one core for each mode. The functional
mode's goes over the top's 3,653 ports in two passes: the first took about 2
hours 8 minutes, at 20 to 24 ports a minute, and the second had reached 1,361
ports when the run was stopped; the shift mode's report file had not grown for
the last 1 hour 42 minutes, after 1,179 ports of its first pass. The
checks that they feed (clocks, constrained, exceptions, sdc, levels, goals,
faults) had not reported, so the run has no verdict (``top_timing_audits``).
A first start of the same run at commit 222cbcd was stopped after 36 minutes,
when its slack and electrical checks failed only on their pending rows, which
the next commit removed.

Top, route 13 (layout of commit 70ec9a1, partition route 11)
-------------------------------------------------------------

``signoff run -j 4 signoff/rxb_top.toml -D build=FOLDER``, at commit 70ec9a1,
stopped after 2 hours 53 minutes in the DRC deck (95 of 414 windows) and the
slow corner's timing audits::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        80 of 80 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        67 of 67 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
    OPEN  slack        38 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       11 of 11 items passed

The setup check's failure was on the pending list of that commit, and the
electrical check's was not, so the run would have ended in SIGNOFF FAIL.
Details and the project's own checks on the same layouts are in
``runs/top_route_13.rst``.

Partition, route 11 (layout of commit 8022819)
----------------------------------------------

``signoff run -j 4 signoff/rxb_port.toml -D build=build/p11``, at commit
70ec9a1, 57 minutes::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    8 of 8 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        33 of 33 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       34 of 34 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          31 of 31 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        11 of 11 items passed
    PASS  bench        24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    PASS  record       17 of 17 items passed
    figures: ... setup_slack_ns=0.030086 hold_slack_ns=0.004407 power_mw=21.577 placed_cells=29589 ...
    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults

The release run, ``signoff run -j 4 signoff/rxb_port.toml -D
build=build/p11 --release``, on the same layout and at the same commit, 54
minutes, passed
the same 28 checks and the release bars::

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults

A run before it on the same layout passed 27 checks and failed ``record`` on
four figures that had moved since route 8 (workload 81 against 77.2%, cell
area, power and wire length), which were then recorded with ``--only
bench,power,placement,routing --record``. Route 9's run, stopped, had failed
``electrical`` (``core_rst_n`` without a port buffer) and ``clocks`` (79.5 ps
of clock slew at the typical corner on a lane's input branch), both mended in
routes 10 and 11 (``runs/port_route_11.rst``).

Partition, route 8 (layout of commit ba8d6b9)
---------------------------------------------

``signoff run -j 4 --record -D build=build/r7 signoff/rxb_port.toml``, started
at commit 1b29705, 47 minutes::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        33 of 33 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        11 of 11 items passed
    PASS  bench        24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       34 of 34 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          31 of 31 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.042275 hold_slack_ns=0.012362 power_mw=22.495 ...
    SIGNOFF PASS rxb_port: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The testbench was being extended while this run read it, so its function
checks were run again on commit db669a9 (``--only bench,coverage,gatesim,mutants``),
and all four pass. The DRC deck ran on 36 of the die's 100 windows, as the
command draws them, and 23,957 markers in 13 rules that stock blocks break
too were not judged.

An earlier run on route 7 (the same RTL, the routed ECO before it read its
parasitics first) passed the 14 checks that had reported when it was stopped,
and missed shift hold at the fast corner by 0.3 ps from ``scan_in[2]``
(``runs/port_route_1.rst``).

Top, route 9 (layout of commit 6f0a7de)
---------------------------------------

Before its whole run (below), route 9 was checked in two runs of its own, on partition
route 8, after the second whole run of route 7 below had taken most of the
cores.

``signoff run -j 4 --only electrical,slack,ir -D build=build/r9``, 53 minutes::

    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row rxb_top:electrical: remove the row
    OPEN  slack        38 of 39 items passed
          fail setup/func/SS: -0.11806 ns (at least 0), g_host[7].u_queue.g_ram[1].u_ram.u_macro/rdata_out[24]
          to g_host[7].u_queue.read_word[88]$_DFF_P_/D; 1352 of 29685 endpoints miss, by 43.18 ns in all
    OPEN  ir           1 of 2 items passed
          fail drop/VSS: 2.8683 % (at most 2.5), 20.1 mV at hold226597 (414.855, 132.84)
    figures: period_ns=0.8888 setup_slack_ns=-0.11806 hold_slack_ns=0.009719

The electrical row was removed, since route 9 meets every slew, load and port
buffer rule. VDD now passes its drop limit.

``signoff run -j 8 --only size,structure,placement,equiv,rtl,crossings,gatesim,grid,parasitics,corners,lvs,macros,routing -D build=build/r9``,
62 minutes::

    OPEN  size         1 of 2 items passed
          fail cells: 52351 cells (at most 51000), buffers and ties aside; 34000 planned
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed

The function checks (lock, design, bench with the sixteen runs, mutants) and
coverage pass on the RTL of route 9 in CI's form, at commit 7d68818: the
mutant check catches the whole control set, one of them only by the
``class_turns`` run (95% by the design's own bench alone, which is what binds
at a release), and 26 of 30 in its whole set, with the four survivors of
route 7's run. DRC, power and the timing audits
(clocks, constrained, exceptions, sdc, levels, goals) have not been run on
route 9.

Top, route 11 (flow of commit f697ec6)
--------------------------------------

``signoff run -j 12 --record -D build=build/r11 --out build/so_r11 --only
ir,slack,electrical signoff/rxb_top.toml``, 59 minutes. It wrote the top's
three figures in ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        37 of 39 items passed
          fail setup/func/SS: -0.24011 ns (at least 0), mem1_ready to u_sched.space[1]$_DFF_P_/D;
          1357 of 29685 endpoints miss, by 66.6 ns in all
          fail setup/func/TT: -0.037478 ns (at least 0), mem1_ready to u_sched.space[1]$_DFF_P_/D;
          20 of 29685 endpoints miss, by 0.3293 ns in all
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row rxb_top:ir: remove the row
    figures: period_ns=0.8888 setup_slack_ns=-0.24011 hold_slack_ns=0.020845

Drop: VDD 1.71% (12.0 mV), VSS 2.10% (14.7 mV at ``hold225843``). The
pending row for the drop was removed. ``runs/top_route_10.rst`` says why the
setup is worse than route 9's.

Top, route 9, whole run (stopped)
---------------------------------

``signoff run -j 12 --record -D build=build/r9 --out build/so_r9_whole
signoff/rxb_top.toml``, started at commit ed5b994 on route 9's layout. The
checks that had reported when it was stopped, 1 hour 45 minutes in::

    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        80 of 80 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        38 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        67 of 67 items passed
    OPEN  ir           1 of 2 items passed
          fail drop/VSS: 2.8683 % (at most 2.5), 20.1 mV at hold226597 (414.855, 132.84)

DRC, routing and the timing audits had not reported. The audits' pace decided
the stop: the functional mode's audit at the slow corner began its first pass
over the clock pairs 45 minutes in and took 3.1 minutes for each launching
clock (lane_rx1_3 to lane_rx2_3, eight clocks, in 25 minutes), so each of its
two passes over the 65 clocks takes about 3 hours 20 minutes, and the whole
run about 7.5 hours. Sessions end at 8 hours and land at 6, so no whole run of
the top can end in one. The run was stopped to give its cores to top route
10, and the constraints check of ``make constraints-check`` stands in for the
audits (``signoff/pending``, ``top_timing_audits``).

Top, route 7, second whole run
------------------------------

``signoff run -j 13 --record -D build=build/r7 --out build/so_r7_whole
signoff/rxb_top.toml``, started at commit 76fa66e on the same layout as the
first run below::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    OPEN  size         1 of 2 items passed
          fail cells: 52185 cells (at most 51000), buffers and ties aside; 34000 planned
    PASS  structure    6 of 6 items passed
    PASS  bench        80 of 80 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  grid         7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 3 pins over; worst sram_clock_buffer_7_1/A 0.3482 ns (at most 0.32)
          fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_out[0], ...
    OPEN  slack        38 of 39 items passed
          fail setup/func/SS: -0.14335 ns (at least 0); 1900 of 29685 endpoints miss, by 68.68 ns in all
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        67 of 67 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.0217 % (at most 2.5), 21.2 mV at hold262488 (419.715, 133.11)
          fail drop/VSS: 3.9601 % (at most 2.5), 27.7 mV at sram_clock_buffer_3_1 (419.58, 132.84)
    PASS  drc          3 of 3 items passed
          note: the deck ran on 414 of the die's 2070 windows; --seed draws others
          note: 355821 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  routing      5 of 5 items passed

The top's DRC passes for the first time. It reported 1 hour 52 minutes into
the run, which had up to 13 cores. The mutant check catches 26 of 30 in its whole set, with the four
survivors of the earlier run, and the whole control set.

The timing audits of the slow corner had not ended when the session landed,
after 4 hours 50 minutes: the functional mode's was in its second pass over the clock
pairs, with the 3,653 ports still to come, and the shift mode's near the end
of its second pass over the ports. They run on one core each. Clocks,
constrained, exceptions, sdc, levels and goals therefore still have no verdict
on the top, and the run wrote no figures to ``runs/signoff.csv``. Its first
pass over the ports alone took about 2 hours 45 minutes in the functional
mode, so a whole run of the top needs about six hours.

Top, route 7 (layout of commit cbe41db)
---------------------------------------

``signoff run -j 6 --record -D build=build/r7 signoff/rxb_top.toml``, started at
commit fb13d31 with the partition of route 8. It was stopped after 2 hours
with 114 of its 414 DRC windows done, since at about 6.5 minutes a window the
deck alone would have taken about 7 more hours on six cores (the command
checks a fifth of the die's 10 um windows). The checks that had reported::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    OPEN  size         1 of 2 items passed
          fail cells: 52185 cells (at most 51000), buffers and ties aside; 34000 planned
    PASS  structure    6 of 6 items passed
    PASS  bench        80 of 80 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        67 of 67 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 3 pins over; worst sram_clock_buffer_7_1/A 0.3482 ns (at most 0.32)
          fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_out[0], ...
    OPEN  slack        38 of 39 items passed
          fail setup/func/SS: -0.14335 ns (at least 0), g_host[5].u_queue.read_valid$_DFF_P_/QN
          to g_stream[3].u_stream.mem_data[103]$_DFF_P_/D; 1900 of 29685 endpoints miss, by 68.68 ns in all
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.0217 % (at most 2.5), 21.2 mV at hold262488 (419.715, 133.11)
          fail drop/VSS: 3.9601 % (at most 2.5), 27.7 mV at sram_clock_buffer_3_1 (419.58, 132.84)

DRC, mutants, routing, clocks, constrained, exceptions, sdc and levels had
not reported. The run read the testbench while it was being extended, so
the function checks were run again on commit db669a9, and the checks that had
not reported, DRC aside, in a run of their own on the same layout:

``signoff run -j 4 --only bench,coverage,gatesim,mutants -D build=build/r7``,
26 minutes::

    PASS  bench        80 of 80 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  mutants      2 of 3 items passed
          fail pending/*: nothing fails under the pending row rxb_top:mutants: remove the row
          note: all: 86.7% by the design's own bench alone
          note: control: 100.0% by the design's own bench alone

The row is removed: 26 of 30 mutants are caught, and the four survivors (a
power-only clock-gate enable, an offer mask that only moves a grant by a
cycle, a lane reset synchronizer that releases one lane edge early, and the
L1 busy flag) show at no port in any run (testbench README, Not covered).

``signoff run -j 6 --only routing,clocks,constrained,exceptions,sdc,levels,goals -D build=build/r7``::

    PASS  routing      5 of 5 items passed
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

This run was stopped after 1 hour 45 minutes, when the session's time ran
out, with the timing audits of both modes at the slow corner still running.
Clocks, constrained, exceptions, sdc, levels and goals therefore have no
verdict on top route 7. The early run of CI passes constrained, exceptions
and sdc on the top's globally placed layout with these constraints.

This first run left the top's DRC without a verdict; the second run above
passes it. Compared with top route 4, setup at
the slow corner went from -346 ps to -143 ps, static drop from 11.2% to 3.0%
on VDD, and the gate-level runs and crossings now pass.

Partition, route 6 (commit a7fb1b4)
-----------------------------------

``signoff run -j 4 signoff/rxb_port.toml --record``, 49 minutes::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    9 of 9 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        11 of 11 items passed
    PASS  bench        24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       34 of 34 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          31 of 31 items passed
    PASS  drc          3 of 3 items passed
    FAIL  gatesim      12 of 24 items passed
          fail final/test=workload,seed=1: fails from seed2, seed3: %Error: rxb_sched.sv:172:
          Assertion failed in rxb_tb.dut.u_sched.g_stream[0]: 'assert' failed.
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.041817 hold_slack_ns=0.000838 power_mw=22.528 ...
    SIGNOFF FAIL rxb_port (not signed off): 25 passed; failed: gatesim

The gate-level runs of the final netlist fail from two of the three random
power-up states, at the first clock edge: the top's scheduler checks its
invariants while its registered reset still holds its power-up value. The
synthesized netlist passes all of them, and the RTL is unchanged since
freeze, so the check stays open (``rxb_port:gatesim`` in ``signoff/pending``)
until the assertions are guarded in the RTL. With that row the run reads
SIGNOFF OPEN.

Earlier runs of the partition found what the later layouts mend: the scan
ports unlisted and the lockup latches not allowed, the lane and scan clock
pins without buffers, the lockup latches' paths between trees without a bound,
the scan ports without port delays in functional mode, and static drop of
0.67% and 0.78% against 0.5% (run records ``port_route_1`` and the commits of
the same names).

Top, route 4 (commit 11fcb42)
-----------------------------

``signoff run -j 6 signoff/rxb_top.toml --record``, on partition route 6::

    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
          fail cells: 52522 cells (at most 51000), buffers and ties aside; 34000 planned
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        80 of 80 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  gatesim      12 of 24 items passed
          fail synth/test=workload,seed=1: fails from seed1, seed2, seed3: %Error: rxb_lane_eb.sv:162:
          Assertion failed in rxb_tb.dut.u_g_host[0].u_port.g_lane[1].u_eb: 'assert' failed.
    PASS  macros
    PASS  power
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: mem2_ready
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        37 of 39 items passed
          fail setup/func/SS: -0.34635 ns (at least 0), g_host[4].u_queue.stored[4]$_DFF_P_/QN to
          g_host[4].u_queue.g_ram[3].u_ram.u_macro/raddr_in[3]; 2652 of 29685 endpoints miss
          fail setup/func/TT: -0.000963 ns (at least 0)
    PASS  corners
    PASS  lvs
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 30.697 % (at most 2.5), 215 mV at g_host[4].u_port (497.664, 52.197)
          fail drop/VSS: 22.676 % (at most 2.5), 159 mV at g_host[4].u_port (497.664, 51.813)
          note: static, with ideal supplies: VDD at the 8 points of power.sources

At landing the run was still working through the rest of its checks: the
timing audits of both modes at the slow corner (over an hour each), the DRC
deck (126 of 414 windows done), routing and levels. Those checks have no
verdict on record for the top, and its whole run is to be repeated.

The drop was measured with one bump pair for each host, over its SRAMs, which
is all the configuration then gave. The plan puts bumps on a 50 um pitch over
the die, so the configuration now lists that array as feed points (34 of each
rail and the eight pairs over the SRAMs), and the drop is measured again
below. The functional setup misses are listed in ``signoff/pending`` with the
gate-level runs, whose failing assertions call for an RTL change after
freeze, and the port buffer that a repair step took off ``mem2_ready``.

``signoff run -j 4 signoff/rxb_top.toml --only ir --out build/signoff_ir_top``, the
same layout with the bump array as feed points::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 11.227 % (at most 2.5), 78.6 mV at hold55929 (575.559, 131.49)
          fail drop/VSS: 8.7281 % (at most 2.5), 61.1 mV at g_host[3].u_queue.u_read_gate.u_icg (419.958, 132.3)
          note: static, with ideal supplies: VDD at the 42 points of power.sources

The worst cells lie in the SRAM band, where the SRAMs take the lower layers.
The drop stays open (``rxb_top:ir``).

The mutant check of the same whole run caught 25 of 30 (83.3% against 85%),
one more than the last run on record; it stays open with its survivors.
