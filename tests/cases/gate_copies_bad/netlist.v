module ivtc (core_clk,
    ring_clk,
    scan_en,
    load_a,
    load_b,
    data_a,
    data_b,
    out_a,
    out_b);
 input core_clk;
 input ring_clk;
 input scan_en;
 input load_a;
 input load_b;
 input [1:0] data_a;
 input data_b;
 output [1:0] out_a;
 output out_b;

 wire clock_root_core_clk;
 wire clock_tap_0_core_clk;
 wire clock_inv_core_clk;
 wire gclk_a;
 wire gclk_a_c1;
 wire gclk_a_c1_s2;
 wire gclk_a_c3;
 wire gclk_a_c4;
 wire gclk_a_c5;
 wire gclk_a_s6;
 wire gclk_a_c7;
 wire gclk_b;
 wire load_a_buffered;
 wire load_a_inverted;
 wire load_a_restored;
 wire scan_en_inverted;

 sky130_fd_sc_hd__clkbuf_16 clock_root (.A(core_clk),
    .X(clock_root_core_clk));
 sky130_fd_sc_hd__clkbuf_8 clock_tap_0 (.A(clock_root_core_clk),
    .X(clock_tap_0_core_clk));
 sky130_fd_sc_hd__clkinv_4 clock_inv (.A(clock_root_core_clk),
    .Y(clock_inv_core_clk));
 sky130_fd_sc_hd__buf_6 load_slew1 (.A(load_a),
    .X(load_a_buffered));
 sky130_fd_sc_hd__inv_2 load_slew2 (.A(load_a_buffered),
    .Y(load_a_inverted));
 sky130_fd_sc_hd__inv_2 load_slew3 (.A(load_a_inverted),
    .Y(load_a_restored));
 sky130_fd_sc_hd__inv_1 scan_inverter (.A(scan_en),
    .Y(scan_en_inverted));

 sky130_fd_sc_hd__sdlclkp_4 \u_a.u_gate.u_cell  (.GATE(load_a),
    .GCLK(gclk_a),
    .SCE(scan_en),
    .CLK(clock_root_core_clk));
 sky130_fd_sc_hd__sdlclkp_4 \u_b.u_gate.u_cell  (.GATE(load_b),
    .GCLK(gclk_b),
    .SCE(scan_en),
    .CLK(clock_root_core_clk));

 sky130_fd_sc_hd__sdlclkp_4 \u_a.u_gate.u_cell_c1  (.GATE(load_a_buffered),
    .GCLK(gclk_a_c1),
    .SCE(scan_en),
    .CLK(clock_tap_0_core_clk));
 sky130_fd_sc_hd__sdlclkp_2 \u_a.u_gate.u_cell_c1_s2  (.GATE(load_a_restored),
    .GCLK(gclk_a_c1_s2),
    .SCE(scan_en),
    .CLK(clock_tap_0_core_clk));
 sky130_fd_sc_hd__sdlclkp_4 \u_a.u_gate.u_cell_c3  (.GATE(load_b),
    .GCLK(gclk_a_c3),
    .SCE(scan_en),
    .CLK(clock_tap_0_core_clk));
 sky130_fd_sc_hd__sdlclkp_4 \u_a.u_gate.u_cell_c4  (.GATE(load_a),
    .GCLK(gclk_a_c4),
    .SCE(scan_en_inverted),
    .CLK(clock_tap_0_core_clk));
 sky130_fd_sc_hd__sdlclkp_4 \u_a.u_gate.u_cell_c5  (.GATE(load_a),
    .GCLK(gclk_a_c5),
    .SCE(scan_en),
    .CLK(ring_clk));
 sky130_fd_sc_hd__dlclkp_4 \u_a.u_gate.u_cell_s6  (.GATE(load_a),
    .GCLK(gclk_a_s6),
    .CLK(clock_tap_0_core_clk));
 sky130_fd_sc_hd__sdlclkp_4 \u_a.u_gate.u_cell_c7  (.GATE(load_a),
    .GCLK(gclk_a_c7),
    .SCE(scan_en),
    .CLK(clock_inv_core_clk));

 sky130_fd_sc_hd__dfxtp_1 \u_a.value_reg[0]  (.D(data_a[0]),
    .Q(out_a[0]),
    .CLK(gclk_a_c1));
 sky130_fd_sc_hd__dfxtp_1 \u_a.value_reg[1]  (.D(data_a[1]),
    .Q(out_a[1]),
    .CLK(gclk_a_c1_s2));
 sky130_fd_sc_hd__dfxtp_1 \u_b.value_reg  (.D(data_b),
    .Q(out_b),
    .CLK(gclk_b));
endmodule
