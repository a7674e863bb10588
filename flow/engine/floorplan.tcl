# am_engine floorplan: outline, tiles, band memories, monitor keep-out, pins, taps, grid and scan flops

source flow/common/setup.tcl
source flow/common/scan.tcl
read_kit
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    lsort -dictionary $names
}

proc micron {value} { expr {$value / double($::dbu)} }

proc snap {value grid} { expr {round($value / $grid) * $grid} }

set tiles [instances_of am_tile]
if {[llength $tiles] != 8} { error "expected 8 am_tile instances, found [llength $tiles]" }
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [micron [$tile_master getWidth]]
set tile_height [micron [$tile_master getHeight]]

# Outline from the stack: bottom strip, two tile rows, band, two tile rows, top strip
set strip_height [expr {$strip_steps * $grid_y}]
set channel_height [expr {$channel_steps * $grid_y}]
set band_height [expr {$band_steps * $grid_y}]
set die_width [expr {2 * $tile_width + $spine_steps * $grid_x}]
set die_height [expr {2 * $strip_height + 4 * $tile_height + 2 * $channel_height + $band_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "engine %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_height / $die_width}]]

set row_y [list $strip_height]
lappend row_y [expr {[lindex $row_y 0] + $tile_height + $channel_height}]
set band_bottom [expr {[lindex $row_y 1] + $tile_height}]
set band_top [expr {$band_bottom + $band_height}]
lappend row_y $band_top
lappend row_y [expr {$band_top + $tile_height + $channel_height}]

# Tiles k = 2 row + side. Left copies are R0 and right copies MY, so all pins
# face the spine and one pin order serves both.
set right_x [expr {$die_width - $tile_width}]
foreach name $tiles {
    set index [regsub -all {\D} $name {}]
    set y [lindex $row_y [expr {$index / 2}]]
    if {$index % 2 == 0} {
        place_macro -macro_name $name -location [list 0 $y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $right_x $y] -orientation MY -exact
    }
}

# Band memories
# The fitter fills the ring around the keep-out, and the memories stand just outside it
# with their pin edges turned towards it. The hit store is two groups of three layers,
# directory above hit list: layers 0 to 2 west of the ring, turned MY, and layers 3 to 5
# east of the constants memory, which faces the keep-out from the east beside the fitter's
# multipliers.
set store [instances_of fakeram_256x64]
set constants [instances_of fakeram_256x128]
if {[llength $store] != 12 || [llength $constants] != 1} {
    error "expected 12 hit-store and 1 constants memories, found [llength $store] and [llength $constants]"
}
set store_master [[$block findInst [lindex $store 0]] getMaster]
set store_width [micron [$store_master getWidth]]
set store_height [micron [$store_master getHeight]]
set constants_master [[$block findInst $constants] getMaster]
set constants_width [micron [$constants_master getWidth]]
set constants_height [micron [$constants_master getHeight]]
set column_pitch [snap [expr {$store_width + $store_channel}] $grid_x]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set lower_y [snap [expr {$band_middle - $store_height - 1}] 0.27]
set upper_y [snap [expr {$band_middle + 1}] 0.27]

# The memories are placed without -exact, so that place_macro moves them the few nm
# that bring their M4 pins onto the M4 tracks. Off the tracks the router finds no
# access point on most of their pins.
set constants_x [snap [expr {[lindex $keepout 2] + $constants_gap}] $grid_x]
set constants_y [snap [expr {$band_middle - $constants_height / 2}] 0.27]
place_macro -macro_name $constants -location [list $constants_x $constants_y] -orientation R0

set west_inner_x [expr {floor(([lindex $keepout 0] - $fitter_ring - $store_width) / $grid_x) * $grid_x}]
set east_inner_x [expr {ceil(($constants_x + $constants_width + $store_channel) / $grid_x) * $grid_x}]
set column 0
foreach {directory list} $store {
    if {$column < 3} {
        set x [expr {$west_inner_x - (2 - $column) * $column_pitch}]
        set orient MY
    } else {
        set x [expr {$east_inner_x + ($column - 3) * $column_pitch}]
        set orient R0
    }
    place_macro -macro_name $directory -location [list $x $upper_y] -orientation $orient
    place_macro -macro_name $list -location [list $x $lower_y] -orientation $orient
    incr column
}

# Monitor keep-out
# Rows are cut around it as well as blocked, so that no tap, endcap or rail is
# left inside. The cut reaches 1 um further, because a rail that ends at the
# obstruction's edge is left without vias.
create_blockage -region $keepout
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x1 keep_y1 keep_x2 keep_y2
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keep_x1 $keep_y1 $keep_x2 $keep_y2
}
set margin [expr {round(1.0 * $dbu)}]
set cut_x1 [expr {$keep_x1 - $margin}]
set cut_y1 [expr {$keep_y1 - $margin}]
set cut_x2 [expr {$keep_x2 + $margin}]
set cut_y2 [expr {$keep_y2 + $margin}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2} continue
    if {[$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} continue
    set row_site [$row getSite]
    set site_width [$row_site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y0 [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x1 - $row_x) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $row_x $row_y0 $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + (($cut_x2 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_x $row_y0 $orient HORIZONTAL $east_sites $site_width
    }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0.5 -halo_width_y 0.27

# Power grid
source flow/engine/pdn.tcl

# Pins
# Every interface group has a stretch of its own on the bottom edge, beside clk on
# the spine axis: westwards rst_n, scan_en, chain 8, hit layers 2 to 0 and the chains
# of the left tiles, eastwards hit layers 3 to 5, the chains of the right tiles,
# chain 9 and the APB bus. The track port takes the middle of the top edge.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set spine_axis [expr {$die_width / 2}]
set clock_x [expr {0.012 + round(($spine_axis - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.1] -pin_size {0.024 0.2}

proc hit_layer {layer} {
    set ports [list "hit_valid\[$layer\]"]
    for {set bit [expr {32 * $layer}]} {$bit < 32 * ($layer + 1)} {incr bit} { lappend ports "hit_data\[$bit\]" }
    lappend ports "hit_ready\[$layer\]"
}

proc scan_chain {chain} { list "scan_in\[$chain\]" "scan_out\[$chain\]" }

set west_groups [list rst_n scan_en [scan_chain $core_chain] [hit_layer 2] [hit_layer 1] [hit_layer 0]]
foreach chain {0 2 4 6} { lappend west_groups [scan_chain $chain] }
set east_groups [list [hit_layer 3] [hit_layer 4] [hit_layer 5]]
foreach chain {1 3 5 7} { lappend east_groups [scan_chain $chain] }
lappend east_groups [scan_chain $apb_chain] [get_ports apb_*]

# The pin placer puts pins on every second M5 track and leaves out the places within
# 0.072 um of an M5 strap that reaches the edge. The stretches are counted in the
# places it keeps, or a group that meets a strap runs short of places.
proc edge_slots {edge} {
    set die [$::block getDieArea]
    set reach [expr {round(0.2 * $::dbu)}]
    set straps {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                if {$edge eq "bottom" && [$box yMin] > [$die yMin] + $reach} continue
                if {$edge eq "top" && [$box yMax] < [$die yMax] - $reach} continue
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set clearance [expr {round(0.084 * $::dbu)}]
    set slots {}
    for {set x [expr {round(0.012 * $::dbu)}]} {$x < [$die xMax]} {incr x [expr {round(0.096 * $::dbu)}]} {
        set free 1
        foreach strap $straps {
            if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
                set free 0
                break
            }
        }
        if {$free} { lappend slots [micron $x] }
    }
    return $slots
}

# Each group gets its pins' places and one spare, and two places are left between groups.
set bottom_slots [edge_slots bottom]
foreach side {west east} {
    if {$side eq "west"} {
        set slots [lsort -real -decreasing [lmap x $bottom_slots { if {$x > $clock_x - 0.15} continue; set x }]]
    } else {
        set slots [lsort -real [lmap x $bottom_slots { if {$x < $clock_x + 0.15} continue; set x }]]
    }
    set index 0
    foreach ports [set ${side}_groups] {
        set taken [lrange $slots $index [expr {$index + [llength $ports]}]]
        set low [expr {[tcl::mathfunc::min {*}$taken] - 0.048}]
        set high [expr {[tcl::mathfunc::max {*}$taken] + 0.048}]
        set_io_pin_constraint -pin_names $ports -region [format "bottom:%.3f-%.3f" $low $high]
        incr index [expr {[llength $ports] + 3}]
    }
}
set track_ports [get_ports track_*]
set nearest [lsort -real -index 1 [lmap x [edge_slots top] { list $x [expr {abs($x - $clock_x)}] }]]
set taken [lmap slot [lrange $nearest 0 [llength $track_ports]] { lindex $slot 0 }]
set_io_pin_constraint -pin_names $track_ports \
    -region [format "top:%.3f-%.3f" [expr {[tcl::mathfunc::min {*}$taken] - 0.048}] [expr {[tcl::mathfunc::max {*}$taken] + 0.048}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Track port reset synchronizer
# Its output masks track_valid, at the top edge, while rst_n enters at the bottom.
# A region in the spine splits the 730 um between the rst_n bound of one period
# and the track port's own budget.
set region [odb::dbRegion_create $block track_port_reset]
$region setRegionType INCLUSIVE
lassign [lmap value $track_reset_region { expr {round($value * $dbu)} }] region_x1 region_y1 region_x2 region_y2
odb::dbBox_create $region $region_x1 $region_y1 $region_x2 $region_y2
set group [odb::dbGroup_create $region track_port_reset]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_track_port_reset.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {!$members} { error "no instance of u_track_port_reset found" }

# Scan flops
# Synchronizer stages stay plain flops, since a scan path would give their
# first stage a second load.
set enable [port_net $block scan_en]
set flops {}
set kept 0
foreach inst [$block getInsts] {
    if {[scan_twin_name [[$inst getMaster] getName]] eq ""} continue
    if {[string match $synchronizer_pattern [$inst getName]]} {
        incr kept
        continue
    }
    lappend flops $inst
}
foreach inst $flops {
    set twin [[ord::get_db] findMaster [scan_twin_name [[$inst getMaster] getName]]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
}
puts "swapped [llength $flops] flops to their scan twins, kept $kept synchronizer flops"
global_connect

# Utilization of the top's own regions
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set report [open $results/reports/floorplan_utilization.txt w]
puts $report [format "die_um %.3f %.3f\naspect %.3f\ntop_cell_area_um2 %.1f\ntop_row_area_um2 %.1f\ntop_utilization_pct %.2f" \
    $die_width $die_height [expr {$die_height / $die_width}] [micron [micron $cell_area]] [micron [micron $row_area]] \
    [expr {100 * $cell_area / $row_area}]]
close $report

# Every pin of the cells and memories must have an access point for the router
pin_access

save_stage 2_floorplan
