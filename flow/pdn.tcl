# Kagera-ORX power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh to the bumps
# The bumps feed M9 at a 50 um pitch. M7 straps every 12.5 um carry the mesh down to M6
# and leave most M7 tracks to signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 12.5 -offset 3.0

# Reach every edge of the core
# With the first pair 12.5 um in, the last M9 pair stopped 40 um short of the east edge and the
# top M8 pair 27 um short of the north edge, and the Gram macro in that corner saw 6% of drop.
# Pairs 2 um from the west edge give seven M9 pairs across the core, and M8 at half the bump
# pitch halves the current that each M8 segment carries to the M7 straps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 50.0 -offset 2.0

# Stack the vias
# pdngen's default arrays break the deck's cut spacing above M6: V6 wants 45 nm between cuts
# and the M8 to M9 array fails the GDS check, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM straps
# Every macro has horizontal M4 supply pins across its width. M5 straps over it pick them up
# and meet the core M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the flow's own drop analysis (PSM-0021).
# The values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
