# Port partition supply grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Nothing above M6: the top owns M7 and runs its straps across these pins
define_pdn_grid -name partition -voltage_domains CORE -pins M6

# Rails under every row
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps: a VDD and VSS pair on M5 every 2.7 um (10 rows) and on M6 every 5.4 um
# With M5 every 5.4 um the thin M1 and M2 rails between straps left 0.67% of static drop at
# the lane clock buffers, against the partition's share of 0.5%.
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}
