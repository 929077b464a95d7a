# Sign-off of the Shyok-FPK top after the release 1.1 ECO, on the patched
# sources that make eco-sources writes.
include = "signoff/fpk_top_eco.limits.toml"
design = "designs/fpk_top_eco.json"

[files]
synth = "build/fpk_top_eco/synth/fpk_top.v"

# Owner-tag register file. The kit's Verilog has the wrong ports, so the
# project's model stands in for it.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/fpk_top_eco/src/rtl/macros/fakeregfile_64x64.v"]

# The slice, placed eight times.
[[macro]]
name = "fpk_slice"
lef = "build/fpk_slice/views/fpk_slice.lef"
gds = "build/fpk_top/slice/fpk_slice.gds"
lib = { slow = "build/fpk_slice/views/fpk_slice_slow.lib", typical = "build/fpk_slice/views/fpk_slice_typical.lib", fast = "build/fpk_slice/views/fpk_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow after synthesis"

# Inputs left unread by design
[[allow]]
what = "unread_input"
reason = "reserved quad-in bits 47:27, AXI address bits 1:0 and AXI protection fields, unread by the interface specification (Quad-in, Registers)"
names = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
    "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_awprot[0]",
    "axi_awprot[1]", "axi_awprot[2]", "qin_data0[27]", "qin_data0[28]",
    "qin_data0[29]", "qin_data0[30]", "qin_data0[31]", "qin_data0[32]",
    "qin_data0[33]", "qin_data0[34]", "qin_data0[35]", "qin_data0[36]",
    "qin_data0[37]", "qin_data0[38]", "qin_data0[39]", "qin_data0[40]",
    "qin_data0[41]", "qin_data0[42]", "qin_data0[43]", "qin_data0[44]",
    "qin_data0[45]", "qin_data0[46]", "qin_data0[47]", "qin_data1[27]",
    "qin_data1[28]", "qin_data1[29]", "qin_data1[30]", "qin_data1[31]",
    "qin_data1[32]", "qin_data1[33]", "qin_data1[34]", "qin_data1[35]",
    "qin_data1[36]", "qin_data1[37]", "qin_data1[38]", "qin_data1[39]",
    "qin_data1[40]", "qin_data1[41]", "qin_data1[42]", "qin_data1[43]",
    "qin_data1[44]", "qin_data1[45]", "qin_data1[46]", "qin_data1[47]"
]

[[mode]]
name = "func"
sdc = ["constraints/fpk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpk_top.shift.sdc"]
