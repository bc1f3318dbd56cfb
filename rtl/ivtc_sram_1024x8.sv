// Single-port 1024x8 line memory on port 0 of the dual-port macro.
module ivtc_sram_1024x8 (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       enable,
  input  logic       write,
  input  logic [9:0] address,
  input  logic [7:0] write_data,
  output logic [7:0] read_data
);

  logic       macro_clk;
  logic [7:0] macro_dout;
  logic       read_pending;  // macro output is valid before the next edge

  // CLOCK GATE
  ivtc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // MACRO
  // The unused port's data output is left open
  // verilator lint_off PINCONNECTEMPTY
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (!enable),
    .web0   (!write),
    .wmask0 (1'b1),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    read_pending <= enable && !write;
  end

  logic read_data_enable;
  logic read_data_clk;

  assign read_data_enable = read_pending;

  ivtc_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_enable),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= macro_dout;
  end

endmodule
