# Wire values of the partition: the platform's layers, with clock wires taken as M5

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
