# Shyok-FPK top of release 1.2, release 1.1's layout with the slices of release 1.2
# (fpk_top_lp): the specification's limits, the same as the top's.
# Eight fpk_slice partitions are hardened blocks inside it.
kind = "block"
kit = "asap7"

# Planned about 12,000 instances of the top's own logic; ceiling at twice that.
cells = 24000

# Core clock, 850 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Register clock, 425 MHz, divided from clk.
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz, every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Quad-in, 2 x 48 bits.
[[timing.port]]
name = "qin_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Kill-out, 2 x 16 bits, credit-based.
[[timing.port]]
name = "kill_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Writeback request, 2 x 32 bits.
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Verdict, 2 x 14 bits.
[[timing.port]]
name = "vd_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite register port, on reg_clk.
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Share of the 2% static IR-drop limit spent in the top; the slice has 0.5%.
[limits]
ir_drop_pct = 1.5

# The top routes signals to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained workload, addresses spread evenly over the slices: 2 quads per cycle.
[[goal]]
figure = "bench_sustained_quads_per_cycle"
min = 2.0

# Quad-in to kill-out, in core cycles.
[[goal]]
figure = "bench_kill_latency_max"
max = 9

# Writeback request to verdict, in core cycles.
[[goal]]
figure = "bench_verdict_latency_max"
max = 6

# Outline at RTL freeze: eight slices in two rows of four, channels of at
# most 12 um, about 1.6:1 with the long side north (424.71 x 265.95 um die,
# 112,952 um2).
[[goal]]
figure = "die_area_um2"
min = 111500
max = 114500
