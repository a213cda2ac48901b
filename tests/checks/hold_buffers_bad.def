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
COMPONENTS 44 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 1512 540 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
    - hold8 BUFx2_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
    - u_logic_0 NAND2xp5_ASAP7_75t_L + PLACED ( 3132 540 ) N ;
    - u_logic_1 NAND2xp5_ASAP7_75t_L + PLACED ( 3402 540 ) N ;
    - u_logic_2 NAND2xp5_ASAP7_75t_L + PLACED ( 3672 540 ) N ;
    - u_logic_3 NAND2xp5_ASAP7_75t_L + PLACED ( 3942 540 ) N ;
    - u_logic_4 NAND2xp5_ASAP7_75t_L + PLACED ( 4212 540 ) N ;
    - u_logic_5 NAND2xp5_ASAP7_75t_L + PLACED ( 4482 540 ) N ;
    - u_logic_6 NAND2xp5_ASAP7_75t_L + PLACED ( 4752 540 ) N ;
    - u_logic_7 NAND2xp5_ASAP7_75t_L + PLACED ( 5022 540 ) N ;
    - u_logic_8 NAND2xp5_ASAP7_75t_L + PLACED ( 5292 540 ) N ;
    - u_logic_9 NAND2xp5_ASAP7_75t_L + PLACED ( 5562 540 ) N ;
    - u_logic_10 NAND2xp5_ASAP7_75t_L + PLACED ( 5832 540 ) N ;
    - u_logic_11 NAND2xp5_ASAP7_75t_L + PLACED ( 6102 540 ) N ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 6372 540 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 7452 540 ) N ;
    - u_flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 8532 540 ) N ;
    - u_flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 9612 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 10692 540 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 10800 540 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 10908 540 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_L + PLACED ( 11016 540 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_L + PLACED ( 11124 540 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_L + PLACED ( 11232 540 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_L + PLACED ( 11340 540 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_L + PLACED ( 11448 540 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_L + PLACED ( 11556 540 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_L + PLACED ( 11664 540 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_L + PLACED ( 11772 540 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_L + PLACED ( 11880 540 ) N ;
    - FILLER_12 FILLER_ASAP7_75t_L + PLACED ( 11988 540 ) N ;
    - FILLER_13 FILLER_ASAP7_75t_L + PLACED ( 12096 540 ) N ;
    - FILLER_14 FILLER_ASAP7_75t_L + PLACED ( 12204 540 ) N ;
    - FILLER_15 FILLER_ASAP7_75t_L + PLACED ( 12312 540 ) N ;
    - FILLER_16 FILLER_ASAP7_75t_L + PLACED ( 12420 540 ) N ;
    - FILLER_17 FILLER_ASAP7_75t_L + PLACED ( 12528 540 ) N ;
    - FILLER_18 FILLER_ASAP7_75t_L + PLACED ( 12636 540 ) N ;
    - FILLER_19 FILLER_ASAP7_75t_L + PLACED ( 12744 540 ) N ;
END COMPONENTS
END DESIGN
