// The change to band_film[1] is never enabled in the original decoder.
module lemma (
  input  logic       tag2_valid,
  input  logic       tag2_history,
  input  logic       tag2_last,
  input  logic [3:0] tag2_trellis,
  output logic       bad
);

  assign bad = tag2_valid && tag2_history && tag2_last && tag2_trellis == 4'd1;

endmodule
