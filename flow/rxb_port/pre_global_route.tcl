# Before global route: no hold repair in this stage

# The stage repairs setup and hold with both corners loaded, and on global-route wires it padded
# 354 cells against hold misses, mostly on scan inputs, that read 27 ps in hand once routed and
# extracted. Hold is left to the routed ECO, on extracted wires at the fast corner alone, so
# only misses below this margin are padded here.
set ::env(HOLD_SLACK_MARGIN) -1000
