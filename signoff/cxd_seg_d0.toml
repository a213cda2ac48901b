# Segment partition, D0 revision: the routed B0 partition with spare cells in its empty sites
include = "signoff/cxd_seg.limits.toml"
design = "designs/cxd_seg.json"

[vars]
# the D0 build of this level, the B0 one that it starts from, and A0's synthesis
d0 = "build/flow/cxd_seg_d0"
b0 = "build/flow/cxd_seg_b0"
a0 = "build/flow/cxd_seg"

[files]
# synthesis ran once, for A0; the spares change no logic
synth = "$a0/netlist.v"
def = "$d0/final.def"
gds = "$d0/final.gds"

# D0 keeps B0's 120 ps data transition limit; the locked limits hold the rest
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

# The stage adds spare groups in empty sites and nothing else. The check reads the spares, whose outputs are
# open, as no change of the logic, and it refuses an except entry that matches no change, so none is given.
# The stage reads $b0/finish.odb, which sign-off's reader can't open (a newer database schema), so the start
# is the DEF that the B0 ECO wrote from the same database in the same session.
[frozen]
start = "$b0/final.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
reason = "D0 adds groups of spare gates and their tie cells, all named spare_, in empty sites of the routed B0 partition; their outputs are open, so the logic is B0's, and no start cell moves, resizes or goes"

# Size of the stage: the 84 groups of 11 cells that the partition's utilization band leaves room for, and
# no cell resized
[[goal]]
figure = "cells_added"
max = 924

[[goal]]
figure = "cells_resized"
max = 0
