# am_tile layout settings (um)

# outline: 130 x 1.728 by 18 x 8.64 (224.64 x 155.52 um), so that copies placed on that
# grid share the top's tracks. Sized for 62% utilization of the routed tile: the first
# outline of 122 x 17 steps held the frozen RTL at 69.4% (see doc/spec.rst, Sizes).
set die_width [expr {130 * 1.728}]
set die_height [expr {18 * 8.64}]
set site asap7sc7p5t
set utilization_target 0.62

# memories
set pin_channel 4.32
# Backs of neighbouring pairs stay apart by more than the M4 spacing of their obstructions.
set pair_gap 0.2
# rows kept above the memory row for the registers and clock cells of the control pins
set clock_strip 2.16
set macro_halo 1.08
set bitmap_pitch 30.24

# pins
set pin_layers {M4 M6}
set pin_step 0.384
set pin_group_gap 2.16

# scan enable budget while the flow times it free (the functional mode holds it at 0)
set scan_enable_delay 444
set scan_enable_cycles 13

# routing and cells
set min_layer M2
set max_layer M6
set clock_min_layer M4
# The tree is built of SLVT buffers. Port paths count from the mean arrival at the
# registers and lose the early and late derates of the whole insertion delay, so a
# shorter tree is worth more here than its leakage. With RVT buffers the tree had nine
# levels and 364 to 436 ps at the slow corner, with SLVT six levels and 203 to 262 ps.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Skew bound of the tree, where the layout tool takes one (tools/pnr_hooks.tcl). Port
# paths count from the mean arrival, so registers far from it lose setup or hold there.
set clock_max_skew 25
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# fill and decap cells of every Vt, since each row piece takes the implant of its neighbours
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
set placement_density 0.70
# Seeds of the placer and the router, given so that a rerun draws the same. Results then
# repeat for the same inputs and thread count, which is part of every stage's stamp.
set placement_seed 1
set route_seed 0
# The timing aim of the repair already holds what switching neighbours take from hold
# slack, so a margin on top of it would be paid twice.
set hold_margin 0
set setup_margin 0
# Placement is timed with an ideal clock, so its repair keeps room for the skew of the
# tree and the derate on its branches, which took about 60 ps at the tree.
set place_setup_margin 40
set routing_adjustment 0.25

# ECO on the routed database: what the repair aims at on extracted wires. The hold
# margin is not for crosstalk, which the timing aim holds already, but for flat timing
# at the top, which reads hold inside the tile 4 to 6 ps worse than the tile alone.
# The setup margin covers the few ps by which sign-off can read worse than the flow.
set eco_rounds 3
set eco_setup_margin 10
set eco_hold_margin 10

# Repair times wires without crosstalk, as sign-off does (see the constraints hook)
set repair_crosstalk 0
