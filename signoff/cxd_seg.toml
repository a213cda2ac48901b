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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the RTL ties scan_out low"
