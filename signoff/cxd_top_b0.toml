# Top level, B0 stepping: the routed A0 top after the hold-and-transition ECO, with the B0 partition
include = "signoff/cxd_top.limits.toml"
design = "design.json"

[vars]
# the B0 build of this level, and the A0 one that it starts from
b0 = "build/flow/cxd_top_b0"
a0 = "build/flow/cxd_top"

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
sdc = ["constraints/cxd_top.func.b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxd_top.shift.b0.sdc"]

[[macro]]
name = "cxd_seg"
lef = "build/flow/cxd_seg_b0/views/cxd_seg.lef"
gds = "build/flow/cxd_seg_b0/final.gds"
report = "build/signoff/cxd_seg_b0/report.json"
lib = { slow = "build/flow/cxd_seg_b0/views/cxd_seg_SS.lib", typical = "build/flow/cxd_seg_b0/views/cxd_seg_TT.lib", fast = "build/flow/cxd_seg_b0/views/cxd_seg_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL leaves scan_in unread and ties the top's own scan_out bits low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from cfg_clk to core_clk flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "thru_rst_n"]
modes = ["func"]
reason = "each reset port is synchronized, assertion and release alike, by its domain's three-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode hands each reset port straight to its domain, and the resets are held static while the chains shift"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_seg*.scan_in"]
modes = ["func"]
reason = "the chain inputs pass to the partitions with no flop, as the plan asks, and carry no data while scan_en holds every scan input unused"

# The ECO may add and resize data cells, with legalization moves nearby, and nothing else.
# The ECO reads $a0/finish.odb, which sign-off's reader can't open (a newer database schema), so the start
# is the DEF that the A0 flow wrote from the same database in the same session.
[frozen]
start = "$a0/final.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the frozen A0 layout: RTL, floorplan, macros, flops, pins and clock tree stay"

# ECO size: at most 3% of the A0 level's instances added and 5% resized, counted against the 44402 cells that
# the A0 sign-off run places (placed_cells)
[[goal]]
figure = "cells_added"
max = 1332

[[goal]]
figure = "cells_resized"
max = 2220
