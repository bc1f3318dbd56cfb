// The mutated count holds the negated count, with bit 1 flipped after each odd sum word. While
// the totals go out, the flag words are being read and the flag band trails the count.
module lemma (
  input  logic [1:0] total_out_count,
  input  logic [1:0] gate_total_out_count,
  input  logic       total_out_active,
  input  logic [4:0] data_word,
  input  logic [3:0] data_band,
  input  logic       data_in_flags,
  output logic       bad
);

  assign bad = gate_total_out_count != ((2'd0 - total_out_count) ^ {data_word[0], 1'b0})
            || (total_out_active && (!data_in_flags || data_word[0] || data_band > 4'(total_out_count)));

endmodule
