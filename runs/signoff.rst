Sign-off runs
=============

Whole runs of the sign-off command, both modes, every check. The figures of
each level's last run are in ``runs/signoff.csv``, which the command writes
with ``--record``.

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
