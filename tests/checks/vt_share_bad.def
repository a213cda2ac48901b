VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cxd_seg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 350 BY 1 STEP 54 0 ;
COMPONENTS 46 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 648 540 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 756 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 864 540 ) N ;
    - slvt_inv_0 INVx2_ASAP7_75t_SL + PLACED ( 972 540 ) N ;
    - slvt_inv_1 INVx2_ASAP7_75t_SL + PLACED ( 1188 540 ) N ;
    - slvt_inv_2 INVx2_ASAP7_75t_SL + PLACED ( 1404 540 ) N ;
    - slvt_inv_3 INVx2_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - slvt_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 1836 540 ) N ;
    - slvt_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - rvt_inv_0 INVx2_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
    - rvt_inv_1 INVx2_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - rvt_inv_2 INVx2_ASAP7_75t_R + PLACED ( 2916 540 ) N ;
    - rvt_inv_3 INVx2_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
    - rvt_inv_4 INVx2_ASAP7_75t_R + PLACED ( 3348 540 ) N ;
    - rvt_inv_5 INVx2_ASAP7_75t_R + PLACED ( 3564 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 3888 540 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 3996 540 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_L + PLACED ( 4104 540 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_L + PLACED ( 4212 540 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_L + PLACED ( 4428 540 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_L + PLACED ( 4536 540 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_L + PLACED ( 4644 540 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_L + PLACED ( 4752 540 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_L + PLACED ( 4860 540 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_L + PLACED ( 4968 540 ) N ;
    - FILLER_12 FILLER_ASAP7_75t_L + PLACED ( 5076 540 ) N ;
    - FILLER_13 FILLER_ASAP7_75t_L + PLACED ( 5184 540 ) N ;
    - FILLER_14 FILLER_ASAP7_75t_L + PLACED ( 5292 540 ) N ;
    - FILLER_15 FILLER_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - FILLER_16 FILLER_ASAP7_75t_L + PLACED ( 5508 540 ) N ;
    - FILLER_17 FILLER_ASAP7_75t_L + PLACED ( 5616 540 ) N ;
    - FILLER_18 FILLER_ASAP7_75t_L + PLACED ( 5724 540 ) N ;
    - FILLER_19 FILLER_ASAP7_75t_L + PLACED ( 5832 540 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_SL + PLACED ( 5940 540 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_SL + PLACED ( 6372 540 ) N ;
    - DECAP_2 DECAPx2_ASAP7_75t_SL + PLACED ( 6804 540 ) N ;
    - DECAP_3 DECAPx2_ASAP7_75t_SL + PLACED ( 7236 540 ) N ;
    - DECAP_4 DECAPx2_ASAP7_75t_SL + PLACED ( 7668 540 ) N ;
    - DECAP_5 DECAPx2_ASAP7_75t_SL + PLACED ( 8100 540 ) N ;
    - DECAP_6 DECAPx2_ASAP7_75t_SL + PLACED ( 8532 540 ) N ;
    - DECAP_7 DECAPx2_ASAP7_75t_SL + PLACED ( 8964 540 ) N ;
    - DECAP_8 DECAPx2_ASAP7_75t_SL + PLACED ( 9396 540 ) N ;
    - DECAP_9 DECAPx2_ASAP7_75t_SL + PLACED ( 9828 540 ) N ;
END COMPONENTS
END DESIGN
