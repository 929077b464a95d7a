# Sign-off of the slice of release 1.2, whose register-file clock pins each
# have a clock gate of their own, tested where it stands in the top.
include = "signoff/fpk_slice_lp.limits.toml"
design = "designs/fpk_slice_lp.json"

# The layout tool's database can't be read by sign-off, so the routed
# layout comes as DEF.
[files]
synth = "build/fpk_slice_lp/synth/fpk_slice.v"
def = "build/fpk_slice_lp/final/fpk_slice.def"
gds = "build/fpk_slice_lp/final/fpk_slice.gds"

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
