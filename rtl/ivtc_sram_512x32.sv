// 512x32 memory with writes on port 0 and reads on port 1.
module ivtc_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_clk;
  logic        read_clk;
  logic [31:0] macro_dout;
  logic        read_pending;  // macro output is valid before the next edge

  // CLOCK GATES
  ivtc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ivtc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // MACRO
  // The write port's data output is left open
  // verilator lint_off PINCONNECTEMPTY
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (macro_dout)
  );
  // verilator lint_on PINCONNECTEMPTY

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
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
