VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mangart_dsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150336 108000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2744 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 1080 106650 FS DO 1784 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - u_acoustic_even0.u_macro fakeram_256x128 + PLACED ( 1080 1080 ) FN ;
    - u_acoustic_even1.u_macro fakeram_256x128 + PLACED ( 22800 1080 ) FN ;
    - u_acoustic_odd0.u_macro fakeram_256x128 + PLACED ( 39520 1080 ) FN ;
    - u_acoustic_odd1.u_macro fakeram_256x128 + PLACED ( 61240 1080 ) N ;
    - u_persist.u_persist_bank0.u_macro fakeram_256x64 + PLACED ( 110816 1080 ) FN ;
    - u_persist.u_persist_bank1.u_macro fakeram_256x64 + PLACED ( 132536 1080 ) N ;
    - u_tile_seq.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 10800 95040 ) N ;
    - u_tile_seq.chain0_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5400 97200 ) N ;
    - u_tile_seq.chain0_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 7400 97200 ) N ;
    - scan_out_buffer_0 BUFx4f_ASAP7_75t_L + PLACED ( 70000 102870 ) N ;
    - u_tile_seq.chain1_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 17400 97200 ) N ;
    - u_tile_seq.chain1_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 19400 97200 ) N ;
    - scan_out_buffer_1 BUFx4f_ASAP7_75t_L + PLACED ( 72000 102870 ) N ;
    - u_tile_seq.chain2_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 29400 97200 ) N ;
    - u_tile_seq.chain2_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 31400 97200 ) N ;
    - scan_out_buffer_2 BUFx4f_ASAP7_75t_L + PLACED ( 74000 102870 ) N ;
    - u_win_rf.entry_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 92070 ) N ;
    - u_win_rf.entry_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 42000 92070 ) N ;
    - scan_out_buffer_3 BUFx4f_ASAP7_75t_L + PLACED ( 76000 102870 ) N ;
    - u_tile_seq.chain4_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 53400 97200 ) N ;
    - u_tile_seq.chain4_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 55400 97200 ) N ;
    - scan_out_buffer_4 BUFx4f_ASAP7_75t_L + PLACED ( 78000 102870 ) N ;
    - u_tile_seq.chain5_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 65400 97200 ) N ;
    - u_tile_seq.chain5_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 67400 97200 ) N ;
    - scan_out_buffer_5 BUFx4f_ASAP7_75t_L + PLACED ( 80000 102870 ) N ;
    - u_tile_seq.chain6_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 77400 97200 ) N ;
    - u_tile_seq.chain6_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 79400 97200 ) N ;
    - scan_out_buffer_6 BUFx4f_ASAP7_75t_L + PLACED ( 82000 102870 ) N ;
    - u_ahb_regs.status_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 20000 100440 ) N ;
    - u_ahb_regs.status_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 22000 100440 ) N ;
    - scan_out_buffer_7 BUFx4f_ASAP7_75t_L + PLACED ( 84000 102870 ) N ;
END COMPONENTS
PINS 29 ;
    - ac_data[0] + NET ac_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 95000 ) N ;
    - ac_valid + NET ac_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 96000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 88000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 89000 ) N ;
    - pi_data[0] + NET pi_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 129000 0 ) N ;
    - po_data[0] + NET po_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 130000 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 108000 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21000 108000 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 22000 108000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 108000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 41000 108000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 45000 108000 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 55000 108000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 46000 108000 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 56000 108000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 47000 108000 ) N ;
    - scan_out[2] + NET scan_out_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 57000 108000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 48000 108000 ) N ;
    - scan_out[3] + NET scan_out_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 58000 108000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 49000 108000 ) N ;
    - scan_out[4] + NET scan_out_4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 59000 108000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 108000 ) N ;
    - scan_out[5] + NET scan_out_5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 108000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 51000 108000 ) N ;
    - scan_out[6] + NET scan_out_6 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 61000 108000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 52000 108000 ) N ;
    - scan_out[7] + NET scan_out_7 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 62000 108000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -53460 ) ( 800 53460 )
        + FIXED ( 10000 54000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -53460 ) ( 800 53460 )
        + FIXED ( 13000 54000 ) N ;
END PINS
BLOCKAGES 11 ;
    - LAYER M1 RECT ( 97416 64584 ) ( 150336 108000 ) ;
    - LAYER M2 RECT ( 97416 64584 ) ( 150336 108000 ) ;
    - LAYER M3 RECT ( 97416 64584 ) ( 150336 108000 ) ;
    - LAYER M4 RECT ( 97416 64584 ) ( 150336 108000 ) ;
    - LAYER M5 RECT ( 97416 64584 ) ( 150336 108000 ) ;
    - LAYER M6 RECT ( 97416 64584 ) ( 150336 108000 ) ;
    - LAYER M7 RECT ( 97416 64584 ) ( 150336 108000 ) ;
    - LAYER M8 RECT ( 97416 64584 ) ( 150336 108000 ) ;
    - LAYER M9 RECT ( 97416 64584 ) ( 150336 108000 ) ;
    - LAYER Pad RECT ( 97416 64584 ) ( 150336 108000 ) ;
    - PLACEMENT RECT ( 97416 64530 ) ( 150336 108000 ) ;
END BLOCKAGES
REGIONS 1 ;
    - window_rf ( 30000 90450 ) ( 60000 99900 ) + TYPE FENCE ;
END REGIONS
GROUPS 1 ;
    - window_rf u_win_rf.entry_q\[0\] u_win_rf.entry_q\[1\] + REGION window_rf ;
END GROUPS
NETS 44 ;
    - clk ( u_acoustic_even0.u_macro clk ) ( u_acoustic_even1.u_macro clk ) ( u_acoustic_odd0.u_macro clk ) ( u_acoustic_odd1.u_macro clk ) ( u_persist.u_persist_bank0.u_macro clk ) ( u_persist.u_persist_bank1.u_macro clk ) ( u_tile_seq.u_gate.u_icg CLK ) ( u_tile_seq.chain0_q\[0\] CLK ) ( u_tile_seq.chain0_q\[1\] CLK ) ( u_tile_seq.chain2_q\[0\] CLK ) ( u_tile_seq.chain2_q\[1\] CLK ) ( u_tile_seq.chain4_q\[0\] CLK ) ( u_tile_seq.chain4_q\[1\] CLK ) ( u_tile_seq.chain6_q\[0\] CLK ) ( u_tile_seq.chain6_q\[1\] CLK ) ( PIN clk ) ;
    - gclk ( u_tile_seq.u_gate.u_icg GCLK ) ( u_tile_seq.chain1_q\[0\] CLK ) ( u_tile_seq.chain1_q\[1\] CLK ) ( u_win_rf.entry_q\[0\] CLK ) ( u_win_rf.entry_q\[1\] CLK ) ( u_tile_seq.chain5_q\[0\] CLK ) ( u_tile_seq.chain5_q\[1\] CLK ) ;
    - scan_en ( u_tile_seq.u_gate.u_icg SE ) ( u_tile_seq.chain0_q\[0\] SE ) ( u_tile_seq.chain0_q\[1\] SE ) ( u_tile_seq.chain1_q\[0\] SE ) ( u_tile_seq.chain1_q\[1\] SE ) ( u_tile_seq.chain2_q\[0\] SE ) ( u_tile_seq.chain2_q\[1\] SE ) ( u_win_rf.entry_q\[0\] SE ) ( u_win_rf.entry_q\[1\] SE ) ( u_tile_seq.chain4_q\[0\] SE ) ( u_tile_seq.chain4_q\[1\] SE ) ( u_tile_seq.chain5_q\[0\] SE ) ( u_tile_seq.chain5_q\[1\] SE ) ( u_tile_seq.chain6_q\[0\] SE ) ( u_tile_seq.chain6_q\[1\] SE ) ( u_ahb_regs.status_q\[0\] SE ) ( u_ahb_regs.status_q\[1\] SE ) ( PIN scan_en ) ;
    - scan_in[0] ( u_tile_seq.chain0_q\[0\] SI ) ( PIN scan_in[0] ) ;
    - chain0_q0 ( u_tile_seq.chain0_q\[0\] QN ) ( u_tile_seq.chain0_q\[1\] SI ) ;
    - chain0_q1 ( u_tile_seq.chain0_q\[1\] QN ) ( scan_out_buffer_0 A ) ;
    - scan_out_0 ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( u_tile_seq.chain1_q\[0\] SI ) ( PIN scan_in[1] ) ;
    - chain1_q0 ( u_tile_seq.chain1_q\[0\] QN ) ( u_tile_seq.chain1_q\[1\] SI ) ;
    - chain1_q1 ( u_tile_seq.chain1_q\[1\] QN ) ( scan_out_buffer_1 A ) ;
    - scan_out_1 ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( u_tile_seq.chain2_q\[0\] SI ) ( PIN scan_in[2] ) ;
    - chain2_q0 ( u_tile_seq.chain2_q\[0\] QN ) ( u_tile_seq.chain2_q\[1\] SI ) ;
    - chain2_q1 ( u_tile_seq.chain2_q\[1\] QN ) ( scan_out_buffer_2 A ) ;
    - scan_out_2 ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( u_win_rf.entry_q\[0\] SI ) ( PIN scan_in[3] ) ;
    - chain3_q0 ( u_win_rf.entry_q\[0\] QN ) ( u_win_rf.entry_q\[1\] SI ) ;
    - chain3_q1 ( u_win_rf.entry_q\[1\] QN ) ( scan_out_buffer_3 A ) ;
    - scan_out_3 ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( u_tile_seq.chain4_q\[0\] SI ) ( PIN scan_in[4] ) ;
    - chain4_q0 ( u_tile_seq.chain4_q\[0\] QN ) ( u_tile_seq.chain4_q\[1\] SI ) ;
    - chain4_q1 ( u_tile_seq.chain4_q\[1\] QN ) ( scan_out_buffer_4 A ) ;
    - scan_out_4 ( scan_out_buffer_4 Y ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( u_tile_seq.chain5_q\[0\] SI ) ( PIN scan_in[5] ) ;
    - chain5_q0 ( u_tile_seq.chain5_q\[0\] QN ) ( u_tile_seq.chain5_q\[1\] SI ) ;
    - chain5_q1 ( u_tile_seq.chain5_q\[1\] QN ) ( scan_out_buffer_5 A ) ;
    - scan_out_5 ( scan_out_buffer_5 Y ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( u_tile_seq.chain6_q\[0\] SI ) ( PIN scan_in[6] ) ;
    - chain6_q0 ( u_tile_seq.chain6_q\[0\] QN ) ( u_tile_seq.chain6_q\[1\] SI ) ;
    - chain6_q1 ( u_tile_seq.chain6_q\[1\] QN ) ( scan_out_buffer_6 A ) ;
    - scan_out_6 ( scan_out_buffer_6 Y ) ( PIN scan_out[6] ) ;
    - hclk ( u_ahb_regs.status_q\[0\] CLK ) ( u_ahb_regs.status_q\[1\] CLK ) ( PIN hclk ) ;
    - scan_in[7] ( u_ahb_regs.status_q\[0\] SI ) ( PIN scan_in[7] ) ;
    - chain7_q0 ( u_ahb_regs.status_q\[0\] QN ) ( u_ahb_regs.status_q\[1\] SI ) ;
    - chain7_q1 ( u_ahb_regs.status_q\[1\] QN ) ( scan_out_buffer_7 A ) ;
    - scan_out_7 ( scan_out_buffer_7 Y ) ( PIN scan_out[7] ) ;
    - ac_data[0] ( PIN ac_data[0] ) ;
    - ac_valid ( PIN ac_valid ) ;
    - rst_n ( PIN rst_n ) ;
    - pi_data[0] ( PIN pi_data[0] ) ;
    - po_data[0] ( PIN po_data[0] ) ;
    - hresetn ( PIN hresetn ) ;
    - irq ( PIN irq ) ;
    - test_mode ( PIN test_mode ) ;
END NETS
END DESIGN
