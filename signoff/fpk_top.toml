# Sign-off of the Shyok-FPK top, with the slice hardened.
include = "signoff/fpk_top.limits.toml"
design = "designs/fpk_top.json"

# The layout tool's database can't be read by sign-off, so the routed
# layout comes as DEF.
[files]
synth = "build/fpk_top/synth/fpk_top.v"
def = "build/fpk_top/final/fpk_top.def"
gds = "build/fpk_top/final/fpk_top.gds"

# Owner-tag register file. The kit's Verilog has the wrong ports, so the
# project's model stands in for it.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The slice, placed eight times.
[[macro]]
name = "fpk_slice"
lef = "build/fpk_slice/views/fpk_slice.lef"
gds = "build/fpk_top/slice/fpk_slice.gds"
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

# Power and drop under the top's workload. The supply is fed at the bump
# sites that the specification (Power grid) places on the M9 straps.
[power]
mode = "func"
# Bump sites every 50 um for each rail, pads of 16 um,
# written by flow/fpk_top/bumps.py from build/fpk_top/final/fpk_top.def
# VDD: 40 sites, 250 points
sources.VDD = [["M9", 27.280, 17.000], ["M9", 27.280, 21.000], ["M9", 27.280, 25.000], ["M9", 27.280, 29.000], ["M9", 27.280, 33.000], ["M9", 81.280, 17.000], ["M9", 81.280, 21.000], ["M9", 81.280, 25.000], ["M9", 81.280, 29.000], ["M9", 81.280, 33.000], ["M9", 70.480, 17.000], ["M9", 70.480, 21.000], ["M9", 70.480, 25.000], ["M9", 70.480, 29.000], ["M9", 70.480, 33.000], ["M9", 124.480, 17.000], ["M9", 124.480, 21.000], ["M9", 124.480, 25.000], ["M9", 124.480, 29.000], ["M9", 124.480, 33.000], ["M9", 178.480, 17.000], ["M9", 178.480, 21.000], ["M9", 178.480, 25.000], ["M9", 178.480, 29.000], ["M9", 178.480, 33.000], ["M9", 221.680, 17.000], ["M9", 221.680, 21.000], ["M9", 221.680, 25.000], ["M9", 221.680, 29.000], ["M9", 221.680, 33.000], ["M9", 275.680, 17.000], ["M9", 275.680, 21.000], ["M9", 275.680, 25.000], ["M9", 275.680, 29.000], ["M9", 275.680, 33.000], ["M9", 329.680, 17.000], ["M9", 329.680, 21.000], ["M9", 329.680, 25.000], ["M9", 329.680, 29.000], ["M9", 329.680, 33.000], ["M9", 318.880, 17.000], ["M9", 318.880, 21.000], ["M9", 318.880, 25.000], ["M9", 318.880, 29.000], ["M9", 318.880, 33.000], ["M9", 372.880, 17.000], ["M9", 372.880, 21.000], ["M9", 372.880, 25.000], ["M9", 372.880, 29.000], ["M9", 372.880, 33.000], ["M9", 27.280, 67.000], ["M9", 27.280, 71.000], ["M9", 27.280, 75.000], ["M9", 27.280, 79.000], ["M9", 27.280, 83.000], ["M9", 81.280, 67.000], ["M9", 81.280, 71.000], ["M9", 81.280, 75.000], ["M9", 81.280, 79.000], ["M9", 81.280, 83.000], ["M9", 70.480, 67.000], ["M9", 70.480, 71.000], ["M9", 70.480, 75.000], ["M9", 70.480, 79.000], ["M9", 70.480, 83.000], ["M9", 124.480, 67.000], ["M9", 124.480, 71.000], ["M9", 124.480, 75.000], ["M9", 124.480, 79.000], ["M9", 124.480, 83.000], ["M9", 178.480, 67.000], ["M9", 178.480, 71.000], ["M9", 178.480, 75.000], ["M9", 178.480, 79.000], ["M9", 178.480, 83.000], ["M9", 221.680, 67.000], ["M9", 221.680, 71.000], ["M9", 221.680, 75.000], ["M9", 221.680, 79.000], ["M9", 221.680, 83.000], ["M9", 275.680, 67.000], ["M9", 275.680, 71.000], ["M9", 275.680, 75.000], ["M9", 275.680, 79.000], ["M9", 275.680, 83.000], ["M9", 329.680, 67.000], ["M9", 329.680, 71.000], ["M9", 329.680, 75.000], ["M9", 329.680, 79.000], ["M9", 329.680, 83.000], ["M9", 318.880, 67.000], ["M9", 318.880, 71.000], ["M9", 318.880, 75.000], ["M9", 318.880, 79.000], ["M9", 318.880, 83.000], ["M9", 372.880, 67.000], ["M9", 372.880, 71.000], ["M9", 372.880, 75.000], ["M9", 372.880, 79.000], ["M9", 372.880, 83.000], ["M9", 27.280, 117.000], ["M9", 27.280, 121.000], ["M9", 27.280, 125.000], ["M9", 27.280, 129.000], ["M9", 27.280, 133.000], ["M9", 81.280, 117.000], ["M9", 81.280, 121.000], ["M9", 81.280, 125.000], ["M9", 81.280, 129.000], ["M9", 81.280, 133.000], ["M9", 70.480, 117.000], ["M9", 70.480, 121.000], ["M9", 70.480, 125.000], ["M9", 70.480, 129.000], ["M9", 70.480, 133.000], ["M9", 124.480, 117.000], ["M9", 124.480, 121.000], ["M9", 124.480, 125.000], ["M9", 124.480, 129.000], ["M9", 124.480, 133.000], ["M9", 178.480, 117.000], ["M9", 178.480, 121.000], ["M9", 178.480, 125.000], ["M9", 178.480, 129.000], ["M9", 178.480, 133.000], ["M9", 221.680, 117.000], ["M9", 221.680, 121.000], ["M9", 221.680, 125.000], ["M9", 221.680, 129.000], ["M9", 221.680, 133.000], ["M9", 275.680, 117.000], ["M9", 275.680, 121.000], ["M9", 275.680, 125.000], ["M9", 275.680, 129.000], ["M9", 275.680, 133.000], ["M9", 329.680, 117.000], ["M9", 329.680, 121.000], ["M9", 329.680, 125.000], ["M9", 329.680, 129.000], ["M9", 329.680, 133.000], ["M9", 318.880, 117.000], ["M9", 318.880, 121.000], ["M9", 318.880, 125.000], ["M9", 318.880, 129.000], ["M9", 318.880, 133.000], ["M9", 372.880, 117.000], ["M9", 372.880, 121.000], ["M9", 372.880, 125.000], ["M9", 372.880, 129.000], ["M9", 372.880, 133.000], ["M9", 27.280, 167.000], ["M9", 27.280, 171.000], ["M9", 27.280, 175.000], ["M9", 27.280, 179.000], ["M9", 27.280, 183.000], ["M9", 81.280, 167.000], ["M9", 81.280, 171.000], ["M9", 81.280, 175.000], ["M9", 81.280, 179.000], ["M9", 81.280, 183.000], ["M9", 70.480, 167.000], ["M9", 70.480, 171.000], ["M9", 70.480, 175.000], ["M9", 70.480, 179.000], ["M9", 70.480, 183.000], ["M9", 124.480, 167.000], ["M9", 124.480, 171.000], ["M9", 124.480, 175.000], ["M9", 124.480, 179.000], ["M9", 124.480, 183.000], ["M9", 178.480, 167.000], ["M9", 178.480, 171.000], ["M9", 178.480, 175.000], ["M9", 178.480, 179.000], ["M9", 178.480, 183.000], ["M9", 221.680, 167.000], ["M9", 221.680, 171.000], ["M9", 221.680, 175.000], ["M9", 221.680, 179.000], ["M9", 221.680, 183.000], ["M9", 275.680, 167.000], ["M9", 275.680, 171.000], ["M9", 275.680, 175.000], ["M9", 275.680, 179.000], ["M9", 275.680, 183.000], ["M9", 329.680, 167.000], ["M9", 329.680, 171.000], ["M9", 329.680, 175.000], ["M9", 329.680, 179.000], ["M9", 329.680, 183.000], ["M9", 318.880, 167.000], ["M9", 318.880, 171.000], ["M9", 318.880, 175.000], ["M9", 318.880, 179.000], ["M9", 318.880, 183.000], ["M9", 372.880, 167.000], ["M9", 372.880, 171.000], ["M9", 372.880, 175.000], ["M9", 372.880, 179.000], ["M9", 372.880, 183.000], ["M9", 27.280, 217.000], ["M9", 27.280, 221.000], ["M9", 27.280, 225.000], ["M9", 27.280, 229.000], ["M9", 27.280, 233.000], ["M9", 81.280, 217.000], ["M9", 81.280, 221.000], ["M9", 81.280, 225.000], ["M9", 81.280, 229.000], ["M9", 81.280, 233.000], ["M9", 70.480, 217.000], ["M9", 70.480, 221.000], ["M9", 70.480, 225.000], ["M9", 70.480, 229.000], ["M9", 70.480, 233.000], ["M9", 124.480, 217.000], ["M9", 124.480, 221.000], ["M9", 124.480, 225.000], ["M9", 124.480, 229.000], ["M9", 124.480, 233.000], ["M9", 178.480, 217.000], ["M9", 178.480, 221.000], ["M9", 178.480, 225.000], ["M9", 178.480, 229.000], ["M9", 178.480, 233.000], ["M9", 221.680, 217.000], ["M9", 221.680, 221.000], ["M9", 221.680, 225.000], ["M9", 221.680, 229.000], ["M9", 221.680, 233.000], ["M9", 275.680, 217.000], ["M9", 275.680, 221.000], ["M9", 275.680, 225.000], ["M9", 275.680, 229.000], ["M9", 275.680, 233.000], ["M9", 329.680, 217.000], ["M9", 329.680, 221.000], ["M9", 329.680, 225.000], ["M9", 329.680, 229.000], ["M9", 329.680, 233.000], ["M9", 318.880, 217.000], ["M9", 318.880, 221.000], ["M9", 318.880, 225.000], ["M9", 318.880, 229.000], ["M9", 318.880, 233.000], ["M9", 372.880, 217.000], ["M9", 372.880, 221.000], ["M9", 372.880, 225.000], ["M9", 372.880, 229.000], ["M9", 372.880, 233.000]]
# VSS: 40 sites, 275 points
sources.VSS = [["M9", 57.080, 42.000], ["M9", 57.080, 46.000], ["M9", 57.080, 50.000], ["M9", 57.080, 54.000], ["M9", 57.080, 58.000], ["M9", 46.280, 42.000], ["M9", 46.280, 46.000], ["M9", 46.280, 50.000], ["M9", 46.280, 54.000], ["M9", 46.280, 58.000], ["M9", 100.280, 42.000], ["M9", 100.280, 46.000], ["M9", 100.280, 50.000], ["M9", 100.280, 54.000], ["M9", 100.280, 58.000], ["M9", 154.280, 42.000], ["M9", 154.280, 46.000], ["M9", 154.280, 50.000], ["M9", 154.280, 54.000], ["M9", 154.280, 58.000], ["M9", 143.480, 42.000], ["M9", 143.480, 46.000], ["M9", 143.480, 50.000], ["M9", 143.480, 54.000], ["M9", 143.480, 58.000], ["M9", 197.480, 42.000], ["M9", 197.480, 46.000], ["M9", 197.480, 50.000], ["M9", 197.480, 54.000], ["M9", 197.480, 58.000], ["M9", 251.480, 42.000], ["M9", 251.480, 46.000], ["M9", 251.480, 50.000], ["M9", 251.480, 54.000], ["M9", 251.480, 58.000], ["M9", 305.480, 42.000], ["M9", 305.480, 46.000], ["M9", 305.480, 50.000], ["M9", 305.480, 54.000], ["M9", 305.480, 58.000], ["M9", 294.680, 42.000], ["M9", 294.680, 46.000], ["M9", 294.680, 50.000], ["M9", 294.680, 54.000], ["M9", 294.680, 58.000], ["M9", 348.680, 42.000], ["M9", 348.680, 46.000], ["M9", 348.680, 50.000], ["M9", 348.680, 54.000], ["M9", 348.680, 58.000], ["M9", 402.680, 42.000], ["M9", 402.680, 46.000], ["M9", 402.680, 50.000], ["M9", 402.680, 54.000], ["M9", 402.680, 58.000], ["M9", 57.080, 92.000], ["M9", 57.080, 96.000], ["M9", 57.080, 100.000], ["M9", 57.080, 104.000], ["M9", 57.080, 108.000], ["M9", 46.280, 92.000], ["M9", 46.280, 96.000], ["M9", 46.280, 100.000], ["M9", 46.280, 104.000], ["M9", 46.280, 108.000], ["M9", 100.280, 92.000], ["M9", 100.280, 96.000], ["M9", 100.280, 100.000], ["M9", 100.280, 104.000], ["M9", 100.280, 108.000], ["M9", 154.280, 92.000], ["M9", 154.280, 96.000], ["M9", 154.280, 100.000], ["M9", 154.280, 104.000], ["M9", 154.280, 108.000], ["M9", 143.480, 92.000], ["M9", 143.480, 96.000], ["M9", 143.480, 100.000], ["M9", 143.480, 104.000], ["M9", 143.480, 108.000], ["M9", 197.480, 92.000], ["M9", 197.480, 96.000], ["M9", 197.480, 100.000], ["M9", 197.480, 104.000], ["M9", 197.480, 108.000], ["M9", 251.480, 92.000], ["M9", 251.480, 96.000], ["M9", 251.480, 100.000], ["M9", 251.480, 104.000], ["M9", 251.480, 108.000], ["M9", 305.480, 92.000], ["M9", 305.480, 96.000], ["M9", 305.480, 100.000], ["M9", 305.480, 104.000], ["M9", 305.480, 108.000], ["M9", 294.680, 92.000], ["M9", 294.680, 96.000], ["M9", 294.680, 100.000], ["M9", 294.680, 104.000], ["M9", 294.680, 108.000], ["M9", 348.680, 92.000], ["M9", 348.680, 96.000], ["M9", 348.680, 100.000], ["M9", 348.680, 104.000], ["M9", 348.680, 108.000], ["M9", 402.680, 92.000], ["M9", 402.680, 96.000], ["M9", 402.680, 100.000], ["M9", 402.680, 104.000], ["M9", 402.680, 108.000], ["M9", 57.080, 142.000], ["M9", 57.080, 146.000], ["M9", 57.080, 150.000], ["M9", 57.080, 154.000], ["M9", 57.080, 158.000], ["M9", 46.280, 142.000], ["M9", 46.280, 146.000], ["M9", 46.280, 150.000], ["M9", 46.280, 154.000], ["M9", 46.280, 158.000], ["M9", 100.280, 142.000], ["M9", 100.280, 146.000], ["M9", 100.280, 150.000], ["M9", 100.280, 154.000], ["M9", 100.280, 158.000], ["M9", 154.280, 142.000], ["M9", 154.280, 146.000], ["M9", 154.280, 150.000], ["M9", 154.280, 154.000], ["M9", 154.280, 158.000], ["M9", 143.480, 142.000], ["M9", 143.480, 146.000], ["M9", 143.480, 150.000], ["M9", 143.480, 154.000], ["M9", 143.480, 158.000], ["M9", 197.480, 142.000], ["M9", 197.480, 146.000], ["M9", 197.480, 150.000], ["M9", 197.480, 154.000], ["M9", 197.480, 158.000], ["M9", 251.480, 142.000], ["M9", 251.480, 146.000], ["M9", 251.480, 150.000], ["M9", 251.480, 154.000], ["M9", 251.480, 158.000], ["M9", 305.480, 142.000], ["M9", 305.480, 146.000], ["M9", 305.480, 150.000], ["M9", 305.480, 154.000], ["M9", 305.480, 158.000], ["M9", 294.680, 142.000], ["M9", 294.680, 146.000], ["M9", 294.680, 150.000], ["M9", 294.680, 154.000], ["M9", 294.680, 158.000], ["M9", 348.680, 142.000], ["M9", 348.680, 146.000], ["M9", 348.680, 150.000], ["M9", 348.680, 154.000], ["M9", 348.680, 158.000], ["M9", 402.680, 142.000], ["M9", 402.680, 146.000], ["M9", 402.680, 150.000], ["M9", 402.680, 154.000], ["M9", 402.680, 158.000], ["M9", 57.080, 192.000], ["M9", 57.080, 196.000], ["M9", 57.080, 200.000], ["M9", 57.080, 204.000], ["M9", 57.080, 208.000], ["M9", 46.280, 192.000], ["M9", 46.280, 196.000], ["M9", 46.280, 200.000], ["M9", 46.280, 204.000], ["M9", 46.280, 208.000], ["M9", 100.280, 192.000], ["M9", 100.280, 196.000], ["M9", 100.280, 200.000], ["M9", 100.280, 204.000], ["M9", 100.280, 208.000], ["M9", 154.280, 192.000], ["M9", 154.280, 196.000], ["M9", 154.280, 200.000], ["M9", 154.280, 204.000], ["M9", 154.280, 208.000], ["M9", 143.480, 192.000], ["M9", 143.480, 196.000], ["M9", 143.480, 200.000], ["M9", 143.480, 204.000], ["M9", 143.480, 208.000], ["M9", 197.480, 192.000], ["M9", 197.480, 196.000], ["M9", 197.480, 200.000], ["M9", 197.480, 204.000], ["M9", 197.480, 208.000], ["M9", 251.480, 192.000], ["M9", 251.480, 196.000], ["M9", 251.480, 200.000], ["M9", 251.480, 204.000], ["M9", 251.480, 208.000], ["M9", 305.480, 192.000], ["M9", 305.480, 196.000], ["M9", 305.480, 200.000], ["M9", 305.480, 204.000], ["M9", 305.480, 208.000], ["M9", 294.680, 192.000], ["M9", 294.680, 196.000], ["M9", 294.680, 200.000], ["M9", 294.680, 204.000], ["M9", 294.680, 208.000], ["M9", 348.680, 192.000], ["M9", 348.680, 196.000], ["M9", 348.680, 200.000], ["M9", 348.680, 204.000], ["M9", 348.680, 208.000], ["M9", 402.680, 192.000], ["M9", 402.680, 196.000], ["M9", 402.680, 200.000], ["M9", 402.680, 204.000], ["M9", 402.680, 208.000], ["M9", 57.080, 242.000], ["M9", 57.080, 246.000], ["M9", 57.080, 250.000], ["M9", 57.080, 254.000], ["M9", 57.080, 258.000], ["M9", 46.280, 242.000], ["M9", 46.280, 246.000], ["M9", 46.280, 250.000], ["M9", 46.280, 254.000], ["M9", 46.280, 258.000], ["M9", 100.280, 242.000], ["M9", 100.280, 246.000], ["M9", 100.280, 250.000], ["M9", 100.280, 254.000], ["M9", 100.280, 258.000], ["M9", 154.280, 242.000], ["M9", 154.280, 246.000], ["M9", 154.280, 250.000], ["M9", 154.280, 254.000], ["M9", 154.280, 258.000], ["M9", 143.480, 242.000], ["M9", 143.480, 246.000], ["M9", 143.480, 250.000], ["M9", 143.480, 254.000], ["M9", 143.480, 258.000], ["M9", 197.480, 242.000], ["M9", 197.480, 246.000], ["M9", 197.480, 250.000], ["M9", 197.480, 254.000], ["M9", 197.480, 258.000], ["M9", 251.480, 242.000], ["M9", 251.480, 246.000], ["M9", 251.480, 250.000], ["M9", 251.480, 254.000], ["M9", 251.480, 258.000], ["M9", 305.480, 242.000], ["M9", 305.480, 246.000], ["M9", 305.480, 250.000], ["M9", 305.480, 254.000], ["M9", 305.480, 258.000], ["M9", 294.680, 242.000], ["M9", 294.680, 246.000], ["M9", 294.680, 250.000], ["M9", 294.680, 254.000], ["M9", 294.680, 258.000], ["M9", 348.680, 242.000], ["M9", 348.680, 246.000], ["M9", 348.680, 250.000], ["M9", 348.680, 254.000], ["M9", 348.680, 258.000], ["M9", 402.680, 242.000], ["M9", 402.680, 246.000], ["M9", 402.680, 250.000], ["M9", 402.680, 254.000], ["M9", 402.680, 258.000]]
