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
