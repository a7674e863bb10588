# am_tile floorplan: outline, memories, taps, power grid, pins and scan flops

source flow/common/setup.tcl
source flow/common/scan.tcl
read_kit
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# outline: the core fills the die, so rows and pins share the grid of the copies
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# 256x128 memories: one row along the north edge in facing pairs. The left one of a pair
# is mirrored, so both pin edges (west in the LEF) meet in the shared channel.
set memories [instances_of fakeram_256x128]
if {[llength $memories] != 10} { error "expected 10 fakeram_256x128, found [llength $memories]" }
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
# Bottom on a row and on the M4 grid. A strip of rows stays free above the memories
# for the registers and clock cells that drive their control pins, which sit at the
# top of the pin edge.
set memory_y [expr {floor(($die_height - $memory_height - $clock_strip) / 2.16) * 2.16}]
set memory_top [expr {$memory_y + $memory_height}]
set x 0.0
foreach {left right} $memories {
    place_macro -macro_name [$left getName] -location [list $x $memory_y] -orientation MY -exact
    set x [snap [expr {$x + $memory_width + $pin_channel}] 0.054]
    place_macro -macro_name [$right getName] -location [list $x $memory_y] -orientation R0 -exact
    set x [snap [expr {$x + $memory_width + $pair_gap}] 0.054]
}

# Bitmap register files along the south edge, spread over the eastern part of the
# strip with their pin edges facing west into the logic.
set bitmaps [instances_of fakeregfile_64x64]
if {[llength $bitmaps] != 4} { error "expected 4 fakeregfile_64x64, found [llength $bitmaps]" }
set x [snap [expr {$die_width - 4 * $bitmap_pitch}] 0.054]
foreach bitmap $bitmaps {
    place_macro -macro_name [$bitmap getName] -location [list $x 0] -orientation R0 -exact
    set x [snap [expr {$x + $bitmap_pitch}] 0.054]
}

# No cells in the memories' pin channels, which carry their wires up to M5.
foreach {left right} $memories {
    set channel_west [expr {[[$left getBBox] xMax] / double($dbu)}]
    set channel_east [expr {[[$right getBBox] xMin] / double($dbu)}]
    create_blockage -region [list $channel_west $memory_y $channel_east $memory_top]
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5

# power grid
source flow/tile/pdn.tcl

# Signal pins on the east edge, alternating M4 and M6 on their tracks, ordered by data flow
# from north to south. M6 pins keep clear of the M6 supply straps, which reach the edge.
proc track_positions {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    lmap y [$grid getGridY] { expr {$y / double($::dbu)} }
}

proc strap_ranges {layer_name clearance} {
    set ranges {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                lappend ranges [list [expr {[$box yMin] / double($::dbu) - $clearance}] \
                    [expr {[$box yMax] / double($::dbu) + $clearance}]]
            }
        }
    }
    return $ranges
}

proc free_track {tracks ranges below} {
    foreach y [lsort -real -decreasing $tracks] {
        if {$y > $below} continue
        set clear 1
        foreach range $ranges {
            if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} { set clear 0; break }
        }
        if {$clear} { return $y }
    }
    error "no free track below $below"
}

proc bus_bits {name} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} { return [list $name] }
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" $bterm_name -> index]} {
            lappend bits [list $index $bterm_name]
        }
    }
    if {![llength $bits]} { error "no port $name" }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

set pin_groups {
    {bc_lane}
    {bc_stop}
    {road_valid road_last road_parity road_pattern road_mask road_definition road_ready}
    {cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata}
    {clk}
    {rst_n}
    {scan_en scan_in scan_out}
}
set pin_count 0
foreach group $pin_groups { foreach port $group { incr pin_count [llength [bus_bits $port]] } }
set tracks [dict create M4 [track_positions M4] M6 [track_positions M6]]
set ranges [dict create M4 {} M6 [strap_ranges M6 0.05]]
# The column is centred on the edge. About one M6 slot in seven falls on a strap.
set span [expr {$pin_count * $pin_step * 1.15 + ([llength $pin_groups] - 1) * $pin_group_gap}]
set cursor [expr {($die_height + $span) / 2}]
set index 0
foreach group $pin_groups {
    foreach port $group {
        foreach bit [bus_bits $port] {
            set layer [lindex $pin_layers [expr {$index % 2}]]
            set y [free_track [dict get $tracks $layer] [dict get $ranges $layer] $cursor]
            place_pin -pin_name $bit -layer $layer -location [list $die_width $y] -force_to_die_boundary
            set placed [[lindex [[$block findBTerm $bit] getBPins] 0] getBBox]
            set y [expr {([$placed yMin] + [$placed yMax]) / 2.0 / $dbu}]
            set cursor [expr {$y - $pin_step}]
            incr index
        }
    }
    set cursor [expr {$cursor - $pin_group_gap}]
}
if {$cursor < 0} { error "pins overrun the south edge" }
puts "placed $index pins on the east edge, from [format %.2f [expr {($die_height + $span) / 2}]] down to [format %.2f $cursor] um"

# scan flops in place of the plain ones, enable joined, chain stitched after placement
set swapped [swap_scan_flops scan_en]
puts "swapped $swapped flops to their scan twins"
global_connect

# utilization: cells, taps and macros over the core
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
set report [open $results/reports/floorplan_utilization.txt w]
puts $report [format "utilization_pct %.2f\ncell_area_um2 %.1f\ncore_area_um2 %.1f" [expr {100 * $utilization}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
close $report

save_stage 2_floorplan
# The layout tool's abstract; the tile's LEF is made from it by flow/tile/supply_pieces.py
write_abstract_lef -bloat_occupied_layers $results/$design.abstract.lef
