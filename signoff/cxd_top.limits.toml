# Beryl-CXD top level: spine logic, top SRAMs, pass-through, four partitions
kind = "block"
kit = "asap7"

# ceiling: twice the planned 25,000 top-level cells
cells = 50000

[limits]
size_ratio = 1.0

# 2% of the 3% static drop budget; each partition takes 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for drop analysis
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

# core clock, 1.44 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6944
uncertainty_ns = [0.005, 0.021]

# configuration clock, core clock divided by 2
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.3889
uncertainty_ns = [0.005, 0.021]

# pass-through clock, 1.2 GHz, asynchronous
[[timing.clock]]
name = "thru_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.005, 0.021]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.021]

# samples from the channelizer, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# events to the spectrum agent, east edge
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# DFS alerts to the spectrum agent, east edge
[[timing.port]]
name = "dfs_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AXI4-Lite on the configuration clock, north edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# soft-bit pass-through from the demapper, west edge
[[timing.port]]
name = "thru_in_*"
modes = ["func"]
input_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# soft-bit pass-through to the LDPC decoder, east edge
[[timing.port]]
name = "thru_out_*"
modes = ["func"]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift, 25% of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# correlator throughput: 3 x lanes / 8 references for every decimated sample
[[goal]]
figure = "corr_throughput"
value = "bench_corr_refs_milli / (375.0 * bench_corr_lanes)"
min = 1.0

# die outline at RTL freeze: 573.21 x 286.74 um, two partitions and a channel wide, 2:1
[[goal]]
figure = "die_area_um2"
max = 164400.0
