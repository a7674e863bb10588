# am_tile: the pattern tile, hardened once and placed eight times in am_engine

include = "signoff/am_tile.limits.toml"
design = "designs/am_tile.json"

# The build folder of make's BUILD; -D build=FOLDER judges another one
[vars]
build = "build"

[files]
synth = "$build/synth/am_tile.v"
def = "$build/flow/am_tile/6_eco.def"
gds = "$build/flow/am_tile/am_tile.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/am_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/am_tile.shift.sdc"]

# Port budgets of the engine's bus plan: the top spends 60% of the period outside
# the tile on each side, counted from the mean clock arrival at the registers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

# The tile keeps each bank's event parity itself, toggled at the end markers, so the
# lanes' parity bits are not read here. The broadcast carries them for the top.
[[allow]]
what = "unread_input"
names = ["bc_lane[10]", "bc_lane[24]", "bc_lane[38]", "bc_lane[52]", "bc_lane[66]", "bc_lane[80]"]
reason = "the lane's event parity bit; every bank counts its own parity from the end markers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops and the chain are put in by the layout flow after synthesis"

# Cases of verif/cases for two mutants that the release bench leaves alive: a link of
# 17 rows (bit 4) on layer 3, and the arbiter's first grant after reset
[[extra_bench]]
top = "am_tile_tb"
files = ["tb/am_tile_tb.sv"]
plusargs = ["+test=basic +case=../../verif/cases/tile_long_link",
            "+test=queue +case=../../verif/cases/tile_first_grant"]
