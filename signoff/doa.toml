# Vicenza-DOA sign-off, flat block with ten SRAM macros
include = ["signoff/doa.limits.toml", "signoff/doa_bumps.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/synth/doa_synth.v"
def = "build/route/results/asap7/doa/base/6_final.def"
gds = "build/route/results/asap7/doa/base/6_final.gds"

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
from = ["u_reg_front.req_level", "u_reg_file.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.held_we", "u_reg_front.held_word", "u_reg_front.held_data", "u_reg_file.core_rdata"]
reason = "address, data and write enable are taken into clk_reg flops as the request rises and held there, and read data is held until the request falls; each is sampled only behind the synchronised level"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only their two-flop reset synchronisers"

# register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "address bits 1:0 select a byte within a word and are ignored; write data bits 31:1 belong to no register field, since the only writable field is ENABLE and the counters clear on any write"

# A bench beside the released one, for a core reset taken while the matrix
# engine holds a detection: STATUS and ENGINE_MAX after it
[[extra_bench]]
top = "doa_engine_reset_tb"
files = ["tests/benches/doa_engine_reset_tb.sv"]
plusargs = ["+test=engine_reset"]

[power]
mode = "func"

# Planted faults of the own checks, each built into a copy of the project and
# its build. The layout targets are named with -o, so that make reads the built
# files of the copy where they lie and never starts the layout flow there.
[[fault]]
name = "scan_flop_without_scan_enable"
build = "python3 tests/faults/scan_enable_cut.py build/flow/results/asap7/doa/base/3_6_place_repair_timing.v u_packer.res_last"
command = "make -o build/flow/results/asap7/doa/base/3_6_place_repair_timing.odb check-scan"
says = "scan_chains: FAIL, 1 faults"
needs = ["build/flow/results/asap7/doa/base/3_6_place_repair_timing.v"]

[[fault]]
name = "packer_full_without_reset"
patch = "tests/faults/packer_full_no_reset.patch"
command = "make check-reset-rtl"
says = "RESET CHECK FAIL"

[[fault]]
name = "engine_busy_without_reset"
patch = "tests/faults/engine_busy_no_reset.patch"
command = "make sim-extra"
says = "register 008 reads 00000100 after a core reset in the middle of a detection"

[[fault]]
name = "netlist_full_without_reset"
build = "python3 tests/faults/flop_holds_state.py"
command = "make -o build/synth/doa_synth.v check-reset-netlist"
says = "RESET CHECK FAIL"
needs = ["build/synth/doa_synth.v"]

[[fault]]
name = "snapshot_pin_on_east_edge"
build = "python3 tests/faults/pin_off_side.py"
command = "make -o build/flow/results/asap7/doa/base/3_6_place_repair_timing.odb check-floorplan"
says = "snap_data[0] on the east side, not west"
needs = ["build/flow/results/asap7/doa/base/2_4_floorplan_pdn.def",
         "build/flow/results/asap7/doa/base/3_6_place_repair_timing.def",
         "build/synth/doa_synth.v"]

[[fault]]
name = "m7_wire_in_reservation"
build = "python3 tests/faults/m7_wire_in_reserve.py"
command = "python3 scripts/route_checks.py m7 --def build/route/results/asap7/doa/base/6_final.def --lef ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef --blockages build/route/results/asap7/doa/base/5_2_detail.def"
says = "1 inside the reservation"
needs = ["build/route/results/asap7/doa/base/6_final.def",
         "build/route/results/asap7/doa/base/5_2_detail.def"]

[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/slvt_swap.py"
command = "make -o build/synth/doa_synth.v -o build/flow/results/asap7/doa/base/3_6_place_repair_timing.odb check-vt"
says = "of cells, over 28%"
needs = ["build/synth/doa_synth.v", "build/flow/results/asap7/doa/base/3_6_place_repair_timing.v"]

# The port-budget comparison reads the build's copy (build/ports/doa) of a
# slack-only run made before the whole run; a model whose res_valid arcs are
# 30 ps late reads hold there 30 ps better than the sign-off.
[[fault]]
name = "model_output_late"
build = "python3 tests/faults/model_arc_late.py build/views/a res_valid 30"
command = "make -o build/views/a/doa.lef -o build/ports/doa/report.json port-budgets"
says = "port_budgets: FAIL"
needs = ["build/views/a/*", "build/ports/doa/report.json", "build/ports/doa/timing/*/*/*",
         "build/ports/doa/layout/final.odb", "build/ports/doa/parasitics/*.spef",
         "build/ports/doa/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM/*"]

# The hand-off SDC check reads each copy alone and against the project's SDC
# read the sign-off's way; a copy whose clk_core budgets count from another
# corner's reference register must fail it.
[[fault]]
name = "handoff_sdc_other_corners_register"
build = "python3 tests/faults/handoff_sdc_fault.py build/views/a func_slow reference clk_core"
command = "make -o build/views/a/doa.lef check-handoff-sdc HANDOFF_SDC_ONLY=func_slow"
says = "check_handoff_sdc: FAIL"
needs = ["build/views/a/*", "build/route/results/asap7/doa/base/6_final.def"]

# hand-off views, committed by make handoff, equal to the ones just built
[[rebuilt]]
committed = "handoff/a/*.lib"
built = "build/views/a/*.lib"

[[rebuilt]]
committed = "handoff/a/doa.lef"
built = "build/views/a/doa.lef"

[[rebuilt]]
committed = "handoff/a/*.sdc"
built = "build/views/a/*.sdc"

[[rebuilt]]
committed = "handoff/a/SHA256SUMS"
built = "build/views/a/SHA256SUMS"
