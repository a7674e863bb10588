# am_engine layout settings (um)

# outline grid: common multiples of the site, the row and every routing pitch
set grid_x 1.728
set grid_y 8.64
set site asap7sc7p5t

# vertical stack in grid steps: strips, channels between paired tile rows, band
set strip_steps 2
set channel_steps 1
set band_steps 11
set spine_steps 17

# monitor keep-out, blocked for cells and for wires on M1 to M7
set keepout {200 345 250 395}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# band memories
set store_channel 10.0
set constants_gap 30.0

# scan: chains 0 to 7 run through the tiles, 8 and 9 hold the top's registers
set synchronizer_pattern {*_sync.stage*}
set core_chain 8
set apb_chain 9
set scan_enable_delay 300

# routing and cells
set min_layer M2
set max_layer M7
set clock_min_layer M4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set placement_density 0.55
set hold_margin 10
set setup_margin 0
