# am_engine clock tree, port register balance and repair behind the tree

source flow/common/setup.tcl
source flow/common/clock.tcl
load_stage 3_place
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Memories and tiles come off the clock before the tree and hang on the register tree
# after it. With the tiles' clock pins as sinks, the builder led their wires round the
# tiles' blockages and padded the tree to 70 levels and 2.5 ns. Each tile's buffer hangs
# as many levels above the leaves as its Liberty's insertion delay takes, so the tile's
# own flops see about the mean arrival of the top's.
set detached [detach_memory_clocks]
set tile_insertion 0.0
foreach lib $::env(BLOCK_SLOW_LIBS) {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit : "1(\w+)"} $text -> unit]} { error "$lib gives no time unit" }
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
        error "$lib gives no max_clock_tree_path"
    }
    set tile_insertion [expr {$value * ($unit eq "ns" ? 1000.0 : 1.0)}]
}
set tile_levels [expr {int(round($tile_insertion / $clock_level_delay))}]
set hang_levels [dict merge $memory_clock_levels [dict create am_tile $tile_levels]]
puts [format "tile insertion delay %.1f ps: tile clock pins hang %d levels above the leaves" $tile_insertion $tile_levels]

# tree, with clock wires estimated on M5 as behind it (see load_stage)
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set attached [attach_memory_clocks $detached clk $memory_clock_buffer $hang_levels]
global_connect
puts "memory and tile clock pins on the register tree: $attached"
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# repair behind the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Arrival of the port registers and the tiles' clock pins against the mean, at the slow corner
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set port_registers [dict create]
foreach {ports direction} {{hit_valid[*] hit_data[*] track_ready} from {hit_ready[*] track_valid track_data[*]} to} {
    if {$direction eq "from"} {
        set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name ne "" && [llength [get_pins -quiet $name/CLK]]} { dict set port_registers $name 1 }
    }
}
set report [open $results/reports/4_cts_arrival.txt w]
puts $report [format "mean_arrival_ps %.1f" $mean]
set worst 0.0
foreach name [dict keys $port_registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {![llength $clock_pin]} { error "port register $name has no CLK pin" }
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
    puts $report [format "port_register %s %+.1f" $name $offset]
    set worst [expr {max($worst, abs($offset))}]
}
set counted [dict size $port_registers]
if {!$counted} { error "no port register found" }
puts $report [format "port_registers %d\nport_register_offset_ps %.1f" $counted $worst]
foreach tile [get_cells -filter "ref_name == am_tile" *] {
    set arrival [get_property [get_pins [get_full_name $tile]/clk] arrival_max_rise]
    puts $report [format "tile_clock_pin %s %.1f" [get_full_name $tile] $arrival]
}
close $report
puts [format "port registers: %d, furthest %.1f ps from the mean arrival of %.1f ps" $counted $worst $mean]

report_clock_skew > $results/reports/4_cts_skew.txt
report_stage 4_cts
save_stage 4_cts
