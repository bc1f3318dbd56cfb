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
  localparam int OP_FOLLOW_CMDS = 19;
  localparam int OP_FOLLOW_LOAD = 20;
  localparam int OP_SET_GEOMETRY = 21;
  localparam int OP_CORE_RELEASE = 22;
  localparam int OP_WAIT_DET_AT = 23;
  localparam int OP_RING_RESET_SWEEP = 24;
  localparam int OP_FIELD_JOINED = 30;
  localparam int OP_RESTART_SWEEP = 32;
  localparam int OP_FRAME_TAIL = 33;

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
  int det_abort = 0;             // a reset trial cuts the field being sent

  // one transfer, called at a falling edge: returns at the falling edge after the accepting rising edge
  task automatic det_transfer(input logic [29:0] data, input logic sof, input logic eol, input logic top,
                              output longint accepted);
    accepted = -1;
    if (det_abort) return;
    det_in_valid = 1'b1;
    det_in_data = data;
    det_in_sof = sof;
    det_in_eol = eol;
    det_in_top = top;
    while (det_in_ready !== 1'b1 && !det_abort) @(negedge core_clk);
    if (det_abort) return;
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
      // a joined field offers its det_in_sof in the cycle after the last transfer of the field before
      if (int'(memory[det_job_op[0]][31:24]) != OP_FIELD_JOINED) @(negedge core_clk);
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
            if (det_abort) begin
              det_abort = 0;
              disable field_loop;
            end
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

  // LINES PAST A FRAME'S END
  // With frame_tail set, the DMA sends that many lines past each whole frame, shaped as the frame's
  // next lines would be. They are accepted and dropped whether or not a mask is queued (interface
  // specification, section Reconstruction stream), so each such transfer may wait at most TAIL_WAIT
  // cycles for rec_in_ready; the cases that set frame_tail hold enc_out_ready high.
  localparam int TAIL_WAIT = 8;
  int frame_tail = 0;
  int tail_transfers = 0;
  int tail_wait_max = 0;

  function automatic string hex_command(input logic [15:0] command);
    return $sformatf("%04h (n %0d top %0d cadence %0d video %0d)", command, command[11:0], command[12],
                     command[14:13], command[15]);
  endfunction

  // ready is set at the falling edge, so a transfer seen here happens at the next rising edge
  always @(negedge core_clk) begin
    cmd_out_ready = output_open(0) && (rec_outstanding < 4)
                    && (stall == 0 || output_first_edge() || ($urandom % 100) < 55);
    if (cmd_out_valid === 1'b1 && cmd_out_ready) begin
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

  task automatic rec_tail_transfer(input logic [39:0] data, input logic eol, input int frame, input int line);
    int waited;
    rec_in_valid = 1'b1;
    rec_in_data = data;
    rec_in_sof = 1'b0;
    rec_in_eol = eol;
    waited = 0;
    while (rec_in_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited == TAIL_WAIT + 1)
        fail($sformatf("frame %0d of epoch %0d, line %0d past its end: transfer not taken within %0d cycles",
                       frame, epoch, line, TAIL_WAIT));
    end
    if (waited > tail_wait_max) tail_wait_max = waited;
    tail_transfers++;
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
      if (cut_lines < 0 && frame_tail > 0) begin
        for (int j = 2 * height; j < 2 * height + frame_tail; j++) begin
          int count;
          count = ((j & 1) == (top ? 0 : 1)) ? width / 2 : width;
          for (int i = 0; i < count; i++)
            rec_tail_transfer({$urandom, $urandom}, i == count - 1, entry - epoch_first, j - 2 * height);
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
    enc_out_ready = output_open(1) && !enc_hold && (stall == 0 || output_first_edge() || ($urandom % 100) < 70);
    enc_stalled = {enc_stalled[1:0], core_rst_n && enc_out_valid === 1'b1 && !enc_out_ready};
    if (enc_out_valid === 1'b1 && enc_out_ready) begin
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
  int ring_free = 0;             // answers are only collected, for the ring reset probe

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
    if (ring_rst_n && ring_out_valid === 1'b1 && ring_free) begin
      ring_answers.push_back(ring_out_data);
      last_progress = cycle;
    end else if (ring_rst_n && ring_out_valid === 1'b1) begin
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

  // STATUS AFTER A RING RESET
  // A read is sent at every ring cycle from the first edge after ring_rst_n rises. Those that enter
  // while the node is still in reset are lost, and the first two that it answers must read the reset
  // value, because no status transfer completes before the third edge after the node leaves reset.
  // One word or two are lost, so DECISION stands second and third to be among the first two answered.
  int probe_trials = 0;

  function automatic logic [15:0] status_reset_value(input logic [7:0] address);
    case (address)
      8'h13:   return 16'd540;
      8'h14:   return 16'd68;
      default: return 16'd0;
    endcase
  endfunction

  task automatic ring_reset_probe(input real offset);
    logic [7:0] addresses [6] = '{8'h13, 8'h11, 8'h11, 8'h12, 8'h13, 8'h14};
    int start;
    @(posedge ring_clk);
    #1;
    start = ring_answers.size();
    ring_free = 1;
    foreach (addresses[i]) ring_send.push_back(ring_read_word(addresses[i]));
    repeat (10) @(negedge ring_clk);
    ring_free = 0;
    ring_sent_cycle.delete();
    probe_trials++;
    if (ring_answers.size() - start < 2)
      fail($sformatf("ring reset probe %.1f ns: %0d of 6 reads answered", offset, ring_answers.size() - start));
    else
      for (int i = start; i < start + 2; i++)
        if (ring_answers[i] !== ring_answer_word(ring_answers[i][23:16], status_reset_value(ring_answers[i][23:16])))
          fail($sformatf("ring reset probe %.1f ns: answer %0d after the reset is %08h, not the register's reset value",
                         offset, i - start + 1, ring_answers[i]));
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
      ring_reset_probe(offset);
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
    $display("ring reset probe: %0d trials", probe_trials);
    if (kept > 0 && taken > 0)
      $display("ring reset sweep: last old set at %.1f ns, first new set at %.1f ns", last_kept, first_taken);
    else
      fail("ring reset sweep: the offsets do not straddle the load");
  endtask

  // RING RESET ACROSS THE RESTART TRANSFER
  // Each trial loads the trial set with no field in progress, resets the core alone from 15 ns after
  // a ring_clk edge to 10 ns after the 4th edge, and asserts ring_rst_n at an offset from the 4th
  // ring_clk edge after the release, where the restart transfer's request rises, for four ring_clk
  // cycles. No ring word is sent until det_in_ready has risen, which must happen within RESTART_WAIT
  // ring_clk edges of the ring reset's release. The active registers must then show one whole set,
  // the trial set if the restart transfer loaded before the ring reset, or the defaults if it
  // started again after it.
  localparam int RESTART_WAIT = 200;

  task automatic restart_sweep(input int trials, input int start_ps, input int step_ps, input logic [31:0] set);
    logic [31:0] height, band, status;
    int kept, again, stalled, edges;
    real offset;
    kept = 0;
    again = 0;
    stalled = 0;
    for (int trial = 0; trial < trials; trial++) begin
      offset = real'(start_ps + trial * step_ps) / 1000.0;

      // load the trial set
      ring_write_taken(8'h03, int'(set[15:0]));
      ring_write_taken(8'h04, int'(set[31:16]));
      ring_write_taken(8'h01, 3);
      ring_sync();
      poll_pending();

      // core reset alone, then the ring reset at the offset from the request's edge
      @(posedge ring_clk);
      #15.0;
      begin_core_reset();
      repeat (4) @(posedge ring_clk);
      #10.0;
      end_core_reset(0);
      repeat (3) @(posedge ring_clk);
      #(50.0 + offset);
      ring_reset_time = $realtime;
      ring_rst_n = 1'b0;
      #200.0;
      ring_rst_n = 1'b1;

      edges = 0;
      while (det_in_ready !== 1'b1 && edges < RESTART_WAIT) begin
        @(posedge ring_clk);
        edges++;
      end
      if (det_in_ready !== 1'b1) begin
        stalled++;
        ring_read(8'h10, status);
        fail($sformatf("restart sweep %.1f ns: det_in_ready still low %0d ring_clk edges after the ring reset, STATUS %04h",
                       offset, RESTART_WAIT, status[15:0]));
        continue;
      end

      // The active registers are read once the status transfer has run since the ring reset and
      // since the load, which takes up to 14 ring_clk edges.
      repeat (16) @(posedge ring_clk);
      ring_read(8'h13, height);
      ring_read(8'h14, band);
      ring_read(8'h10, status);
      if ({band[15:0], height[15:0]} === set) begin
        kept++;
      end else if (height[15:0] == 16'd540 && band[15:0] == 16'd68) begin
        again++;
      end else begin
        fail($sformatf("restart sweep %.1f ns: shadows %0d/%0d, neither the trial set %0d/%0d nor the defaults",
                       offset, height[15:0], band[15:0], set[15:0], set[31:16]));
      end
      if (status[1:0] != 2'b00)
        fail($sformatf("restart sweep %.1f ns: STATUS %04h with det_in_ready high", offset, status[15:0]));
    end
    $display("restart sweep: %0d trials from %.1f to %.1f ns, %0d loaded the trial set, %0d the defaults, %0d stalled",
             trials, real'(start_ps) / 1000.0, real'(start_ps + (trials - 1) * step_ps) / 1000.0, kept, again,
             stalled);
  endtask

  // STATUS REFRESH WINDOW
  // The core edge of a status change is not visible, so every status read is judged against port
  // events that bound it: a step changes nothing before its field's det_in_sof, a decision is made
  // before its command is offered, and a load comes before the PENDING read that shows the transfer
  // done and before the first det_in_ready after a core reset.
  // Simulation resolves every synchronizer at its first edge, so a change must show by the 9th ring
  // edge after it, where silicon is allowed the 14th.
  localparam int WINDOW_FIRST = 3;
  localparam int WINDOW_LAST = 9;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam logic [20:0] RESET_SET = {10'd68, 11'd540};   // band height, field height

  longint ring_edges_at_core_edge = 0;  // ring edges before the latest core_clk edge
  int     window_epoch = -1;
  int     window_steps_first = 0;       // table entry of step 0 of the epoch
  int     window_steps = 0;
  longint window_fall = -1;             // ring edges before the latest assertion of either reset
  longint window_release = 0;           // edge at which the ring side last left reset
  longint window_ring_release = -100;   // the same for the last ring reset
  longint window_restart_edge = NEVER;  // edge at which the ring starts the restart transfer
  logic   window_restart_waiting = 1'b0; // the core left reset while the ring was in reset
  longint window_again_until = -1;      // a ring reset up to this edge may start the restart transfer again
  logic   window_again = 1'b0;          // one did
  longint window_again_edge = NEVER;    // edge at which that transfer starts
  logic   window_carried = 1'b0;        // a transfer may have been pending at the core reset
  logic [20:0] window_carried_set;

  // port events of the epoch, as ring edges before the core edge
  longint window_sof_edges [$];
  longint window_command_edges [$];
  int     window_command_steps [$];
  logic   window_command_before = 1'b0; // cmd_out_valid before the latest core edge
  logic   window_command_taken = 1'b0;
  logic   window_ready_seen = 1'b0;

  // sets that the active registers may show, oldest first
  logic [20:0] window_set [$];
  longint window_set_from [$];          // first entry edge at which a read may show it
  longint window_set_until [$];         // first entry edge at which a read may no longer show it
  longint window_set_start [$];         // edge at which its transfer started, -1 once PENDING proves nothing more

  // ring registers as written, and the words that the node answers
  logic [10:0] window_field_height = 11'd540;
  logic [9:0]  window_band_height = 10'd68;
  longint window_addressed [$];         // entry edges of words for this node

  // probes and counts
  int     following_commands = 0;
  int     following_load = 0;
  logic [7:0] probe_address [$];
  longint probe_edge [$];
  int     window_probes = 0;
  int     window_checked [4];           // DECISION, FIELD_COUNT, ACTIVE_FIELD_HEIGHT, ACTIVE_BAND_HEIGHT
  int     window_unchecked = 0;

  function automatic string window_name(input logic [7:0] address);
    case (address)
      8'h11:   return "DECISION";
      8'h12:   return "FIELD_COUNT";
      8'h13:   return "ACTIVE_FIELD_HEIGHT";
      default: return "ACTIVE_BAND_HEIGHT";
    endcase
  endfunction

  // EPOCHS AND RESETS
  task automatic window_new_epoch();
    int table_base, table_count;
    window_epoch++;
    window_sof_edges.delete();
    window_command_edges.delete();
    window_command_steps.delete();
    window_ready_seen = 1'b0;
    table_base = int'(memory[10]);
    table_count = int'(memory[11]);
    window_steps = 0;
    for (int i = 0; i < table_count; i++) begin
      if (int'(memory[table_base + i][31:24]) == (window_epoch & 255)) begin
        if (window_steps == 0) window_steps_first = table_base + i;
        window_steps++;
      end
    end

    // a transfer still pending completes after the reset, before the restart transfer
    window_carried = window_set_start.size() > 0 && window_set_start[$] >= 0;
    if (window_carried) window_carried_set = window_set[$];
    window_set.delete();
    window_set_from.delete();
    window_set_until.delete();
    window_set_start.delete();
    window_add_set(RESET_SET, 0, -1);
  endtask

  task automatic window_add_set(input logic [20:0] set, input longint from, input longint start);
    window_set.push_back(set);
    window_set_from.push_back(from);
    window_set_until.push_back(NEVER);
    window_set_start.push_back(start);
  endtask

  // sets older than entry index may no longer show from the entry edge given
  task automatic window_supersede(input int index, input longint shown_by);
    for (int i = 0; i < index; i++) begin
      if (window_set_until[i] > shown_by) window_set_until[i] = shown_by;
      window_set_start[i] = -1;
    end
  endtask

  always @(negedge core_rst_n) begin
    window_fall = ring_cycle;
    window_release = NEVER;
    window_restart_edge = NEVER;
    window_again_until = -1;
    window_new_epoch();
  end

  // The ring keeps the restart transfer due until the core acknowledges it, so a ring reset from the
  // core's release until that acknowledge has returned starts it again with the registers' defaults.
  always @(negedge ring_rst_n) begin
    window_again = core_rst_n && ring_cycle <= window_again_until;
    if (ring_cycle > window_restart_edge) window_restart_started();
    window_fall = ring_cycle;
    window_release = NEVER;
    window_field_height = 11'd540;
    window_band_height = 10'd68;
    window_addressed.delete();
    foreach (window_set_start[i]) window_set_start[i] = -1;
  end

  // the ring side leaves reset at the second ring edge after the later of the two resets rises
  always @(posedge core_rst_n) begin
    window_again_until = NEVER;
    window_restart_waiting = !ring_rst_n;
    if (ring_rst_n) begin
      window_release = ring_cycle + 2;
      window_restart_edge = ring_cycle + 3;
    end
  end

  always @(posedge ring_rst_n) begin
    window_ring_release = ring_cycle + 2;
    if (core_rst_n) window_release = ring_cycle + 2;
    if (core_rst_n && window_restart_waiting) window_restart_edge = ring_cycle + 3;
    window_restart_waiting = 1'b0;
    if (core_rst_n && window_again) window_again_edge = ring_cycle + 3;
    window_again = 1'b0;
  end

  // CORE-SIDE EVENTS
  // Inputs and outputs are taken as they stand before the edge
  always @(posedge core_clk) begin
    ring_edges_at_core_edge = ring_cycle;
    window_command_before = cmd_out_valid === 1'b1;
    window_command_taken = cmd_out_valid === 1'b1 && cmd_out_ready;
    if (core_rst_n && det_in_valid && det_in_sof && det_in_ready === 1'b1) window_sof_edges.push_back(ring_cycle);
  end

  always @(negedge core_clk) begin
    if (core_rst_n && cmd_out_valid === 1'b1 && (!window_command_before || window_command_taken)) begin
      window_command_edges.push_back(ring_edges_at_core_edge);
      window_command_steps.push_back(int'(cmd_out_data[11:0]) + 32);
      if (following_commands) begin
        status_probe(8'h11, ring_edges_at_core_edge + WINDOW_LAST);
        status_probe(8'h12, ring_edges_at_core_edge + WINDOW_LAST + 1);
      end
    end

    // det_in_ready rises only once the first transfer after a core reset has loaded the shadows
    if (core_rst_n && det_in_ready === 1'b1 && !window_ready_seen) begin
      window_ready_seen = 1'b1;
      window_supersede(1, window_base(ring_edges_at_core_edge) + WINDOW_LAST);
      window_again_until = window_base(ring_edges_at_core_edge) + WINDOW_LAST;
      if (following_load) begin
        status_probe(8'h13, ring_edges_at_core_edge + WINDOW_LAST);
        status_probe(8'h14, ring_edges_at_core_edge + WINDOW_LAST + 1);
      end
    end
  end

  function automatic longint window_base(input longint edges);
    return edges > window_release ? edges : window_release;
  endfunction

  // RING SIDE
  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_in_valid && !ring_in_data[31] && ring_in_data[28:24] == 5'd9)
      window_addressed.push_back(ring_cycle + 1);
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) window_answer(ring_out_data, ring_cycle - 1);
    if (ring_cycle > window_restart_edge) window_restart_started();
    if (ring_cycle > window_again_edge) begin
      window_add_set({window_band_height, window_field_height}, window_release + WINDOW_FIRST, -1);
      window_again_edge = NEVER;
    end
  end

  // The held word of the restart transfer has taken the registers, also where a ring reset
  // follows before the next falling edge.
  task automatic window_restart_started();
    if (window_carried) window_add_set(window_carried_set, window_release + WINDOW_FIRST, -1);
    window_add_set({window_band_height, window_field_height}, window_release + WINDOW_FIRST,
                   window_carried ? -1 : window_restart_edge);
    window_restart_edge = NEVER;
  endtask

  task automatic window_answer(input logic [31:0] word, input longint entry);
    logic [7:0] address;
    logic [15:0] data;
    while (window_addressed.size() > 0 && window_addressed[0] < entry) void'(window_addressed.pop_front());
    if (window_addressed.size() == 0 || window_addressed[0] != entry) return;
    void'(window_addressed.pop_front());
    if (word[29]) return;
    address = word[23:16];
    data = word[15:0];

    // writes taken, commits and PENDING
    if (word[30]) begin
      if (address == 8'h03) window_field_height = data[10:0];
      if (address == 8'h04) window_band_height = data[9:0];
      if (address == 8'h01 && data[0])
        window_add_set({window_band_height, window_field_height}, entry + WINDOW_FIRST, entry);
      return;
    end
    if (address == 8'h10 && data[1:0] == 2'b00) begin
      for (int i = window_set_start.size() - 1; i >= 0; i--) begin
        if (window_set_start[i] >= 0 && window_set_start[i] < entry) begin
          window_supersede(i, entry + WINDOW_LAST - 1);
          window_set_start[i] = -1;
          break;
        end
      end
    end
    if (address >= 8'h11 && address <= 8'h14) window_check(address, data, entry);
  endtask

  // DECISION after step j of the epoch, j = -1 before the first; bit 16 marks an unknown global decision
  function automatic logic [16:0] window_decision(input int j);
    return (j < 0) ? 17'd0 : 17'(memory[window_steps_first + j]);
  endfunction

  function automatic logic window_matches(input logic [15:0] data, input logic [16:0] both_step,
                                          input logic [16:0] decision_step);
    logic [15:0] mask;
    mask = decision_step[16] ? 16'hFF00 : 16'hFFFF;
    return (data & mask) === ({both_step[15:8], 3'd0, decision_step[4:0]} & mask);
  endfunction

  // DECISION after step j, or part way through it: step j's band count with the decision before
  function automatic logic window_decision_is(input logic [15:0] data, input int j, input logic half);
    return half ? window_matches(data, window_decision(j), window_decision(j - 1))
                : window_matches(data, window_decision(j), window_decision(j));
  endfunction

  task automatic window_check(input logic [7:0] address, input logic [15:0] data, input longint entry);
    int low, high, found;
    longint low_edge;
    logic [15:0] reset_value;
    string name;
    name = window_name(address);
    reset_value = (address == 8'h13) ? 16'd540 : (address == 8'h14) ? 16'd68 : 16'd0;

    // reads in and just after a reset of the ring side
    if (entry <= window_fall) begin
      window_unchecked++;
      return;
    end
    if (entry <= window_release + WINDOW_FIRST - 1) begin
      window_checked[address - 8'h11]++;
      if (data !== reset_value)
        fail($sformatf("status window: %s %0h read before the third edge after the ring side left reset, not its reset value",
                       name, data));
      return;
    end
    if (data === reset_value && entry < window_ring_release + WINDOW_LAST) begin
      window_checked[address - 8'h11]++;
      return;
    end

    // steps that the read may show: from the latest whose command proves it, to the latest whose field
    // had started by the third edge before the read. A command also proves every step before its own.
    low = -1;
    low_edge = 0;
    for (int i = window_command_edges.size() - 1; i >= 0; i--) begin
      if (window_base(window_command_edges[i]) + WINDOW_LAST <= entry) begin
        low = window_command_steps[i];
        low_edge = window_base(window_command_edges[i]);
        break;
      end
    end
    high = -1;
    foreach (window_sof_edges[i])
      if (window_sof_edges[i] + WINDOW_FIRST <= entry) high = i;

    case (address)
      8'h11: begin
        if (low >= window_steps || (high >= window_steps && !epoch_checking)) begin
          window_unchecked++;
          return;
        end
        if (high >= window_steps) high = window_steps - 1;
        window_checked[0]++;
        for (int j = low; j <= high; j++)
          if (window_decision_is(data, j, 1'b0) || (j > low && window_decision_is(data, j, 1'b1))) return;
        found = -2;
        for (int j = low - 1; j >= -1 && found < -1; j--)
          if (window_decision_is(data, j, 1'b0) || window_decision_is(data, j + 1, 1'b1)) found = j;
        if (found >= -1)
          fail($sformatf("status window: DECISION %04h at ring edge %0d after the command of step %0d, a value of step %0d",
                         data, entry - low_edge, low, found));
        else
          fail($sformatf("status window: DECISION %04h is no value of steps %0d to %0d", data, low, high));
      end
      8'h12: begin
        window_checked[1]++;
        if (low < 0) low = 0;
        if (int'(data) < low)
          fail($sformatf("status window: FIELD_COUNT %0d at ring edge %0d after the command of step %0d", data,
                         entry - low_edge, low));
        else if (int'(data) > high + 1)
          fail($sformatf("status window: FIELD_COUNT %0d with %0d fields started by the third edge before the read",
                         data, high + 1));
      end
      default: begin
        logic [10:0] value;
        window_checked[address - 8'h11]++;
        found = -1;
        for (int i = 0; i < window_set.size(); i++) begin
          value = (address == 8'h13) ? window_set[i][10:0] : 11'(window_set[i][20:11]);
          if (16'(value) == data) begin
            if (window_set_from[i] <= entry && entry < window_set_until[i]) return;
            found = i;
          end
        end
        if (found < 0)
          fail($sformatf("status window: %s %0d is no set that the shadows could hold", name, data));
        else if (entry < window_set_from[found])
          fail($sformatf("status window: %s %0d before its transfer could load", name, data));
        else
          fail($sformatf("status window: %s %0d at ring edge %0d after a later load was proven", name, data,
                         entry - window_set_until[found] + WINDOW_LAST));
      end
    endcase
  endtask

  // PROBES
  // A probe read is queued one edge ahead, so that it enters the node at its edge unless the ring is busy
  task automatic status_probe(input logic [7:0] address, input longint entry);
    probe_address.push_back(address);
    probe_edge.push_back(entry);
    window_probes++;
  endtask

  always @(posedge ring_clk) begin
    if (probe_edge.size() > 0 && ring_cycle + 2 >= probe_edge[0]) begin
      void'(probe_edge.pop_front());
      ring_queue(ring_read_word(probe_address.pop_front()), 32'h0, 32'h0);
    end
  end

  task automatic follow_commands(input int count);
    following_commands = 1;
    wait_until_cmds(count);
    following_commands = 0;
    while (probe_edge.size() > 0) @(negedge ring_clk);
    ring_sync();
  endtask

  task automatic follow_load();
    int limit;
    following_load = 1;
    limit = 0;
    while (!window_ready_seen) begin
      @(negedge core_clk);
      limit++;
      if (limit > WAIT_LIMIT) begin
        fail("timeout: det_in_ready never rose after the core reset");
        break;
      end
    end
    following_load = 0;
    while (probe_edge.size() > 0) @(negedge ring_clk);
    ring_sync();
  endtask

  // RESET TRIALS
  // A trial resets one domain alone at a known phase of ring_clk while ring words enter the node at
  // chosen edges. Edges are counted from edge 0, the last rising edge of ring_clk before the reset
  // falls. The reset falls fall_ps after edge 0 and rises release_ps after edge `length`, so edge
  // length + k is the k-th edge after the release.
  localparam int OP_WAIT_BUSY = 40;
  localparam int OP_TRIAL_WORD = 41;
  localparam int OP_RESET_TRIAL = 42;
  localparam int OP_HOLD_PIXEL = 43;

  localparam int TRIAL_RING = 1;           // ring reset, else core reset
  localparam int TRIAL_ABORT_FIELD = 2;    // the detection DMA leaves its field at the reset
  localparam int TRIAL_RESUME_FIELD = 4;   // a paused detection DMA offers its field from the reset on
  localparam int TRIAL_DET_WAITS = 8;      // det_in_ready stays low after the release
  localparam int TRIAL_OPEN_OUTPUTS = 16;  // held outputs are taken from the first edge after the release
  localparam int TRIAL_CORE_RUNS = 32;     // the core's ports carry on through a ring reset

  localparam realtime HOLD_FOREVER = 1.0e12;

  realtime cmd_hold_until = 0.0;           // cmd_out_ready low at rising edges before this time
  realtime enc_hold_until = 0.0;           // enc_out_ready likewise
  int enc_hold_next = 0;                   // hold enc_out from the next pixel offered
  realtime core_release_at = -1.0;         // release of a trial's core reset, known before it happens
  realtime trial_release_at = -1.0;        // release of a trial's reset of either domain
  int busy_job = -1;

  int trial_edge [$];
  int trial_flags [$];
  logic [31:0] trial_word [$];
  logic [31:0] trial_expect [$];
  logic [31:0] trial_mask [$];
  int trial_collect = 0;
  longint trial_seen_cycle [$];
  logic [31:0] trial_seen_data [$];

  // ready of cmd_out (port 0) or enc_out (port 1) for the coming rising edge of core_clk
  function automatic logic output_open(input int port);
    realtime next_rise;
    next_rise = $realtime + core_period / 2.0;
    if (next_rise < (port == 0 ? cmd_hold_until : enc_hold_until)) return 1'b0;
    return core_rst_n || (core_release_at > $realtime && core_release_at < next_rise);
  endfunction

  // the coming rising edge is the first after a trial's release, where ready is high at any stall setting
  function automatic logic output_first_edge();
    realtime next_rise;
    next_rise = $realtime + core_period / 2.0;
    return trial_release_at > 0.0 && next_rise > trial_release_at && next_rise <= trial_release_at + core_period;
  endfunction

  function automatic string port_states();
    return $sformatf("det_in valid %b ready %b sof %b, rec_in valid %b ready %b, cmd_out valid %b ready %b, enc_out valid %b ready %b",
                     det_in_valid, det_in_ready, det_in_sof, rec_in_valid, rec_in_ready, cmd_out_valid,
                     cmd_out_ready, enc_out_valid, enc_out_ready);
  endfunction

  // OUTPUT HOLD CHECK
  // An output offered and not taken at one rising edge must be offered again, with its data, at the
  // next, unless the core is reset between them.
  logic        cmd_offered = 1'b0;
  logic [15:0] cmd_offered_data;
  logic        enc_offered = 1'b0;
  logic [21:0] enc_offered_data;
  realtime     offered_time = 0.0;

  always @(posedge core_clk) begin
    if (core_rst_n && core_reset_time < offered_time) begin
      if (cmd_offered && (cmd_out_valid !== 1'b1 || cmd_out_data !== cmd_offered_data))
        fail($sformatf("cmd_out changed from %04h to valid %b data %04h before it was taken", cmd_offered_data,
                       cmd_out_valid, cmd_out_data));
      if (enc_offered && (enc_out_valid !== 1'b1 || {enc_out_sof, enc_out_eol, enc_out_data} !== enc_offered_data))
        fail($sformatf("enc_out changed from %06h to valid %b data %06h before it was taken", enc_offered_data,
                       enc_out_valid, {enc_out_sof, enc_out_eol, enc_out_data}));
    end
    cmd_offered = core_rst_n && cmd_out_valid === 1'b1 && !cmd_out_ready;
    cmd_offered_data = cmd_out_data;
    enc_offered = core_rst_n && enc_out_valid === 1'b1 && !enc_out_ready;
    enc_offered_data = {enc_out_sof, enc_out_eol, enc_out_data};
    offered_time = $realtime;
  end

  // RESET TRIAL MONITOR
  realtime det_quiet_from = -1.0;          // det_in_ready low at rising edges after this time
  realtime det_quiet_to = -1.0;            // up to this one
  int det_first_pending = 0;
  longint release_cycle = 0;
  int first_edge_report = 0;               // 1 after a core reset, 2 after a ring reset
  int core_runs_check = 0;
  logic [3:0] offered_at_fall = '0;        // enc_out, cmd_out, rec_in, det_in valid at the fall

  always @(posedge core_clk) begin
    if (enc_hold_next && enc_out_valid === 1'b1) begin
      enc_hold_until = HOLD_FOREVER;
      enc_hold_next = 0;
    end
    if ($realtime > det_quiet_from && $realtime <= det_quiet_to && det_in_ready === 1'b1)
      fail("det_in_ready high after the core reset, before the restart transfer can have started");
    if (core_runs_check && det_in_valid === 1'b1 && det_in_ready !== 1'b1)
      fail("det_in_ready low during a ring reset alone");
    if (first_edge_report != 0 && $realtime > trial_release_at) begin
      $display("[%0t] %s reset, first core_clk edge after the release: %s", $time,
               first_edge_report == 1 ? "core" : "ring", port_states());
      if (first_edge_report == 1) begin
        if (det_in_ready !== 1'b0 || rec_in_ready !== 1'b0)
          fail("an input ready is high at the first core_clk edge after the core reset");
        if (cmd_out_valid !== 1'b0 || enc_out_valid !== 1'b0)
          fail("an output valid is high at the first core_clk edge after the core reset");
      end else begin
        if (offered_at_fall[2] && !(cmd_out_valid === 1'b1 && cmd_out_ready))
          fail("the command held through the ring reset is not taken at the first core_clk edge after it");
        if (offered_at_fall[3] && !(enc_out_valid === 1'b1 && enc_out_ready))
          fail("the pixel held through the ring reset is not taken at the first core_clk edge after it");
        core_runs_check = 0;
      end
      first_edge_report = 0;
    end
    if (det_first_pending && core_rst_n && det_in_valid === 1'b1 && det_in_ready === 1'b1) begin
      $display("[%0t] first det_in transfer after the core reset: %0d core_clk edges after the release, sof %b",
               $time, cycle - release_cycle, det_in_sof);
      det_first_pending = 0;
    end
  end

  // answers during a trial
  always @(negedge ring_clk) begin
    if (trial_collect && ring_rst_n && ring_out_valid === 1'b1) begin
      trial_seen_cycle.push_back(ring_cycle);
      trial_seen_data.push_back(ring_out_data);
    end
  end

  // Tries the jobs first to last in turn. From line hold_line of the job before, commands are held,
  // and so is the next pixel offered, and the wait ends when the detection DMA is within lines
  // line_min to line_max of the job with a transfer offered on every port named. Otherwise the holds
  // are lifted after line_max and the next job is tried, so they last at most a field.
  task automatic wait_busy(input int ports, input int first, input int last, input int hold_line,
                           input int line_min, input int line_max);
    for (int job = first; job <= last; job++) begin
      while (det_job_now < job - 1 || (det_job_now == job - 1 && det_line_now < hold_line)) begin
        @(negedge core_clk);
        if (!det_busy && det_job_op.size() == 0) break;
      end
      if (det_job_now > job) continue;
      if (ports[2]) cmd_hold_until = HOLD_FOREVER;
      if (ports[3]) enc_hold_next = 1;
      forever begin
        @(negedge core_clk);
        #1;
        if (!det_busy && det_job_op.size() == 0) break;
        if (det_job_now > job || (det_job_now == job && det_line_now > line_max)) break;
        if (det_busy && det_job_now == job && det_line_now >= line_min
            && (!ports[0] || det_in_valid === 1'b1) && (!ports[1] || rec_in_valid === 1'b1)
            && (!ports[2] || cmd_out_valid === 1'b1) && (!ports[3] || enc_out_valid === 1'b1)) begin
          busy_job = job;
          return;
        end
      end
      cmd_hold_until = 0.0;
      enc_hold_until = 0.0;
      enc_hold_next = 0;
    end
    fail($sformatf("reset trial: the ports were never busy together in jobs %0d to %0d", first, last));
  endtask

  task automatic trial_fall(input int flags, input int busy, input realtime release_time);
    string name;
    name = (flags & TRIAL_RING) ? "ring" : "core";
    $display("[%0t] %s reset trial, at the fall: %s (detection job %0d line %0d)", $time, name, port_states(),
             det_job_now, det_line_now);
    if (busy[0] && !(det_busy && det_job_now == busy_job && det_line_now >= 0))
      fail($sformatf("%s reset trial: the detection DMA is not inside job %0d at the fall", name, busy_job));
    if (busy[1] && rec_in_valid !== 1'b1) fail($sformatf("%s reset trial: no rec_in transfer offered at the fall", name));
    if (busy[2] && cmd_out_valid !== 1'b1) fail($sformatf("%s reset trial: no command offered at the fall", name));
    if (busy[3] && enc_out_valid !== 1'b1) fail($sformatf("%s reset trial: no pixel offered at the fall", name));
    offered_at_fall = {enc_out_valid === 1'b1, cmd_out_valid === 1'b1, rec_in_valid === 1'b1, det_in_valid === 1'b1};
    if (flags & TRIAL_OPEN_OUTPUTS) begin
      enc_hold_next = 0;
      if (cmd_hold_until > release_time) cmd_hold_until = release_time;
      if (enc_hold_until > release_time) enc_hold_until = release_time;
    end
    trial_release_at = release_time;
    first_edge_report = (flags & TRIAL_RING) ? 2 : 1;
    if (flags & TRIAL_RING) begin
      ring_reset_time = $realtime;
      ring_rst_n = 1'b0;
      core_runs_check = (flags & TRIAL_CORE_RUNS) != 0;
    end else begin
      core_release_at = release_time;
      begin_core_reset();
      if ((flags & TRIAL_ABORT_FIELD) && det_busy && det_line_now >= 0) det_abort = 1;
      if (flags & TRIAL_RESUME_FIELD) begin
        det_pause_job = -1;
        det_pause_line = -1;
      end
    end
  endtask

  task automatic trial_release(input int flags, input realtime quiet_to);
    if (flags & TRIAL_RING) begin
      ring_rst_n = 1'b1;
    end else begin
      end_core_reset(0);
      release_cycle = cycle;
      det_first_pending = 1;
      if (flags & TRIAL_DET_WAITS) begin
        det_quiet_from = $realtime;
        det_quiet_to = quiet_to;
      end
    end
  endtask

  task automatic reset_trial(input int flags, input int busy, input int length, input int fall_ps,
                             input int release_ps, input int quiet_edges);
    int first, last, rel, answered, lost;
    longint base;
    realtime start_time, edge0, period, release_time;
    string name;
    int used [$];
    name = (flags & TRIAL_RING) ? "ring" : "core";
    first = 0;
    last = length + quiet_edges + 1;
    foreach (trial_edge[i]) begin
      if (trial_edge[i] < first) first = trial_edge[i];
      if (trial_edge[i] + 2 > last) last = trial_edge[i] + 2;
    end
    ring_sync();
    ring_sent_cycle.delete();
    ring_free = 1;
    trial_seen_cycle.delete();
    trial_seen_data.delete();
    trial_collect = 1;

    // one pass per rising edge of ring_clk: words are queued 1 ns after edge rel, so the driver
    // presents them at edge rel + 1
    @(posedge ring_clk);
    #1;
    start_time = $realtime - 1.0;
    rel = first - 1;
    base = ring_cycle - rel;
    forever begin
      foreach (trial_edge[i])
        if (trial_edge[i] == rel + 1) ring_send.push_back(trial_word[i]);
      if (rel == 0) begin
        edge0 = $realtime - 1.0;
        period = (edge0 - start_time) / real'(1 - first);
        release_time = edge0 + real'(length) * period + real'(release_ps) / 1000.0;
        #(real'(fall_ps) / 1000.0 - 1.0);
        trial_fall(flags, busy, release_time);
      end
      if (rel == length) begin
        #(real'(release_ps) / 1000.0 - 1.0);
        trial_release(flags, edge0 + real'(length + quiet_edges) * period);
      end
      if (rel >= last) break;
      @(posedge ring_clk);
      #1;
      rel++;
    end
    trial_collect = 0;
    ring_free = 0;
    det_quiet_from = -1.0;
    det_quiet_to = -1.0;
    trial_release_at = -1.0;
    core_runs_check = 0;

    // every word entered at its edge, and left two edges later unless it was lost
    if (ring_sent_cycle.size() != trial_edge.size())
      fail($sformatf("%s reset trial: %0d of %0d words presented", name, ring_sent_cycle.size(), trial_edge.size()));
    answered = 0;
    lost = 0;
    foreach (trial_edge[i]) begin
      int found, order;
      order = 0;
      foreach (trial_edge[j]) begin
        if (trial_edge[j] < trial_edge[i]) order++;
        if (j < i && trial_edge[j] == trial_edge[i])
          fail($sformatf("%s reset trial: two words at edge %0d", name, trial_edge[i]));
      end
      if (order < ring_sent_cycle.size() && ring_sent_cycle[order] + 1 != base + trial_edge[i])
        fail($sformatf("%s reset trial: word %08h entered at edge %0d, not %0d", name, trial_word[i],
                       ring_sent_cycle[order] + 1 - base, trial_edge[i]));
      found = -1;
      foreach (trial_seen_cycle[j])
        if (trial_seen_cycle[j] == base + trial_edge[i] + 1) found = j;
      if (found >= 0) begin
        used.push_back(found);
        answered++;
        if (trial_flags[i] & 2)
          fail($sformatf("%s reset trial: word %08h at edge %0d answered %08h, but it enters the node in reset",
                         name, trial_word[i], trial_edge[i], trial_seen_data[found]));
        else if ((trial_seen_data[found] & trial_mask[i]) !== (trial_expect[i] & trial_mask[i]))
          fail($sformatf("%s reset trial: word %08h at edge %0d answered %08h, expected %08h (mask %08h)", name,
                         trial_word[i], trial_edge[i], trial_seen_data[found], trial_expect[i], trial_mask[i]));
      end else begin
        lost++;
        if ((trial_flags[i] & 3) == 0)
          fail($sformatf("%s reset trial: word %08h at edge %0d has no answer, expected %08h", name, trial_word[i],
                         trial_edge[i], trial_expect[i]));
      end
    end
    foreach (trial_seen_cycle[j])
      if (!(j inside {used}))
        fail($sformatf("%s reset trial: unexpected ring word %08h", name, trial_seen_data[j]));
    $display("%s reset trial: fall %.1f ns after edge 0, release %.1f ns after edge %0d, %0d words at edges %0d to %0d, %0d answered, %0d lost",
             name, real'(fall_ps) / 1000.0, real'(release_ps) / 1000.0, length, trial_edge.size(), first,
             last - 2, answered, lost);
    ring_sent_cycle.delete();
    trial_edge.delete();
    trial_flags.delete();
    trial_word.delete();
    trial_expect.delete();
    trial_mask.delete();
  endtask

  // RESET PORT LOG
  // Port states where a reset outside the trials falls, and at the first core_clk edge after it rises
  int reset_log = 0;                       // 1 core, 2 ring, 3 both

  always @(negedge core_rst_n) if (trial_release_at < 0.0) $display("[%0t] core_rst_n falls: %s", $time, port_states());
  always @(negedge ring_rst_n) if (trial_release_at < 0.0) $display("[%0t] ring_rst_n falls: %s", $time, port_states());
  always @(posedge core_rst_n) if (trial_release_at < 0.0) reset_log |= 1;
  always @(posedge ring_rst_n) if (trial_release_at < 0.0) reset_log |= 2;

  always @(posedge core_clk) begin
    if (reset_log != 0) begin
      string name;
      name = reset_log == 1 ? "core_rst_n" : reset_log == 2 ? "ring_rst_n" : "both resets";
      $display("[%0t] first core_clk edge after %s rises: %s", $time, name, port_states());
      reset_log = 0;
    end
  end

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
        OP_FIELD, OP_FIELD_JOINED: begin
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
        OP_RESTART_SWEEP: restart_sweep(argument & 8'hFF, int'(w1), argument >> 8, w2);
        OP_FRAME_TAIL: frame_tail = argument;
        OP_FOLLOW_CMDS: follow_commands(argument);
        OP_FOLLOW_LOAD: follow_load();
        OP_FIGURES: begin
          $display("FIGURE det_samples_per_kcycle %0d", det_field_cycles == 0 ? 0
                   : (det_transfers * 1000) / det_field_cycles);
          $display("FIGURE enc_pixels_per_kcycle %0d", enc_cycles == 0 ? 0 : (enc_pixels * 1000) / enc_cycles);
          $display("FIGURE rec_latency_max_cycles %0d", latency_max);
          $display("FIGURE decision_delay_fields %0d", decision_delay_max);
          $display("decision delay: %0d to %0d fields", decision_delay_min, decision_delay_max);
        end
        OP_WAIT_BUSY: wait_busy(argument & 4'hF, int'(w1), int'(w2), int'(w3[7:0]), int'(w3[15:8]),
                                int'(w3[23:16]));
        OP_TRIAL_WORD: begin
          trial_edge.push_back(int'(signed'(argument[7:0])));
          trial_flags.push_back(argument >> 8);
          trial_word.push_back(w1);
          trial_expect.push_back(w2);
          trial_mask.push_back(w3);
        end
        OP_HOLD_PIXEL: enc_hold_next = 1;
        OP_RESET_TRIAL: reset_trial(argument & 8'hFF, (argument >> 8) & 4'hF, argument >> 16, int'(w1[15:0]),
                                    int'(w1[31:16]), int'(w2));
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
    $display("status window: %0d DECISION, %0d FIELD_COUNT, %0d ACTIVE_FIELD_HEIGHT and %0d ACTIVE_BAND_HEIGHT reads checked, %0d probes, %0d reads unchecked",
             window_checked[0], window_checked[1], window_checked[2], window_checked[3], window_probes,
             window_unchecked);
    $display("%0d cycles, %0d fields sent, %0d ring words", cycle, det_jobs_done, ring_sent);
    if (rec_outstanding != 0)
      fail($sformatf("the reconstruction DMA has not finished: %0d frames outstanding at the end", rec_outstanding));
    if (frame_tail > 0)
      $display("lines past a frame's end: %0d transfers, each taken at most %0d cycles after it was offered",
               tail_transfers, tail_wait_max);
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
