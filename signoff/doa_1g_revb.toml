# Vicenza-DOA 1 GHz speed grade, revision B (threshold Jacobi): the ECO of
# signoff/doa_revb.toml run on the 1 GHz grade's routed layout (make GRADE=1g).
# The RTL and bench are revision A's with eco/revb.patch applied, written with
# the grade's design file to build/1g/revb/design.json; what differs from
# signoff/doa_revb.toml is the limits, the period given to the constraints and
# the build folder.
include = ["signoff/doa_1g.limits.toml", "signoff/doa_bumps.toml"]
name = "doa_1g_revb"
design = "build/1g/revb/design.json"
patience = 2

[files]
synth = "build/1g/revb/synth/doa_synth.v"
def = "build/1g/revb/eco/doa_revb.def"
gds = "build/1g/revb/eco/doa_revb.gds"

[[mode]]
name = "func"
sdc = ["constraints/doa_func.sdc"]
vars = { DOA_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/doa_shift.sdc"]
vars = { DOA_CORE_PERIOD = "1000" }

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

# revision B: held_thresh, CTRL bits 12:8, is held and captured like held_data
[[crossing]]
scheme = "qualified"
from = ["u_reg_front.held_we", "u_reg_front.held_word", "u_reg_front.held_data", "u_reg_front.held_thresh", "u_reg_file.core_rdata"]
reason = "address, data and write enable are taken into clk_reg flops as the request rises and held there, and read data is held until the request falls; each is sampled only behind the synchronised level"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only their two-flop reset synchronisers"

# register port bits that no register uses; revision B reads bits 12:8
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "address bits 1:0 select a byte within a word and are ignored; write data bits 31:13 and 7:1 belong to no register field, since the writable fields are ENABLE (bit 0) and THRESH (bits 12:8) and the counters clear on any write"

# A bench beside the released one, for a core reset taken while the matrix
# engine holds a detection: STATUS and ENGINE_MAX after it
[[extra_bench]]
top = "doa_engine_reset_tb"
files = ["tests/benches/doa_engine_reset_tb.sv"]
plusargs = ["+test=engine_reset"]

# The bench's runs named *workload* are test=workload (k = 0, revision A's
# run, first) and test=workload +thresh_k=8; the first gives the activity, as
# for revision A.
[power]
mode = "func"

# The ECO starts from revision A's final routed layout and keeps its ports,
# pins, outline and clock tree. The 20 new flops of the threshold field join
# existing clock leaves, which adds sinks to the tree and nothing else.
[frozen]
start = "build/1g/route/results/asap7/doa/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_matrix_engine.u_angle_unit.thresh*", "u_reg_file.ctrl_thresh*",
          "u_reg_file.thresh_q*", "u_reg_front.held_thresh*"]
reason = "the flops of the threshold field, k in CTRL bits 12:8, each on an existing clock leaf of its domain with no new tree cell"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# Planted faults of revision B's own checks, each built into a copy of the
# project and its build. The ECO's layout is named with -o, so that make reads
# the copy's files where they lie and never starts the ECO there. Revision A's
# faults (signoff/doa.toml) are not repeated, since their checks run the same
# scripts.
[[fault]]
name = "macro_moved_one_site"
build = "python3 tests/faults/macro_nudge.py build/1g"
command = "make GRADE=1g -o build/1g/revb/eco/doa_revb.gds revb-check-frozen"
says = "faults in the frozen parts"
needs = ["build/1g/route/results/asap7/doa/base/6_final.def", "build/1g/revb/eco/doa_revb.def"]

[[fault]]
name = "new_flop_off_its_leaf"
build = "python3 tests/faults/flop_off_leaf.py build/1g"
command = "make GRADE=1g -o build/1g/revb/eco/doa_revb.gds revb-check-leaves"
says = "new flops off the existing leaves"
needs = ["build/1g/route/results/asap7/doa/base/6_final.def", "build/1g/revb/eco/doa_revb.def"]

# The 1 GHz grade's reset branch to the port gates must keep its pins.
[[fault]]
name = "cell_on_reset_branch"
build = "python3 tests/faults/branch_load.py build/1g"
command = "make GRADE=1g -o build/1g/revb/eco/doa_revb.gds revb-check-branch"
says = "pins of core_reset_port_branch changed by the ECO"
needs = ["build/1g/route/results/asap7/doa/base/6_final.def", "build/1g/revb/eco/doa_revb.def"]

# revb-check-scan calls make again, which would not see -o, so its recipe is
# given here as it runs.
[[fault]]
name = "new_flop_without_scan_enable"
build = "python3 tests/faults/scan_enable_cut.py build/1g/revb/eco/doa_revb.v 'u_reg_file.thresh_q[2]'"
command = "make GRADE=1g -o build/1g/revb/eco/doa_revb.gds check-scan CHECKS=build/1g/revb/checks SCAN_NETLIST=build/1g/revb/eco/doa_revb.v SCAN_RECORD=build/1g/route/logs/asap7/doa/revb/revb_func.log"
says = "scan_chains: FAIL, 1 faults"
needs = ["build/1g/revb/eco/doa_revb.v"]

# The equivalence job takes about a minute on the clean copy and nine to
# find the difference, so this one runs in release runs only.
[[fault]]
name = "result_valid_inverted"
release = true
build = "python3 tests/faults/output_inverted.py res_valid build/1g"
command = "make GRADE=1g -o build/1g/revb/eco/doa_revb.gds -o build/1g/revb/synth/doa_synth.v -o build/1g/revb/design.json revb-check-equiv"
says = "revision B: routed netlist and RTL differ"
needs = ["build/1g/revb/eco/doa_revb.v", "build/1g/revb/synth/doa_synth.v", "build/1g/revb/synth/hints/*"]

# A hand-off SDC that sources the sign-off's SDC procedures again, as up to
# release 1.2, gives its budgets no reference register in a plain session.
[[fault]]
name = "handoff_sdc_sourcing_procedures"
build = "python3 tests/faults/handoff_sdc_fault.py build/1g/views/b shift_fast source"
command = "make GRADE=1g -o build/1g/views/b/doa.lef check-handoff-sdc-revb HANDOFF_SDC_ONLY=shift_fast"
says = "check_handoff_sdc: FAIL"
needs = ["build/1g/views/b/*", "build/1g/revb/eco/doa_revb.def"]

# hand-off views, committed by make handoff, equal to the ones just built
[[rebuilt]]
committed = "handoff/b_1g/*.lib"
built = "build/1g/views/b/*.lib"

[[rebuilt]]
committed = "handoff/b_1g/doa.lef"
built = "build/1g/views/b/doa.lef"

[[rebuilt]]
committed = "handoff/b_1g/*.sdc"
built = "build/1g/views/b/*.sdc"

[[rebuilt]]
committed = "handoff/b_1g/SHA256SUMS"
built = "build/1g/views/b/SHA256SUMS"
