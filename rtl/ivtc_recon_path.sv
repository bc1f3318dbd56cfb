// Reconstructor datapath that weaves or interpolates the missing lines, one pixel per cycle.
module ivtc_recon_path #(
  parameter int BANDS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               rec_in_valid,
  output logic               rec_in_ready,
  input  logic [39:0]        rec_in_data,
  input  logic               rec_in_sof,
  input  logic               rec_in_eol,

  output logic               enc_out_valid,
  input  logic               enc_out_ready,
  output logic [19:0]        enc_out_data,
  output logic               enc_out_sof,
  output logic               enc_out_eol,

  input  logic               mask_valid,
  output logic               mask_pop,
  input  logic               mask_top,
  input  logic [6*BANDS-1:0] mask_bits,
  input  logic               command_offered,

  input  logic [10:0]        cfg_field_height,
  input  logic [9:0]         cfg_band_height,
  input  logic [9:0]         cfg_column_width
);

  localparam int COLUMNS   = 6;
  localparam int MASK_SIZE = COLUMNS * BANDS;
  localparam int BAND_BITS = $clog2(BANDS);
  localparam logic [BAND_BITS-1:0] LAST_BAND   = BAND_BITS'(BANDS - 1);
  localparam logic [2:0]           LAST_COLUMN = 3'(COLUMNS - 1);

  // INPUT REGISTER
  logic        accept;
  logic        in_valid;
  logic [39:0] in_data;
  logic        in_start;        // sof taken after a command was offered
  logic        in_eol;
  logic        fire;            // input register is processed this cycle

  assign accept = rec_in_valid && rec_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_eol   <= 1'b0;
    end else begin
      in_valid <= accept || (in_valid && !fire);
      if (rec_in_ready) begin
        in_start <= rec_in_sof && command_offered;
        in_eol   <= rec_in_eol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_in_ready) begin
      in_data <= rec_in_data;
    end
  end

  // FRAME STATE
  logic                 active;         // frame lines still to come
  logic                 top;
  logic [11:0]          line;
  logic [11:0]          line_last;
  logic [9:0]           band_count;
  logic [9:0]           band_last;
  logic [BAND_BITS-1:0] band;
  logic [MASK_SIZE-1:0] band_mask;      // current band row in bits 5:0
  logic [9:0]           column_count;
  logic [9:0]           column_last;
  logic [2:0]           column;
  logic [5:0]           row;            // current column in bit 0
  logic [9:0]           position;       // transfer or pair index in the line
  logic                 phase;          // paired word taken, below word next
  logic                 line_valid;
  logic                 first_pending;  // frame has not yet produced a pixel
  logic                 last_completing;
  logic                 advance;        // pipeline moves this cycle

  // TRANSFER CLASSIFICATION
  // A frame start is processed as line 0 of the new frame, so every state
  // register is read through its start value below.
  logic                 start_top;
  logic                 in_frame;
  logic                 current;
  logic                 is_current;
  logic                 is_paired;
  logic                 is_below;
  logic                 completes;
  logic                 state_completes;
  logic                 line_end;
  logic                 step;

  logic [11:0]          start_line;
  logic [9:0]           start_position;
  logic [9:0]           start_column_count;
  logic [2:0]           start_column;
  logic [5:0]           start_row;
  logic [9:0]           start_band_count;
  logic [BAND_BITS-1:0] start_band;
  logic [MASK_SIZE-1:0] start_band_mask;
  logic                 start_phase;
  logic                 start_line_valid;
  logic                 column_end;
  logic                 band_end;
  logic                 frame_end;

  assign start_top          = in_start ? mask_top : top;
  assign start_line         = in_start ? 12'd0 : line;
  assign start_position     = in_start ? 10'd0 : position;
  assign start_column_count = in_start ? 10'd0 : column_count;
  assign start_column       = in_start ? 3'd0 : column;
  assign start_row          = in_start ? mask_bits[5:0] : row;
  assign start_band_count   = in_start ? 10'd0 : band_count;
  assign start_band         = in_start ? '0 : band;
  assign start_band_mask    = in_start ? mask_bits : band_mask;
  assign start_phase        = !in_start && phase;
  assign start_line_valid   = !in_start && line_valid;

  assign in_frame        = in_start || active;
  assign current         = start_line[0] ^ start_top;
  assign is_current      = in_frame && current;
  assign is_paired       = in_frame && !current && !start_phase;
  assign is_below        = in_frame && !current && start_phase;
  assign state_completes = active && ((line[0] ^ top) || phase);
  assign completes       = in_start ? mask_top : state_completes;
  assign line_end        = in_frame && in_eol;
  assign step            = completes && !in_eol;

  assign column_end = in_start ? (cfg_column_width == 10'd1) : (column_count == column_last);
  assign band_end   = band_count == band_last;
  assign frame_end  = !in_start && (line == line_last);

  // Two pixel pairs never leave the input register in consecutive cycles,
  // because the pixel register needs two cycles for each.
  assign fire = in_valid && advance
             && !(completes && last_completing)
             && !(in_start && !mask_valid);

  // Same as fire with a frame start, written flat to keep the queue's pop path short
  assign mask_pop = in_valid && in_start && advance && mask_valid && !(mask_top && last_completing);

  // NEXT FRAME STATE
  logic [11:0]          next_line;
  logic [9:0]           next_position;
  logic [9:0]           next_column_count;
  logic [2:0]           next_column;
  logic [5:0]           next_row;
  logic [9:0]           next_band_count;
  logic [BAND_BITS-1:0] next_band;
  logic [MASK_SIZE-1:0] next_band_mask;
  logic                 next_phase;
  logic                 next_line_valid;
  logic                 band_step;

  always_comb begin
    next_line         = start_line;
    next_position     = start_position;
    next_column_count = start_column_count;
    next_column       = start_column;
    next_row          = start_row;
    next_band_count   = start_band_count;
    next_band         = start_band;
    next_band_mask    = start_band_mask;
    next_phase        = start_phase;
    next_line_valid   = start_line_valid;
    band_step         = 1'b0;

    // column step after each pixel pair
    if (step) begin
      next_position = start_position + 10'd1;
      next_phase    = 1'b0;
      if (column_end) begin
        next_column_count = 10'd0;
        if (start_column != LAST_COLUMN) begin
          next_column = start_column + 3'd1;
          next_row    = start_row >> 1;
        end
      end else begin
        next_column_count = start_column_count + 10'd1;
      end
    end else if (is_paired) begin
      next_phase = 1'b1;
    end

    // band step at the end of each odd line
    if (line_end) begin
      next_line         = start_line + 12'd1;
      next_position     = 10'd0;
      next_column_count = 10'd0;
      next_column       = 3'd0;
      next_phase        = 1'b0;
      next_line_valid   = start_line_valid || is_current;
      if (start_line[0]) begin
        if (band_end) begin
          next_band_count = 10'd0;
          if (start_band != LAST_BAND) begin
            next_band      = start_band + 1'b1;
            next_band_mask = start_band_mask >> COLUMNS;
            band_step      = 1'b1;
          end
        end else begin
          next_band_count = start_band_count + 10'd1;
        end
      end
      next_row = band_step ? start_band_mask[2*COLUMNS-1:COLUMNS] : start_band_mask[COLUMNS-1:0];
    end
  end

  logic frame_enable;
  logic frame_clk;

  assign frame_enable = fire;

  ivtc_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      top           <= 1'b0;
      line          <= '0;
      band_count    <= '0;
      band          <= '0;
      column_count  <= '0;
      column        <= '0;
      position      <= '0;
      phase         <= 1'b0;
      line_valid    <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      active        <= in_frame && !(line_end && frame_end);
      top           <= start_top;
      line          <= next_line;
      band_count    <= next_band_count;
      band          <= next_band;
      column_count  <= next_column_count;
      column        <= next_column;
      position      <= next_position;
      phase         <= next_phase;
      line_valid    <= next_line_valid;
      first_pending <= (in_start || first_pending) && !completes;
    end
  end

  // FRAME MASK
  always_ff @(posedge frame_clk) begin
    band_mask <= next_band_mask;
    row       <= next_row;
  end

  // FRAME GEOMETRY
  logic geometry_enable;
  logic geometry_clk;

  assign geometry_enable = mask_pop;

  ivtc_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (geometry_enable),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    line_last   <= {cfg_field_height, 1'b0} - 12'd1;
    band_last   <= cfg_band_height - 10'd1;
    column_last <= cfg_column_width - 10'd1;
  end

  // LINE BUFFER
  logic        line_enable;
  logic [39:0] line_read;

  assign line_enable = fire && (is_current || (is_paired && start_line_valid));

  ivtc_sram_1024x8 u_line0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable),
    .write      (is_current),
    .address    (start_position),
    .write_data (in_data[7:0]),
    .read_data  (line_read[7:0])
  );

  ivtc_sram_1024x8 u_line1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable),
    .write      (is_current),
    .address    (start_position),
    .write_data (in_data[15:8]),
    .read_data  (line_read[15:8])
  );

  ivtc_sram_1024x8 u_line2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable),
    .write      (is_current),
    .address    (start_position),
    .write_data (in_data[23:16]),
    .read_data  (line_read[23:16])
  );

  ivtc_sram_1024x8 u_line3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable),
    .write      (is_current),
    .address    (start_position),
    .write_data (in_data[31:24]),
    .read_data  (line_read[31:24])
  );

  ivtc_sram_1024x8 u_line4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable),
    .write      (is_current),
    .address    (start_position),
    .write_data (in_data[39:32]),
    .read_data  (line_read[39:32])
  );

  // ALIGNMENT STAGE
  // The line buffer word of a pair is read with its paired word and arrives
  // while the pair waits here.
  logic        align_valid;
  logic [39:0] align_paired;
  logic [39:0] align_below;
  logic        align_film;
  logic        align_above;    // line buffer holds the line above
  logic        align_sof;
  logic        align_eol;
  logic        pipeline_clk;   // runs while any word is in the pipeline

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else if (advance) begin
      align_valid <= fire && completes;
    end
  end

  logic align_paired_enable;
  logic align_paired_clk;

  assign align_paired_enable = fire && (is_current || is_paired);

  ivtc_clock_gate u_align_paired_gate (
    .clk         (clk),
    .enable      (align_paired_enable),
    .test_enable (scan_en),
    .gated_clk   (align_paired_clk)
  );

  always_ff @(posedge align_paired_clk) begin
    align_paired <= in_data;
  end

  logic align_below_enable;
  logic align_below_clk;

  assign align_below_enable = fire && is_below;

  ivtc_clock_gate u_align_below_gate (
    .clk         (clk),
    .enable      (align_below_enable),
    .test_enable (scan_en),
    .gated_clk   (align_below_clk)
  );

  always_ff @(posedge align_below_clk) begin
    align_below <= in_data;
  end

  always_ff @(posedge frame_clk) begin
    if (completes) begin
      align_film  <= is_current || row[0];
      align_above <= start_line_valid;
      align_sof   <= in_start || first_pending;
      align_eol   <= in_eol;
    end
  end

  // AVERAGE STAGE
  // A woven or current pair averages the same word with itself.
  logic        mix_valid;
  logic [39:0] mix_first;
  logic [39:0] mix_second;
  logic        mix_sof;
  logic        mix_eol;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else if (advance) begin
      mix_valid <= align_valid;
    end
  end

  logic mix_enable;
  logic mix_clk;

  assign mix_enable = advance && align_valid;

  ivtc_clock_gate u_mix_gate (
    .clk         (clk),
    .enable      (mix_enable),
    .test_enable (scan_en),
    .gated_clk   (mix_clk)
  );

  always_ff @(posedge mix_clk) begin
    if (align_film) begin
      mix_first <= align_paired;
    end else if (align_above) begin
      mix_first <= line_read;
    end else begin
      mix_first <= align_below;
    end
    mix_second <= align_film ? align_paired : align_below;
    mix_sof    <= align_sof;
    mix_eol    <= align_eol;
  end

  logic [39:0] mix_mean;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mix_mean[10*k +: 10] = 10'(({1'b0, mix_first[10*k +: 10]} + {1'b0, mix_second[10*k +: 10]} + 11'd1) >> 1);
    end
  end

  // PIXEL REGISTER
  logic        pixel_valid;
  logic        pixel_second;   // second pixel of the pair is next
  logic [39:0] pixel_data;
  logic        pixel_sof;
  logic        pixel_eol;
  logic        push;
  logic [19:0] push_data;
  logic        push_sof;
  logic        push_eol;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid  <= 1'b0;
      pixel_second <= 1'b0;
    end else if (advance) begin
      pixel_valid  <= mix_valid || (pixel_valid && !pixel_second);
      pixel_second <= !mix_valid;
    end
  end

  logic pixel_enable;
  logic pixel_clk;

  assign pixel_enable = advance && mix_valid;

  ivtc_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_enable),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_data <= mix_mean;
    pixel_sof  <= mix_sof;
    pixel_eol  <= mix_eol;
  end

  assign push      = advance && pixel_valid;
  assign push_data = pixel_second ? pixel_data[39:20] : pixel_data[19:0];
  assign push_sof  = pixel_sof && !pixel_second;
  assign push_eol  = pixel_eol && pixel_second;

  // OUTPUT REGISTER AND SKID
  logic        skid_valid;
  logic [19:0] skid_data;
  logic        skid_sof;
  logic        skid_eol;
  logic        output_stalled;
  logic        next_skid_valid;

  assign output_stalled  = enc_out_valid && !enc_out_ready;
  assign next_skid_valid = skid_valid ? !enc_out_ready : (push && output_stalled);
  assign advance         = !skid_valid;

  // PIPELINE GATE
  // pixel_second leaves reset low and rises at the first edge, so its low state keeps the gate
  // open for that edge.
  logic pipeline_enable;

  assign pipeline_enable = in_valid || align_valid || mix_valid || pixel_valid || !pixel_second
                        || enc_out_valid || skid_valid || last_completing;

  ivtc_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_out_valid <= 1'b0;
      enc_out_data  <= '0;
      enc_out_sof   <= 1'b0;
      enc_out_eol   <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      skid_valid <= next_skid_valid;
      if (skid_valid) begin
        if (enc_out_ready) begin
          enc_out_data <= skid_data;
          enc_out_sof  <= skid_sof;
          enc_out_eol  <= skid_eol;
        end
      end else if (push) begin
        if (!output_stalled) begin
          enc_out_valid <= 1'b1;
          enc_out_data  <= push_data;
          enc_out_sof   <= push_sof;
          enc_out_eol   <= push_eol;
        end
      end else if (enc_out_ready) begin
        enc_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (push && output_stalled) begin
      skid_data <= push_data;
      skid_sof  <= push_sof;
      skid_eol  <= push_eol;
    end
  end

  // INPUT READY
  // Ready is a flop, so it predicts whether the input register will be free
  // next cycle. The prediction may be pessimistic but never optimistic.
  logic next_advance;
  logic next_completing;
  logic follower_completes;
  logic arrival_start;
  logic arrival_completes;
  logic arrival_free;
  logic held_free;

  assign next_advance       = !next_skid_valid;
  assign next_completing    = advance ? (fire && completes) : last_completing;
  assign follower_completes = is_current ? !in_eol : (in_eol && !frame_end);
  assign arrival_start      = rec_in_sof && command_offered;
  assign arrival_completes  = arrival_start ? mask_top : (fire ? follower_completes : state_completes);

  assign arrival_free = next_advance
                     && !(next_completing && arrival_completes)
                     && !(arrival_start && (!mask_valid || mask_pop));

  assign held_free = next_advance
                  && !(in_start && !mask_valid)
                  && !(!advance && last_completing && completes);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_completing <= 1'b0;
    end else begin
      last_completing <= next_completing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_in_ready <= 1'b0;
    end else if (output_stalled) begin
      rec_in_ready <= 1'b0;
    end else if (accept) begin
      rec_in_ready <= arrival_free;
    end else if (in_valid && !fire) begin
      rec_in_ready <= held_free;
    end else begin
      rec_in_ready <= 1'b1;
    end
  end

endmodule
