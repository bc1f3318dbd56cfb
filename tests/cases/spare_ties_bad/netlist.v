module ivtc (core_clk,
    scan_en,
    scan_in,
    data,
    out_a,
    out_b,
    out_c,
    scan_out);
 input core_clk;
 input scan_en;
 input scan_in;
 input [1:0] data;
 output out_a;
 output out_b;
 output out_c;
 output [1:0] scan_out;

 wire scan_en_buffered;
 wire scan_en_inverted;
 wire test_high;
 wire hold_1;
 wire logic_n;
 wire pick;
 wire reg_b_q;
 wire reg_c_q;
 wire reg_d_q;
 wire spare_g001_low;
 wire spare_g001_high;
 wire spare_g001_flop0_scan_q;
 wire spare_g001_flop1_scan_q;
 wire spare_g002_low;
 wire spare_g002_high;
 wire spare_g002_flop0_scan_q;
 wire spare_g003_low;
 wire spare_g003_high;
 wire spare_g003_flop0_scan_q;
 wire spare_g004_low;
 wire spare_g004_high;
 wire spare_g004_flop0_scan_q;
 wire spare_g005_low;
 wire spare_g005_high;
 wire spare_g005_flop0_scan_q;
 wire spare_g006_low;
 wire spare_g006_high;
 wire eco_case_d;
 wire eco_case_q;
 wire spare_g007_low;
 wire spare_g007_high;
 wire spare_g007_flop0_scan_q;

 sky130_fd_sc_hd__buf_2 scan_buffer (.A(scan_en),
    .X(scan_en_buffered));
 sky130_fd_sc_hd__inv_1 scan_inverter (.A(scan_en),
    .Y(scan_en_inverted));
 sky130_fd_sc_hd__conb_1 test_tie (.HI(test_high));

 sky130_fd_sc_hd__sdfxtp_1 \u_a.reg_a$_DFF_P_  (.D(data[0]),
    .Q(out_a),
    .SCD(scan_in),
    .SCE(scan_en_buffered),
    .CLK(core_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_a.reg_b$_DFF_P_  (.D(data[1]),
    .Q(reg_b_q),
    .SCD(hold_1),
    .SCE(scan_en_buffered),
    .CLK(core_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_a.reg_c$_DFF_P_  (.D(reg_b_q),
    .Q(reg_c_q),
    .SCD(spare_g004_flop0_scan_q),
    .SCE(scan_en_inverted),
    .CLK(core_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_a.reg_d$_DFF_P_  (.D(reg_c_q),
    .Q(reg_d_q),
    .SCD(spare_g005_flop0_scan_q),
    .SCE(test_high),
    .CLK(core_clk));
 sky130_fd_sc_hd__nand2_1 u_logic (.A(spare_g002_flop0_scan_q),
    .B(reg_d_q),
    .Y(logic_n));
 sky130_fd_sc_hd__mux2_1 u_pick (.A0(logic_n),
    .A1(eco_case_q),
    .S(data[1]),
    .X(out_c));
 sky130_fd_sc_hd__dlygate4sd1_1 hold1 (.A(spare_g001_flop0_scan_q),
    .X(hold_1));

 sky130_fd_sc_hd__conb_1 spare_g001_tie (.HI(spare_g001_high),
    .LO(spare_g001_low));
 sky130_fd_sc_hd__sdfrtp_1 spare_g001_flop0 (.D(spare_g001_low),
    .Q(spare_g001_flop0_scan_q),
    .RESET_B(spare_g001_high),
    .SCD(out_a),
    .SCE(scan_en_buffered),
    .CLK(core_clk));
 sky130_fd_sc_hd__sdfrtp_1 spare_g001_flop1 (.D(spare_g001_low),
    .Q(spare_g001_flop1_scan_q),
    .RESET_B(spare_g001_high),
    .SCD(reg_d_q),
    .SCE(scan_en_buffered),
    .CLK(core_clk));
 sky130_fd_sc_hd__conb_1 spare_g002_tie (.HI(spare_g002_high),
    .LO(spare_g002_low));
 sky130_fd_sc_hd__sdfrtp_1 spare_g002_flop0 (.D(spare_g002_low),
    .Q(spare_g002_flop0_scan_q),
    .RESET_B(spare_g002_high),
    .SCD(reg_c_q),
    .SCE(scan_en_buffered),
    .CLK(core_clk));
 sky130_fd_sc_hd__conb_1 spare_g003_tie (.HI(spare_g003_high),
    .LO(spare_g003_low));
 sky130_fd_sc_hd__sdfrtp_1 spare_g003_flop0 (.D(spare_g003_low),
    .Q(spare_g003_flop0_scan_q),
    .RESET_B(spare_g003_high),
    .SCD(reg_b_q),
    .SCE(scan_en_buffered),
    .CLK(core_clk));
 sky130_fd_sc_hd__conb_1 spare_g004_tie (.HI(spare_g004_high),
    .LO(spare_g004_low));
 sky130_fd_sc_hd__sdfrtp_1 spare_g004_flop0 (.D(spare_g004_low),
    .Q(spare_g004_flop0_scan_q),
    .RESET_B(spare_g004_high),
    .SCD(spare_g003_flop0_scan_q),
    .SCE(scan_en_buffered),
    .CLK(core_clk));
 sky130_fd_sc_hd__conb_1 spare_g005_tie (.HI(spare_g005_high),
    .LO(spare_g005_low));
 sky130_fd_sc_hd__sdfrtp_1 spare_g005_flop0 (.D(spare_g005_low),
    .Q(spare_g005_flop0_scan_q),
    .RESET_B(spare_g005_high),
    .SCD(spare_g002_flop0_scan_q),
    .SCE(scan_en_buffered),
    .CLK(core_clk));
 sky130_fd_sc_hd__conb_1 spare_g006_tie (.HI(spare_g006_high),
    .LO(spare_g006_low));
 sky130_fd_sc_hd__mux2_1 spare_g006_mux2 (.A0(eco_case_q),
    .A1(data[0]),
    .S(data[1]),
    .X(eco_case_d));
 sky130_fd_sc_hd__sdfrtp_1 spare_g006_flop0 (.D(eco_case_d),
    .Q(eco_case_q),
    .RESET_B(spare_g006_high),
    .SCD(spare_g005_flop0_scan_q),
    .SCE(scan_en_buffered),
    .CLK(core_clk));
 sky130_fd_sc_hd__conb_1 spare_g007_tie (.HI(spare_g007_high),
    .LO(spare_g007_low));
 sky130_fd_sc_hd__sdfrtp_1 spare_g007_flop0 (.D(spare_g007_low),
    .Q(spare_g007_flop0_scan_q),
    .RESET_B(spare_g007_high),
    .SCD(eco_case_q),
    .SCE(scan_en_buffered),
    .CLK(core_clk));
 assign out_b = spare_g007_flop0_scan_q;
 assign scan_out[0] = spare_g001_flop1_scan_q;
 assign scan_out[1] = reg_d_q;
endmodule
