# ----------------------------------------------------------------------
# pdn.tcl    Top power grid, M1 to M9
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Rails and the M5 and M6 straps feed the strip, the row channel and the
# turn column. M7 runs over the whole die and lands on the tiles. M9 has
# two straps a rail under each 50 um bump pitch, and M8 four.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 12.5 -offset 3.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 25.0 -offset 6.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6 and V8 cut spacing, so both connections
# get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------
# Each tile brings its supply on M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -macro -cells sd_tile -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# The SRAMs carry their supply as M4 bars, which the M5 straps cross.
define_pdn_grid -name rams -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid rams -layers {M4 M5}
