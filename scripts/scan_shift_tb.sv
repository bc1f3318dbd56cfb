// Shifts patterns through the scan chains of a netlist, or loads the RTL with a state, around one capture cycle.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 40000;
  localparam real PERIOD = 40.0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = 'x;
  logic [8:0]  scan_out;
  logic        det_in_valid = 1'b0;
  logic [29:0] det_in_data = '0;
  logic        det_in_sof = 1'b0;
  logic        det_in_eol = 1'b0;
  logic        det_in_top = 1'b0;
  logic        rec_in_valid = 1'b0;
  logic [39:0] rec_in_data = '0;
  logic        rec_in_sof = 1'b0;
  logic        rec_in_eol = 1'b0;
  logic        cmd_out_ready = 1'b0;
  logic        enc_out_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        det_in_ready;
  logic        rec_in_ready;
  logic        cmd_out_valid;
  logic [15:0] cmd_out_data;
  logic        enc_out_valid;
  logic [19:0] enc_out_data;
  logic        enc_out_sof;
  logic        enc_out_eol;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  // The resets stay released, so every flop starts unknown and a chain's output turns known
  // only when the first shifted bit arrives.
  ivtc dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Both clocks shift and capture in phase, as the tester drives them
  always #(PERIOD / 2) core_clk = !core_clk;
  always #(PERIOD / 2) ring_clk = !ring_clk;

  // GENERATED PROBES
  // The run's own tasks: the clock gates' pins in a netlist, or the registers of the RTL
  `include `SCAN_PROBES

  // CAPTURE INPUTS
  // Every input holds one value through the capture run, the same in the netlist and the RTL
  task automatic apply_inputs();
    det_in_valid = 1'b1;
    det_in_data = 30'h2d5b_96c3;
    det_in_sof = 1'b0;
    det_in_eol = 1'b1;
    det_in_top = 1'b1;
    rec_in_valid = 1'b1;
    rec_in_data = 40'h93_6ac5_1e7b;
    rec_in_sof = 1'b1;
    rec_in_eol = 1'b0;
    cmd_out_ready = 1'b1;
    enc_out_ready = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 32'h6b1d_e24f;
  endtask

  int capture_test_mode;

  initial begin
    if (!$value$plusargs("capture_test_mode=%d", capture_test_mode)) begin
      capture_test_mode = 1;
    end
`ifdef SCAN_REFERENCE
    reference();
`else
    if ($test$plusargs("capture")) begin
      capture();
    end else begin
      lengths();
    end
`endif
    $display("SCAN DONE");
    $finish;
  end

`ifdef SCAN_REFERENCE
  // REFERENCE
  // The RTL takes the state at once, with the clocks low, and one capture edge. The dump holds
  // every signal after the load.
  task automatic reference();
    string dump;
    // The loaded state is random, not one that the RTL reaches, so its assertions are off
    $assertoff;
    apply_inputs();
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'(capture_test_mode);
    load_state();
    if ($value$plusargs("dump=%s", dump)) begin
      #1;
      $dumpfile(dump);
      $dumpvars(0, dut);
    end
    @(posedge core_clk);
    @(negedge core_clk);
    show_state();
  endtask
`else
  // LENGTHS
  int cycles;
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic lengths();
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 2 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR bad +cycles");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end

    // Sample before driving, half a period after each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
    end

    // The first known output gives the length, and every later output must repeat the input
    // from that many cycles before.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int first_wrong;
      length = -1;
      for (int cycle = 0; cycle < cycles && length < 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) begin
          length = cycle;
        end
      end
      if (length < 0) begin
        $display("CHAIN %0d NONE no known value at scan_out[%0d] in %0d cycles", chain, chain, cycles);
        continue;
      end
      if (length == 0) begin
        $display("CHAIN %0d WRONG scan_out[%0d] is known before the first shift", chain, chain);
        continue;
      end
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("CHAIN %0d LENGTH %0d %0d", chain, length, cycles - length);
      end else begin
        $display("CHAIN %0d WRONG length %0d, %0d of %0d outputs differ, first at cycle %0d",
                 chain, length, wrong, cycles - length, first_wrong);
      end
    end
  endtask

  // CAPTURE
  // The stream file holds the scan inputs of every shift cycle, one line of nine bits each, chain
  // 0 on the right. After the last shift the gates' pins are shown with scan_en low, the capture
  // edge follows, and the chains are shifted out as many cycles.
  logic [8:0] stream [MAX_CYCLES];
  logic captured [CHAINS][MAX_CYCLES];

  task automatic capture();
    string file;
    int shifts;
    if (!$value$plusargs("stream=%s", file) || !$value$plusargs("shifts=%d", shifts) || shifts < 1
        || shifts > MAX_CYCLES) begin
      $display("SCAN ERROR bad +stream or +shifts");
      $fatal(1);
    end
    $readmemb(file, stream, 0, shifts - 1);
    apply_inputs();
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge core_clk);
      scan_in = stream[cycle];
    end

    @(negedge core_clk);
    scan_en = 1'b0;
    test_mode = 1'(capture_test_mode);
    scan_in = '0;
    #(PERIOD / 4);
    show_gates();
    @(posedge core_clk);

    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge core_clk);
      scan_en = 1'b1;
      test_mode = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("CAPTURE %0d ", chain);
      for (int cycle = 0; cycle < shifts; cycle++) begin
        $write("%b", captured[chain][cycle]);
      end
      $write("\n");
    end
  endtask
`endif

endmodule
