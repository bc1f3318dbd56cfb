// Region accumulators, comb flags and signature store writes.
module ivtc_region_acc #(
  parameter int BANDS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        item_valid,
  output logic        item_ready,
  input  logic [1:0]  item_kind,
  input  logic [9:0]  item_x,
  input  logic [7:0]  item_diff,
  input  logic [7:0]  item_comb_a,
  input  logic [7:0]  item_comb_b,
  input  logic        item_top,

  input  logic [9:0]  cfg_band_height,
  input  logic [9:0]  cfg_column_width,
  input  logic [7:0]  cfg_motion_thresh,
  input  logic [15:0] cfg_region_thresh,
  input  logic [15:0] cfg_band_thresh,
  input  logic [5:0]  cfg_penalty,
  input  logic [5:0]  cfg_video_cost,
  input  logic [4:0]  cfg_band_shift,
  input  logic [4:0]  cfg_global_shift,
  input  logic [1:0]  cfg_hysteresis,
  input  logic        cfg_film_enable,

  output logic        sig_ready,
  input  logic        sig_read_enable,
  input  logic [7:0]  sig_read_address,
  output logic [31:0] sig_read_data,
  input  logic        sig_release,

  output logic        fld_top,
  output logic [5:0]  fld_penalty,
  output logic [5:0]  fld_video_cost,
  output logic [4:0]  fld_band_shift,
  output logic [4:0]  fld_global_shift,
  output logic [1:0]  fld_hysteresis,
  output logic        fld_film_enable
);

  localparam int COLUMNS   = 6;
  localparam int BAND_BITS = $clog2(BANDS);
  localparam logic [BAND_BITS-1:0] LAST_BAND = BAND_BITS'(BANDS - 1);
  localparam logic [4:0] FLAG_STEP = 5'd26;

  localparam logic [1:0] KIND_SAMPLE      = 2'd0;
  localparam logic [1:0] KIND_LINE_END    = 2'd1;
  localparam logic [1:0] KIND_FIELD_START = 2'd2;
  localparam logic [1:0] KIND_FIELD_END   = 2'd3;

  // FIELD SET
  logic [9:0]  height_m1;         // band height less one, 0 gives 1024
  logic [9:0]  width_m1;          // column width less one
  logic [7:0]  motion_thresh;
  logic [15:0] region_thresh;
  logic [15:0] band_thresh;
  logic        set_top;
  logic [5:0]  set_penalty;
  logic [5:0]  set_video_cost;
  logic [4:0]  set_band_shift;
  logic [4:0]  set_global_shift;
  logic [1:0]  set_hysteresis;
  logic        set_film_enable;

  logic accept;
  logic field_set_enable;
  logic field_set_clk;

  assign accept           = item_valid && item_ready;
  assign field_set_enable = accept && item_kind == KIND_FIELD_START;

  ivtc_clock_gate u_field_set_gate (
    .clk         (clk),
    .enable      (field_set_enable),
    .test_enable (scan_en),
    .gated_clk   (field_set_clk)
  );

  always_ff @(posedge field_set_clk) begin
    height_m1        <= cfg_band_height - 10'd1;
    width_m1         <= cfg_column_width - 10'd1;
    motion_thresh    <= cfg_motion_thresh;
    region_thresh    <= cfg_region_thresh;
    band_thresh      <= cfg_band_thresh;
    set_top          <= item_top;
    set_penalty      <= cfg_penalty;
    set_video_cost   <= cfg_video_cost;
    set_band_shift   <= cfg_band_shift;
    set_global_shift <= cfg_global_shift;
    set_hysteresis   <= cfg_hysteresis;
    set_film_enable  <= cfg_film_enable;
  end

  // BAND AND COLUMN COUNTING
  logic [2:0]           column;
  logic [9:0]           position;   // sample within the column
  logic [BAND_BITS-1:0] band;
  logic [9:0]           band_line;
  logic [2:0]           column_now;
  logic [9:0]           position_now;
  logic                 column_full;
  logic                 band_full;

  assign column_now   = (item_x == 10'd0) ? 3'd0 : column;
  assign position_now = (item_x == 10'd0) ? 10'd0 : position;
  assign column_full  = (position_now == width_m1) && (column_now != 3'd5);
  assign band_full    = (band_line == height_m1) && (band != LAST_BAND);

  logic item_enable;
  logic item_clk;

  assign item_enable = accept;

  ivtc_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_enable),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      column    <= 3'd0;
      position  <= 10'd0;
      band      <= '0;
      band_line <= 10'd0;
    end else begin
      case (item_kind)
        KIND_SAMPLE: begin
          column   <= column_full ? column_now + 3'd1 : column_now;
          position <= column_full ? 10'd0 : position_now + 10'd1;
        end
        KIND_LINE_END: begin
          band      <= band_full ? band + 1'b1 : band;
          band_line <= band_full ? 10'd0 : band_line + 10'd1;
        end
        KIND_FIELD_START: begin
          band      <= '0;
          band_line <= 10'd0;
        end
        default: ;
      endcase
    end
  end

  // ITEM REGISTER
  logic                 r1_valid;
  logic [1:0]           r1_kind;
  logic                 r1_band_end;
  logic                 r1_waiting;   // field end copied, zero bands still being written
  logic [BAND_BITS-1:0] r1_band;
  logic [2:0]           r1_column;
  logic [7:0]           r1_diff;
  logic [7:0]           r1_comb_a;
  logic [7:0]           r1_comb_b;
  logic                 r1_motion;
  logic                 r1_done;
  logic                 write_due;
  logic                 copy_free;
  logic                 copy_now;
  logic                 writer_busy;
  logic                 store_last;     // the field's last store write is this cycle

  // Band 0 of a field overwrites the unread field, so it waits for the release. The field is
  // unread from the cycle of its last write (store_last), one cycle before sig_ready rises.
  assign write_due  = r1_valid && !r1_waiting
                      && ((r1_kind == KIND_LINE_END && r1_band_end) || r1_kind == KIND_FIELD_END);
  assign copy_free  = !writer_busy && !(r1_band == '0 && (sig_ready || store_last));
  assign copy_now   = write_due && copy_free;
  assign item_ready = !r1_valid || r1_done;

  always_comb begin
    r1_done = 1'b1;
    if (write_due) begin
      r1_done = copy_free && !(r1_kind == KIND_FIELD_END && r1_band != LAST_BAND);
    end else if (r1_waiting) begin
      r1_done = !writer_busy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid   <= 1'b0;
      r1_waiting <= 1'b0;
    end else begin
      if (accept) begin
        r1_valid <= 1'b1;
      end else if (r1_done) begin
        r1_valid <= 1'b0;
      end
      if (copy_now && r1_kind == KIND_FIELD_END && r1_band != LAST_BAND) begin
        r1_waiting <= 1'b1;
      end else if (r1_waiting && !writer_busy) begin
        r1_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge item_clk) begin
    r1_kind     <= item_kind;
    r1_band_end <= band_full;
    r1_band     <= band;
    r1_column   <= column_now;
    r1_diff     <= item_diff;
    r1_comb_a   <= item_comb_a;
    r1_comb_b   <= item_comb_b;
    r1_motion   <= item_diff > motion_thresh;
  end

  // ACCUMULATORS
  // A fresh column reads as zero, so a band end clears the row without touching the sums
  logic [31:0]        acc [COLUMNS][4];
  logic [COLUMNS-1:0] fresh;
  logic [31:0]        band_sum_a;
  logic [31:0]        band_sum_b;
  logic               band_fresh;
  logic               accumulate;
  logic [31:0]        selected [4];
  logic               selected_fresh;
  logic [31:0]        sum [4];

  assign accumulate = r1_valid && r1_kind == KIND_SAMPLE;

  always_comb begin
    case (r1_column)
      3'd0: selected = acc[0];
      3'd1: selected = acc[1];
      3'd2: selected = acc[2];
      3'd3: selected = acc[3];
      3'd4: selected = acc[4];
      default: selected = acc[5];
    endcase
    selected_fresh = fresh[(r1_column > 3'd5) ? 3'd5 : r1_column];
  end

  assign sum[0] = (selected_fresh ? 32'd0 : selected[0]) + {24'd0, r1_diff};
  assign sum[1] = (selected_fresh ? 32'd0 : selected[1]) + {24'd0, r1_comb_a};
  assign sum[2] = (selected_fresh ? 32'd0 : selected[2]) + {24'd0, r1_comb_b};
  assign sum[3] = (selected_fresh ? 32'd0 : selected[3]) + {31'd0, r1_motion};

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic acc_enable;
    logic acc_clk;

    assign acc_enable = accumulate && r1_column == 3'(c);

    ivtc_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (acc_enable),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc[c] <= sum;
    end
  end

  // BAND SUMS
  logic band_enable;
  logic band_clk;

  assign band_enable = accumulate;

  ivtc_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_enable),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band_sum_a <= (band_fresh ? 32'd0 : band_sum_a) + {24'd0, r1_comb_a};
    band_sum_b <= (band_fresh ? 32'd0 : band_sum_b) + {24'd0, r1_comb_b};
  end

  // FRESH FLAGS
  logic fresh_enable;
  logic fresh_clk;

  assign fresh_enable = copy_now || accumulate;

  ivtc_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (fresh_enable),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh      <= '1;
      band_fresh <= 1'b1;
    end else if (copy_now) begin
      fresh      <= '1;
      band_fresh <= 1'b1;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (r1_column == 3'(c)) begin
          fresh[c] <= 1'b0;
        end
      end
      band_fresh <= 1'b0;
    end
  end

  // BAND COPY
  logic [31:0]        copy [COLUMNS][4];
  logic [31:0]        copy_band_a;
  logic [31:0]        copy_band_b;
  logic [COLUMNS-1:0] copy_fresh;
  logic               copy_band_fresh;
  logic [4:0]         step;
  logic               next_zero_band;
  logic               writer_enable;
  logic               writer_clk;

  logic copy_enable;
  logic copy_clk;

  assign copy_enable = copy_now;

  ivtc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy        <= acc;
    copy_band_a <= band_sum_a;
    copy_band_b <= band_sum_b;
  end

  // Bands that the field did not reach are written from an all-fresh copy
  always_ff @(posedge writer_clk) begin
    if (copy_now) begin
      copy_fresh      <= fresh;
      copy_band_fresh <= band_fresh;
    end else if (next_zero_band) begin
      copy_fresh      <= '1;
      copy_band_fresh <= 1'b1;
    end
  end

  // STORE WRITER
  // Steps 0 and 1 check the band sums, 2 to 25 write the region words, 26 the flags
  logic [BAND_BITS-1:0] writer_band;
  logic                 writer_field_end;
  logic [7:0]           word_address;
  logic [15:0]          writer_region_thresh;
  logic [15:0]          writer_band_thresh;
  logic [13:0]          flags;
  logic [4:0]           word_index;
  logic [31:0]          word;
  logic                 word_fresh;

  logic                 store_write;
  logic [7:0]           store_address;
  logic [31:0]          store_data;
  logic                 check_valid;
  logic                 check_band;
  logic [3:0]           check_bit;
  logic                 over;

  assign word_index     = step - 5'd2;
  assign next_zero_band = writer_busy && step == FLAG_STEP && writer_field_end && writer_band != LAST_BAND;

  // check_valid implies writer_busy, and is added so that the flags' enable is a plain subset
  assign writer_enable = copy_now || writer_busy || check_valid;

  ivtc_clock_gate u_writer_gate (
    .clk         (clk),
    .enable      (writer_enable),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  always_comb begin
    case (word_index[4:2])
      3'd0: word = copy[0][word_index[1:0]];
      3'd1: word = copy[1][word_index[1:0]];
      3'd2: word = copy[2][word_index[1:0]];
      3'd3: word = copy[3][word_index[1:0]];
      3'd4: word = copy[4][word_index[1:0]];
      default: word = copy[5][word_index[1:0]];
    endcase
    word_fresh = copy_fresh[(word_index[4:2] > 3'd5) ? 3'd5 : word_index[4:2]];
    if (step == 5'd0) begin
      word       = copy_band_a;
      word_fresh = copy_band_fresh;
    end else if (step == 5'd1) begin
      word       = copy_band_b;
      word_fresh = copy_band_fresh;
    end
  end

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_busy <= 1'b0;
      step        <= 5'd0;
    end else if (copy_now) begin
      writer_busy <= 1'b1;
      step        <= 5'd0;
    end else if (writer_busy) begin
      if (step == FLAG_STEP) begin
        writer_busy <= next_zero_band;
        step        <= 5'd0;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  always_ff @(posedge copy_clk) begin
    writer_field_end     <= r1_kind == KIND_FIELD_END;
    writer_region_thresh <= region_thresh;
    writer_band_thresh   <= band_thresh;
  end

  always_ff @(posedge writer_clk) begin
    if (copy_now) begin
      writer_band  <= r1_band;
      word_address <= 8'({r1_band, 4'd0}) + 8'({r1_band, 3'd0});
    end else if (next_zero_band) begin
      writer_band <= writer_band + 1'b1;
    end else if (writer_busy && step >= 5'd2 && step < FLAG_STEP) begin
      word_address <= word_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    store_address <= (step == FLAG_STEP) ? 8'd240 + 8'(writer_band) : word_address;
    store_data    <= (step == FLAG_STEP) ? {18'd0, flags} : (word_fresh ? 32'd0 : word);
    check_band    <= step < 5'd2;
    check_bit     <= (step == 5'd0) ? 4'd12
                   : (step == 5'd1) ? 4'd13
                   : (word_index[0] ? {1'b0, word_index[4:2]} : {1'b0, word_index[4:2]} + 4'd6);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      store_last  <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      store_write <= writer_busy && step >= 5'd2;
      store_last  <= writer_busy && step == FLAG_STEP && writer_field_end && writer_band == LAST_BAND;
      check_valid <= writer_busy && (step < 5'd2 || (step < FLAG_STEP && word_index[1] != word_index[0]));
    end
  end

  // FLAGS
  assign over = (store_data[31:24] != 8'd0)
                || (store_data[23:8] > (check_band ? writer_band_thresh : writer_region_thresh));

  always_ff @(posedge writer_clk) begin
    if (writer_busy && step == 5'd0) begin
      flags <= 14'd0;
    end else if (check_valid && over) begin
      flags[check_bit] <= 1'b1;
    end
  end

  // FIELD COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_ready <= 1'b0;
    end else if (store_write && store_last) begin
      sig_ready <= 1'b1;
    end else if (sig_release) begin
      sig_ready <= 1'b0;
    end
  end

  // The store is free of the previous field when the field's last band is copied
  logic field_end_enable;
  logic field_end_clk;

  assign field_end_enable = copy_now && r1_kind == KIND_FIELD_END;

  ivtc_clock_gate u_field_end_gate (
    .clk         (clk),
    .enable      (field_end_enable),
    .test_enable (scan_en),
    .gated_clk   (field_end_clk)
  );

  always_ff @(posedge field_end_clk) begin
    fld_top          <= set_top;
    fld_penalty      <= set_penalty;
    fld_video_cost   <= set_video_cost;
    fld_band_shift   <= set_band_shift;
    fld_global_shift <= set_global_shift;
    fld_hysteresis   <= set_hysteresis;
    fld_film_enable  <= set_film_enable;
  end

  // SIGNATURE STORE
  ivtc_sram_256x32 u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_write || sig_read_enable),
    .write      (store_write),
    .address    (store_write ? store_address : sig_read_address),
    .write_data (store_data),
    .read_data  (sig_read_data)
  );

  // CHECKS
  // Writes wait for the release and reads come only while sig_ready is high
  store_read_write_apart : assert property (@(posedge clk) store_write |-> !sig_read_enable);

  field_set_while_unread : assert property (@(posedge clk) copy_now && r1_kind == KIND_FIELD_END |-> !sig_ready);

  band_zero_after_release : assert property (@(posedge clk) copy_now && r1_band == '0 |-> !sig_ready && !store_last);

endmodule
