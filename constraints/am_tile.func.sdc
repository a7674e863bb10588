# am_tile, functional mode (ps, fF)

# core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is timed in its own mode, so the enable is held off here.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets of the engine's bus plan, counted from the mean clock arrival at the
# registers: the top spends 444 ps before every input and after every output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [get_ports {rst_n bc_lane[*] road_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] scan_in}]
set_input_delay {*}$outside -max 444 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 444 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Write data of the 256x128 memories. One row register drives all ten, is loaded two
# cycles before a memory takes it, and holds until the next command (8 cycles apart at
# least, and none while a clear runs), so these pins get two cycles. An assertion in the configuration unit checks
# that the register never changes in the cycle before a write.
set memory_write_data [get_pins -hierarchical {*/wd_in[*]}]
set_multicycle_path -setup 2 -to $memory_write_data
set_multicycle_path -hold 1 -to $memory_write_data
