# am_tile placement: global placement, scan chain, repair and detailed placement

source flow/common/setup.tcl
source flow/common/scan.tcl
load_stage 2_floorplan
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# global placement
global_placement -timing_driven -density $placement_density -random_seed $placement_seed
set chain_length [stitch_scan_chain scan_in scan_out]
puts "scan chain of $chain_length flops"

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Sign-off wants a buffer at every port. Later repairs would take some out (rst_n lost
# its own at global route) or put hold buffers ahead of them, in the path of every
# load, so the nets between the ports and their buffers stay as they are now.
set_dont_touch [get_nets -of_objects [get_ports [concat [all_inputs -no_clocks] [all_outputs]]]]
repair_design
detailed_placement

# timing repair before the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
