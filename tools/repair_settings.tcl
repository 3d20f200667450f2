# Repair settings of the layout tool for the top, sourced by each of its stages after the
# database is read (read_stage in flow/rxb_top), through REPAIR_SETTINGS_TCL from tools.mk.
#
# The top has room (about half of its core holds cells), so cell area weighs little against the
# period. At the default price the setup repair after placement judged the clock out of reach
# and stopped early (RSZ-9960 in top route 5). High effort runs more rounds, area_per_period
# lets it spend area where the core has room, and close_reachable makes it go on closing the
# ends within reach while the worst end stays missed.
set_opt_config -effort high -area_per_period 20 -close_reachable 1
