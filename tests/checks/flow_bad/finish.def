VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cxd_seg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1840 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 99180 FS DO 1840 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_ram_corr fakeram7_64x256 + FIXED ( 2000 2000 ) N ;
    - u_ram_stf fakeram7_64x256 + PLACED ( 20000 20000 ) N ;
    - u_ram_hist fakeram_256x128 + FIXED ( 90000 10000 ) FN ;
    - u_ram_pulse fakeram_256x64 + FIXED ( 60000 50000 ) FS ;
    - u_ram_spare fakeram7_64x256 + UNPLACED ;
    - in_buf BUFx2_ASAP7_75t_R + PLACED ( 40014 540 ) N ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 40500 540 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 42012 540 ) N ;
    - out_buf BUFx2_ASAP7_75t_R + PLACED ( 43524 540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 44010 540 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 41000 0 ) N ;
    - smp_data + NET smp_data + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 40014 0 ) N ;
    - evt_data + NET evt_data + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 43524 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( in_buf VDD ) ( u_flop_0 VDD ) ( out_buf VDD ) ( tap_0 VDD ) ( u_ram_corr VDD ) ( u_ram_stf VDD )
      ( u_ram_hist VDD ) ( u_ram_pulse VDD ) ( u_ram_spare VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_flop_0 CLK ) ( u_flop_1 CLK )
      + ROUTED M3 ( 41000 0 ) ( * 700 ) ;
    - smp_data ( PIN smp_data ) ( in_buf A )
      + ROUTED M3 ( 40014 0 ) ( * 700 ) ;
    - sample ( in_buf Y ) ( u_flop_0 D )
      + ROUTED M2 ( 40200 650 ) ( 40600 * ) ;
    - sample_held ( u_flop_0 QN ) ( u_flop_1 D ) ;
    - event ( u_flop_1 QN ) ( out_buf A )
      + ROUTED M2 ( 43000 650 ) ( 43600 * ) ;
    - evt_data ( out_buf Y ) ( PIN evt_data )
      + ROUTED M3 ( 43524 0 ) ( * 700 ) ;
END NETS
END DESIGN
