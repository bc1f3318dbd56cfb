// The window that 100's lemma watches does open: a flag of another band is written after band 9's.
module lemma (
  input  logic       clk,
  input  logic       data_flag,
  input  logic [3:0] data_band,
  output logic       bad
);

  logic stale = 1'b0;

  always_ff @(posedge clk) begin
    if (data_flag) begin
      stale <= data_band != 4'd9;
    end
  end

  assign bad = stale;

endmodule
