`timescale 1ns / 1ps

module ivtc_tb;

  // OPCODES
  localparam int OP_END = 0;
  localparam int OP_RING = 1;
  localparam int OP_RING_SYNC = 2;
  localparam int OP_WAIT_CORE = 3;
  localparam int OP_WAIT_RING = 4;
  localparam int OP_FIELD = 5;
  localparam int OP_WAIT_DET = 6;
  localparam int OP_WAIT_CMDS = 7;
  localparam int OP_WAIT_FRAMES = 8;
  localparam int OP_CORE_RESET = 9;
  localparam int OP_RING_RESET = 10;
  localparam int OP_POLL_PENDING = 11;
  localparam int OP_ENC_HOLD = 13;
  localparam int OP_DET_PAUSE = 14;
  localparam int OP_DET_RESUME = 15;
  localparam int OP_CHECK = 16;
  localparam int OP_SWEEP = 17;
  localparam int OP_FIGURES = 18;
  localparam int OP_SET_GEOMETRY = 21;
  localparam int OP_CORE_RELEASE = 22;
  localparam int OP_WAIT_DET_AT = 23;
  localparam int OP_RING_RESET_SWEEP = 24;

  localparam int MEMORY_WORDS = 1 << 18;
  localparam int WAIT_LIMIT = 1000000;     // core cycles for any one wait
  localparam int IDLE_LIMIT = 100000;      // core cycles with no transfer on any port
  localparam int ID_VALUE = 32'h1C24;

  // CLOCKS AND RESETS
  real core_period = 12.12;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // DUT PORTS
  logic        det_in_valid = 1'b0;
  logic        det_in_ready;
  logic [29:0] det_in_data = '0;
  logic        det_in_sof = 1'b0;
  logic        det_in_eol = 1'b0;
  logic        det_in_top = 1'b0;
  logic        rec_in_valid = 1'b0;
  logic        rec_in_ready;
  logic [39:0] rec_in_data = '0;
  logic        rec_in_sof = 1'b0;
  logic        rec_in_eol = 1'b0;
  logic        cmd_out_valid;
  logic        cmd_out_ready = 1'b0;
  logic [15:0] cmd_out_data;
  logic        enc_out_valid;
  logic        enc_out_ready = 1'b0;
  logic [19:0] enc_out_data;
  logic        enc_out_sof;
  logic        enc_out_eol;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [8:0]  scan_out;

  ivtc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .det_in_valid  (det_in_valid),
    .det_in_ready  (det_in_ready),
    .det_in_data   (det_in_data),
    .det_in_sof    (det_in_sof),
    .det_in_eol    (det_in_eol),
    .det_in_top    (det_in_top),
    .rec_in_valid  (rec_in_valid),
    .rec_in_ready  (rec_in_ready),
    .rec_in_data   (rec_in_data),
    .rec_in_sof    (rec_in_sof),
    .rec_in_eol    (rec_in_eol),
    .cmd_out_valid (cmd_out_valid),
    .cmd_out_ready (cmd_out_ready),
    .cmd_out_data  (cmd_out_data),
    .enc_out_valid (enc_out_valid),
    .enc_out_ready (enc_out_ready),
    .enc_out_data  (enc_out_data),
    .enc_out_sof   (enc_out_sof),
    .enc_out_eol   (enc_out_eol),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [31:0] memory [0:MEMORY_WORDS-1];
  string test_name = "workload";
  int ops_base, ops_count, fields_base, fields_count, frames_base, frames_count, hash_base;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint last_progress = 0;

  // random stalls
  int stall = 0;
  int seed = 1;

  // epoch bookkeeping (one epoch per core reset)
  int epoch = 0;
  int epoch_first = 0;           // first expected frame of this epoch
  int epoch_checking = 1;
  int cmds_in_epoch = 0;
  int frames_in_epoch = 0;
  int core_in_reset = 1;
  int sofs_in_epoch = 0;
  int geometry_height = 8;
  int epoch_first_field = 2;
  int geometry_width = 16;

  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors > 40) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  // PICTURE SOURCE
  localparam int FIELD_WORDS = 4;

  function automatic logic [9:0] luma(input int index, input int k, input int x);
    logic [31:0] w0, w1, w2, w3;
    int y, s, pattern, value;
    logic alt;
    w0 = memory[fields_base + FIELD_WORDS * index];
    w1 = memory[fields_base + FIELD_WORDS * index + 1];
    w2 = memory[fields_base + FIELD_WORDS * index + 2];
    w3 = memory[fields_base + FIELD_WORDS * index + 3];
    y = 2 * k + (w0[0] ? 0 : 1);
    alt = (k >= int'(w2[10:0])) && (k < int'(w2[21:11]));
    s = alt ? int'(w1[31:16]) : int'(w1[15:0]);
    pattern = alt ? int'(w0[7:4]) : int'(w0[3:1]);
    if (pattern == 3) pattern = (k < int'(w2[31:22])) ? 1 : 2;
    if (pattern == 1) begin
      value = (y * s) & 1023;
    end else if (pattern == 4) begin
      value = (y == 1) ? 100 : 900;
    end else if (pattern == 2) begin
      logic [31:0] product;
      product = x * 32'd2654435761;
      value = int'(product >> 23) + (y & 255);
    end else begin
      value = ((((x + 5 * s) >> 2) & 1) != 0 ? 400 : 0) + 200 + ((y * 3) & 63);
    end
    if (k >= int'(w3[7:0]) && k < int'(w0[23:16]) && x >= int'(w3[15:8]) && x < int'(w0[31:24])) begin
      value = ((((x + 3 * int'(w0[15:8])) >> 2) & 1) != 0) ? 900 : 100;
    end
    return value[9:0];
  endfunction

  function automatic logic [19:0] pixel(input int index, input int k, input int x);
    logic [31:0] w1, w2;
    int s, value;
    logic alt;
    logic [9:0] l;
    w1 = memory[fields_base + FIELD_WORDS * index + 1];
    w2 = memory[fields_base + FIELD_WORDS * index + 2];
    alt = (k >= int'(w2[10:0])) && (k < int'(w2[21:11]));
    s = alt ? int'(w1[31:16]) : int'(w1[15:0]);
    l = luma(index, k, x);
    value = ((int'(l) >> 1) + (x & 63) * 4 + (s & 7) * 3 + k) & 1023;
    return {l, value[9:0]};
  endfunction

  function automatic logic field_top(input int index);
    return memory[fields_base + FIELD_WORDS * index][0];
  endfunction

  // CLOCK GENERATION
  initial begin
    real half;
    if ($value$plusargs("period_ns=%f", core_period)) begin end
    half = core_period / 2.0;
    forever begin
      #(half) core_clk = ~core_clk;
    end
  end

  // ring_clk starts at a phase that does not divide the core period
  initial begin
    #(7.31);
    forever begin
      #(25.0) ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // RESET-STATE OUTPUT CHECKS
  realtime core_reset_time = 0.0;
  realtime ring_reset_time = 0.0;
  always @(negedge core_rst_n) core_reset_time = $realtime;
  always @(negedge ring_rst_n) ring_reset_time = $realtime;

  // outputs are judged only once an asserted reset has had a little time to act
  always @(negedge core_clk) begin
    if (!core_rst_n && $realtime - core_reset_time > 0.5) begin
      if (det_in_ready !== 1'b0) fail("det_in_ready not low in core reset");
      if (rec_in_ready !== 1'b0) fail("rec_in_ready not low in core reset");
      if (cmd_out_valid !== 1'b0) fail("cmd_out_valid not low in core reset");
      if (enc_out_valid !== 1'b0) fail("enc_out_valid not low in core reset");
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && $realtime - ring_reset_time > 0.5 && ring_out_valid !== 1'b0)
      fail("ring_out_valid not low in ring reset");
  end

  // DETECTION DMA
  int det_job_op [$];            // op word index of queued FIELD ops
  int det_jobs_done = 0;
  int det_job_now = -1;          // job being sent
  int det_line_now = -1;
  int det_busy = 0;
  int det_pause_job = -1;
  int det_pause_line = -1;
  int det_paused = 0;
  longint det_transfers = 0;
  longint det_field_cycles = 0;
  longint det_field_first = 0;
  longint det_field_count = 0;

  // one transfer, called at a falling edge: returns at the falling edge after the accepting rising edge
  task automatic det_transfer(input logic [29:0] data, input logic sof, input logic eol, input logic top,
                              output longint accepted);
    det_in_valid = 1'b1;
    det_in_data = data;
    det_in_sof = sof;
    det_in_eol = eol;
    det_in_top = top;
    while (det_in_ready !== 1'b1) @(negedge core_clk);
    accepted = cycle + 1;
    last_progress = cycle;
    @(negedge core_clk);
  endtask

  initial begin : det_dma
    forever begin
      int op;
      int index, lines, samples, stop_line, stop_sample, gap;
      logic [31:0] stop_word;
      logic top;
      longint accepted;
      wait (det_job_op.size() > 0);
      @(negedge core_clk);
      op = det_job_op.pop_front();
      det_busy = 1;
      det_job_now++;
      index = int'(memory[op][23:0]);
      lines = int'(memory[op + 1][15:0]);
      samples = int'(memory[op + 1][31:16]);
      stop_word = memory[op + 2];
      stop_line = (stop_word == 32'hFFFFFFFF) ? -1 : int'(stop_word[31:16]);
      stop_sample = int'(stop_word[15:0]);
      gap = int'(memory[op + 3]);
      top = field_top(index);
      begin : field_loop
        for (int k = 0; k < lines; k++) begin
          det_line_now = k;
          if (det_pause_job == det_job_now && det_pause_line == k) begin
            det_in_valid = 1'b0;
            det_paused = 1;
            wait (det_pause_job < 0);
            det_paused = 0;
            @(negedge core_clk);
          end
          for (int x = 0; x < samples; x++) begin
            if (k == stop_line && x == stop_sample) disable field_loop;
            det_transfer({luma(index, k, x), luma(index - 1, k, x), luma(index - 2, k, x)},
                         k == 0 && x == 0, x == samples - 1, top, accepted);
            if (k == 0 && x == 0) begin
              det_field_first = accepted;
              if (!core_in_reset) sofs_in_epoch++;
            end
            det_transfers++;
            if (k == lines - 1 && x == samples - 1) begin
              det_field_cycles += accepted - det_field_first + 1;
              det_field_count++;
            end
            if (stall != 0 && ($urandom % 100) < 8) begin
              det_in_valid = 1'b0;
              repeat (1 + $urandom % 3) @(negedge core_clk);
            end
          end
        end
      end
      det_in_valid = 1'b0;
      det_in_sof = 1'b0;
      det_in_eol = 1'b0;
      repeat (gap) @(negedge core_clk);
      det_line_now = -1;
      det_jobs_done++;
      det_busy = 0;
    end
  end

  // COMMANDS AND THE RECONSTRUCTION DMA
  int frame_entry [$];           // frames sent on rec_in, expected entry or -1
  int frame_command [$];
  int expect_entry [$];          // frames expected on enc_out
  int rec_outstanding = 0;
  int enc_hold = 0;
  int decision_delay_max = 0;
  int decision_delay_min = 1 << 30;
  longint rec_accept [$];        // acceptance cycles of the first word of each pixel pair
  int measure_latency = 0;
  int latency_max = 0;

  function automatic string hex_command(input logic [15:0] command);
    return $sformatf("%04h (n %0d top %0d cadence %0d video %0d)", command, command[11:0], command[12],
                     command[14:13], command[15]);
  endfunction

  // ready is set at the falling edge, so a transfer seen here happens at the next rising edge
  always @(negedge core_clk) begin
    cmd_out_ready = core_rst_n && (rec_outstanding < 4)
                    && (stall == 0 || ($urandom % 100) < 55);
    if (core_rst_n && cmd_out_valid === 1'b1 && cmd_out_ready) begin
      int entry, delay;
      entry = -1;
      if (epoch_checking) begin
        entry = epoch_first + cmds_in_epoch;
        if (entry >= frames_count || int'(memory[frames_base + 8 * entry][31:16]) != epoch) begin
          fail($sformatf("unexpected command %s, number %0d of epoch %0d", hex_command(cmd_out_data),
                         cmds_in_epoch, epoch));
          entry = -1;
        end else if (memory[frames_base + 8 * entry][15:0] !== cmd_out_data) begin
          fail($sformatf("command %0d of epoch %0d: expected %s, seen %s (mask %04h%08h)", cmds_in_epoch,
                         epoch, hex_command(memory[frames_base + 8 * entry][15:0]), hex_command(cmd_out_data),
                         memory[frames_base + 8 * entry + 5][15:0], memory[frames_base + 8 * entry + 4]));
        end
      end
      delay = sofs_in_epoch - (int'(cmd_out_data[11:0]) + 1);
      if (delay > decision_delay_max) decision_delay_max = delay;
      if (delay < decision_delay_min) decision_delay_min = delay;
      cmds_in_epoch++;
      last_progress = cycle;
      rec_outstanding++;
      frame_entry.push_back(entry);
      frame_command.push_back(int'(cmd_out_data));
      if (entry >= 0 || !epoch_checking) expect_entry.push_back(entry);
    end
  end

  task automatic rec_transfer(input logic [39:0] data, input logic sof, input logic eol, input logic first);
    if (stall != 0 && ($urandom % 100) < 15) begin
      rec_in_valid = 1'b0;
      repeat (1 + $urandom % 4) @(negedge core_clk);
    end
    rec_in_valid = 1'b1;
    rec_in_data = data;
    rec_in_sof = sof;
    rec_in_eol = eol;
    while (rec_in_ready !== 1'b1) @(negedge core_clk);
    if (first && measure_latency) rec_accept.push_back(cycle + 1);
    last_progress = cycle;
    @(negedge core_clk);
    rec_in_valid = 1'b0;
  endtask

  // an early rec_in_sof: the frame stops after cut_lines lines and cut_transfers more transfers
  function automatic int cut_pixels(input int entry, input int top);
    logic [31:0] cut;
    int lines, transfers;
    cut = memory[frames_base + 8 * entry + 7];
    lines = int'(cut[15:0]);
    transfers = int'(cut[30:16]);
    return ((lines & 1) == (top ? 0 : 1)) ? 2 * transfers : 2 * (transfers / 2);
  endfunction

  initial begin : rec_dma
    forever begin
      int entry, command, current, height, width, top, cut_lines, cut_transfers, sent;
      wait (frame_entry.size() > 0);
      @(negedge core_clk);
      entry = frame_entry.pop_front();
      command = frame_command.pop_front();
      cut_lines = -1;
      cut_transfers = 0;
      if (entry >= 0) begin
        current = int'(memory[frames_base + 8 * entry + 1]);
        height = int'(memory[frames_base + 8 * entry + 2][15:0]);
        width = int'(memory[frames_base + 8 * entry + 2][31:16]);
        if (memory[frames_base + 8 * entry + 7][31]) begin
          cut_lines = int'(memory[frames_base + 8 * entry + 7][15:0]);
          cut_transfers = int'(memory[frames_base + 8 * entry + 7][30:16]);
        end
      end else begin
        current = epoch_first_field + (command & 12'hFFF);
        if (current >= fields_count) current = fields_count - 1;
        if (current < 1) current = 1;
        height = geometry_height;
        width = geometry_width;
      end
      top = field_top(current);
      begin : frame_loop
        for (int j = 0; j < 2 * height; j++) begin
          int k;
          k = j >> 1;
          sent = 0;
          if ((j & 1) == (top ? 0 : 1)) begin
            for (int i = 0; i < width / 2; i++) begin
              if (j == cut_lines && sent == cut_transfers) disable frame_loop;
              rec_transfer({pixel(current, k, 2 * i + 1), pixel(current, k, 2 * i)}, j == 0 && i == 0,
                           i == width / 2 - 1, 1'b1);
              sent++;
            end
          end else begin
            int below;
            below = top ? ((k + 1 < height) ? k + 1 : height - 1) : k;
            for (int i = 0; i < width / 2; i++) begin
              if (j == cut_lines && sent == cut_transfers) disable frame_loop;
              rec_transfer({pixel(current - 1, k, 2 * i + 1), pixel(current - 1, k, 2 * i)}, j == 0 && i == 0,
                           1'b0, 1'b1);
              sent++;
              if (j == cut_lines && sent == cut_transfers) disable frame_loop;
              rec_transfer({pixel(current, below, 2 * i + 1), pixel(current, below, 2 * i)}, 1'b0,
                           i == width / 2 - 1, 1'b0);
              sent++;
            end
          end
        end
      end
      // transfers after the last line of a frame are accepted and dropped
      if (cut_lines < 0 && stall != 0 && ($urandom % 100) < 30) begin
        repeat (1 + $urandom % 3) begin
          rec_transfer({$urandom, $urandom}, 1'b0, 1'($urandom), 1'b0);
        end
      end
      rec_outstanding--;
    end
  end

  // ENCODER OUTPUT CHECK
  int out_line = 0;
  int out_pixel = 0;
  logic [31:0] out_hash = 32'h811C9DC5;
  logic [19:0] out_first [0:3];
  longint enc_pixels = 0;
  longint enc_cycles = 0;
  longint enc_frame_first = 0;
  longint enc_frame_pixels = 0;

  logic [2:0] enc_stalled = '0;         // output held at each of the last three rising edges

  always @(negedge core_clk) begin
    if (core_rst_n && enc_stalled == 3'b111 && rec_in_ready === 1'b1)
      fail("rec_in_ready still high two cycles after enc_out stalled");
    enc_out_ready = core_rst_n && !enc_hold && (stall == 0 || ($urandom % 100) < 70);
    enc_stalled = {enc_stalled[1:0], core_rst_n && enc_out_valid === 1'b1 && !enc_out_ready};
    if (core_rst_n && enc_out_valid === 1'b1 && enc_out_ready) begin
      int entry, height, width, lines, tail;
      if (expect_entry.size() == 0) begin
        fail($sformatf("pixel %05h on enc_out with no frame expected (epoch %0d)", enc_out_data, epoch));
      end else begin
        entry = expect_entry[0];
        tail = 0;
        if (entry >= 0) begin
          height = int'(memory[frames_base + 8 * entry + 2][15:0]);
          width = int'(memory[frames_base + 8 * entry + 2][31:16]);
          lines = 2 * height;
          if (memory[frames_base + 8 * entry + 7][31]) begin
            lines = int'(memory[frames_base + 8 * entry + 7][15:0]);
            tail = cut_pixels(entry, field_top(int'(memory[frames_base + 8 * entry + 1])));
            if (tail > 0) lines++;
          end
          // the partial line of a cut frame has no eol
          if (tail > 0 && out_line == lines - 1) width = tail;
        end else begin
          height = 1 << 20;
          width = 1 << 20;
          lines = 1 << 20;
        end
        if (out_line == 0 && out_pixel == 0) begin
          enc_frame_first = cycle + 1;
          enc_frame_pixels = 0;
        end
        if (entry >= 0) begin
          if (enc_out_sof !== (out_line == 0 && out_pixel == 0))
            fail($sformatf("frame %0d line %0d pixel %0d: enc_out_sof %b", entry - epoch_first, out_line,
                           out_pixel, enc_out_sof));
          if (enc_out_eol !== (out_pixel == width - 1 && !(tail > 0 && out_line == lines - 1)))
            fail($sformatf("frame %0d line %0d pixel %0d: enc_out_eol %b", entry - epoch_first, out_line,
                           out_pixel, enc_out_eol));
        end
        if (measure_latency && (out_pixel % 2) == 0) begin
          if (rec_accept.size() == 0) begin
            fail("pixel pair on enc_out before its rec_in transfer");
          end else begin
            longint latency;
            latency = cycle - rec_accept.pop_front();
            if (latency > latency_max) latency_max = int'(latency);
          end
        end
        if (out_pixel < 4) out_first[out_pixel] = enc_out_data;
        last_progress = cycle;
        out_hash = (out_hash ^ {12'd0, enc_out_data}) * 32'h01000193;
        out_pixel++;
        enc_frame_pixels++;
        if (enc_out_eol === 1'b1 || out_pixel >= width) begin
          if (entry >= 0) begin
            logic [31:0] expected;
            expected = memory[hash_base + int'(memory[frames_base + 8 * entry + 3]) + out_line];
            if (out_pixel != width || expected !== out_hash)
              fail($sformatf("frame %0d of epoch %0d (command %04h, mask %04h%08h) line %0d: %0d pixels, hash %08h, expected %0d pixels, hash %08h; first pixels %05h %05h %05h %05h",
                             entry - epoch_first, epoch, memory[frames_base + 8 * entry][15:0],
                             memory[frames_base + 8 * entry + 5][15:0], memory[frames_base + 8 * entry + 4],
                             out_line, out_pixel, out_hash, width, expected, out_first[0], out_first[1],
                             out_first[2], out_first[3]));
          end
          out_pixel = 0;
          out_hash = 32'h811C9DC5;
          out_line++;
          if (out_line >= lines || (entry < 0 && enc_out_eol === 1'b1 && out_line >= 2 * geometry_height)) begin
            out_line = 0;
            void'(expect_entry.pop_front());
            frames_in_epoch++;
            enc_pixels += enc_frame_pixels;
            enc_cycles += cycle + 1 - enc_frame_first + 1;
          end
        end
      end
    end
  end

  // RING
  logic [31:0] ring_send [$];
  logic [31:0] ring_expect [$];
  logic [31:0] ring_mask [$];
  logic [31:0] ring_answers [$];
  longint ring_sent_cycle [$];
  int ring_sent = 0;
  int ring_seen = 0;
  int ring_pause = 0;
  int ring_lossy = 0;
  logic [31:0] ring_lossy_expect;

  always @(negedge ring_clk) begin
    if (ring_send.size() > 0 && ring_rst_n && !ring_pause) begin
      logic [31:0] word;
      word = ring_send.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= word;
      ring_sent++;
      ring_sent_cycle.push_back(ring_cycle);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= $urandom;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      ring_answers.push_back(ring_out_data);
      last_progress = cycle;
      if (ring_sent_cycle.size() > 0) begin
        longint sent;
        sent = ring_sent_cycle.pop_front();
        if (ring_cycle - sent != 2)
          fail($sformatf("ring word %08h left %0d ring cycles after it entered, expected 2", ring_out_data,
                         ring_cycle - sent));
      end
      if (ring_expect.size() == 0) begin
        if (ring_lossy) begin
          if (ring_out_data !== ring_lossy_expect)
            fail($sformatf("ring answer in the first cycle after reset: expected %08h or none, seen %08h",
                           ring_lossy_expect, ring_out_data));
          ring_lossy = 0;
        end else begin
          fail($sformatf("unexpected ring word %08h", ring_out_data));
        end
      end else begin
        logic [31:0] expected, mask;
        expected = ring_expect.pop_front();
        mask = ring_mask.pop_front();
        if ((ring_out_data & mask) !== (expected & mask))
          fail($sformatf("ring word %0d: expected %08h (mask %08h), seen %08h", ring_seen, expected, mask,
                         ring_out_data));
        ring_seen++;
      end
    end
  end

  task automatic ring_queue(input logic [31:0] word, input logic [31:0] expected, input logic [31:0] mask);
    ring_send.push_back(word);
    ring_expect.push_back(expected);
    ring_mask.push_back(mask);
  endtask

  task automatic ring_sync();
    int limit;
    limit = 0;
    while (ring_expect.size() > 0 || ring_send.size() > 0) begin
      @(negedge ring_clk);
      limit++;
      if (limit > 2000) begin
        fail($sformatf("ring: %0d answers missing", ring_expect.size()));
        ring_send.delete();
        ring_expect.delete();
        ring_mask.delete();
      end
    end
  endtask

  function automatic logic [31:0] ring_read_word(input int address);
    return {1'b0, 1'b0, 1'b0, 5'd9, address[7:0], 16'd0};
  endfunction

  function automatic logic [31:0] ring_write_word(input int address, input int data);
    return {1'b0, 1'b1, 1'b0, 5'd9, address[7:0], data[15:0]};
  endfunction

  function automatic logic [31:0] ring_answer_word(input int address, input int data);
    return {1'b1, 1'b0, 1'b0, 5'd9, address[7:0], data[15:0]};
  endfunction

  task automatic ring_read(input int address, output logic [31:0] answer);
    ring_queue(ring_read_word(address), 32'h0, 32'h0);
    ring_sync();
    answer = ring_answers[$];
  endtask

  task automatic ring_write_taken(input int address, input int data);
    ring_queue(ring_write_word(address, data), ring_write_word(address, data) | 32'h80000000, 32'hFFFFFFFF);
  endtask

  task automatic poll_pending();
    logic [31:0] answer;
    int tries;
    tries = 0;
    do begin
      ring_read(8'h10, answer);
      tries++;
      if (tries > 3000) begin
        fail("PENDING or CORE_IN_RESET never clears");
        break;
      end
    end while (answer[1:0] != 2'b00 || answer[31] !== 1'b1);
  endtask

  // COMMIT SWEEP TRIAL
  task automatic sweep_trial(input int old_height, input int old_band, input int sync_line, input int delay,
                             input int new_height, input int new_band);
    int first, state, last_height, last_band;
    logic [31:0] answer;
    int start;
    // wait for the chosen line of the next field, then for the swept number of ring cycles
    wait (det_line_now != sync_line);
    wait (det_line_now == sync_line);
    @(negedge ring_clk);
    repeat (delay) @(negedge ring_clk);
    start = ring_answers.size();
    ring_queue(ring_write_word(8'h01, 3), 32'h0, 32'h0);
    for (int i = 0; i < 12; i++) begin
      ring_queue(ring_write_word(8'h03, 5), 32'h0, 32'h0);
      ring_queue(ring_read_word(8'h13), 32'h0, 32'h0);
      ring_queue(ring_write_word(8'h04, 1), 32'h0, 32'h0);
      ring_queue(ring_read_word(8'h14), 32'h0, 32'h0);
    end
    ring_sync();
    if (ring_answers[start][29] !== 1'b0) fail($sformatf("sweep %0d: commit refused", delay));
    last_height = new_height;
    last_band = new_band;
    state = 0;
    for (int i = 0; i < 12; i++) begin
      logic [31:0] write_height, read_height, write_band, read_band;
      write_height = ring_answers[start + 1 + 4 * i];
      read_height = ring_answers[start + 2 + 4 * i];
      write_band = ring_answers[start + 3 + 4 * i];
      read_band = ring_answers[start + 4 + 4 * i];
      if (write_height[29] == 1'b0) last_height = 5;
      if (write_band[29] == 1'b0) last_band = 1;
      if (int'(read_height[15:0]) == new_height) state = 1;
      else if (!(int'(read_height[15:0]) == old_height && state == 0))
        fail($sformatf("sweep %0d: ACTIVE_FIELD_HEIGHT %0d after %s set (old %0d, new %0d)", delay,
                       read_height[15:0], state ? "new" : "old", old_height, new_height));
      if (int'(read_band[15:0]) == new_band) state = 1;
      else if (!(int'(read_band[15:0]) == old_band && state == 0))
        fail($sformatf("sweep %0d: ACTIVE_BAND_HEIGHT %0d after %s set (old %0d, new %0d)", delay,
                       read_band[15:0], state ? "new" : "old", old_band, new_band));
    end
    begin
      int refused, switch_read;
      refused = 0;
      switch_read = -1;
      for (int i = 0; i < 12; i++) begin
        if (ring_answers[start + 1 + 4 * i][29]) refused++;
        if (switch_read < 0 && int'(ring_answers[start + 2 + 4 * i][15:0]) == new_height) switch_read = i;
      end
      $display("sweep %0d: %0d of 12 height writes refused, new set first read at step %0d", delay, refused,
               switch_read);
    end
    poll_pending();
    repeat (6) @(negedge ring_clk);
    for (int i = 0; i < 3; i++) begin
      ring_queue(ring_read_word(8'h13), ring_answer_word(8'h13, new_height), 32'hFFFFFFFF);
      ring_queue(ring_read_word(8'h14), ring_answer_word(8'h14, new_band), 32'hFFFFFFFF);
    end
    ring_queue(ring_read_word(8'h03), ring_answer_word(8'h03, last_height), 32'hFFFFFFFF);
    ring_queue(ring_read_word(8'h04), ring_answer_word(8'h04, last_band), 32'hFFFFFFFF);
    ring_sync();
  endtask

  // RING RESET SWEEP
  // Each trial commits the other set with no field in progress, so the core loads as soon as the request
  // arrives, and asserts ring_rst_n at an offset from the ring edge that raises the request. The config
  // registers are back at their defaults after every trial, so both sets are written again each time.
  task automatic ring_reset_sweep(input int trials, input int start_ps, input int step_ps, input logic [31:0] set_a,
                                  input logic [31:0] set_b);
    logic [31:0] height, band, again_height, again_band, current, target, seen;
    int kept, taken, start;
    real offset, last_kept, first_taken;
    kept = 0;
    taken = 0;
    last_kept = -1.0e9;
    first_taken = 1.0e9;
    ring_read(8'h13, height);
    ring_read(8'h14, band);
    current = {band[15:0], height[15:0]};
    if (current !== set_a)
      fail($sformatf("ring reset sweep: shadows %0d/%0d before the first trial, expected %0d/%0d", current[15:0],
                     current[31:16], set_a[15:0], set_a[31:16]));
    for (int trial = 0; trial < trials; trial++) begin
      target = (current == set_a) ? set_b : set_a;
      offset = real'(start_ps + trial * step_ps) / 1000.0;

      // program and commit
      ring_write_taken(8'h03, int'(target[15:0]));
      ring_write_taken(8'h04, int'(target[31:16]));
      ring_sync();
      start = ring_answers.size();
      ring_write_taken(8'h01, 3);

      // The commit's answer leaves at the edge that starts the transfer, and the request rises one edge
      // later. Answers are collected at falling edges, so the check runs 1 ns after one.
      while (ring_answers.size() == start) begin
        @(negedge ring_clk);
        #1;
      end
      #(24.0 + offset);
      ring_reset_time = $realtime;
      ring_rst_n = 1'b0;
      #(60.0);
      ring_rst_n = 1'b1;
      repeat (16) @(negedge ring_clk);

      // status after the status transfer has run twice
      ring_queue(ring_read_word(8'h10), ring_answer_word(8'h10, 0), 32'hFFFFFFFB);
      ring_sync();
      ring_read(8'h13, height);
      ring_read(8'h14, band);
      repeat (8) @(negedge ring_clk);
      ring_read(8'h13, again_height);
      ring_read(8'h14, again_band);
      seen = {band[15:0], height[15:0]};
      if ({again_band[15:0], again_height[15:0]} !== seen)
        fail($sformatf("ring reset sweep %.1f ns: shadows read %0d/%0d, then %0d/%0d", offset, height[15:0],
                       band[15:0], again_height[15:0], again_band[15:0]));
      if (seen === target) begin
        taken++;
        current = target;
        if (offset < first_taken) first_taken = offset;
      end else if (seen === current) begin
        kept++;
        if (offset > last_kept) last_kept = offset;
      end else begin
        fail($sformatf("ring reset sweep %.1f ns: shadows %0d/%0d, neither the old set %0d/%0d nor the new %0d/%0d",
                       offset, seen[15:0], seen[31:16], current[15:0], current[31:16], target[15:0],
                       target[31:16]));
      end
    end
    $display("ring reset sweep: %0d trials from %.1f to %.1f ns, %0d kept the old set, %0d took the new set",
             trials, real'(start_ps) / 1000.0, real'(start_ps + (trials - 1) * step_ps) / 1000.0, kept, taken);
    if (kept > 0 && taken > 0)
      $display("ring reset sweep: last old set at %.1f ns, first new set at %.1f ns", last_kept, first_taken);
    else
      fail("ring reset sweep: the offsets do not straddle the load");
  endtask

  // SCRIPT

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_until_cmds(input int count);
    int limit;
    limit = 0;
    while (cmds_in_epoch < count) begin
      @(negedge core_clk);
      limit++;
      if (limit > WAIT_LIMIT) begin
        fail($sformatf("timeout: %0d of %0d commands in epoch %0d", cmds_in_epoch, count, epoch));
        break;
      end
    end
  endtask

  task automatic wait_until_frames(input int count);
    int limit;
    limit = 0;
    while (frames_in_epoch < count) begin
      @(negedge core_clk);
      limit++;
      if (limit > WAIT_LIMIT) begin
        fail($sformatf("timeout: %0d of %0d frames in epoch %0d", frames_in_epoch, count, epoch));
        break;
      end
    end
  endtask

  task automatic wait_det_idle();
    int limit;
    limit = 0;
    while (det_job_op.size() > 0 || det_busy) begin
      @(negedge core_clk);
      limit++;
      if (limit > WAIT_LIMIT) begin
        fail($sformatf("timeout: detection DMA stuck in job %0d line %0d", det_job_now, det_line_now));
        break;
      end
    end
  endtask

  task automatic begin_core_reset();
    $display("[%0t] core reset: %0d frames outstanding on rec_in, %0d commands in epoch %0d", $time,
             rec_outstanding, cmds_in_epoch, epoch);
    core_reset_time = $realtime;
    core_rst_n = 1'b0;
    core_in_reset = 1;
    epoch++;
    cmds_in_epoch = 0;
    frames_in_epoch = 0;
    sofs_in_epoch = 0;
    expect_entry.delete();
    out_line = 0;
    out_pixel = 0;
    out_hash = 32'h811C9DC5;
    while (epoch_first < frames_count && int'(memory[frames_base + 8 * epoch_first][31:16]) < epoch)
      epoch_first++;
  endtask

  task automatic end_core_reset(input int first_access);
    core_rst_n = 1'b1;
    core_in_reset = 0;
    if (first_access) begin
      @(posedge ring_clk);
      #1;
      ring_queue(ring_read_word(0), {16'h8900, 16'(ID_VALUE)}, 32'hFFFFFFFF);
    end
  endtask

  task automatic run_script();
    int pc, op, argument;
    logic [31:0] w1, w2, w3;
    pc = ops_base;
    forever begin
      op = int'(memory[pc][31:24]);
      argument = int'(memory[pc][23:0]);
      w1 = memory[pc + 1];
      w2 = memory[pc + 2];
      w3 = memory[pc + 3];
      case (op)
        OP_END: break;
        OP_RING: begin
          ring_queue(w1, w2, w3);
          if (argument[0]) ring_sync();
        end
        OP_RING_SYNC: ring_sync();
        OP_WAIT_CORE: wait_core(argument);
        OP_WAIT_RING: repeat (argument) @(negedge ring_clk);
        OP_FIELD: begin
          det_job_op.push_back(pc);
        end
        OP_WAIT_DET: wait_det_idle();
        OP_WAIT_CMDS: wait_until_cmds(argument);
        OP_WAIT_FRAMES: wait_until_frames(argument);
        OP_CORE_RESET: begin
          ring_sync();
          begin_core_reset();
          if (w1 != 0) begin
            #(real'(w1) / 1000.0);
            end_core_reset(argument & 1);
          end
        end
        OP_CORE_RELEASE: end_core_reset(argument & 1);
        OP_RING_RESET: begin
          ring_sync();
          ring_reset_time = $realtime;
          ring_rst_n = 1'b0;
          #(real'(w1) / 1000.0);
          ring_rst_n = 1'b1;
          if (argument[0]) begin
            @(posedge ring_clk);
            #1;
            ring_lossy_expect = {16'h8900, 16'(ID_VALUE)};
            ring_lossy = 1;
            ring_send.push_back(ring_read_word(0));
            repeat (12) @(negedge ring_clk);
            ring_lossy = 0;
            ring_sent_cycle.delete();
          end else begin
            repeat (4) @(negedge ring_clk);
          end
        end
        OP_POLL_PENDING: poll_pending();
        OP_ENC_HOLD: enc_hold = argument;
        OP_DET_PAUSE: begin
          int limit;
          det_pause_job = int'(w1);
          det_pause_line = int'(w2);
          limit = 0;
          while (!det_paused) begin
            @(negedge core_clk);
            limit++;
            if (limit > WAIT_LIMIT) begin
              fail($sformatf("timeout: detection DMA never reached job %0d line %0d", w1, w2));
              break;
            end
          end
        end
        OP_DET_RESUME: begin
          det_pause_job = -1;
          det_pause_line = -1;
        end
        OP_WAIT_DET_AT: begin
          int limit;
          limit = 0;
          while (!(det_job_now > int'(w1) || (det_job_now == int'(w1) && det_line_now >= int'(w2)))) begin
            @(negedge core_clk);
            limit++;
            if (limit > WAIT_LIMIT) begin
              fail($sformatf("timeout: detection DMA never reached job %0d line %0d", w1, w2));
              break;
            end
          end
        end
        OP_CHECK: begin
          epoch_checking = argument & 1;
          epoch_first_field = int'(w1);
        end
        OP_SET_GEOMETRY: begin
          geometry_height = int'(w1);
          geometry_width = int'(w2);
        end
        OP_SWEEP: sweep_trial(argument & 12'h7FF, (argument >> 11) & 12'h3FF, int'(w1[31:16]), int'(w2),
                              int'(w3[15:0]), int'(w3[31:16]));
        OP_RING_RESET_SWEEP: ring_reset_sweep(argument & 8'hFF, int'(w1), argument >> 8, w2, w3);
        OP_FIGURES: begin
          $display("FIGURE det_samples_per_kcycle %0d", det_field_cycles == 0 ? 0
                   : (det_transfers * 1000) / det_field_cycles);
          $display("FIGURE enc_pixels_per_kcycle %0d", enc_cycles == 0 ? 0 : (enc_pixels * 1000) / enc_cycles);
          $display("FIGURE rec_latency_max_cycles %0d", latency_max);
          $display("FIGURE decision_delay_fields %0d", decision_delay_max);
          $display("decision delay: %0d to %0d fields", decision_delay_min, decision_delay_max);
        end
        default: fail($sformatf("bad opcode %0d at word %0d", op, pc));
      endcase
      pc += 4;
    end
  endtask

  // MAIN
  initial begin : main
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("stall=%d", stall)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    $readmemh({"tests/cases/", test_name, ".mem"}, memory);
    if (memory[0] !== 32'h1C240002) begin
      $display("BENCH FAIL (no case data for %s)", test_name);
      $finish;
    end
    ops_base = int'(memory[1]);
    ops_count = int'(memory[2]);
    fields_base = int'(memory[3]);
    fields_count = int'(memory[4]);
    frames_base = int'(memory[5]);
    frames_count = int'(memory[6]);
    hash_base = int'(memory[7]);
    measure_latency = (test_name == "workload") && stall == 0;
    $display("case %s: %0d ops, %0d fields, %0d frames, stall %0d", test_name, ops_count, fields_count,
             frames_count, stall);

    // both resets from the start, as edges so that every asynchronous clear sees them
    #0.1;
    core_reset_time = $realtime;
    ring_reset_time = $realtime;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #3.7;
    ring_rst_n = 1'b1;
    #11.3;
    core_rst_n = 1'b1;
    core_in_reset = 0;
    repeat (4) @(negedge ring_clk);

    run_script();
    ring_sync();
    wait_core(200);

    if (epoch_checking) begin
      int expected;
      expected = 0;
      for (int i = epoch_first; i < frames_count; i++)
        if (int'(memory[frames_base + 8 * i][31:16]) == epoch) expected++;
      if (cmds_in_epoch != expected) fail($sformatf("%0d commands seen in the last epoch, %0d expected",
                                                    cmds_in_epoch, expected));
      if (frames_in_epoch != expected) fail($sformatf("%0d frames seen in the last epoch, %0d expected",
                                                      frames_in_epoch, expected));
    end
    $display("%0d cycles, %0d fields sent, %0d ring words", cycle, det_jobs_done, ring_sent);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  always @(negedge core_clk) begin
    if (cycle - last_progress > IDLE_LIMIT) begin
      $display("BENCH FAIL (no transfer on any port for %0d cycles; detection job %0d line %0d, %0d commands and %0d frames in epoch %0d)",
               IDLE_LIMIT, det_job_now, det_line_now, cmds_in_epoch, frames_in_epoch, epoch);
      $finish;
    end
  end

  initial begin : watchdog
    #(10.0e6);
    $display("BENCH FAIL (watchdog at %0t)", $time);
    $finish;
  end

endmodule
