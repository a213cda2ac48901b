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
COMPONENTS 24 ;
    - u_logic_0 NAND2xp5_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_logic_1 NAND2xp5_ASAP7_75t_L + PLACED ( 810 540 ) N ;
    - u_logic_2 NAND2xp5_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_logic_3 NAND2xp5_ASAP7_75t_L + PLACED ( 1350 540 ) N ;
    - u_logic_4 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
    - u_logic_5 NAND2xp5_ASAP7_75t_L + PLACED ( 1890 540 ) N ;
    - u_logic_6 NAND2xp5_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - u_logic_7 NAND2xp5_ASAP7_75t_L + PLACED ( 2430 540 ) N ;
    - u_logic_8 NAND2xp5_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - u_logic_9 NAND2xp5_ASAP7_75t_L + PLACED ( 2970 540 ) N ;
    - u_logic_10 NAND2xp5_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - u_logic_11 NAND2xp5_ASAP7_75t_L + PLACED ( 3510 540 ) N ;
    - u_logic_12 NAND2xp5_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
    - u_logic_13 NAND2xp5_ASAP7_75t_L + PLACED ( 4050 540 ) N ;
    - u_logic_14 NAND2xp5_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - u_logic_15 NAND2xp5_ASAP7_75t_L + PLACED ( 4590 540 ) N ;
    - u_logic_16 NAND2xp5_ASAP7_75t_L + PLACED ( 4860 540 ) N ;
    - u_logic_17 NAND2xp5_ASAP7_75t_L + PLACED ( 5130 540 ) N ;
    - u_logic_18 NAND2xp5_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - u_logic_19 NAND2xp5_ASAP7_75t_L + PLACED ( 5670 540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 5940 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 6048 540 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 6156 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 6264 540 ) N ;
END COMPONENTS
END DESIGN
