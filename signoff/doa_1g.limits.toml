# Vicenza-DOA 1 GHz speed grade: sign-off limits, from the specification
#
# The same block, outline, pin sides, memories and port budgets as the
# 850 MHz grade; the core clock is 1.0 GHz at the same
# slow corner, so a detection of at most 10,000 cycles takes at most 10 us
# (5,000 detections per 50 ms frame).

kind = "block"
kit = "asap7"

# planned size: about 50,000 cells first, 80,200 at the first synthesis with
# LANES = 2; the ceiling stays at twice the first estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis: the specification's figures at 850 MHz,
# scaled with the access rate by 1.176 and rounded up
[power]
macro_mw.fakeram_256x64 = 2.36
macro_mw.fakeram7_64x256 = 2.36
macro_mw.fakeram7_128x64 = 1.18
macro_mw.fakeram_32x46 = 0.48

# crossings and asynchronous inputs: one core period
[timing]
max_delay_ns = 1.0

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets are the 850 MHz grade's in absolute time: the neighbours'
# clock-to-output and the wire to the tracker do not shrink with the period

# snapshot stream from the adjacent range-Doppler processor
[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# result stream to the tracker across the die
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# scan ports in shift, timed like the 100 MHz register port
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# clocks, resets and every port in the other mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# throughput, from the sustained workload
[[goal]]
figure = "bench_cycles_per_detection"
max = 10000

[[goal]]
figure = "bench_root_cycles"
max = 8999

# die outline fixed at RTL freeze: the cells and macros at 52% starting
# utilization and 1.6:1 give a die of 252.34 x 158.22 um
[[goal]]
figure = "die_area_um2"
max = 39926
