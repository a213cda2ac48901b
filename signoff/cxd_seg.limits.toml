# Beryl-CXD segment partition, placed four times
kind = "block"
kit = "asap7"

# ceiling: twice the planned 65,000 cells
cells = 130000

[limits]
size_ratio = 1.0

# 1% of the 3% static drop budget; the top takes 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for drop analysis
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# core clock, 1.44 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6944
uncertainty_ns = [0.005, 0.021]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.021]

# partition outline at RTL freeze: 281.61 x 100.44 um, which 63% utilization gives
[[goal]]
figure = "die_area_um2"
max = 28300.0
