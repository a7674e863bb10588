# am_engine functional mode (ps, fF)

set core_period 740.7
set apb_period 10000.0

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable held low in the functional mode
# The chains are shifted only in the shift mode, so the functional mode times
# the capture paths alone.
set_case_analysis 0 [get_ports scan_en]

# Derates
# The SRAMs have a typical view only, so they carry twice the cells' derate.
# The tiles are timed by their own Liberty views at every corner.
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

# Core clock interface
set core_clock [at_mean_arrival clk]

set hit_inputs [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$core_clock -max 300 $hit_inputs
set_input_delay {*}$core_clock -min 0 $hit_inputs
set_output_delay {*}$core_clock -max 300 [get_ports {hit_ready[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {hit_ready[*]}]

set_input_delay {*}$core_clock -max 370 [get_ports track_ready]
set_input_delay {*}$core_clock -min 0 [get_ports track_ready]
set track_outputs [get_ports {track_valid track_data[*]}]
set_output_delay {*}$core_clock -max 370 $track_outputs
set_output_delay {*}$core_clock -min 0 $track_outputs

# Chains 0 to 8 belong to clk. Their ports are quiet in this mode and get the
# hit ports' budget.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 300 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core_clock -min 0 [concat $core_scan_inputs [get_ports scan_en]]
set_output_delay {*}$core_clock -max 300 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# The chain ports are only shifted in the shift mode. Here they carry nothing that
# is captured or strobed, and the wires to the upper tiles run 600 um, so setup
# gets two periods and hold stays at the same edge. Every functional bench run
# drives new random values on all scan_in bits each cycle with scan_en low, and
# matches the model (run scan-noise-1, the bench groups of both levels).
set_multicycle_path -setup 2 -from $core_scan_inputs
set_multicycle_path -hold 1 -from $core_scan_inputs
set_multicycle_path -setup 2 -to $core_scan_outputs
set_multicycle_path -hold 1 -to $core_scan_outputs

# APB clock interface
set apb_clock [at_mean_arrival apb_pclk]

# Transfers are word aligned and nothing reads apb_paddr[1:0]. A delay on those two
# ports would make each an endpoint with no path, so they get none.
set apb_address {}
for {set bit 2} {$bit < 24} {incr bit} { lappend apb_address "apb_paddr\[$bit\]" }
set apb_inputs [concat [get_ports {apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[9]}] [get_ports $apb_address]]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[9]}]
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Clock domain crossings
# clk and apb_pclk are asynchronous. Every crossing ends on a synchronizer or
# on data that a synchronized handshake holds still, so the path only has to
# settle within one core period and has no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and apb_presetn reach only their reset synchronizers. The bound keeps
# the assertion within one core period, and release is timed from the
# synchronizer output onwards.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
