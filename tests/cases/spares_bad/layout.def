VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ivtc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 24 ;
    - clkbuf_0_core_clk sky130_fd_sc_hd__buf_16 + PLACED ( 200100 200000 ) N ;
    - clkbuf_leaf_0_core_clk sky130_fd_sc_hd__buf_8 + PLACED ( 150100 150000 ) N ;
    - clkbuf_0_ring_clk sky130_fd_sc_hd__buf_8 + PLACED ( 250100 250000 ) N ;
    - clkbuf_leaf_0_ring_clk sky130_fd_sc_hd__buf_8 + PLACED ( 260100 260000 ) N ;
    - u_core.state[0] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 120000 120000 ) N ;
    - u_core.state[1] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 140000 120000 ) N ;
    - u_ring.word[0] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 320000 120000 ) N ;
    - u_core.far_gate sky130_fd_sc_hd__nand2_1 + PLACED ( 900000 900000 ) N ;
    - tie_low sky130_fd_sc_hd__conb_1 + PLACED ( 130000 130000 ) N ;
    - spare_g000_tie sky130_fd_sc_hd__conb_1 + PLACED ( 100000 100000 ) N ;
    - spare_g000_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 105060 100000 ) N ;
    - spare_g000_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 110120 100000 ) N ;
    - spare_g000_inv sky130_fd_sc_hd__inv_1 + PLACED ( 115180 100000 ) N ;
    - spare_g000_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 120240 100000 ) N ;
    - spare_g000_xor2 sky130_fd_sc_hd__xor2_1 + PLACED ( 125300 100000 ) N ;
    - spare_g000_flop0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 130360 100000 ) N ;
    - spare_g000_flop1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 135420 100000 ) N ;
    - spare_g001_tie sky130_fd_sc_hd__conb_1 + PLACED ( 300000 100000 ) N ;
    - spare_g001_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 305060 100000 ) N ;
    - spare_g001_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 310120 100000 ) N ;
    - spare_g001_inv sky130_fd_sc_hd__inv_1 + PLACED ( 315180 100000 ) N ;
    - spare_g001_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 320240 100000 ) N ;
    - spare_g001_flop0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 330360 100000 ) N ;
    - spare_g001_flop1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 335420 100000 ) N ;
END COMPONENTS
PINS 20 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 10000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 30000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 50000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 70000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 90000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 110000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 130000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 150000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 170000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 190000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 210000 0 ) N ;
    - scan_out[0] + NET chain0_c + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 230000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 250000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 270000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 290000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 310000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 330000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 350000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 370000 0 ) N ;
    - scan_out[8] + NET chain8_c + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 390000 0 ) N ;
END PINS
NETS 15 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) ( spare_g000_flop1 CLK ) ;
    - clknet_0_core_clk ( clkbuf_0_core_clk X ) ( clkbuf_leaf_0_core_clk A ) ;
    - ring_clk ( PIN ring_clk ) ( clkbuf_0_ring_clk A ) ;
    - clknet_0_ring_clk ( clkbuf_0_ring_clk X ) ( clkbuf_leaf_0_ring_clk A ) ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk X ) ( u_core.state[0] CLK ) ( u_core.state[1] CLK ) ( spare_g000_flop0 CLK ) ;
    - clknet_leaf_0_ring_clk ( clkbuf_leaf_0_ring_clk X ) ( u_ring.word[0] CLK ) ( spare_g001_flop0 CLK ) ( spare_g001_flop1 CLK ) ;
    - low ( tie_low LO ) ( spare_g000_flop1 SCD ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.state[0] SCD ) ;
    - chain0_a ( u_core.state[0] Q ) ( spare_g000_flop0 SCD ) ;
    - chain0_b ( spare_g000_flop0 Q ) ( u_core.state[1] SCD ) ;
    - chain0_c ( u_core.state[1] Q ) ( PIN scan_out[0] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_ring.word[0] SCD ) ;
    - chain8_a ( u_ring.word[0] Q ) ( spare_g001_flop0 SCD ) ;
    - chain8_b ( spare_g001_flop0 Q ) ( spare_g001_flop1 SCD ) ;
    - chain8_c ( spare_g001_flop1 Q ) ( PIN scan_out[8] ) ;
END NETS
END DESIGN
