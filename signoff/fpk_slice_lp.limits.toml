# Shyok-FPK slice of release 1.2, with gated register-file clocks (fpk_slice_lp):
# the specification's limits, the same as the slice's.
kind = "block"
kit = "asap7"

# Planned about 22,000 instances; ceiling at twice that.
cells = 44000

# Core clock, 850 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Share of the 2% static IR-drop limit spent inside the slice; the top has the rest.
[limits]
ir_drop_pct = 0.5

# The slice routes to M5; M6 and above belong to the top.
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Assumed power of each owner-tag macro.
[power]
macro_mw.fakeregfile_64x64 = 2.0

# Outline at RTL freeze: 53% utilization of the routed slice, about 1.3:1
# (92.88 x 120.15 um die, 11,160 um2).
[[goal]]
figure = "die_area_um2"
min = 10950
max = 11400
