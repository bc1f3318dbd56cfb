// Command and mask queues between the cadence decoder and the reconstructor.
module ivtc_recon_ctrl #(
  parameter int BANDS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push_valid,
  output logic               push_ready,
  input  logic [15:0]        push_command,
  input  logic               push_top,
  input  logic [6*BANDS-1:0] push_mask,

  output logic               cmd_out_valid,
  input  logic               cmd_out_ready,
  output logic [15:0]        cmd_out_data,

  output logic               mask_valid,
  input  logic               mask_pop,
  output logic               mask_top,
  output logic [6*BANDS-1:0] mask_bits,

  output logic               command_offered
);

  localparam int DEPTH      = 4;
  localparam int MASK_WIDTH = 6 * BANDS + 1;

  // Both queues shift towards entry 0, which drives the outputs directly.
  logic [DEPTH-1:0]      command_full;
  logic [DEPTH-1:0]      command_kept;
  logic [DEPTH-1:0]      command_load;
  logic [15:0]           command_head;
  logic [15:0]           command_entry [1:DEPTH-1];
  logic                  command_take;

  logic [DEPTH-1:0]      mask_full;
  logic [DEPTH-1:0]      mask_kept;
  logic [DEPTH-1:0]      mask_load;
  // Each entry is written under its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [DEPTH-1:0][MASK_WIDTH-1:0] mask_entry;
  // verilator lint_on MULTIDRIVEN
  logic                  mask_take;

  logic                  push;

  assign push_ready   = !command_full[DEPTH-1] && !mask_full[DEPTH-1];
  assign push         = push_valid && push_ready;
  assign command_take = command_full[0] && cmd_out_ready;
  assign mask_take    = mask_full[0] && mask_pop;

  // OCCUPANCY AFTER THE POP
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        command_kept[i] = command_full[i] && !command_take;
        mask_kept[i]    = mask_full[i] && !mask_take;
      end else begin
        command_kept[i] = command_take ? command_full[i+1] : command_full[i];
        mask_kept[i]    = mask_take ? mask_full[i+1] : mask_full[i];
      end
    end
  end

  // PUSH POSITION
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        command_load[i] = push && !command_kept[i];
        mask_load[i]    = push && !mask_kept[i];
      end else begin
        command_load[i] = push && !command_kept[i] && command_kept[i-1];
        mask_load[i]    = push && !mask_kept[i] && mask_kept[i-1];
      end
    end
  end

  // OCCUPANCY FLAGS
  // cmd_out_ready comes straight from its pin, so the gates below open while a command waits
  // at the head and the command registers keep the take in their own enables.
  logic occupancy_enable;
  logic occupancy_clk;

  assign occupancy_enable = push || command_full[0] || mask_take;

  ivtc_clock_gate u_occupancy_gate (
    .clk         (clk),
    .enable      (occupancy_enable),
    .test_enable (scan_en),
    .gated_clk   (occupancy_clk)
  );

  always_ff @(posedge occupancy_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_full    <= '0;
      mask_full       <= '0;
      command_offered <= 1'b0;
    end else begin
      command_full    <= command_kept | command_load;
      mask_full       <= mask_kept | mask_load;
      command_offered <= command_offered || push;
    end
  end

  // COMMAND QUEUE
  logic command_enable;
  logic command_clk;

  assign command_enable = push || command_full[0];

  ivtc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // The head keeps the last command when the queue runs empty, so that the output never
  // shows an unwritten slot.
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_head <= '0;
    end else if (command_load[0]) begin
      command_head <= push_command;
    end else if (command_take && command_full[1]) begin
      command_head <= command_entry[1];
    end
  end

  always_ff @(posedge command_clk) begin
    for (int i = 1; i < DEPTH; i++) begin
      if (command_load[i]) begin
        command_entry[i] <= push_command;
      end else if (command_take && i < DEPTH - 1) begin
        command_entry[i] <= command_entry[i+1];
      end
    end
  end

  // MASK ENTRIES
  logic [DEPTH-1:0] mask_enable;
  logic [DEPTH-1:0] mask_clk;

  // Same as each entry's load or shift, written from the flags before the pop to keep the gates
  // off the pop's select nets
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        mask_enable[i] = mask_take || (push && !mask_full[i]);
      end else if (i < DEPTH - 1) begin
        mask_enable[i] = mask_take || (push && !mask_full[i] && mask_full[i-1]);
      end else begin
        mask_enable[i] = push && !mask_take && mask_full[i-1];
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_mask
    ivtc_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk[i])
    );

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge mask_clk[i]) begin
        mask_entry[i] <= mask_load[i] ? {push_top, push_mask} : mask_entry[i+1];
      end
    end else begin : g_tail
      always_ff @(posedge mask_clk[i]) begin
        mask_entry[i] <= {push_top, push_mask};
      end
    end
  end

  assign cmd_out_valid = command_full[0];
  assign cmd_out_data  = command_head;
  assign mask_valid    = mask_full[0];
  assign mask_top      = mask_entry[0][MASK_WIDTH-1];
  assign mask_bits     = mask_entry[0][MASK_WIDTH-2:0];

endmodule
