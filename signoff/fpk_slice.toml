# Sign-off of the slice partition, tested where it stands in the top.
include = "signoff/fpk_slice.limits.toml"
design = "designs/fpk_slice.json"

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
