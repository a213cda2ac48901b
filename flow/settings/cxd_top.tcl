# Top level settings

# floorplan
# The die follows from the partition's abstract: two partitions and the channel wide, half as high.
set partition_views [file join [file dirname $build_dir] cxd_seg views]
if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
    set partition_views $::env(FLOW_PARTITION_VIEWS)
}
# The channel is 9.99 um rather than 10, so that the pins of the mirrored partitions on the right fall on the
# top's M3 tracks (pitch 36 nm, offset 9 nm), which they must reach: twice the partition width plus the
# channel must be 18 nm above a multiple of the pitch.
set channel_width 9.99
set core_margin 0.54
set macro_halo 2.0
set channel_layers {M3 M5}
set channel_share 0.5
# The top SRAMs stand east of the partitions' pins, which take the spine's centre. Amid those pins the first
# global route left 3,017 gcell edges short of tracks, and here 20.
set macro_groups {
    {0.76 {fakeram_256x64 R0 *} {fakeram_256x64 MY *}}
    {0.835 {fakeram7_256x32 R0 *}}
}
set north_layer M7
# North pins take every third M7 track. At every second track the global router ran out of M7 in the gcell
# columns of the row's end and stepped aside over the partition, where no horizontal layer is free.
set north_pitch 0.192
set pin_hor_layers {M4 M6}
set pin_ver_layers {M7}
set signal_layers M2-M7

# grid
set grid_pin_layers M9
set strap_pitch 5.4
set upper_strap_pitch 10.8
set upper_strap_width 0.544
set upper_strap_spacing 0.096
set upper_strap_offset 1.0
# Each partition's current is taken at the middle of each of its supply pins, so it must spread sideways in
# the top's grid. M8 and M9 carry nothing else, and at a 5.4 um pitch they hold the drop there to about a
# third of that at 21.6 um.
set mesh_pitch 5.4

# taps
set tap_distance 25

# placement
set place_density 0.60

# port register inset from the pin in um, by port name
set port_register_insets {
    smp_data* 3.0 smp_sub* 3.0 smp_valid* 3.0 thru_in_* 3.0 thru_out_* 3.0
    dfs_data* 3.0 dfs_valid 3.0 evt_data* 60.0 evt_valid 60.0
}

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
# Every core path of the top pays about 40 ps of clock derate against the partitions' insertion delay, so
# setup repair may spend up to 10% of area for 1% of the period, where the default is 1.2%.
set repair_area_per_period 10
set hold_margin 6
set slew_margin 15
set static_ports {scan_en test_mode}

# routing
# Shift-mode hold is repaired again on the extracted wires. Each chain input also gets three buffers before
# its first register: sign-off read its hold 17 ps short at SS where the repairs, with two corners loaded,
# saw it met.
set routed_shift_repair 1
set scan_in_pad_buffers 3
set clock_layers M4-M7
set route_adjustment 0.1

# finish
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set b0_hold_uncertainty 10
