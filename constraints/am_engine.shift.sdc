# am_engine scan shift mode (ps, fF)

set shift_period 10000.0
set core_period 740.7

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable held high for the whole shift mode, at the scan flops' SE pins only.
# Held at the port, it would also hold the clock gates' test enable, and the timer then
# passes no clock edge through a gate, so every gated register and memory would go
# untimed. The gates' test enable stays free and is timed from the port, and so are
# the tiles' enable pins, whose views are functional. A netlist without scan flops
# (before the swap) is timed with the enable free.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# Derates
# The SRAMs have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Core clock ports
# The tester drives and strobes every port within 3 ns of its clock.
set core_clock [at_mean_arrival clk]

set core_inputs [get_ports {hit_valid[*] hit_data[*] track_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {hit_ready[*] track_valid track_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB clock ports
set apb_clock [at_mean_arrival apb_pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[9]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[9]}]
set_input_delay {*}$apb_clock -max 3000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 3000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Clock domain crossings
# The tester runs clk and apb_pclk without a phase relation, and each chain
# stays in one domain. The remaining crossings end on synchronizers and get the
# functional mode's bound of one core period, with no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and apb_presetn reach only their reset synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
