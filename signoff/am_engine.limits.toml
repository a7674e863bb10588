# am_engine: the top, with eight am_tile instances as hardened blocks.

kind = "block"
kit = "asap7"
cells = 70000                  # ceiling: twice the top's own estimate of 35,000 cells

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail

[power]
macro_mw.fakeram_256x128 = 1.8     # per macro, for the IR analysis
macro_mw.fakeram_256x64 = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.7407          # crossings and asynchronous inputs: one core clock period at most

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407             # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.300]        # link receivers below
output_ns = [0.0, 0.300]       # hit_ready back to the same receivers

[[timing.port]]
name = ["track_*"]
modes = ["func"]
input_ns = [0.0, 0.370]        # track_ready from the serializer above
output_ns = [0.0, 0.370]       # serializer above

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]          # tester budget: 30% of the shift period
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_hit_cycles"    # FIGURE hit_cycles: cycles per accepted hit per layer, sustained workload
max = 16.0

[[goal]]
figure = "bench_fit_cycles"    # FIGURE fit_cycles: cycles per fit while the fitter has roads queued
max = 6.0

[[goal]]
figure = "die_area_um2"        # eight tiles at 62% utilization in four pairs, spine, band and strips, aspect about 1.6
max = 380000.0
