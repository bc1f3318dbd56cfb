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
  logic [MASK_WIDTH-1:0] mask_entry [DEPTH];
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
  always_ff @(posedge clk or negedge rst_n) begin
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

  // COMMAND HEAD
  // The head keeps the last command when the queue runs empty, so that the output never
  // shows an unwritten slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_head <= '0;
    end else if (command_load[0]) begin
      command_head <= push_command;
    end else if (command_take && command_full[1]) begin
      command_head <= command_entry[1];
    end
  end

  // COMMAND TAIL
  always_ff @(posedge clk) begin
    for (int i = 1; i < DEPTH; i++) begin
      if (command_load[i]) begin
        command_entry[i] <= push_command;
      end else if (command_take && i < DEPTH - 1) begin
        command_entry[i] <= command_entry[i+1];
      end
    end
  end

  // MASK ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (mask_load[i]) begin
        mask_entry[i] <= {push_top, push_mask};
      end else if (mask_take && i < DEPTH - 1) begin
        mask_entry[i] <= mask_entry[i+1];
      end
    end
  end

  assign cmd_out_valid = command_full[0];
  assign cmd_out_data  = command_head;
  assign mask_valid    = mask_full[0];
  assign mask_top      = mask_entry[0][MASK_WIDTH-1];
  assign mask_bits     = mask_entry[0][MASK_WIDTH-2:0];

endmodule
