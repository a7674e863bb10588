# am_tile, scan shift mode (ps, fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode is defined by the enable, held on at the scan flops' SE pins only. Held
# at the port, it would also hold the clock gates' test enable, and the timer then
# passes no clock edge through a gate, so every gated register and memory would go
# untimed. The gates' test enable stays free and is timed from the port. A netlist
# without scan flops (before the swap) is timed with the enable free.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# tester ports, 3 ns each way
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [get_ports {rst_n bc_lane[*] road_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] scan_in scan_en}]
set_input_delay {*}$outside -max 3000 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
