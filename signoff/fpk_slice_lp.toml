# Sign-off of the slice of release 1.2, whose register-file clock pins each
# have a clock gate of their own, tested where it stands in the top. The
# layout signed off is the ECO on release 1.0's routed slice, which the
# project's build makes by default (LP_LAYOUT=eco).
include = "signoff/fpk_slice_lp.limits.toml"
design = "designs/fpk_slice_lp.json"

# The layout tool's database can't be read by sign-off, so the routed
# layout comes as DEF.
[files]
synth = "build/fpk_slice_lp/synth/fpk_slice.v"
def = "build/fpk_slice_lp/final/fpk_slice.def"
gds = "build/fpk_slice_lp/final/fpk_slice.gds"

# The release 1.2 slice is an ECO on release 1.0's routed slice: its start
# is release 1.0's final slice DEF, built by the release 1.0 rules. The
# ECO keeps release 1.0's outline, pins and their order, ports and the
# place of every start cell. It removes three of release 1.0's four
# register-file clock buffers, each of which drove both clock pins of one
# macro, because each pin now has a clock gate and a buffer of its own.
# Bank 2's buffer stays where it was, on its tap with its output open, so
# that the tap net keeps its load and wiring: routed again without it, the
# net reached two clock gates of the in-flight table 12.5 ps later and cost
# 7.2 ps of hold. The netlist,
# logic and clock tree are not kept: the ECO adds eight clock gates, eight
# pin buffers and two delay buffers, which are new cells and nets of the
# netlist and new branches of the clock tree, and it changes the tree on
# purpose, since the taps of the new branches are chosen to bring each pin's
# clock back to release 1.0's arrival. The re-layout of the patched netlist
# (LP_LAYOUT=resynthesis) is a recorded experiment that this configuration
# does not sign off.
[frozen]
start = "build/fpk_slice/final/fpk_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "clkbuf_macro_u_claim_g_bank__0___u_ram_u_macro",
  "clkbuf_macro_u_claim_g_bank__1___u_ram_u_macro",
  "clkbuf_macro_u_claim_g_bank__3___u_ram_u_macro",
]
reason = "release 1.0's register-file clock buffers of banks 0, 1 and 3, each of which drove both clock pins of one macro, are removed, because each pin now has a clock gate and a buffer of its own; bank 2's stays in place as a load of its tap, with its output open"

# Power and drop under the top's workload, fed at the slice's M5 supply pins
[power]
mode = "func"

# Port budgets of the slice, as in release 1.0: 706 ps both ways, against
# the mean arrival at the slice's registers, with the top's repeaters as
# driver and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 16

# The chain ends and scan_en take 6 ns of the 10 ns shift cycle outside.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 16

# Owner-tag register file. The kit's Verilog has the wrong ports, so the
# project's model stands in for it.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/fpk_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpk_slice.shift.sdc"]

# The release's own target: the slice at the workload draws at most
# 16.0 mW (release 1.1: 31.72 mW), with the register files' clock pins
# gated by their enables.
[[goal]]
figure = "power_mw"
max = 16.0

# The ECO's own targets: no start cell moved, no more cells added than its
# eight gates, eight pin buffers and two delay buffers, no more removed
# than release 1.0's three register-file clock buffers that go, and no more
# nets changed than the ECO's two route steps name (36, then 10).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 18

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 46
