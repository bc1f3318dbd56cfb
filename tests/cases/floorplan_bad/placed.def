VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ivtc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2133480 1430720 ) ;
VIAS 3 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 18 ;
    - u_acc.u_store.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1099400 17300 ) FS ;
    - u_dec.u_survivors.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1411180 508860 ) N ;
    - u_det.u_line0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 9200 16640 ) S ;
    - u_det.u_line1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 554300 16640 ) N ;
    - u_rpath.u_line0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 9200 968840 ) FN ;
    - u_rpath.u_line1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 562460 968840 ) N ;
    - u_rpath.u_line2.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1115720 968840 ) N ;
    - u_rpath.u_line3.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1668980 968840 ) N ;
    - u_rpath.u_line4.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1668980 16640 ) FS ;
    - chain0_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 200000 700400 ) N ;
    - chain1_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 220000 700400 ) N ;
    - chain2_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 240000 700400 ) N ;
    - chain3_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 260000 700400 ) N ;
    - chain4_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 280000 700400 ) N ;
    - chain5_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 300000 700400 ) N ;
    - chain6_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 320000 700400 ) N ;
    - chain7_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 340000 700400 ) N ;
    - chain8_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 360000 700400 ) N ;
END COMPONENTS
PINS 23 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1049030 600 ) N ;
    - det_in_valid + NET det_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -600 -150 ) ( 600 150 )
        + FIXED ( 600 787780 ) N ;
    - enc_out_data[3] + NET enc_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1200000 1430120 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1066050 1430120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1056390 600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1016370 600 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1020050 600 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1023730 600 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1027410 600 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1031090 600 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1034770 600 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1037990 600 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1041670 600 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1045350 600 ) N ;
    - scan_out[0] + NET u_acc.copy\[4\]\[1\]\[28\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1063750 600 ) N ;
    - scan_out[1] + NET u_acc.acc\[1\]\[3\]\[18\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1066970 600 ) N ;
    - scan_out[2] + NET spare_g019_flop0_scan_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1070650 600 ) N ;
    - scan_out[3] + NET u_dec.g_bank\[2\].metrics\[49\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1074330 600 ) N ;
    - scan_out[4] + NET u_dec.sig_read_address\[7\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1078010 600 ) N ;
    - scan_out[5] + NET spare_g001_flop1_scan_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1081690 600 ) N ;
    - scan_out[6] + NET u_dec.g_bank\[2\].metrics\[119\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1085370 600 ) N ;
    - scan_out[7] + NET spare_g073_flop0_scan_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1089050 600 ) N ;
    - scan_out[8] + NET u_ring.config_held\[38\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -600 ) ( 140 600 )
        + FIXED ( 1092730 600 ) N ;
END PINS
NETS 21 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_reg Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_reg SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_reg Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_reg SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_reg Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_reg SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_reg Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_reg SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4_reg Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_reg SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5_reg Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_reg SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain6_reg Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_reg SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain7_reg Q ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_reg SCD ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain8_reg Q ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( chain0_reg CLK ) ( chain1_reg CLK ) ( chain2_reg CLK ) ( chain3_reg CLK ) ( chain4_reg CLK ) ( chain5_reg CLK ) ( chain6_reg CLK ) ( chain7_reg CLK ) ( chain8_reg CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain0_reg SCE ) ( chain1_reg SCE ) ( chain2_reg SCE ) ( chain3_reg SCE ) ( chain4_reg SCE ) ( chain5_reg SCE ) ( chain6_reg SCE ) ( chain7_reg SCE ) ( chain8_reg SCE ) + USE SIGNAL ;
END NETS
END DESIGN
