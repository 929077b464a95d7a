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
