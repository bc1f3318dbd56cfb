// The mutated count holds the negated count in every cycle (false: bit 1 flips on each sum word).
module lemma (
  input  logic [1:0] total_out_count,
  input  logic [1:0] gate_total_out_count,
  output logic       bad
);

  assign bad = gate_total_out_count != 2'd0 - total_out_count;

endmodule
