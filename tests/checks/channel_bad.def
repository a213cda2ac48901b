VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cxd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 310440 ) ;
COMPONENTS 5 ;
    - u_seg0 cxd_seg + PLACED ( 0 210000 ) N ;
    - u_seg1 cxd_seg + PLACED ( 320000 210000 ) FN ;
    - u_seg2 cxd_seg + PLACED ( 0 0 ) FS ;
    - u_seg3 cxd_seg + PLACED ( 320000 0 ) S ;
    - channel_buffer BUFx2_ASAP7_75t_R + PLACED ( 290000 250000 ) N ;
END COMPONENTS
END DESIGN
