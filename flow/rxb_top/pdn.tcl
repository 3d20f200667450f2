# Power grid: rails and M5/M6 straps for the top's cells, M7 over everything, M8/M9 mesh

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um (ten rows), as in the partition. At 5.4 um the thin M1 and M2 rails
# carried the dense cells beside the SRAM pins to their straps, and the worst cells dropped 27.7 mV
# on VSS and 21.2 mV on VDD, against about 3 mV along the sparse north edge (top route 7).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# The M8 and M9 mesh carries the bumps' current sideways. At a pitch of 25.2 um the drop in
# the mesh alone was about 30 mV next to the bumps (top route 4), and at 10.8 um the mesh still
# set the worst drop: the 32 SRAMs draw over half of the top's power in the band between y = 104
# and 150 um, and a 16 um bump covered one strap of its rail or two. Each rail now has a 1.6 um
# strap every 5.4 um on both layers (the deck's widest M8 and M9 wire is 2 um), so that every
# bump lands on two or three. Neither layer carries signals.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays break the via spacing rule, and the default V8 arrays break the
# GDS check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their supply pins are M6 straps, which the M7 straps cross
define_pdn_grid -name partition -macro -cells {rxb_port} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their supply pins are M4 bars, reached by M5 straps across each macro
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The bumps are not part of this grid. For the drop analysis each is modelled as a 16 um
# square pad on the M9 straps of its net, in an array of 50 um pitch with VDD and VSS
# alternating, and one pair over each host's SRAM group (scripts/power_sources.py).
