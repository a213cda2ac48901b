# Top level, D0 revision: the routed C0 top with spare cells in its empty sites, with the D0 partition
include = "signoff/cxd_top.limits.toml"
design = "build/c0/design.json"

[vars]
# the D0 build of this level, and the C0 one that it starts from
d0 = "build/flow/cxd_top_d0"
c0 = "build/flow/cxd_top_c0"

[files]
# C0's patched RTL, synthesized again; D0's netlist is compared with it
synth = "build/flow/cxd_top_c0_synth/netlist.v"
def = "$d0/final.def"
gds = "$d0/final.gds"

# D0 keeps B0's 120 ps data transition limit; the locked limits hold the rest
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
lef = "build/flow/cxd_seg_d0/views/cxd_seg.lef"
gds = "build/flow/cxd_seg_d0/final.gds"
report = "build/signoff/cxd_seg_d0/report.json"
lib = { slow = "build/flow/cxd_seg_d0/views/cxd_seg_SS.lib", typical = "build/flow/cxd_seg_d0/views/cxd_seg_TT.lib", fast = "build/flow/cxd_seg_d0/views/cxd_seg_FF.lib" }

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

# The stage adds spare groups in empty sites and nothing else. The check reads the spares, whose outputs are
# open, as no change of the logic, and it refuses an except entry that matches no change, so none is given.
# The stage reads $c0/finish.odb, which sign-off's reader can't open (a newer database schema), so the start
# is the DEF that the C0 ECO wrote from the same database in the same session.
[frozen]
start = "$c0/final.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
reason = "D0 adds groups of spare gates and their tie cells, all named spare_, in empty sites of the routed C0 top; their outputs are open, so the logic is C0's, and no start cell moves, resizes or goes"

# Size of the stage: at most 160 groups of 11 cells, and no cell resized
[[goal]]
figure = "cells_added"
max = 1760

[[goal]]
figure = "cells_resized"
max = 0
