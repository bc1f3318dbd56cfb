// Detection front end: field framing, 2:1 decimation, difference and comb measures.
module ivtc_det_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        det_in_valid,
  output logic        det_in_ready,
  input  logic [29:0] det_in_data,
  input  logic        det_in_sof,
  input  logic        det_in_eol,
  input  logic        det_in_top,

  input  logic [10:0] cfg_line_length,
  input  logic [10:0] cfg_field_height,
  input  logic        cfg_loaded,
  input  logic        cfg_load_due,
  output logic        field_active,
  output logic        early_sof,

  output logic        item_valid,
  input  logic        item_ready,
  output logic [1:0]  item_kind,
  output logic [9:0]  item_x,
  output logic [7:0]  item_diff,
  output logic [7:0]  item_comb_a,
  output logic [7:0]  item_comb_b,
  output logic        item_top
);

  // Token flags, highest bit is offered first
  localparam int START     = 3;
  localparam int SAMPLE    = 2;
  localparam int LINE_END  = 1;
  localparam int FIELD_END = 0;

  localparam logic [1:0] KIND_SAMPLE      = 2'd0;
  localparam logic [1:0] KIND_LINE_END    = 2'd1;
  localparam logic [1:0] KIND_FIELD_START = 2'd2;
  localparam logic [1:0] KIND_FIELD_END   = 2'd3;

  // INPUT SKID BUFFER
  logic        ready_q;
  logic        accept;
  logic        take;              // framing consumes the head transfer
  logic        head_valid;
  logic [29:0] head_data;
  logic        head_sof;
  logic        head_eol;
  logic        head_top;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [29:0] spare_data;
  logic        spare_sof;
  logic        spare_eol;
  logic        spare_top;

  assign accept           = det_in_valid && ready_q;
  assign det_in_ready     = ready_q;
  assign spare_valid_next = spare_valid ? !take : (accept && head_valid && !take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready_q     <= cfg_loaded && !spare_valid_next;
      head_valid  <= spare_valid || accept || (head_valid && !take);
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || take) begin
      head_data <= spare_valid ? spare_data : det_in_data;
      head_sof  <= spare_valid ? spare_sof  : det_in_sof;
      head_eol  <= spare_valid ? spare_eol  : det_in_eol;
      head_top  <= spare_valid ? spare_top  : det_in_top;
    end
    if (!spare_valid) begin
      spare_data <= det_in_data;
      spare_sof  <= det_in_sof;
      spare_eol  <= det_in_eol;
      spare_top  <= det_in_top;
    end
  end

  // FRAMING
  logic        in_field;
  logic        start_pending;     // field-start item not yet taken by the accumulators
  logic [11:0] index;             // sample index in the line, saturates at 2048
  logic [10:0] line;
  logic [11:0] line_limit;
  logic [10:0] last_line;
  logic        field_top;
  logic        above_valid;       // line buffers hold the previous line
  logic [29:0] even_data;

  logic        p1_free;
  logic        even;
  logic        kept;
  logic        hazard;
  logic [3:0]  token;
  logic        token_load;
  logic        start_field;
  logic        end_early;
  logic        read_now;
  logic        write_now;
  logic        in_field_next;
  logic        start_pending_next;
  logic        start_taken;

  logic        pend_valid;        // decimated pair waiting for its line buffer write
  logic [9:0]  pend_address;
  logic [7:0]  pend_data0;
  logic [7:0]  pend_data1;
  logic        pend_both;

  assign even   = !index[0];
  assign kept   = index < line_limit;
  // A one-pair line reads address 0 before the previous line's write of it
  assign hazard = pend_valid && (pend_address == index[10:1]);

  always_comb begin
    token       = 4'b0;
    take        = 1'b0;
    start_field = 1'b0;
    end_early   = 1'b0;
    read_now    = 1'b0;
    if (head_valid) begin
      if (head_sof && in_field) begin
        token[FIELD_END] = 1'b1;
        end_early        = p1_free;
      end else if (head_sof) begin
        token[START]     = 1'b1;
        token[LINE_END]  = head_eol;
        token[FIELD_END] = head_eol && (cfg_field_height == 11'd1);
        start_field      = p1_free && !cfg_load_due && !start_pending;
        take             = start_field;
      end else if (in_field) begin
        token[SAMPLE]    = kept && !even;
        token[LINE_END]  = head_eol;
        token[FIELD_END] = head_eol && (line == last_line);
        if (kept && even && !head_eol && above_valid) begin
          take     = p1_free && !hazard;
          read_now = take;
        end else if (token != 4'b0) begin
          take = p1_free;
        end else begin
          take = 1'b1;
        end
      end else begin
        take = 1'b1;
      end
    end
  end

  assign token_load = (take || end_early) && (token != 4'b0);
  assign write_now  = pend_valid && !read_now;

  always_comb begin
    in_field_next = in_field;
    if (end_early) begin
      in_field_next = 1'b0;
    end else if (start_field) begin
      in_field_next = !token[FIELD_END];
    end else if (take && in_field && head_eol && (line == last_line)) begin
      in_field_next = 1'b0;
    end
  end

  // The accumulators latch their field set when they take the field-start item, so field_active
  // stays high from the framing start until then to keep a config load out of the gap
  assign start_pending_next = start_field || (start_pending && !start_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      field_active  <= 1'b0;
      index         <= 12'd0;
      pend_valid    <= 1'b0;
    end else begin
      start_pending <= start_pending_next;
      field_active  <= in_field_next || start_pending_next;

      if (start_field) begin
        index <= head_eol ? 12'd0 : 12'd1;
      end else if (take && in_field) begin
        if (head_eol) begin
          index <= 12'd0;
        end else if (!index[11]) begin
          index <= index + 12'd1;
        end
      end

      if (token_load && token[SAMPLE]) begin
        pend_valid <= 1'b1;
      end else if (write_now) begin
        pend_valid <= 1'b0;
      end
    end
  end

  // LINE AND FIELD STATE
  // Every change here comes with a field start, a field end or a line end in the head register
  logic line_enable;
  logic line_clk;

  assign line_enable = head_valid && (head_sof || head_eol);

  ivtc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_field    <= 1'b0;
      early_sof   <= 1'b0;
      line        <= 11'd0;
      above_valid <= 1'b0;
    end else begin
      in_field <= in_field_next;
      if (end_early) begin
        early_sof <= 1'b1;
      end

      if (start_field) begin
        line        <= head_eol ? 11'd1 : 11'd0;
        above_valid <= head_eol;
      end else if (take && in_field && head_eol) begin
        line        <= line + 11'd1;
        above_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge line_clk) begin
    if (start_field) begin
      line_limit <= {cfg_line_length == 11'd0, cfg_line_length};
      last_line  <= cfg_field_height - 11'd1;
      field_top  <= head_top;
    end
  end

  // DECIMATION
  logic [7:0] dec_n;
  logic [7:0] dec_n1;
  logic [7:0] dec_n2;

  assign dec_n  = 8'(({1'b0, even_data[29:20]} + {1'b0, head_data[29:20]}) >> 3);
  assign dec_n1 = 8'(({1'b0, even_data[19:10]} + {1'b0, head_data[19:10]}) >> 3);
  assign dec_n2 = 8'(({1'b0, even_data[9:0]}   + {1'b0, head_data[9:0]}) >> 3);

  always_ff @(posedge clk) begin
    if (take) begin
      even_data <= head_data;
    end
  end

  // Samples are taken at odd indices of a line, so the gate leaves out the range check
  logic pend_enable;
  logic pend_clk;

  assign pend_enable = head_valid && !head_sof && in_field && index[0];

  ivtc_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (pend_enable),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    if (token_load && token[SAMPLE]) begin
      pend_address <= index[10:1];
      pend_data0   <= field_top ? dec_n1 : dec_n;
      pend_data1   <= dec_n2;
      pend_both    <= !field_top;
    end
  end

  // LINE BUFFERS
  // Buffer 0 holds n-1 for a top field and n for a bottom field, buffer 1 holds n-2
  logic [7:0] above0;
  logic [7:0] above1;

  ivtc_sram_1024x8 u_line0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read_now || write_now),
    .write      (write_now),
    .address    (write_now ? pend_address : index[10:1]),
    .write_data (pend_data0),
    .read_data  (above0)
  );

  ivtc_sram_1024x8 u_line1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     ((read_now && !field_top) || (write_now && pend_both)),
    .write      (write_now),
    .address    (write_now ? pend_address : index[10:1]),
    .write_data (pend_data1),
    .read_data  (above1)
  );

  // STAGE 1 TOKEN
  logic [3:0] p1_token;
  logic       p1_valid;
  logic       p1_move;
  logic       p1_top;
  logic       p1_line0;
  logic [9:0] p1_x;
  logic [7:0] p1_n;
  logic [7:0] p1_n1;
  logic [7:0] p1_n2;
  logic       p2_free;

  assign p1_valid = p1_token != 4'b0;
  assign p1_move  = p1_valid && p2_free;
  assign p1_free  = !p1_valid || p1_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_token <= 4'b0;
    end else if (token_load) begin
      p1_token <= token;
    end else if (p1_move) begin
      p1_token <= 4'b0;
    end
  end

  // A token loads only from a head with a field start, a line end or an odd index
  logic p1_enable;
  logic p1_clk;

  assign p1_enable = head_valid && (head_sof || (in_field && (index[0] || head_eol)));

  ivtc_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p1_enable),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    if (token_load) begin
      p1_top   <= start_field ? head_top : field_top;
      p1_line0 <= !above_valid;
      p1_x     <= index[10:1];
      p1_n     <= dec_n;
      p1_n1    <= dec_n1;
      p1_n2    <= dec_n2;
    end
  end

  // STAGE 2 COMB OPERANDS
  // Line 0 has no line above, so the current line stands in for it
  logic [3:0] p2_token;
  logic       p2_valid;
  logic       p2_move;
  logic       p2_top;
  logic [9:0] p2_x;
  logic [7:0] p2_centre_a;
  logic [7:0] p2_upper_a;
  logic [7:0] p2_lower_a;
  logic [7:0] p2_centre_b;
  logic [7:0] p2_upper_b;
  logic [7:0] p2_lower_b;
  logic [8:0] p2_delta;
  logic       p3_free;
  logic [7:0] up_field0;
  logic [7:0] up_field2;

  assign p2_valid  = p2_token != 4'b0;
  assign p2_move   = p2_valid && p3_free;
  assign p2_free   = !p2_valid || p2_move;
  assign up_field0 = p1_line0 ? (p1_top ? p1_n1 : p1_n) : above0;
  assign up_field2 = p1_line0 ? p1_n2 : above1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_token <= 4'b0;
    end else if (p1_move) begin
      p2_token <= p1_token;
    end else if (p2_move) begin
      p2_token <= 4'b0;
    end
  end

  // The gates of stages 2 and 3 and the item open on a token in the stage before. The move
  // itself waits on item_ready through every stage, which is too deep for a gate's enable.
  logic p2_enable;
  logic p2_clk;

  assign p2_enable = p1_valid;

  ivtc_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p2_enable),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    if (p1_move) begin
      p2_top   <= p1_top;
      p2_x     <= p1_x;
      p2_delta <= {1'b0, p1_n} - {1'b0, p1_n2};
      if (p1_top) begin
        p2_centre_a <= p1_n;
        p2_upper_a  <= up_field0;
        p2_lower_a  <= p1_n1;
        p2_centre_b <= p1_n2;
        p2_upper_b  <= up_field0;
        p2_lower_b  <= p1_n1;
      end else begin
        p2_centre_a <= p1_n1;
        p2_upper_a  <= up_field0;
        p2_lower_a  <= p1_n;
        p2_centre_b <= p1_n1;
        p2_upper_b  <= up_field2;
        p2_lower_b  <= p1_n2;
      end
    end
  end

  // STAGE 3 RANGE AND DIFFERENCE
  logic [3:0] p3_token;
  logic       p3_valid;
  logic       p3_move;
  logic       p3_top;
  logic [9:0] p3_x;
  logic [7:0] p3_centre_a;
  logic [7:0] p3_high_a;
  logic [7:0] p3_low_a;
  logic [7:0] p3_centre_b;
  logic [7:0] p3_high_b;
  logic [7:0] p3_low_b;
  logic [7:0] p3_diff;
  logic       out_free;
  logic       upper_a_greater;
  logic       upper_b_greater;

  assign p3_valid        = p3_token != 4'b0;
  assign p3_move         = p3_valid && out_free;
  assign p3_free         = !p3_valid || p3_move;
  assign upper_a_greater = p2_upper_a > p2_lower_a;
  assign upper_b_greater = p2_upper_b > p2_lower_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_token <= 4'b0;
    end else if (p2_move) begin
      p3_token <= p2_token;
    end else if (p3_move) begin
      p3_token <= 4'b0;
    end
  end

  logic p3_enable;
  logic p3_clk;

  assign p3_enable = p2_valid;

  ivtc_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p3_enable),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    if (p2_move) begin
      p3_top      <= p2_top;
      p3_x        <= p2_x;
      p3_centre_a <= p2_centre_a;
      p3_high_a   <= upper_a_greater ? p2_upper_a : p2_lower_a;
      p3_low_a    <= upper_a_greater ? p2_lower_a : p2_upper_a;
      p3_centre_b <= p2_centre_b;
      p3_high_b   <= upper_b_greater ? p2_upper_b : p2_lower_b;
      p3_low_b    <= upper_b_greater ? p2_lower_b : p2_upper_b;
      p3_diff     <= p2_delta[8] ? 8'd0 - p2_delta[7:0] : p2_delta[7:0];
    end
  end

  // COMB
  // A negative result above the range means the centre is inside it or below it
  logic [8:0] above_a;
  logic [8:0] below_a;
  logic [8:0] above_b;
  logic [8:0] below_b;
  logic [7:0] comb_a;
  logic [7:0] comb_b;

  assign above_a = {1'b0, p3_centre_a} - {1'b0, p3_high_a};
  assign below_a = {1'b0, p3_low_a} - {1'b0, p3_centre_a};
  assign above_b = {1'b0, p3_centre_b} - {1'b0, p3_high_b};
  assign below_b = {1'b0, p3_low_b} - {1'b0, p3_centre_b};
  assign comb_a  = !above_a[8] ? above_a[7:0] : (!below_a[8] ? below_a[7:0] : 8'd0);
  assign comb_b  = !above_b[8] ? above_b[7:0] : (!below_b[8] ? below_b[7:0] : 8'd0);

  // ITEM OUTPUT
  // One token gives up to four items, offered in flag order
  logic [3:0] out_token;
  logic [3:0] out_current;

  always_comb begin
    out_current = 4'b0;
    item_kind   = KIND_FIELD_END;
    if (out_token[START]) begin
      out_current[START] = 1'b1;
      item_kind          = KIND_FIELD_START;
    end else if (out_token[SAMPLE]) begin
      out_current[SAMPLE] = 1'b1;
      item_kind           = KIND_SAMPLE;
    end else if (out_token[LINE_END]) begin
      out_current[LINE_END] = 1'b1;
      item_kind             = KIND_LINE_END;
    end else begin
      out_current[FIELD_END] = out_token[FIELD_END];
    end
  end

  assign item_valid  = out_token != 4'b0;
  assign out_free    = !item_valid || (item_ready && (out_token == out_current));
  assign start_taken = item_valid && item_ready && out_current[START];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_token <= 4'b0;
    end else if (p3_move) begin
      out_token <= p3_token;
    end else if (item_valid && item_ready) begin
      out_token <= out_token & ~out_current;
    end
  end

  logic item_enable;
  logic item_clk;

  assign item_enable = p3_valid;

  ivtc_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_enable),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    if (p3_move) begin
      item_top    <= p3_top;
      item_x      <= p3_x;
      item_diff   <= p3_diff;
      item_comb_a <= comb_a;
      item_comb_b <= comb_b;
    end
  end

endmodule
