# am_tile routing: global route, repair on its wires, detailed route and fill

source flow/common/setup.tcl
load_stage 4_cts 1
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

# global route and repair on its wires
global_route -congestion_report_file $results/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route

# detailed route
detailed_route -output_drc $results/reports/5_route_drc.rpt -or_seed $route_seed -verbose 0
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_route
