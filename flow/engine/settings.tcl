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

# region of the track port's reset synchronizer, in the spine beside tiles 4 and 5
set track_reset_region {226 480 252 492}

# monitor keep-out, 50 x 50 um on the spine axis (x 239.328) at mid-height (y 384.48),
# blocked for cells and for wires on M1 to M7
set keepout {214.328 359.48 264.328 409.48}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# band memories: the fitter's ring reaches this far west of the keep-out and the
# constants memory stands this far east of it
set store_channel 10.0
set fitter_ring 45.0
set constants_gap 40.0

# scan: chains 0 to 7 run through the tiles, 8 and 9 hold the top's registers
set synchronizer_pattern {*_sync.stage*}
set core_chain 8
set apb_chain 9
set scan_enable_delay 300
set scan_enable_cycles 13

# routing and cells
set min_layer M2
set max_layer M7
set clock_min_layer M4
# Clock buffers in SLVT, as in the tile. With RVT buffers the top's tree slowed down
# more from the fast to the slow corner than the tiles' trees, and a tree balanced at
# the slow corner clocked the tiles' registers 34 to 41 ps late at the fast one.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew 30
# the hit and track port registers must lie within this of the mean arrival (ps)
set port_register_skew 30
# Each memory's clock gate hangs on a buffer some levels above the leaves. The 50 ps
# hold of the memories' inputs makes a late memory clock expensive: with ungated
# memories at one level, a thousand write data pins took two to six hold buffers each.
set memory_clock_buffer BUFx12_ASAP7_75t_SL
# The memories' clock gates come from the RTL as ICGx1 in RVT, which took 178 ps at the
# slow corner to drive an SRAM's clock pin and clocked the SRAMs 140 ps after the flops
# (3,869 hold buffers behind the tree against 1,530 in release 1.0). They are sized up
# when they are hung on the tree.
set memory_clock_gate ICGx8DC_ASAP7_75t_SL
# Two levels above the leaves put the memory gates within -8 and +14 ps of the free
# registers' mean at the slow corner. Three levels clocked the memories up to 38 ps
# early, which cost 30 ps of setup in flat timing.
set memory_clock_levels {fakeram_256x128 2 fakeram_256x64 2}
set rst_buffer BUFx12f_ASAP7_75t_SL
set port_buffer BUFx4_ASAP7_75t_SL
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set placement_density 0.55
# A margin of 10 ps doubled the hold buffers after the tree; with 3 ps sign-off read
# +6 ps of hold at the fast corner.
set hold_margin 3
# Hold repair may use the two fastest delay cells, which the kit's list bars for other
# repairs. With the two slowest alone, three of them (287 ps) landed on a hit input
# ahead of its setup cone and cost 150 ps of setup. With all four, an HB4xp67 (142 ps
# at the slow corner) still stood ahead of five hit input registers.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
set setup_margin 0
# Repair times wires without crosstalk, as sign-off does (see the constraints hook)
set repair_crosstalk 0
set routing_adjustment 0.25
# fill and decap cells of every Vt, since each row piece takes the implant of its neighbours
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# ECO on the routed database: rounds of repair on extracted wires, and the margins
# that end them (ps)
set eco_rounds 2
set eco_setup_margin 0
# Sign-off read hold 1.5 ps short on track_ready paths where the flow read +4.2 ps
set eco_hold_margin 10
