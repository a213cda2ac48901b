# Top level, C0 revision: the routed B0 top after the classifier's functional ECO, with the B0 partition
include = "signoff/cxd_top.limits.toml"
design = "build/c0/design.json"

[vars]
# the C0 build of this level, and the B0 one that it starts from
c0 = "build/flow/cxd_top_c0"
b0 = "build/flow/cxd_top_b0"

[files]
# the patched RTL, synthesized again; the ECO's netlist is compared with it
synth = "build/flow/cxd_top_c0_synth/netlist.v"
def = "$c0/final.def"
gds = "$c0/final.gds"

# C0 keeps B0's 120 ps data transition limit; the locked limits hold the rest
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

# The ECO changes the classifier's logic, so logic is not kept; cells may be added and resized, with
# legalization moves nearby.
# The ECO reads $b0/finish.odb, which sign-off's reader can't open (a newer database schema), so the start
# is the DEF that the B0 ECO wrote from the same database in the same session.
[frozen]
start = "$b0/final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "C0 is a functional ECO on the routed B0 top: floorplan, macros, flops, pins and clock tree stay, and only the classifier's cone changes"

# ECO size: at most 1% of the B0 top's instances added and 1% resized, counted against the 44804 cells that
# the B0 sign-off run places (placed_cells)
[[goal]]
figure = "cells_added"
max = 448

[[goal]]
figure = "cells_resized"
max = 448
