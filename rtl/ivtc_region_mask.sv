// Region flag history words and the film or video hysteresis of every region.
module ivtc_region_mask #(
  parameter int BANDS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               flag_valid,
  input  logic [3:0]         flag_band,
  input  logic [11:0]        flag_bits,
  input  logic               field_top,
  input  logic [1:0]         write_word,
  output logic [31:0]        write_data,

  input  logic               read_valid,
  input  logic [1:0]         read_word,
  input  logic [31:0]        read_data,

  input  logic               update,
  input  logic [BANDS-1:0]   band_film,
  input  logic [1:0]         hysteresis,
  output logic               decided_top,
  output logic [6*BANDS-1:0] mask,
  output logic               mixed
);

  localparam int COLUMNS       = 6;
  localparam int REGIONS       = COLUMNS * BANDS;
  localparam int HISTORY_BITS  = 12 * BANDS + 1;
  localparam int HISTORY_WORDS = (HISTORY_BITS + 31) / 32;
  localparam int TOP_BIT       = 12 * BANDS;

  logic [BANDS-1:0][11:0]       region_flags;  // field k, both pairings
  logic [32*HISTORY_WORDS-1:0] history_string;
  logic [REGIONS-1:0]          flag_a;                // field n, pairing (n-1, n)
  logic [REGIONS-1:0]          state;
  logic [1:0]                  count [REGIONS];
  logic [2:0]                  limit;

  // FLAGS OF THE STEPPED FIELD
  for (genvar b = 0; b < BANDS; b++) begin : g_capture
    logic capture_enable;
    logic capture_clk;

    assign capture_enable = flag_valid && flag_band == 4'(b);

    ivtc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      region_flags[b] <= flag_bits;
    end
  end

  // HISTORY WORD ASSEMBLY
  always_comb begin
    history_string = '0;
    for (int b = 0; b < BANDS; b++) begin
      history_string[12*b +: 12] = region_flags[b];
    end
    history_string[TOP_BIT] = field_top;
  end

  assign write_data = history_string[32*write_word +: 32];

  // HISTORY WORD UNPACKING
  logic unpack_enable;
  logic unpack_clk;

  assign unpack_enable = read_valid;

  ivtc_clock_gate u_unpack_gate (
    .clk         (clk),
    .enable      (unpack_enable),
    .test_enable (scan_en),
    .gated_clk   (unpack_clk)
  );

  for (genvar b = 0; b < BANDS; b++) begin : g_unpack_band
    for (genvar c = 0; c < COLUMNS; c++) begin : g_unpack_column
      localparam int POSITION = 12 * b + c;

      always_ff @(posedge unpack_clk) begin
        if (read_valid && read_word == 2'(POSITION / 32)) begin
          flag_a[COLUMNS*b+c] <= read_data[POSITION%32];
        end
      end
    end
  end

  always_ff @(posedge unpack_clk) begin
    if (read_valid && read_word == 2'(TOP_BIT / 32)) begin
      decided_top <= read_data[TOP_BIT%32];
    end
  end

  // HYSTERESIS
  assign limit = (hysteresis == 2'd0) ? 3'd1 : {1'b0, hysteresis};

  logic state_enable;
  logic state_clk;

  assign state_enable = update;

  ivtc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic       evidence;
    logic [2:0] raised;

    assign evidence = band_film[r/COLUMNS] && !flag_a[r];
    assign raised   = {1'b0, count[r]} + 3'd1;

    // A count left above a lowered HYSTERESIS flips at the next disagreement.
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        state[r] <= 1'b0;
        count[r] <= 2'd0;
      end else if (evidence == state[r]) begin
        count[r] <= 2'd0;
      end else if (raised >= limit) begin
        state[r] <= evidence;
        count[r] <= 2'd0;
      end else begin
        count[r] <= raised[1:0];
      end
    end
  end

  assign mask  = state;
  assign mixed = !(&state);

endmodule
