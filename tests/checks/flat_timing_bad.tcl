# Late partition clock root

# Hold u_seg1's clock root back by 400 ps, as a partition built for another insertion delay would be, so
# that paths from the top into u_seg1 miss hold.
set_assigned_delay -cell -from u_seg1/clkbuf_0_core_clk/A -to u_seg1/clkbuf_0_core_clk/Y 400
