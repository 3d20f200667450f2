Top lane clocks: one per lane index
===================================

The top used to define one lane clock for each port and lane, ``lane_rx<P>_<L>``
on ``lane_clk[8P+L]``, 64 in all besides ``core_clk``. The sign-off command's
timing audits go over the clocks pair by pair, and on the routed top they took
about 7.5 hours (two passes of about 3 h 20 min at 3.1 minutes a launching
clock, route 9's stopped whole run), longer than a working day.

At the top every lane clock has one waveform, and the partition is a timing
model, so the only lane-clocked ends are each partition's ``rx_*`` pins, checked
against that partition's own ``lane_clk`` pin. Nothing at the top joins two
ports' lane domains, so one clock per lane index, ``lane_rx<L>`` on the eight
ports' ``lane_clk[8P+L]``, times the same paths. The partition uses the same
names.

This was shown once on route 9's routed netlist with the 64-clock constraints
(commit 617b710) with ``scripts/lane_clock_pairs.tcl``, which lists every path
launched or captured by a lane clock, once per end and check, by clock pair::

    lane_clock_pairs: 64 lane clocks, 65 clocks in all
    lane_clock_pairs: 4624 paths
    core_clk -> lane_rx0_5          1 paths  other    ends: g_host[0].u_port/core_rst_n
    ...
    lane_rx0_0 -> lane_rx0_0       72 paths  same     ends: g_host[0].u_port/rx_data[*] g_host[0].u_port/rx_start[*] g_host[0].u_port/rx_sync[*] g_host[0].u_port/rx_valid[*]
    ...
    lane_rx7_7 -> lane_rx7_7       72 paths  same     ends: g_host[7].u_port/rx_data[*] g_host[7].u_port/rx_start[*] g_host[7].u_port/rx_sync[*] g_host[7].u_port/rx_valid[*]
    none -> lane_rx0_5              1 paths  other    ends: g_host[0].u_port/lane_rst_n
    ...
    lane_clock_pairs: PASS no path joins two lane clocks

Each of the 64 lane clocks reaches only its own port's 36 ``rx_*`` pins (72
checks, setup and hold). The other 16 paths are the resets into each partition,
which the partition's view checks against its lane 5 clock and which both
levels bound as asynchronous. With the new constraints the same script finds
the same 4,624 paths on 9 clocks, again each lane clock to itself. The check
fails as it should on ``tests/cases/lane_clock_crossing`` (``make
lane-clock-pairs-case``), where one port's lane register feeds another's.

On route 9's routed netlist with its slow-corner parasitics, the lane inputs'
worst setup slack moves from 257.65 ps (``lane_rx0_0``) to 257.40 ps
(``lane_rx0``): each lane index's input budget now counts from the mean of its
eight partition pins, which lie within 0.1 ps of each other.
