# Segment partition, hardened and placed four times
include = "signoff/cxd_seg.limits.toml"
design = "designs/cxd_seg.json"

[files]
synth = "build/flow/cxd_seg/netlist.v"
def = "build/flow/cxd_seg/final.def"
gds = "build/flow/cxd_seg/final.gds"

# B0 tightens data transition to 0.120, so this bar is the A0 one and stays out of the locked limits
[timing]
max_slew_ns = 0.160

[[mode]]
name = "func"
sdc = ["constraints/cxd_seg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxd_seg.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# the top's histogram RAM, simulated only because the partition is tested where it stands in the top's testbench
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

# Each side of the boundary gets half the period. Flat timing of both routed levels meets every path across it
# with this split, setup by at least 154.9 ps at SS and hold by 39.1 ps at FF.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "register requests carry byte addresses of 32-bit registers, so the two low address bits are ignored, as the interface specification states"
