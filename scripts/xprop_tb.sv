// Runs short fields through the RTL in four states and reports control outputs that turn unknown after reset.
`timescale 1ns/1ps
module xprop_tb;

  localparam int FIELDS = 40;
  localparam int SAMPLES = 16;     // input samples per line
  localparam int LINES = 4;        // lines per field
  localparam int WIDTH = 16;       // output pixels per line
  localparam real CORE_PERIOD = 12.12;
  localparam real RING_PERIOD = 50.0;
  localparam int LIMIT_CYCLES = 400000;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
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
  logic        cmd_out_ready = 1'b1;
  logic [15:0] cmd_out_data;
  logic        enc_out_valid;
  logic        enc_out_ready = 1'b1;
  logic [19:0] enc_out_data;
  logic        enc_out_sof;
  logic        enc_out_eol;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [8:0]  scan_out;

  ivtc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .det_in_valid   (det_in_valid),
    .det_in_ready   (det_in_ready),
    .det_in_data    (det_in_data),
    .det_in_sof     (det_in_sof),
    .det_in_eol     (det_in_eol),
    .det_in_top     (det_in_top),
    .rec_in_valid   (rec_in_valid),
    .rec_in_ready   (rec_in_ready),
    .rec_in_data    (rec_in_data),
    .rec_in_sof     (rec_in_sof),
    .rec_in_eol     (rec_in_eol),
    .cmd_out_valid  (cmd_out_valid),
    .cmd_out_ready  (cmd_out_ready),
    .cmd_out_data   (cmd_out_data),
    .enc_out_valid  (enc_out_valid),
    .enc_out_ready  (enc_out_ready),
    .enc_out_data   (enc_out_data),
    .enc_out_sof    (enc_out_sof),
    .enc_out_eol    (enc_out_eol),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // The memory models report every access unless told otherwise
  defparam dut.u_det.u_line0.u_macro.VERBOSE = 0;
  defparam dut.u_det.u_line1.u_macro.VERBOSE = 0;
  defparam dut.u_acc.u_store.u_macro.VERBOSE = 0;
  defparam dut.u_dec.u_survivors.u_macro.VERBOSE = 0;
  defparam dut.u_rpath.u_line0.u_macro.VERBOSE = 0;
  defparam dut.u_rpath.u_line1.u_macro.VERBOSE = 0;
  defparam dut.u_rpath.u_line2.u_macro.VERBOSE = 0;
  defparam dut.u_rpath.u_line3.u_macro.VERBOSE = 0;
  defparam dut.u_rpath.u_line4.u_macro.VERBOSE = 0;

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // X WATCH
  // Every control output is sampled half a cycle after each edge, from the reset's assertion on
  localparam int WATCHED = 8;
  string names [WATCHED] = '{"det_in_ready", "rec_in_ready", "cmd_out_valid", "cmd_out_data",
                             "enc_out_valid", "enc_out_sof", "enc_out_eol", "ring_out_valid"};
  realtime first_x [WATCHED];
  int x_samples [WATCHED];
  logic watching = 1'b0;
  longint cycle = 0;

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      first_x[i] = -1;
      x_samples[i] = 0;
    end
  end

  task automatic note_x(input int index, input logic unknown);
    if (unknown) begin
      if (x_samples[index] == 0) begin
        first_x[index] = $realtime;
      end
      x_samples[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    cycle++;
    if (watching) begin
      note_x(0, $isunknown(det_in_ready));
      note_x(1, $isunknown(rec_in_ready));
      note_x(2, $isunknown(cmd_out_valid));
      note_x(3, $isunknown(cmd_out_data));
      note_x(4, $isunknown(enc_out_valid));
      note_x(5, $isunknown(enc_out_sof));
      note_x(6, $isunknown(enc_out_eol));
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      note_x(7, $isunknown(ring_out_valid));
    end
  end

  // STIMULUS DATA
  function automatic logic [9:0] luma(input int field, input int line, input int sample);
    int value;
    value = (field * 7919 + line * 104729 + sample * 1299709) ^ (field << 5);
    return value[13:4];
  endfunction

  // RING
  logic [31:0] answer;
  logic answered = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[31]) begin
      answer = ring_out_data;
      answered = 1'b1;
    end
  end

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                             output logic [31:0] reply);
    int wait_cycles;
    @(negedge ring_clk);
    answered = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, write, 1'b0, 5'd9, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    wait_cycles = 0;
    while (!answered && wait_cycles < 10) begin
      @(negedge ring_clk);
      wait_cycles++;
    end
    reply = answered ? answer : 32'hffff_ffff;
  endtask

  // Refused writes (ERROR set) are retried: the ring starts a transfer of its own after the reset
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [31:0] reply;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_access(1'b1, address, data, reply);
      if (reply[31] && !reply[29]) begin
        return;
      end
      repeat (10) @(negedge ring_clk);
    end
    $display("XPROP ERROR ring write to %02h never taken", address);
    $fatal(1);
  endtask

  task automatic wait_idle_ring();
    logic [31:0] reply;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_access(1'b0, 8'h10, 16'd0, reply);
      if (reply[31] && !reply[1]) begin
        return;
      end
      repeat (10) @(negedge ring_clk);
    end
    $display("XPROP ERROR config transfer never finished");
    $fatal(1);
  endtask

  // DETECTION STREAM
  task automatic det_send(input logic [29:0] data, input logic sof, input logic eol, input logic top);
    logic taken;
    det_in_valid = 1'b1;
    det_in_data = data;
    det_in_sof = sof;
    det_in_eol = eol;
    det_in_top = top;
    do begin
      taken = (det_in_ready === 1'b1);
      @(negedge core_clk);
    end while (!taken);
    det_in_valid = 1'b0;
  endtask

  // COMMANDS AND FRAMES
  logic [15:0] commands [$];
  int command_count = 0;
  int pixel_count = 0;
  int frame_count = 0;

  always @(negedge core_clk) begin
    if (cmd_out_valid === 1'b1 && cmd_out_ready) begin
      commands.push_back(cmd_out_data);
      command_count++;
    end
    if (enc_out_valid === 1'b1 && enc_out_ready === 1'b1) begin
      pixel_count++;
    end
    // Encoder stalls one cycle in seven
    enc_out_ready = (cycle % 7) != 3;
  end

  task automatic rec_send(input logic [39:0] data, input logic sof, input logic eol);
    logic taken;
    rec_in_valid = 1'b1;
    rec_in_data = data;
    rec_in_sof = sof;
    rec_in_eol = eol;
    do begin
      taken = (rec_in_ready === 1'b1);
      @(negedge core_clk);
    end while (!taken);
    rec_in_valid = 1'b0;
  endtask

  initial begin
    forever begin
      logic [15:0] command;
      logic top;
      wait (commands.size() > 0);
      @(negedge core_clk);
      command = commands.pop_front();
      top = command[12];
      for (int line = 0; line < 2 * LINES; line++) begin
        logic current;
        current = (line % 2 == 0) == top;
        for (int word = 0; word < (current ? WIDTH / 2 : WIDTH); word++) begin
          logic last;
          last = word == (current ? WIDTH / 2 : WIDTH) - 1;
          rec_send({luma(line, word, 1), luma(line, word, 2), luma(line, word, 3), luma(line, word, 4)},
                   line == 0 && word == 0, last);
        end
      end
      frame_count++;
    end
  end

  // SEQUENCE
  initial begin
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    watching = 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Geometry: lines of 16 samples, 4 lines a field, bands of one line and columns of one sample
    wait_idle_ring();
    ring_write(8'h02, SAMPLES);
    ring_write(8'h03, LINES);
    ring_write(8'h04, 16'd1);
    ring_write(8'h05, 16'd1);
    ring_write(8'h01, 16'h0003);
    wait_idle_ring();

    @(negedge core_clk);
    for (int field = 0; field < FIELDS; field++) begin
      for (int line = 0; line < LINES; line++) begin
        for (int sample = 0; sample < SAMPLES; sample++) begin
          det_send({luma(field, line, sample), luma(field + 1, line, sample), luma(field + 2, line, sample)},
                   line == 0 && sample == 0, sample == SAMPLES - 1, field % 2 == 0);
        end
      end
    end

    // Let the last decisions and frames drain
    repeat (20000) @(negedge core_clk);
    wait (commands.size() == 0);
    repeat (2000) @(negedge core_clk);
    finish_run();
  end

  initial begin
    wait (cycle > LIMIT_CYCLES);
    $display("XPROP ERROR watchdog after %0d cycles", LIMIT_CYCLES);
    finish_run();
  end

  task automatic finish_run();
    for (int i = 0; i < WATCHED; i++) begin
      if (x_samples[i] == 0) begin
        $display("XPROP SIGNAL %s CLEAN", names[i]);
      end else begin
        $display("XPROP SIGNAL %s UNKNOWN %0d samples, first at %0.2f ns", names[i], x_samples[i], first_x[i]);
      end
    end
    $display("XPROP ACTIVITY fields %0d commands %0d frames %0d pixels %0d cycles %0d",
             FIELDS, command_count, frame_count, pixel_count, cycle);
    $display("XPROP DONE");
    $finish;
  endtask

endmodule
