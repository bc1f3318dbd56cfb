// Band 9's flags are never selected for the launch stage while a later flag write is due, and
// they are the same in both copies when none is.
module lemma (
  input  logic         clk,
  input  logic [3:0]   phase,
  input  logic         sig_read_enable,
  input  logic [7:0]   sig_read_address,
  input  logic [1:0]   sig_pending,
  input  logic [4:0]   data_word,
  input  logic [3:0]   data_band,
  input  logic         data_in_flags,
  input  logic         signature_read,
  input  logic         launch_valid,
  input  logic         data_flag,
  input  logic [3:0]   launch_next,
  input  logic [19:0]  band_flags,
  input  logic [19:0]  gate_band_flags,
  output logic         bad
);

  localparam logic [3:0] SIGNATURE = 4'd1;

  logic       stale = 1'b0;  // a flag of another band was written since band 9's
  logic [8:0] position;      // read index of the next word to arrive
  logic [8:0] ahead;         // reads issued ahead of it, this cycle's included
  logic       settled;       // no read in flight and the position back at 0
  logic       held;

  always_ff @(posedge clk) begin
    if (data_flag) begin
      stale <= data_band != 4'd9;
    end
  end

  // READ PIPELINE
  assign position = data_in_flags ? 9'd240 + 9'(data_band) : 9'(data_band) * 9'd24 + 9'(data_word);
  assign ahead    = position + 9'(sig_pending[1]) + 9'(sig_pending[0]);
  assign settled  = sig_pending == 2'b00 && position == 9'd0;

  assign held = data_word <= 5'd23 && data_band <= 4'd9 && (!data_in_flags || data_word == 5'd0)
             && (sig_read_enable ? (sig_read_address <= 8'd249 && ahead == 9'(sig_read_address))
                                 : (ahead == 9'd250 || settled))
             && (phase == SIGNATURE || (!sig_read_enable && settled))
             && (!signature_read || (!sig_read_enable && settled))
             && (!launch_valid || (!sig_read_enable && settled))
             && (!stale || (!signature_read && !launch_valid));

  assign bad = !held || (stale && launch_next == 4'd9)
             || (!stale && band_flags[19:18] != gate_band_flags[19:18]);

endmodule
