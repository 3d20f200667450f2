Partition route 16: the outline sized to the routed area
========================================================

Route 15 was rebuilt on a new machine from commit a525f9d and came out equal to
the route 15 of record (+52.9 ps setup, +4.1 ps hold at sign-off). Its routed
floorplan check then failed::

    FAIL utilization 55.2% is not within 2.0 points of 58.0%
    check_floorplan: FAIL

The 97.2 um core had been sized for route 4, which held 5,475 um2 of cells.
Since then the decoded full flag and the smaller hold repair on the lane
inputs brought the routed partition down to 5,215 um2, so the core stood
too large for the 58% target. The README had given the 55.2% without
marking it open.

Fix
---

The core is sized again from route 15's routed area (commit 77a24fe): 351
rows of 0.27 um by 1,755 sites of 0.054 um, 94.77 um square, inside a
96.93 um die. Nothing else changed, and the lane columns, pins and supply
straps follow the outline. The smaller partition also shortens the row at
the top and with it the top's outline (top route 24).

Results
-------

Both whole sign-off runs are on the same RTL. Route 16's was run with
``--record`` (6 cores, commit 77a24fe), and ends in SIGNOFF PASS with 27
checks.

=============================  ================  ================
Figure                         Route 15          Route 16
=============================  ================  ================
Die                            99.36 um square   96.93 um square
Routed utilization             55.2% (fails)     58.3%
Tracks used at global route    not kept          26.1%, no overflow
Router violations              0                 0
Setup, sign-off (SS)           +52.9 ps          +23.1 ps
Hold, sign-off (FF)            +4.1 ps           +4.7 ps
Cell area                      5,176.3 um2       5,198.2 um2
Wire length                    163,050 um        164,720 um
Power, workload                21.27 mW          21.35 mW
=============================  ================  ================

The setup margin shrank by 29.8 ps with the denser outline and still holds
the sign-off limits at every corner. The lane columns and the Gray pointer
buses are reported by ``make gray-report`` in ``runs/reports/gray_bus.rst``.
