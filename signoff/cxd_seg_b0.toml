# Segment partition, B0 stepping: the routed A0 partition after the hold-and-transition ECO
include = "signoff/cxd_seg.limits.toml"
design = "designs/cxd_seg.json"

[vars]
# the B0 build of this level, and the A0 one that it starts from
b0 = "build/flow/cxd_seg_b0"
a0 = "build/flow/cxd_seg"

[files]
# synthesis ran once, for A0; the ECO changes no logic
synth = "$a0/netlist.v"
def = "$b0/final.def"
gds = "$b0/final.gds"

# B0 tightens the data transition limit to 120 ps; the locked limits hold the rest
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

# The ECO may add and resize data cells, with legalization moves nearby, and nothing else.
# The ECO reads $a0/finish.odb, which sign-off's reader can't open (a newer database schema), so the start
# is the DEF that the A0 flow wrote from the same database in the same session.
[frozen]
start = "$a0/final.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the frozen A0 layout: RTL, floorplan, macros, flops, pins and clock tree stay"

# ECO size: at most 3% of the A0 level's instances added and 5% resized, counted against the 68912 cells that
# the A0 sign-off run places (placed_cells)
[[goal]]
figure = "cells_added"
max = 2067

[[goal]]
figure = "cells_resized"
max = 3445
