# Segment partition settings

# floorplan
# The width holds the routed partition at 63% of the core: 17,624 um2 of cells, taps and SRAMs after repair
# and the clock tree, which filled 65.5% of a core 9.72 um narrower. Width rather than height took the growth,
# which leaves the top its spine. With the channel, two partitions then stand 291.6 um apart, a whole number of
# the top's strap pitches, so that the straps meet both columns of partitions alike.
set die_width 281.61
set die_height 100.44
set core_margin 0.54
set macro_halo 2.0
set edge_gap 1.08
set channel_layers {M3 M5}
set channel_share 0.5
set macro_groups {
    {0.33 {fakeram7_64x256 R0 *corr*} {fakeram_256x128 MY *}}
    {0.82 {fakeram7_64x256 R0 *stf*} {fakeram_256x64 MY *}}
}
set pin_edge bottom
set pin_span {0.60 0.98}
set pin_hor_layers {M4}
# All pins on M3, so that the mirrored copies at the top can have them on the top's tracks too.
set pin_ver_layers {M3}
set signal_layers M2-M6

# grid
set grid_pin_layers M6
set strap_pitch 5.4

# taps
set tap_distance 25

# placement
set place_density 0.68

# The partition's port registers stand by their pins already.
set port_register_insets {}

# clock tree
# The tree aims below the 100 ps limit, which leaves room for what routing adds.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_slew 80
set clock_max_skew 20

# SRAM clock buffers: the tree nets within reach (um) may feed one, the first guess of its delay and of its
# wire's (ps, ps per um), and the largest distance from the registers' mean arrival (ps)
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_reach 80.0
set sram_clock_delay 36.0
set sram_clock_wire_delay 0.15
set sram_clock_tolerance 8.0

# repair
# Setup keeps 10 ps in hand, by which sign-off's extraction read the top's port paths worse than the flow.
# Hold is repaired 6 ps past its limit, which flat timing across the levels takes back. Slew keeps 15% of
# its limit in hand, since extraction read the scan enable trees 25% slower than the global routes.
set register_net_slew 120
set setup_margin 10
set hold_margin 6
set slew_margin 15
set static_ports {scan_en test_mode}

# routing
set routed_shift_repair 0
set scan_in_pad_buffers 0
set clock_layers M4-M6
set route_adjustment 0.1

# finish
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set b0_hold_uncertainty 10
