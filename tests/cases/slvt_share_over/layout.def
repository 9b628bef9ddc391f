VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mangart_dsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 20034 1080 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 38988 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1404 1080 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1512 1080 ) N ;
    - fill_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1620 1080 ) N ;
    - fill_3 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 1728 1080 ) N ;
    - fill_4 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 1782 1080 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 1836 1080 ) N ;
    - decap_1 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 2052 1080 ) N ;
    - u_macro fakeram_256x64 + FIXED ( 20000 3000 ) N ;
    - u_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2484 1080 ) N ;
    - u_reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
    - u_reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 5292 1080 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_L
      + PLACED ( 6696 1080 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_L + PLACED ( 7128 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 8316 1080 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 8532 1080 ) N ;
    - u_nand_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 8748 1080 ) N ;
    - u_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 8964 1080 ) N ;
END COMPONENTS
END DESIGN
