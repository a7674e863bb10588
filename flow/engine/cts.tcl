# am_engine clock tree, port register balance and repair behind the tree

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/engine/clock_levels.tcl
load_stage 3_place
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# The SRAMs' clock gates come off the clock before the tree and hang on the register
# tree after it, with the SRAMs behind them. The tiles stay sinks of the tree. The
# builder reads each tile's insertion delay from the max_clock_tree_path of its Liberty
# and reaches the tile's clock pin that much ahead of the top's flops, so that the flops
# on both sides of a tile boundary see about one mean arrival.
set detached [detach_memory_clocks am_tile]

# tree, with clock wires estimated on M5 as behind it (see load_stage)
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[run_hook cts_arguments]
set attached [attach_memory_clocks $detached clk $memory_clock_buffer $memory_clock_gate $memory_clock_levels]
global_connect
puts "memory clock gates on the register tree: $attached"
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Gates against the free leaves, before hold repair pads either side
estimate_parasitics -placement
report_clock_gates $results/reports/4_cts_clock_gates.txt clk {slow fast}

# repair behind the tree
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]

# Hold padding lands on paths that also miss setup, such as the hit inputs, whose hold
# need comes from the derates on the tree. Setup is repaired once more with the hold
# buffers kept in place.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
check_placement -verbose

# Arrival across the levels at both corners: top flops, tiles' flops, SRAM clock pins
estimate_parasitics -placement
set port_registers {}
foreach {ports direction} {{hit_valid[*] hit_data[*] track_ready} from {hit_ready[*] track_valid track_data[*]} to} {
    if {$direction eq "from"} {
        set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
    }
    foreach cell $cells {
        if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} { lappend port_registers $cell }
    }
}
if {![llength $port_registers]} { error "no port register found" }
set tile_libs [dict create slow $::env(BLOCK_SLOW_LIBS) fast $::env(BLOCK_FAST_LIBS)]
set port_offsets [report_clock_levels $results/reports/4_cts_clock_levels.txt {slow fast} $tile_libs $port_registers]
dict for {corner offset} $port_offsets {
    puts [format "port registers at %s: furthest %.1f ps from the mean arrival" $corner $offset]
    if {$offset > $port_register_skew} {
        puts "WARNING: port registers lie over $port_register_skew ps from the mean arrival at $corner"
    }
}

report_clock_skew > $results/reports/4_cts_skew.txt
report_stage 4_cts
save_stage 4_cts
