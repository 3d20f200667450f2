# Platform wire values, plus the two top layers that the platform leaves out

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, and the drop analysis stops on them.
# These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
