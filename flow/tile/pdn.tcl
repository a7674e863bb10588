# am_tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M2 rail doubles the M1 rail of the cells, as the kit's cells need for their vias up.
# M5 straps every 2.7 um keep a cell within 1.35 um of rail from a via stack. At 5.4 um,
# clock buffers between straps and at the row ends dropped 3 to 4 mV on the thin rails.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# Rows stop 1.08 um short of the bitmap register files, and the 2.7 um pattern does not
# repeat with their 30.24 um pitch. One more pair a bitmap, just inside the row ends on
# its west side, feeds the clock buffers that gather there.
set bitmap_west [tcl::mathfunc::min {*}[lmap inst [instances_of fakeregfile_64x64] {
    expr {[[$inst getBBox] xMin] / double($dbu)}
}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $bitmap_pitch \
    -offset [expr {$bitmap_west - 1.536}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# 256x128 memories: their M4 supply stripes join the core M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128} \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

# Bitmap register files: each draws about 12 mA through 8.4 um of thin M4 stripes, so it
# gets its own M5 straps every 1.08 um in place of the core's. The offset puts the VDD and
# VSS straps of one pair either side of the middle of the block, where the analysis draws
# the block's current from each stripe.
define_pdn_grid -name bitmaps -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid bitmaps -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.748
add_pdn_connect -grid bitmaps -layers {M4 M5}
add_pdn_connect -grid bitmaps -layers {M5 M6}

pdngen
