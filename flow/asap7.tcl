# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# LVT comes first because the first flavour gives the flops and clock buffers.
set vt_flavours {L R SL}

# SRAM masters that the design may use
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32}

set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_lefs [lmap master $sram_masters { string cat $platform_dir/lef/$master.lef }]

# Liberty of one corner (SS, TT or FF), SRAMs last since the first file sets the units
proc corner_libs {corner} {
    global platform_dir vt_flavours sram_masters
    set libs {}
    foreach vt $vt_flavours {
        set dir $platform_dir/lib/NLDM
        lappend libs $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend libs $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach master $sram_masters {
        lappend libs $platform_dir/lib/NLDM/$master.lib
    }
    return $libs
}

# Cells kept out of synthesis and repair. Small drives crowd the pins, DFFHQx4 has no scan twin, and no
# flop may have an asynchronous reset or take the falling edge.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set clock_gate_cell ICGx1_ASAP7_75t_L

# scan twin of each flop that synthesis may use
set scan_flop_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
