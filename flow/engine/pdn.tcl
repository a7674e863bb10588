# Engine power grid: rails and M5/M6 straps between the tiles, an M7 to M9 mesh
# over everything, bumps on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which the grid analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 have 0.4 ohm a square in sign-off, and the deck allows M9 at most 2 um
# wide. Each rail has an M8 strap every 6.25 um (VDD from y 3.125, VSS from y 6.25)
# and, under each bump column, three 2 um M9 straps 6 um apart (VSS columns from x 12.5,
# VDD columns from x 37.5, both at a pitch of 50 um); each bump sits on the middle one.
add_pdn_stripe -grid core -layer M8 -width 1.8 -pitch 6.25 -offset 3.125
foreach shift {-6.0 0.0 6.0} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset [expr {12.5 + $shift}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their supply pins are M6 straps, joined from the M7 mesh
define_pdn_grid -name tile -macro -cells am_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M4 supply pins under the core M5 straps
define_pdn_grid -name memory -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
