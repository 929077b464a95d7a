# Sign-off of the Shyok-FPK top, with the slice hardened.
include = "signoff/fpk_top.limits.toml"
design = "designs/fpk_top.json"

# Owner-tag register file. The kit's Verilog has the wrong ports, so the
# project's model stands in for it.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The slice, placed eight times.
[[macro]]
name = "fpk_slice"
lef = "build/fpk_slice/views/fpk_slice.lef"
gds = "build/fpk_slice/final/fpk_slice.gds"
lib = { slow = "build/fpk_slice/views/fpk_slice_slow.lib", typical = "build/fpk_slice/views/fpk_slice_typical.lib", fast = "build/fpk_slice/views/fpk_slice_fast.lib" }

# Port budgets that the specification leaves to the team, in func: the reset
# pin (30% of the period, because it also gates qin_ready and wb_ready on
# its way across the die), the phase output and the chain ends (60%).
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.353]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_phase"
modes = ["func"]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift every port keeps at least the least functional budget, and the
# chain ends and scan_en have half the 10 ns cycle.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/fpk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpk_top.shift.sdc"]
