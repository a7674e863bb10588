# am_engine sign-off: the top with eight hardened am_tile copies

include = "signoff/am_engine.limits.toml"
design = "design.json"
patience = 3

# The build folder of make's BUILD; -D build=FOLDER judges another one
[vars]
build = "build"

[files]
synth = "$build/synth/am_engine.v"
def = "$build/flow/am_engine/6_eco.def"
gds = "$build/flow/am_engine/am_engine.gds"

# Hardened tile, from the tile flow
[[macro]]
name = "am_tile"
lef = "$build/flow/am_tile/am_tile.lef"
gds = "$build/flow/am_tile/am_tile.gds"
lib = { slow = "$build/flow/am_tile/am_tile_slow.lib", typical = "$build/flow/am_tile/am_tile_typical.lib", fast = "$build/flow/am_tile/am_tile_fast.lib" }

# Kit memories, with our own models (a write replaces the word)
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The tiles' bitmap banks, needed here because the tile's RTL is part of the top's
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/am_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/am_engine.shift.sdc"]

# Scan ports in the functional mode, where they are quiet: the hit ports' budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# APB transfers are word aligned, so the byte offset of the address is not decoded.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned; the two byte-offset bits are not decoded"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chain 8 and 9 are stitched through the top's flops after placement, and chains 0 to 7 through the tiles"

# Crossings between apb_pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_config_master.acknowledge"]
reason = "the four-phase APB handshake, one two-stage synchronizer in each direction"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_address", "u_apb_slave.request_wdata",
        "u_config_master.response_rdata", "u_config_master.response_error"]
reason = "transfer fields held while the request is up, response held while the acknowledge is up; the response registers have no reset, so they also hold after a core reset drops the acknowledge, for the at least three apb_pclk periods of rst_n in which the APB side sees it fall"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset enters through the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "the resets stay released during scan shift"

# A case of verif/cases that fills the banks' road queues and the crossbar queues of
# every tile, for two mutants that the release bench leaves alive: a road queue's room
# held at 1, and the room test of a crossbar queue with eight IDs
[[extra_bench]]
top = "am_engine_tb"
files = ["tb/am_engine_tb.sv"]
plusargs = ["+test=alias +case=../../verif/cases/engine_queue_full"]

# Bumps on M9: each rail has a bump every 50 um in x and y, on the middle one of its
# three M9 straps (VSS from x 12.5 to 462.5, VDD from x 37.5 to 437.5, at a pitch of 50 um), in 15
# rows from y 25 to y 725 um.
[power]
sources.VDD = [
    ["M9", 37.5, 25.0], ["M9", 87.5, 25.0], ["M9", 137.5, 25.0], ["M9", 187.5, 25.0], ["M9", 237.5, 25.0], ["M9", 287.5, 25.0], ["M9", 337.5, 25.0], ["M9", 387.5, 25.0], ["M9", 437.5, 25.0],
    ["M9", 37.5, 75.0], ["M9", 87.5, 75.0], ["M9", 137.5, 75.0], ["M9", 187.5, 75.0], ["M9", 237.5, 75.0], ["M9", 287.5, 75.0], ["M9", 337.5, 75.0], ["M9", 387.5, 75.0], ["M9", 437.5, 75.0],
    ["M9", 37.5, 125.0], ["M9", 87.5, 125.0], ["M9", 137.5, 125.0], ["M9", 187.5, 125.0], ["M9", 237.5, 125.0], ["M9", 287.5, 125.0], ["M9", 337.5, 125.0], ["M9", 387.5, 125.0], ["M9", 437.5, 125.0],
    ["M9", 37.5, 175.0], ["M9", 87.5, 175.0], ["M9", 137.5, 175.0], ["M9", 187.5, 175.0], ["M9", 237.5, 175.0], ["M9", 287.5, 175.0], ["M9", 337.5, 175.0], ["M9", 387.5, 175.0], ["M9", 437.5, 175.0],
    ["M9", 37.5, 225.0], ["M9", 87.5, 225.0], ["M9", 137.5, 225.0], ["M9", 187.5, 225.0], ["M9", 237.5, 225.0], ["M9", 287.5, 225.0], ["M9", 337.5, 225.0], ["M9", 387.5, 225.0], ["M9", 437.5, 225.0],
    ["M9", 37.5, 275.0], ["M9", 87.5, 275.0], ["M9", 137.5, 275.0], ["M9", 187.5, 275.0], ["M9", 237.5, 275.0], ["M9", 287.5, 275.0], ["M9", 337.5, 275.0], ["M9", 387.5, 275.0], ["M9", 437.5, 275.0],
    ["M9", 37.5, 325.0], ["M9", 87.5, 325.0], ["M9", 137.5, 325.0], ["M9", 187.5, 325.0], ["M9", 237.5, 325.0], ["M9", 287.5, 325.0], ["M9", 337.5, 325.0], ["M9", 387.5, 325.0], ["M9", 437.5, 325.0],
    ["M9", 37.5, 375.0], ["M9", 87.5, 375.0], ["M9", 137.5, 375.0], ["M9", 187.5, 375.0], ["M9", 237.5, 375.0], ["M9", 287.5, 375.0], ["M9", 337.5, 375.0], ["M9", 387.5, 375.0], ["M9", 437.5, 375.0],
    ["M9", 37.5, 425.0], ["M9", 87.5, 425.0], ["M9", 137.5, 425.0], ["M9", 187.5, 425.0], ["M9", 237.5, 425.0], ["M9", 287.5, 425.0], ["M9", 337.5, 425.0], ["M9", 387.5, 425.0], ["M9", 437.5, 425.0],
    ["M9", 37.5, 475.0], ["M9", 87.5, 475.0], ["M9", 137.5, 475.0], ["M9", 187.5, 475.0], ["M9", 237.5, 475.0], ["M9", 287.5, 475.0], ["M9", 337.5, 475.0], ["M9", 387.5, 475.0], ["M9", 437.5, 475.0],
    ["M9", 37.5, 525.0], ["M9", 87.5, 525.0], ["M9", 137.5, 525.0], ["M9", 187.5, 525.0], ["M9", 237.5, 525.0], ["M9", 287.5, 525.0], ["M9", 337.5, 525.0], ["M9", 387.5, 525.0], ["M9", 437.5, 525.0],
    ["M9", 37.5, 575.0], ["M9", 87.5, 575.0], ["M9", 137.5, 575.0], ["M9", 187.5, 575.0], ["M9", 237.5, 575.0], ["M9", 287.5, 575.0], ["M9", 337.5, 575.0], ["M9", 387.5, 575.0], ["M9", 437.5, 575.0],
    ["M9", 37.5, 625.0], ["M9", 87.5, 625.0], ["M9", 137.5, 625.0], ["M9", 187.5, 625.0], ["M9", 237.5, 625.0], ["M9", 287.5, 625.0], ["M9", 337.5, 625.0], ["M9", 387.5, 625.0], ["M9", 437.5, 625.0],
    ["M9", 37.5, 675.0], ["M9", 87.5, 675.0], ["M9", 137.5, 675.0], ["M9", 187.5, 675.0], ["M9", 237.5, 675.0], ["M9", 287.5, 675.0], ["M9", 337.5, 675.0], ["M9", 387.5, 675.0], ["M9", 437.5, 675.0],
    ["M9", 37.5, 725.0], ["M9", 87.5, 725.0], ["M9", 137.5, 725.0], ["M9", 187.5, 725.0], ["M9", 237.5, 725.0], ["M9", 287.5, 725.0], ["M9", 337.5, 725.0], ["M9", 387.5, 725.0], ["M9", 437.5, 725.0],
]
sources.VSS = [
    ["M9", 12.5, 25.0], ["M9", 62.5, 25.0], ["M9", 112.5, 25.0], ["M9", 162.5, 25.0], ["M9", 212.5, 25.0], ["M9", 262.5, 25.0], ["M9", 312.5, 25.0], ["M9", 362.5, 25.0], ["M9", 412.5, 25.0], ["M9", 462.5, 25.0],
    ["M9", 12.5, 75.0], ["M9", 62.5, 75.0], ["M9", 112.5, 75.0], ["M9", 162.5, 75.0], ["M9", 212.5, 75.0], ["M9", 262.5, 75.0], ["M9", 312.5, 75.0], ["M9", 362.5, 75.0], ["M9", 412.5, 75.0], ["M9", 462.5, 75.0],
    ["M9", 12.5, 125.0], ["M9", 62.5, 125.0], ["M9", 112.5, 125.0], ["M9", 162.5, 125.0], ["M9", 212.5, 125.0], ["M9", 262.5, 125.0], ["M9", 312.5, 125.0], ["M9", 362.5, 125.0], ["M9", 412.5, 125.0], ["M9", 462.5, 125.0],
    ["M9", 12.5, 175.0], ["M9", 62.5, 175.0], ["M9", 112.5, 175.0], ["M9", 162.5, 175.0], ["M9", 212.5, 175.0], ["M9", 262.5, 175.0], ["M9", 312.5, 175.0], ["M9", 362.5, 175.0], ["M9", 412.5, 175.0], ["M9", 462.5, 175.0],
    ["M9", 12.5, 225.0], ["M9", 62.5, 225.0], ["M9", 112.5, 225.0], ["M9", 162.5, 225.0], ["M9", 212.5, 225.0], ["M9", 262.5, 225.0], ["M9", 312.5, 225.0], ["M9", 362.5, 225.0], ["M9", 412.5, 225.0], ["M9", 462.5, 225.0],
    ["M9", 12.5, 275.0], ["M9", 62.5, 275.0], ["M9", 112.5, 275.0], ["M9", 162.5, 275.0], ["M9", 212.5, 275.0], ["M9", 262.5, 275.0], ["M9", 312.5, 275.0], ["M9", 362.5, 275.0], ["M9", 412.5, 275.0], ["M9", 462.5, 275.0],
    ["M9", 12.5, 325.0], ["M9", 62.5, 325.0], ["M9", 112.5, 325.0], ["M9", 162.5, 325.0], ["M9", 212.5, 325.0], ["M9", 262.5, 325.0], ["M9", 312.5, 325.0], ["M9", 362.5, 325.0], ["M9", 412.5, 325.0], ["M9", 462.5, 325.0],
    ["M9", 12.5, 375.0], ["M9", 62.5, 375.0], ["M9", 112.5, 375.0], ["M9", 162.5, 375.0], ["M9", 212.5, 375.0], ["M9", 262.5, 375.0], ["M9", 312.5, 375.0], ["M9", 362.5, 375.0], ["M9", 412.5, 375.0], ["M9", 462.5, 375.0],
    ["M9", 12.5, 425.0], ["M9", 62.5, 425.0], ["M9", 112.5, 425.0], ["M9", 162.5, 425.0], ["M9", 212.5, 425.0], ["M9", 262.5, 425.0], ["M9", 312.5, 425.0], ["M9", 362.5, 425.0], ["M9", 412.5, 425.0], ["M9", 462.5, 425.0],
    ["M9", 12.5, 475.0], ["M9", 62.5, 475.0], ["M9", 112.5, 475.0], ["M9", 162.5, 475.0], ["M9", 212.5, 475.0], ["M9", 262.5, 475.0], ["M9", 312.5, 475.0], ["M9", 362.5, 475.0], ["M9", 412.5, 475.0], ["M9", 462.5, 475.0],
    ["M9", 12.5, 525.0], ["M9", 62.5, 525.0], ["M9", 112.5, 525.0], ["M9", 162.5, 525.0], ["M9", 212.5, 525.0], ["M9", 262.5, 525.0], ["M9", 312.5, 525.0], ["M9", 362.5, 525.0], ["M9", 412.5, 525.0], ["M9", 462.5, 525.0],
    ["M9", 12.5, 575.0], ["M9", 62.5, 575.0], ["M9", 112.5, 575.0], ["M9", 162.5, 575.0], ["M9", 212.5, 575.0], ["M9", 262.5, 575.0], ["M9", 312.5, 575.0], ["M9", 362.5, 575.0], ["M9", 412.5, 575.0], ["M9", 462.5, 575.0],
    ["M9", 12.5, 625.0], ["M9", 62.5, 625.0], ["M9", 112.5, 625.0], ["M9", 162.5, 625.0], ["M9", 212.5, 625.0], ["M9", 262.5, 625.0], ["M9", 312.5, 625.0], ["M9", 362.5, 625.0], ["M9", 412.5, 625.0], ["M9", 462.5, 625.0],
    ["M9", 12.5, 675.0], ["M9", 62.5, 675.0], ["M9", 112.5, 675.0], ["M9", 162.5, 675.0], ["M9", 212.5, 675.0], ["M9", 262.5, 675.0], ["M9", 312.5, 675.0], ["M9", 362.5, 675.0], ["M9", 412.5, 675.0], ["M9", 462.5, 675.0],
    ["M9", 12.5, 725.0], ["M9", 62.5, 725.0], ["M9", 112.5, 725.0], ["M9", 162.5, 725.0], ["M9", 212.5, 725.0], ["M9", 262.5, 725.0], ["M9", 312.5, 725.0], ["M9", 362.5, 725.0], ["M9", 412.5, 725.0], ["M9", 462.5, 725.0],
]
