# Partition clock on the wrong port

# The clock is declared on rst_n, which reaches the registers as data only, so no skew or insertion delay
# can be measured.
create_clock -name core_clk -period 694.4 [get_ports rst_n]
set_case_analysis 0 [get_ports {scan_en test_mode}]
