# Segment partition, E0 revision: the D0 partition with cells swapped to slower threshold flavours
include = "signoff/cxd_seg.limits.toml"
design = "designs/cxd_seg.json"

[vars]
# the E0 build of this level, the D0 one that it starts from, and A0's synthesis
e0 = "build/flow/cxd_seg_e0"
d0 = "build/flow/cxd_seg_d0"
a0 = "build/flow/cxd_seg"

[files]
# synthesis ran once, for A0; neither the spares nor the swaps change the logic
synth = "$a0/netlist.v"
def = "$e0/final.def"
gds = "$e0/final.gds"

# E0 keeps B0's 120 ps data transition limit; the locked limits hold the rest
[timing]
max_slew_ns = 0.120

[[mode]]
name = "func"
sdc = ["constraints/cxd_seg.func.b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxd_seg.shift.b0.sdc"]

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

# Each side of the boundary gets half the period, as in A0. Flat timing of both routed B0 levels meets every
# path across it with this split, setup by at least 154.9 ps at SS and hold by 34.1 ps at FF.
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

# The stage swaps cells to a slower flavour of the same footprint and changes nothing else, so the
# placement and every wire and via of D0 must stand.
[frozen]
start = "$d0/final.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "E0 swaps logic cells of the routed D0 partition to the RVT or LVT master of the same cell and drive, whose LEF macros have the same size and pins; no cell is added, removed or moved, no wire changes, and the clock tree, flops, spares and tie cells keep D0's masters"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# exactly the swaps of the stage's log and swap list (swaps.csv)
[[goal]]
figure = "cells_resized"
min = 9560
max = 9560

# D0 read 0.6083 mW at the power corner in runs r15 and r17, 0.5156 mW of it in the four SRAMs, whose leakage E0
# can't change. Standard cells must come to at most 60% of their 0.0927 mW, which puts the whole figure at
# 0.5156 + 0.0556 mW.
[[goal]]
figure = "leakage_power_mw"
max = 0.5712

# Total power at the power corner with the workload's activity may not rise: D0 read 39.6200 mW in runs r15 and r17.
[[goal]]
figure = "power_mw"
max = 39.6200
