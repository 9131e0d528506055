# Tile power grid

source flow/common/open.tcl

# Supplies of every cell
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under every row, straps on M5 and M6, and the supply pins on the M6 straps,
# where the straps of the cluster land
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Most of the drop lies in the rails between M5 straps. At 23 mW (typical corner, estimated on the
# placement) a 5.4 um pitch gave 0.72% at the worst cell, and 2.7 um gives 0.43%, inside the
# tile's 0.48%. The M5 straps then take 12% of the layer's tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

write_db $::env(OUTPUT).odb
