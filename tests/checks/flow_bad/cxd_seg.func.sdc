# Broken partition constraints, functional mode

# A 20 ps clock, which no register path meets
create_clock -name core_clk -period 20 [get_ports core_clk]

# One input that the layout lacks, and an output with no budget
set_input_delay -clock core_clk 5 [get_ports {smp_data smp_missing}]
