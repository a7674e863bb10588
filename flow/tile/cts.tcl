# am_tile clock tree and repair behind it

source flow/common/setup.tcl
source flow/common/clock.tcl
load_stage 3_place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Tree, with clock wires estimated on M5 as behind it (see load_stage). The tree is
# built through the clock gates, and each gate takes the place of a leaf buffer where
# its sinks fit one cluster, so the memories sit one gate below the leaf buffers' nets
# like the registers. Without a bound on skew the builder spends up to a tenth of the
# period on skew between registers, which port paths pay for.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable {*}[run_hook cts_arguments]
global_connect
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $results/reports/4_cts_skew.txt
report_memory_clocks $results/reports/4_cts_memory_clocks.txt
report_stage 4_cts
save_stage 4_cts
