# ----------------------------------------------------------------------
# pdn.tcl    Tile power grid, M1 to M6, pins on M6
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------
# The M6 straps are the block's supply pins. The top lands M7 straps on
# them, so every tile is fed across its whole area.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

set rail_width [[[ord::get_db_tech] findLayer M1] getWidth]
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set dbu        [[ord::get_db_block] getDefUnits]
set rail_width [expr {double($rail_width) / $dbu}]
set rail_pitch [expr {2.0 * $row_height / $dbu}]

add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# Straps every 20 rows (5.4 um) in both directions
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
