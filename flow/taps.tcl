# Well taps and row end caps

source flow/common.tcl
load_stage floorplan

set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage taps
report_stage taps
