Port partition: constraints and flow checks
===========================================

These runs brought the partition's constraints and the CI flow check to a clean state on the
placed layout. All were made on the full partition (EB_DEPTH 8).

Exceptions lost at the scan swap
--------------------------------

The scan swap rebuilds every flop under its own name, and the timer dropped the exceptions that
named the old instances, among them the bound on ``g_lane[7].u_eb.wr_ptr_gray``. The
floorplan's SDC, which every later step reads, had lost the crossing bounds. The swap script now
reads the partition's SDC again once the flops are rebuilt. The floorplan log still shows the
warnings of the swap itself, so the flow check reads the committed SDC afresh on the placed
database instead of searching that log. The messages are kept in ``tools/log_excerpts.rst``.

Synchronizers counted as untimed
--------------------------------

``check_setup`` called two first stages unconstrained although their set_max_delay held::

    Warning: There are 2 unconstrained endpoints.
      u_link_reset_sync.stage_first$_DFF_P_/D
      u_pm.u_l1_sync.stage_first$_DFF_P_/D

Their only data come from lane_rst_n and pm_l1, which had no input delay. Both modes now give
the asynchronous inputs an input delay of 0 on the synchronizers' clock, and the maximum delay
still sets the bound (634 ps of slack against 700 on pm_l1).

Early sign-off
--------------

The first early run on the placed DEF failed in three groups:

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix
   * - exceptions: a false path matches no path
     - ``set_false_path -to scan_out*`` while the RTL ties scan_out low
     - removed; the chain stitching has to constrain scan_out in the functional mode
   * - constrained: inputs without delay
     - scan_clk in func, lane_clk in shift
     - case analysis 0 on each, since both are idle in that mode
   * - sdc: port budgets and drivers
     - the sign-off configuration has no ``[[timing.port]]`` for the partition
     - entries proposed to the configuration (see below)
   * - sdc: target of lane_clk
     - ``designs/rxb_port.json`` names the bus lane_clk, while the SDC puts one clock on each bit
     - the design file should list ``lane_clk[0]`` to ``lane_clk[7]``

With a copy of the configuration that adds the port entries (one for every budget of
``constraints/rxb_port_func.sdc``, one a fifth of the scan period for shift, and the driver
BUFx4 with 3 fF, 6 fF on q_data), and a copy of the design file with one clock a lane, the early
run on ``build/rxb_port/rxb_port_place.def`` of run port_place_4 gave::

    PASS  exceptions   3 of 3 items passed, 244 s
    PASS  constrained  19 of 19 items passed, 245 s
    PASS  sdc          31 of 31 items passed, 246 s
    SIGNOFF PARTIAL rxb_port (not signed off): 5 passed; not run: design, bench, ...

``make early-port`` with the committed configuration still fails on the two sdc items until
those entries are in.

The project's own checks on bad inputs
--------------------------------------

The flow check was run on the global placement with a copy of the functional SDC in which the
write pointer pattern was misspelt (``wr_ptr_grey``), as ``make check-flow-port`` runs it. The
session warned that the pattern named nothing and that the set_max_delay and its hold false path
did nothing (``tools/log_excerpts.rst``), and the recipe's search for these messages failed the
target. The bounds were gone without any
unconstrained endpoint, so only the name search catches this case.

A copy of the global placement in which one flop's VDD pin was disconnected (``u_pm.busy_seen``)
failed the supply check::

    check_flow: u_pm.busy_seen$_DFF_P_/VDD is not on a POWER net
    FAIL supplies: 1 supply pins are not connected
    check_flow: FAIL

The macro checks have not been seen to fail, since the partition holds no macro.

The floorplan check was run on a copy of the placed DEF with q_valid moved to the south edge
(``python3 scripts/check_floorplan.py --level port --def COPY --config flow/rxb_port/config.mk``)::

    FAIL q_valid is on the south edge, the plan puts it north
    check_floorplan: FAIL

and exited with 1. On the real DEF it passes at 58.3% utilization, with 8,236 scan flops and
the 18 reset synchronizer flops as the only plain ones.
