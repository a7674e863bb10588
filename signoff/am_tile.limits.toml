# am_tile: one pattern tile, hardened once and placed eight times in am_engine.
# Port budgets belong to the engine's bus plan and stay in signoff/am_tile.toml.

kind = "block"
kit = "asap7"
cells = 72000                  # ceiling: twice the estimate of 36,000 cells

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% static drop per rail

[power]
macro_mw.fakeram_256x128 = 1.8     # per macro, for the IR analysis
macro_mw.fakeregfile_64x64 = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407             # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.022]

[[goal]]
figure = "bench_bitmap_updates"   # FIGURE bitmap_updates: peak sustained updates per cycle, bank stress run
min = 4.0

[[goal]]
figure = "die_area_um2"        # outline for 62% utilization: about 21,500 um2 of cells, taps and SRAMs at RTL freeze
min = 34000.0
max = 35600.0
