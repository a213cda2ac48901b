# Broken partition constraints, scan shift

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_input_delay -clock core_clk 0 [get_ports smp_data]
set_output_delay -clock core_clk 0 [get_ports evt_data]
