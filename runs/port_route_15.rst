Partition routes 12 to 15: the decoded full flag in the lane columns, and the scan input buffers
=================================================================================================

Routes 12 to 15 rebuild the partition from synthesis to GDS with the elastic
buffer whose full flag is decoded from the synchronized read pointer, and with
the 160 ps layout bound on the Gray pointer bits. Each takes about 5 minutes
on 8 threads (``make final-port``).

Route 12: global route overflowed at the lane columns
-----------------------------------------------------

Route 12 stopped at global route with GRT-0116: 10,462 tracks over, 37.3% of
the tracks in use, and the tightest gcells at 147% near (12.5, 22.8) um. The
overflow lay in one band from y = 15 to 30 um across the whole die width, just
above the lane columns' top edge at 25 um, and 2,436 of its 2,661 gcells were
short of vertical tracks on M3 and M5.

Each lane column takes the gates fed only by the lane's own cells, one level
at a time, so that only the read mux outputs leave it. The loop stopped after
eight levels. With the full flag decoded straight from the synchronized read
pointer, the entries' load muxes stand ten levels behind the lane's
registers, so 210 gates a lane (6 enable gates, then 204 load muxes) were
left outside and placed just above the column, with every entry bit drawn
across its edge. Run on route 12's floorplan, the same loop went on to take
those 210 gates in two more levels.

Route 13: routed, one scan input bare
-------------------------------------

With the loop bound raised to 32 levels (commit c63f5fb) each column takes
444 gates against 234, and global route ends with no overflow at 24.5% of the
tracks. The flow read +44.1 ps of setup and +2.7 ps of hold after detailed
routing.

Its whole sign-off run (commit c63f5fb, 21 minutes on 4 cores) passed 25
checks and failed three:

- ``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: scan_in[2]``. The port buffers leave out inputs held by case
  analysis, and only the scan inputs that hold repair padded had a cell at
  their ports. Route 11 happened to pad all four.
- ``mutants``: 25 of 30 caught in the ``all`` draw, 83.3% against 85. The
  RTL change drew another set of mutants. The testbench runs added for the
  survivors are described in the testbench's README.
- ``record``: the wire length and the longest bounded delay moved beyond
  2% of the recorded figures, as expected after a rebuild.

Routes 14 and 15: a buffer at each scan input
---------------------------------------------

Route 14 inserts a BUFx2 at each scan input pin in the step after the tree
(commit cc64ee3). Hold repair then resized scan_in[0]'s buffer to the delay
cell HB1xp67, and sign-off's slew check failed on it at the slow corner
(374.4 ps against 320, and 379.3 ps at the scan input of its first flop).
Route 15 marks the four buffers do-not-touch (commit 79d93d3), so hold repair
pads the nets behind them.

=========================  ========  ========  ========  ========
Partition route            12        13        14        15
=========================  ========  ========  ========  ========
Global route overflow      10,462    0         0         0
Sign-off setup (SS)        (none)    +53.6 ps  +54.6 ps  +52.9 ps
Sign-off hold (FF)         (none)    +4.2 ps   +4.6 ps   +4.1 ps
Sign-off electrical        (none)    fail      fail      pass
=========================  ========  ========  ========  ========

The sign-off figures of routes 14 and 15 come from ``signoff run --only
slack,electrical``, and those of route 13 from its whole run. Route 15 is the
partition of the rebuild of both levels, and its whole sign-off run is
recorded in ``runs/signoff.rst``.
