# Vicenza-DOA sign-off, flat block with ten SRAM macros
include = ["signoff/doa.limits.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/synth/doa_synth.v"
def = "build/flow/results/asap7/doa/base/6_final.def"
gds = "build/flow/results/asap7/doa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/doa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doa_shift.sdc"]

# kit macros, with the project's behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into eight chains after placement"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["req_level", "ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata", "core_rdata"]
reason = "address, data and write enable are held by the master until the acknowledge, and read data is held until the request falls; each is sampled only behind the synchronised level"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only their two-flop reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift the synchronisers' scan muxes take the chain and not the reset pin, and the resets stay inactive"

[power]
mode = "func"
