// Cadence decoder: branch metrics, add-compare-select, survivors, traceback and pairing commands.
module ivtc_cadence_dec #(
  parameter int BANDS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               sig_ready,
  output logic               sig_read_enable,
  output logic [7:0]         sig_read_address,
  input  logic [31:0]        sig_read_data,
  output logic               sig_release,
  input  logic               fld_top,
  input  logic [5:0]         fld_penalty,
  input  logic [5:0]         fld_video_cost,
  input  logic [4:0]         fld_band_shift,
  input  logic [4:0]         fld_global_shift,
  input  logic [1:0]         fld_hysteresis,
  input  logic               fld_film_enable,

  output logic               push_valid,
  input  logic               push_ready,
  output logic [15:0]        push_command,
  output logic               push_top,
  output logic [6*BANDS-1:0] push_mask,

  output logic [4:0]         status_decision,
  output logic [7:0]         status_both_flags,
  output logic [15:0]        status_field_count
);

  localparam int STATES        = 24;
  localparam int TRELLISES     = BANDS + 1;
  localparam int TRELLIS_BITS  = $clog2(TRELLISES);
  localparam int GLOBAL        = BANDS;
  localparam int SUM_WORDS     = 24 * BANDS;
  localparam int FLAG_BASE     = 240;
  localparam int HISTORY_WORDS = (12 * BANDS + 1 + 31) / 32;
  localparam int HISTORY_BASE  = TRELLISES * 32;
  localparam int SLOTS         = 33;

  // STATE TABLE
  function automatic logic [4:0] predecessor(input logic [4:0] s);
    case (s)
      5'd0:    predecessor = 5'd9;
      5'd10:   predecessor = 5'd19;
      5'd20:   predecessor = 5'd21;
      5'd22:   predecessor = 5'd23;
      default: predecessor = s - 5'd1;
    endcase
  endfunction

  function automatic logic [4:0] successor(input logic [4:0] s);
    case (s)
      5'd9:    successor = 5'd0;
      5'd19:   successor = 5'd10;
      5'd21:   successor = 5'd20;
      5'd23:   successor = 5'd22;
      default: successor = s + 5'd1;
    endcase
  endfunction

  function automatic logic pairs_a(input logic [4:0] s);
    case (s)
      5'd1, 5'd3, 5'd4, 5'd6, 5'd8, 5'd9, 5'd11, 5'd13, 5'd14, 5'd16, 5'd17, 5'd19, 5'd21:
        pairs_a = 1'b1;
      default:
        pairs_a = 1'b0;
    endcase
  endfunction

  function automatic logic repeats(input logic [4:0] s);
    case (s)
      5'd4, 5'd9, 5'd14, 5'd17: repeats = 1'b1;
      default:                  repeats = 1'b0;
    endcase
  endfunction

  function automatic logic ends_frame(input logic [4:0] s);
    case (s)
      5'd1, 5'd4, 5'd6, 5'd9, 5'd11, 5'd14, 5'd17, 5'd19, 5'd21, 5'd23:
        ends_frame = 1'b1;
      default:
        ends_frame = 1'b0;
    endcase
  endfunction

  function automatic logic [1:0] cadence(input logic [4:0] s);
    if (s < 5'd10) begin
      cadence = 2'd0;
    end else if (s < 5'd20) begin
      cadence = 2'd1;
    end else if (s < 5'd22) begin
      cadence = 2'd2;
    end else begin
      cadence = 2'd3;
    end
  endfunction

  // Modulo-256 order of the metrics
  function automatic logic below(input logic [7:0] a, input logic [7:0] b);
    below = 1'((a - b) >> 7);
  endfunction

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_SIGNATURE,
    PHASE_ACS,
    PHASE_HISTORY_WRITE,
    PHASE_TRACE_READ,
    PHASE_HISTORY_READ,
    PHASE_READ_DRAIN,
    PHASE_DECIDE,
    PHASE_PUSH,
    PHASE_FINISH
  } phase_t;

  phase_t                   phase;

  // FIELD SET
  logic                     field_top;
  logic [5:0]               field_penalty;
  logic [5:0]               field_video_cost;
  logic [4:0]               field_band_shift;
  logic [4:0]               field_global_shift;
  logic [1:0]               field_hysteresis;
  logic                     field_film_enable;

  // STEP COUNTERS
  logic [15:0]              field_count;        // k, fields stepped since reset
  logic                     primed;             // k >= 32, saturating
  logic [5:0]               slot;               // k mod 33
  logic [8:0]               slot_base;          // history address of slot k mod 33
  logic [8:0]               decided_slot_base;  // history address of slot (k - 32) mod 33

  // SIGNATURE READS
  logic [1:0]               sig_pending;
  logic                     data_valid;
  logic [4:0]               data_word;
  logic [3:0]               data_band;
  logic                     data_in_flags;
  logic                     data_sum;
  logic                     data_flag;
  logic                     data_band_last;
  logic                     data_last_column;
  logic                     data_last_sum;
  logic                     data_last_flag;
  logic                     signature_read;

  // COLUMN SUMS
  logic [31:0]              band_sum [4];   // rotates so that entry 0 is the kind arriving next
  logic [31:0]              total_sum [4];
  logic [31:0]              band_sum_next;
  logic                     total_out_active;
  logic [1:0]               total_out_count;

  // LEVELS
  logic                     level_valid;
  logic                     level_total;
  logic [31:0]              level_sum;
  logic [31:0]              level_shifted;
  logic                     q_valid;
  logic [5:0]               q_value;
  logic [1:0]               q_kind;
  logic [TRELLIS_BITS-1:0]  q_trellis;
  logic [7:0]               q_partial;
  logic [7:0]               q_total;
  logic                     levels_busy;
  logic [TRELLISES-1:0][5:0] level_ca;
  logic [TRELLISES-1:0][5:0] level_cb;
  logic [TRELLISES-1:0][5:0] level_r;
  logic [2*BANDS-1:0]       band_flags;
  logic [2*TRELLISES-1:0]   trellis_flags;

  // ACS PIPELINE
  logic                     launch_valid;
  logic [TRELLIS_BITS-1:0]  launch_trellis;
  logic [TRELLIS_BITS-1:0]  launch_next;
  logic [1:0]               launch_flags;   // band flags of the trellis in the launch stage

  logic [8*STATES-1:0]      bank [TRELLISES];
  logic [TRELLISES-1:0]     bank_write;
  logic [7:0]               best_metric [TRELLISES];
  logic [4:0]               best_index [TRELLISES];

  logic                     read_valid;
  logic [TRELLIS_BITS-1:0]  read_trellis;
  logic [8*STATES-1:0]      read_metrics;
  logic [7:0]               read_edit;
  logic [4:0]               read_best_index;
  logic [5:0]               read_bm_a;
  logic [5:0]               read_bm_b;
  logic [5:0]               read_bm_r;
  logic [1:0]               read_flags;

  logic [STATES-1:0]        edit_taken;
  logic [7:0]               chosen [STATES];
  logic                     acs_valid;
  logic [TRELLIS_BITS-1:0]  acs_trellis;
  logic [7:0]               acs_chosen [STATES];
  logic [STATES-1:0]        acs_edit_taken;
  logic [4:0]               acs_best_index;
  logic [5:0]               acs_bm_a;
  logic [5:0]               acs_bm_b;
  logic [5:0]               acs_bm_r;
  logic [3:0]               both_count;

  logic                     new_valid;
  logic [TRELLIS_BITS-1:0]  new_trellis;
  logic [8*STATES-1:0]      new_metrics;
  logic [STATES-1:0]        new_edit_taken;
  logic [4:0]               new_best_index;

  logic [7:0]               pair_metric [12];
  logic [4:0]               pair_index [12];
  logic [7:0]               quad_metric [6];
  logic [4:0]               quad_index [6];
  logic                     search_valid;
  logic [TRELLIS_BITS-1:0]  search_trellis;
  logic [7:0]               search_metric [6];
  logic [4:0]               search_index [6];
  logic [5:0]               search_wins;
  logic [7:0]               found_metric;
  logic [4:0]               found_index;
  logic [4:0]               preferred_index;
  logic [7:0]               preferred_metric;
  logic [4:0]               search_preferred_index;
  logic [7:0]               search_preferred_metric;
  logic [4:0]               chosen_index;

  // HISTORY AND TRACEBACK
  logic [1:0]               history_word;
  logic [TRELLIS_BITS-1:0]  trace_trellis;
  logic [4:0]               trace_step;
  logic [4:0]               trace_start;
  logic [4:0]               trace_state;
  logic [4:0]               trace_current;
  logic [4:0]               trace_next;
  logic [STATES-1:0]        trace_edit;
  logic [4:0]               trace_best;
  logic [BANDS-1:0]         band_film;
  logic [4:0]               global_state;
  logic [4:0]               decided_state;

  logic                     tag1_valid;
  logic                     tag1_history;
  logic                     tag1_first;
  logic                     tag1_last;
  logic [TRELLIS_BITS-1:0]  tag1_trellis;
  logic [1:0]               tag1_word;
  logic                     tag2_valid;
  logic                     tag2_history;
  logic                     tag2_first;
  logic                     tag2_last;
  logic [TRELLIS_BITS-1:0]  tag2_trellis;
  logic [1:0]               tag2_word;

  // SURVIVOR AND HISTORY MEMORY
  logic                     memory_write_enable;
  logic [8:0]               memory_write_address;
  logic [31:0]              memory_write_data;
  logic                     memory_read_enable;
  logic [8:0]               memory_read_address;
  logic [31:0]              memory_read_data;

  // REGION MASK
  logic [31:0]              history_write_data;
  logic                     mask_update;
  logic                     decided_top;
  logic                     mask_mixed;
  logic [1:0]               push_cadence;
  logic [11:0]              push_field;

  // SEQUENCER
  logic sequence_enable;
  logic sequence_clk;

  // The pipeline's valid bits are named beside the phase because every register of the group
  // must hold by its own logic while the gate is closed, whatever the sequencer's state.
  assign sequence_enable = phase != PHASE_IDLE || sig_ready || launch_valid || read_valid || acs_valid || new_valid
                        || search_valid || push_valid;

  ivtc_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (sig_ready) begin
            phase <= PHASE_SIGNATURE;
          end
        end
        PHASE_SIGNATURE: begin
          if (signature_read && !levels_busy) begin
            phase <= PHASE_ACS;
          end
        end
        PHASE_ACS: begin
          if (!launch_valid && !read_valid && !acs_valid && !new_valid && !search_valid) begin
            phase <= PHASE_HISTORY_WRITE;
          end
        end
        PHASE_HISTORY_WRITE: begin
          if (history_word == 2'(HISTORY_WORDS - 1)) begin
            phase <= primed ? PHASE_TRACE_READ : PHASE_FINISH;
          end
        end
        PHASE_TRACE_READ: begin
          if (trace_step == 5'd31 && trace_trellis == TRELLIS_BITS'(TRELLISES - 1)) begin
            phase <= PHASE_HISTORY_READ;
          end
        end
        PHASE_HISTORY_READ: begin
          if (history_word == 2'(HISTORY_WORDS - 1)) begin
            phase <= PHASE_READ_DRAIN;
          end
        end
        PHASE_READ_DRAIN: begin
          if (!tag1_valid && !tag2_valid) begin
            phase <= PHASE_DECIDE;
          end
        end
        PHASE_DECIDE: begin
          phase <= ends_frame(decided_state) ? PHASE_PUSH : PHASE_FINISH;
        end
        PHASE_PUSH: begin
          if (push_ready) begin
            phase <= PHASE_FINISH;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // FIELD SET
  logic field_enable;
  logic field_clk;

  assign field_enable = phase == PHASE_IDLE && sig_ready;

  ivtc_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_enable),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_top          <= fld_top;
    field_penalty      <= fld_penalty;
    field_video_cost   <= fld_video_cost;
    field_band_shift   <= fld_band_shift;
    field_global_shift <= fld_global_shift;
    field_hysteresis   <= fld_hysteresis;
    field_film_enable  <= fld_film_enable;
  end

  assign decided_slot_base = (slot == 6'(SLOTS - 1)) ? 9'(HISTORY_BASE) : slot_base + 9'(HISTORY_WORDS);

  // STEP COUNTERS
  logic step_enable;
  logic step_clk;

  // The reset also opens the gate because slot_base has a nonzero reset value, which a simulation
  // whose rst_n starts low and never falls applies only at a clock edge. The registers keep their
  // enable, since the gate is still open at the edge that releases the reset.
  assign step_enable = phase == PHASE_FINISH || !rst_n;

  ivtc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count <= '0;
      primed      <= 1'b0;
      slot        <= '0;
      slot_base   <= 9'(HISTORY_BASE);
    end else if (phase == PHASE_FINISH) begin
      field_count <= field_count + 16'd1;
      primed      <= primed || (&field_count[4:0]);
      slot        <= (slot == 6'(SLOTS - 1)) ? 6'd0 : slot + 6'd1;
      slot_base   <= decided_slot_base;
    end
  end

  assign status_field_count = field_count;

  // SIGNATURE READ REQUESTS
  logic signature_enable;
  logic signature_clk;

  // A nonzero read address opens the gate because the first idle cycle clears it.
  assign signature_enable = sig_read_enable || sig_pending != 2'd0 || sig_release || phase == PHASE_ACS
                         || (phase == PHASE_IDLE && (sig_ready || sig_read_address != 8'd0));

  ivtc_clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (signature_enable),
    .test_enable (scan_en),
    .gated_clk   (signature_clk)
  );

  always_ff @(posedge signature_clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_read_enable  <= 1'b0;
      sig_read_address <= '0;
    end else if (phase == PHASE_IDLE) begin
      sig_read_enable  <= sig_ready;
      sig_read_address <= '0;
    end else if (sig_read_enable) begin
      if (sig_read_address == 8'(SUM_WORDS - 1)) begin
        sig_read_address <= 8'(FLAG_BASE);
      end else if (sig_read_address == 8'(FLAG_BASE + BANDS - 1)) begin
        sig_read_enable <= 1'b0;
      end else begin
        sig_read_address <= sig_read_address + 8'd1;
      end
    end
  end

  // SIGNATURE DATA POSITION
  assign data_valid       = sig_pending[1];
  assign data_sum         = data_valid && !data_in_flags;
  assign data_flag        = data_valid && data_in_flags;
  assign data_band_last   = data_band == 4'(BANDS - 1);
  assign data_last_column = data_word[4] && data_word[2];
  assign data_last_sum    = data_sum && data_word == 5'd23 && data_band_last;
  assign data_last_flag   = data_flag && data_band_last;

  always_ff @(posedge signature_clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_pending    <= '0;
      data_word      <= '0;
      data_band      <= '0;
      data_in_flags  <= 1'b0;
      sig_release    <= 1'b0;
      signature_read <= 1'b0;
    end else begin
      sig_pending <= {sig_pending[0], sig_read_enable};
      sig_release <= data_last_flag;
      if (data_sum) begin
        if (data_word == 5'd23) begin
          data_word     <= '0;
          data_band     <= data_band_last ? 4'd0 : data_band + 4'd1;
          data_in_flags <= data_band_last;
        end else begin
          data_word <= data_word + 5'd1;
        end
      end else if (data_flag) begin
        data_band     <= data_band_last ? 4'd0 : data_band + 4'd1;
        data_in_flags <= !data_band_last;
      end
      if (data_last_flag) begin
        signature_read <= 1'b1;
      end else if (phase == PHASE_ACS) begin
        signature_read <= 1'b0;
      end
    end
  end

  // BAND FLAGS
  logic flags_enable;
  logic flags_clk;

  assign flags_enable = data_flag;

  ivtc_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (flags_enable),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  for (genvar b = 0; b < BANDS; b++) begin : g_band_flags
    always_ff @(posedge flags_clk) begin
      if (data_flag && data_band == 4'(b)) begin
        band_flags[2*b +: 2] <= sig_read_data[13:12];
      end
    end
  end

  // The global trellis carries no band flags
  assign trellis_flags = {2'b00, band_flags};

  // COLUMN SUMS
  assign band_sum_next = band_sum[0] + sig_read_data;

  logic band_enable;
  logic band_clk;

  assign band_enable = data_sum;

  ivtc_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_enable),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        band_sum[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        band_sum[i] <= band_sum[i+1];
      end
      band_sum[3] <= data_last_column ? 32'd0 : band_sum_next;
    end
  end

  logic total_enable;
  logic total_clk;

  assign total_enable = data_sum || total_out_active;

  ivtc_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_enable),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        total_sum[i] <= '0;
      end
      total_out_active <= 1'b0;
      total_out_count  <= '0;
    end else begin
      if (data_sum) begin
        for (int i = 0; i < 3; i++) begin
          total_sum[i] <= total_sum[i+1];
        end
        total_sum[3] <= total_sum[0] + sig_read_data;
      end else begin
        for (int i = 0; i < 3; i++) begin
          total_sum[i] <= total_sum[i+1];
        end
        total_sum[3] <= 32'd0;
      end
      if (data_last_sum) begin
        total_out_active <= 1'b1;
      end else if (total_out_count == 2'd3) begin
        total_out_active <= 1'b0;
      end
      if (total_out_active) begin
        total_out_count <= total_out_count + 2'd1;
      end
    end
  end

  // LEVELS
  logic quantize_enable;
  logic quantize_clk;

  assign quantize_enable = (data_sum && data_last_column) || levels_busy;

  ivtc_clock_gate u_quantize_gate (
    .clk         (clk),
    .enable      (quantize_enable),
    .test_enable (scan_en),
    .gated_clk   (quantize_clk)
  );

  always_ff @(posedge quantize_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      q_valid     <= 1'b0;
    end else begin
      level_valid <= (data_sum && data_last_column) || total_out_active;
      q_valid     <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_total <= total_out_active;
    level_sum   <= total_out_active ? total_sum[0] : band_sum_next;
  end

  assign level_shifted = level_sum >> (level_total ? field_global_shift : field_band_shift);

  always_ff @(posedge clk) begin
    q_value <= (|level_shifted[31:6]) ? 6'd63 : level_shifted[5:0];
  end

  assign levels_busy = level_valid || q_valid || total_out_active;
  assign q_total     = q_partial + {2'b0, q_value};

  // Levels arrive in the order D, CA, CB, M for each trellis
  always_ff @(posedge quantize_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_kind    <= '0;
      q_trellis <= '0;
    end else if (q_valid) begin
      q_kind <= q_kind + 2'd1;
      if (q_kind == 2'd3) begin
        q_trellis <= (q_trellis == TRELLIS_BITS'(TRELLISES - 1)) ? '0 : q_trellis + TRELLIS_BITS'(1);
      end
    end
  end

  always_ff @(posedge quantize_clk) begin
    if (q_valid) begin
      q_partial <= (q_kind == 2'd0) ? {2'b0, q_value} : q_total;
    end
  end

  for (genvar t = 0; t < TRELLISES; t++) begin : g_levels
    logic level_enable;
    logic level_clk;

    assign level_enable = q_valid && q_trellis == TRELLIS_BITS'(t);

    ivtc_clock_gate u_level_gate (
      .clk         (clk),
      .enable      (level_enable),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    always_ff @(posedge level_clk) begin
      case (q_kind)
        2'd1:    level_ca[t] <= q_value;
        2'd2:    level_cb[t] <= q_value;
        2'd3:    level_r[t]  <= (q_total > 8'd63) ? 6'd63 : q_total[5:0];
        default: ;
      endcase
    end
  end

  // ACS LAUNCH
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_valid   <= 1'b0;
      launch_trellis <= '0;
    end else if (phase == PHASE_SIGNATURE && signature_read && !levels_busy) begin
      launch_valid   <= 1'b1;
      launch_trellis <= '0;
    end else if (launch_valid) begin
      launch_valid   <= launch_trellis != TRELLIS_BITS'(TRELLISES - 1);
      launch_trellis <= launch_trellis + TRELLIS_BITS'(1);
    end
  end

  // The band flags are selected a cycle ahead by the next trellis index, so that the launch
  // stage has them in a register beside the edit adder.
  assign launch_next = (launch_valid && launch_trellis != TRELLIS_BITS'(TRELLISES - 1)) ? launch_trellis + TRELLIS_BITS'(1) : '0;

  always_ff @(posedge clk) begin
    launch_flags <= trellis_flags[2*launch_next +: 2];
  end

  // METRIC BANK READ
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= launch_valid;
    end
  end

  logic read_enable;
  logic read_clk;

  assign read_enable = launch_valid;

  ivtc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_trellis    <= launch_trellis;
    read_metrics    <= bank[launch_trellis];
    read_edit       <= best_metric[launch_trellis] + {2'b0, field_penalty};
    read_best_index <= best_index[launch_trellis];
    read_bm_a       <= level_ca[launch_trellis];
    read_bm_b       <= level_cb[launch_trellis];
    read_bm_r       <= level_r[launch_trellis];
    read_flags      <= launch_flags;
  end

  // ADD-COMPARE-SELECT, COMPARE AND SELECT
  for (genvar s = 0; s < STATES; s++) begin : g_compare
    localparam logic [4:0] PRED = predecessor(5'(s));

    logic [7:0] old;

    assign old           = read_metrics[8*PRED +: 8];
    assign edit_taken[s] = below(read_edit, old);
    assign chosen[s]     = edit_taken[s] ? read_edit : old;
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid  <= 1'b0;
      both_count <= '0;
    end else begin
      acs_valid <= read_valid;
      if (phase == PHASE_SIGNATURE) begin
        both_count <= '0;
      end else if (read_valid && (&read_flags)) begin
        both_count <= both_count + 4'd1;
      end
    end
  end

  logic acs_enable;
  logic acs_clk;

  assign acs_enable = read_valid;

  ivtc_clock_gate u_acs_gate (
    .clk         (clk),
    .enable      (acs_enable),
    .test_enable (scan_en),
    .gated_clk   (acs_clk)
  );

  always_ff @(posedge acs_clk) begin
    acs_trellis    <= read_trellis;
    acs_chosen     <= chosen;
    acs_edit_taken <= edit_taken;
    acs_best_index <= read_best_index;
    acs_bm_a       <= read_bm_a;
    acs_bm_b       <= read_bm_b;
    acs_bm_r       <= read_bm_r;
  end

  // ADD-COMPARE-SELECT, BRANCH METRIC ADD
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= acs_valid;
    end
  end

  logic new_enable;
  logic new_clk;

  assign new_enable = acs_valid;

  ivtc_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (new_enable),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  for (genvar s = 0; s < STATES; s++) begin : g_add
    logic [5:0] branch;

    if (s >= 22) begin : g_video
      assign branch = field_video_cost;
    end else if (repeats(5'(s))) begin : g_repeat
      assign branch = acs_bm_r;
    end else if (pairs_a(5'(s))) begin : g_pair_a
      assign branch = acs_bm_a;
    end else begin : g_pair_b
      assign branch = acs_bm_b;
    end

    always_ff @(posedge new_clk) begin
      new_metrics[8*s +: 8] <= acs_chosen[s] + {2'b0, branch};
    end
  end

  always_ff @(posedge new_clk) begin
    new_trellis    <= acs_trellis;
    new_edit_taken <= acs_edit_taken;
    new_best_index <= acs_best_index;
  end

  // METRIC BANKS
  for (genvar t = 0; t < TRELLISES; t++) begin : g_bank
    logic                bank_clk;
    logic [8*STATES-1:0] metrics;

    assign bank_write[t] = new_valid && new_trellis == TRELLIS_BITS'(t);

    ivtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[t]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        metrics <= '0;
      end else begin
        metrics <= new_metrics;
      end
    end

    assign bank[t] = metrics;
  end

  // BEST STATE SEARCH, PAIRS AND QUADS
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      if (below(new_metrics[16*i+8 +: 8], new_metrics[16*i +: 8])) begin
        pair_metric[i] = new_metrics[16*i+8 +: 8];
        pair_index[i]  = 5'(2 * i + 1);
      end else begin
        pair_metric[i] = new_metrics[16*i +: 8];
        pair_index[i]  = 5'(2 * i);
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (below(pair_metric[2*i+1], pair_metric[2*i])) begin
        quad_metric[i] = pair_metric[2*i+1];
        quad_index[i]  = pair_index[2*i+1];
      end else begin
        quad_metric[i] = pair_metric[2*i];
        quad_index[i]  = pair_index[2*i];
      end
    end
  end

  // The successor of the previous best wins a tie, so that the best state follows the cadence
  // through a still or all-video picture instead of falling back to state 0 on every step.
  assign preferred_index = successor(new_best_index);
  assign preferred_metric = new_metrics[8*preferred_index +: 8];

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= new_valid;
    end
  end

  logic search_enable;
  logic search_clk;

  assign search_enable = new_valid;

  ivtc_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_trellis <= new_trellis;
    search_metric  <= quad_metric;
    search_index   <= quad_index;
    search_preferred_index  <= preferred_index;
    search_preferred_metric <= preferred_metric;
  end

  // BEST STATE SEARCH, SIX-WAY
  // Every pair is compared at once. A candidate wins when it is below every earlier one
  // and no later one is below it, and the one-hot win selects without a further tree.
  always_comb begin
    found_metric = '0;
    found_index  = '0;
    for (int i = 0; i < 6; i++) begin
      search_wins[i] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (j < i && !below(search_metric[i], search_metric[j])) begin
          search_wins[i] = 1'b0;
        end
        if (j > i && below(search_metric[j], search_metric[i])) begin
          search_wins[i] = 1'b0;
        end
      end
      found_metric = found_metric | ({8{search_wins[i]}} & search_metric[i]);
      found_index  = found_index | ({5{search_wins[i]}} & search_index[i]);
    end
  end

  assign chosen_index = (search_preferred_metric == found_metric) ? search_preferred_index : found_index;

  for (genvar t = 0; t < TRELLISES; t++) begin : g_best
    logic best_enable;
    logic best_clk;

    assign best_enable = search_valid && search_trellis == TRELLIS_BITS'(t);

    ivtc_clock_gate u_best_gate (
      .clk         (clk),
      .enable      (best_enable),
      .test_enable (scan_en),
      .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk or negedge rst_n) begin
      if (!rst_n) begin
        best_metric[t] <= '0;
        best_index[t]  <= '0;
      end else begin
        best_metric[t] <= found_metric;
        best_index[t]  <= chosen_index;
      end
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_both_flags <= '0;
    end else if (phase == PHASE_ACS && !launch_valid && !read_valid) begin
      status_both_flags <= 8'(both_count);
    end
  end

  // HISTORY WORD AND TRACEBACK COUNTERS
  logic trace_enable;
  logic trace_clk;

  assign trace_enable = phase == PHASE_HISTORY_WRITE || memory_read_enable || tag1_valid || tag2_valid;

  ivtc_clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (trace_enable),
    .test_enable (scan_en),
    .gated_clk   (trace_clk)
  );

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_word  <= '0;
      trace_trellis <= '0;
      trace_step    <= '0;
    end else begin
      if (phase == PHASE_HISTORY_WRITE || phase == PHASE_HISTORY_READ) begin
        history_word <= (history_word == 2'(HISTORY_WORDS - 1)) ? 2'd0 : history_word + 2'd1;
      end
      if (phase == PHASE_TRACE_READ) begin
        trace_step <= trace_step + 5'd1;
        if (trace_step == 5'd31) begin
          trace_trellis <= (trace_trellis == TRELLIS_BITS'(TRELLISES - 1)) ? '0 : trace_trellis + TRELLIS_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge trace_clk) begin
    if (phase == PHASE_TRACE_READ && trace_step == 5'd0) begin
      trace_start <= best_index[trace_trellis];
    end
  end

  // SURVIVOR AND HISTORY PORTS
  always_comb begin
    memory_write_enable = new_valid || phase == PHASE_HISTORY_WRITE;
    if (new_valid) begin
      memory_write_address = 9'({new_trellis, field_count[4:0]});
      memory_write_data    = {3'b000, new_best_index, new_edit_taken};
    end else begin
      memory_write_address = slot_base + 9'(history_word);
      memory_write_data    = history_write_data;
    end
  end

  always_comb begin
    memory_read_enable = phase == PHASE_TRACE_READ || phase == PHASE_HISTORY_READ;
    if (phase == PHASE_TRACE_READ) begin
      memory_read_address = 9'({trace_trellis, 5'(field_count[4:0] - trace_step)});
    end else begin
      memory_read_address = decided_slot_base + 9'(history_word);
    end
  end

  ivtc_sram_512x32 u_survivors (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .read_enable   (memory_read_enable),
    .read_address  (memory_read_address),
    .read_data     (memory_read_data)
  );

  // READ TAGS
  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= memory_read_enable;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_history <= phase == PHASE_HISTORY_READ;
    tag1_first   <= trace_step == 5'd0;
    tag1_last    <= trace_step == 5'd31;
    tag1_trellis <= trace_trellis;
    tag1_word    <= history_word;
    tag2_history <= tag1_history;
    tag2_first   <= tag1_first;
    tag2_last    <= tag1_last;
    tag2_trellis <= tag1_trellis;
    tag2_word    <= tag1_word;
  end

  // TRACEBACK
  assign trace_edit    = memory_read_data[STATES-1:0];
  assign trace_best    = memory_read_data[28:24];
  assign trace_current = tag2_first ? trace_start : trace_state;
  assign trace_next    = trace_edit[trace_current] ? trace_best : predecessor(trace_current);

  always_ff @(posedge trace_clk) begin
    if (tag2_valid && !tag2_history) begin
      trace_state <= trace_next;
    end
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_decided_band
    always_ff @(posedge trace_clk) begin
      if (tag2_valid && !tag2_history && tag2_last && tag2_trellis == TRELLIS_BITS'(b)) begin
        band_film[b] <= pairs_a(trace_next);
      end
    end
  end

  always_ff @(posedge trace_clk) begin
    if (tag2_valid && !tag2_history && tag2_last && tag2_trellis == TRELLIS_BITS'(GLOBAL)) begin
      global_state <= trace_next;
    end
  end

  // DECISION
  // Without FILM_ENABLE every field is video, and video state 23 ends a frame on odd fields.
  assign decided_state = field_film_enable ? global_state : {4'b1011, field_count[0]};
  assign mask_update   = phase == PHASE_DECIDE && ends_frame(decided_state);

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else if (mask_update) begin
      push_valid <= 1'b1;
    end else if (push_ready) begin
      push_valid <= 1'b0;
    end
  end

  logic decide_enable;
  logic decide_clk;

  assign decide_enable = phase == PHASE_DECIDE;

  ivtc_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_enable),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_decision <= '0;
    end else begin
      status_decision <= decided_state;
    end
  end

  always_ff @(posedge decide_clk) begin
    if (mask_update) begin
      push_cadence <= cadence(decided_state);
      push_field   <= field_count[11:0] - 12'd32;
    end
  end

  ivtc_region_mask #(
    .BANDS (BANDS)
  ) u_mask (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flag_valid  (data_flag),
    .flag_band   (data_band),
    .flag_bits   (sig_read_data[11:0]),
    .field_top   (field_top),
    .write_word  (history_word),
    .write_data  (history_write_data),
    .read_valid  (tag2_valid && tag2_history),
    .read_word   (tag2_word),
    .read_data   (memory_read_data),
    .update      (mask_update),
    .band_film   (band_film & {BANDS{field_film_enable}}),
    .hysteresis  (field_hysteresis),
    .decided_top (decided_top),
    .mask        (push_mask),
    .mixed       (mask_mixed)
  );

  assign push_command = {mask_mixed, push_cadence, decided_top, push_field};
  assign push_top     = decided_top;

endmodule
