# am_engine routing: global route, repair on its wires, detailed route, fill and parasitics

source flow/common/setup.tcl
load_stage 4_cts 1
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

# global route and repair on its wires
global_route -congestion_report_file $results/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
check_placement -verbose

# The second global route must end without overflow, which it reports as an error,
# so detailed routing only starts on a clean set of guides.
global_route -congestion_report_file $results/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route

# Fill goes in ahead of detailed routing, because the decap cells have M1 shapes that
# the router must see.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $results/reports/5_route_drc.rpt -verbose 1

# The scan stitch left the nets that once drove scan_out[8] and [9] under the
# ports' names. They are renamed, so that the netlist, DEF and SPEF name each net alike.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || [$bterm getNet] eq $net} continue
    $net rename "[$bterm getName]_stitched"
    puts "renamed net [$bterm getName] to [$net getName]"
}

save_stage 5_route

# Parasitics for each corner. The kit has one set of extraction rules, so the three
# files hold the same values, under the names that each corner's timing reads.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typical fast} {
    write_spef $results/5_route.$corner.spef
}
read_spef $results/5_route.slow.spef
report_stage 5_route
