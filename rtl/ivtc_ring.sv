// Register ring node with the config and status crossings to the core.
module ivtc_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_n_raw,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic [10:0] cfg_line_length,
  output logic [10:0] cfg_field_height,
  output logic [9:0]  cfg_band_height,
  output logic [9:0]  cfg_column_width,
  output logic [7:0]  cfg_motion_thresh,
  output logic [15:0] cfg_region_thresh,
  output logic [15:0] cfg_band_thresh,
  output logic [5:0]  cfg_penalty,
  output logic [5:0]  cfg_video_cost,
  output logic [4:0]  cfg_band_shift,
  output logic [4:0]  cfg_global_shift,
  output logic [1:0]  cfg_hysteresis,
  output logic        cfg_film_enable,
  output logic        cfg_loaded,
  output logic        cfg_load_due,
  input  logic        field_active,

  input  logic        status_early_sof,
  input  logic [4:0]  status_decision,
  input  logic [7:0]  status_both_flags,
  input  logic [15:0] status_field_count
);

  localparam logic [4:0]  NODE_ID = 5'd9;
  localparam logic [15:0] ID_VALUE = 16'h1C24;

  // register addresses
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_LINE_LENGTH   = 8'h02;
  localparam logic [7:0] ADDR_FIELD_HEIGHT  = 8'h03;
  localparam logic [7:0] ADDR_BAND_HEIGHT   = 8'h04;
  localparam logic [7:0] ADDR_COLUMN_WIDTH  = 8'h05;
  localparam logic [7:0] ADDR_MOTION_THRESH = 8'h06;
  localparam logic [7:0] ADDR_REGION_THRESH = 8'h07;
  localparam logic [7:0] ADDR_BAND_THRESH   = 8'h08;
  localparam logic [7:0] ADDR_PENALTY       = 8'h09;
  localparam logic [7:0] ADDR_VIDEO_COST    = 8'h0A;
  localparam logic [7:0] ADDR_SHIFT         = 8'h0B;
  localparam logic [7:0] ADDR_HYSTERESIS    = 8'h0C;
  localparam logic [7:0] ADDR_STATUS        = 8'h10;
  localparam logic [7:0] ADDR_DECISION      = 8'h11;
  localparam logic [7:0] ADDR_FIELD_COUNT   = 8'h12;
  localparam logic [7:0] ADDR_ACTIVE_FIELD  = 8'h13;
  localparam logic [7:0] ADDR_ACTIVE_BAND   = 8'h14;

  // register defaults
  localparam logic [10:0] RESET_LINE_LENGTH   = 11'd1920;
  localparam logic [10:0] RESET_FIELD_HEIGHT  = 11'd540;
  localparam logic [9:0]  RESET_BAND_HEIGHT   = 10'd68;
  localparam logic [9:0]  RESET_COLUMN_WIDTH  = 10'd160;
  localparam logic [7:0]  RESET_MOTION_THRESH = 8'd16;
  localparam logic [15:0] RESET_REGION_THRESH = 16'd64;
  localparam logic [15:0] RESET_BAND_THRESH   = 16'd256;
  localparam logic [5:0]  RESET_PENALTY       = 6'd24;
  localparam logic [5:0]  RESET_VIDEO_COST    = 6'd20;
  localparam logic [4:0]  RESET_BAND_SHIFT    = 5'd12;
  localparam logic [4:0]  RESET_GLOBAL_SHIFT  = 5'd15;
  localparam logic [1:0]  RESET_HYSTERESIS    = 2'd2;
  localparam logic        RESET_FILM_ENABLE   = 1'b1;

  localparam int CONFIG_BITS = 107;
  localparam int STATUS_BITS = 51;

  localparam logic [CONFIG_BITS-1:0] RESET_CONFIG = {
    RESET_LINE_LENGTH, RESET_FIELD_HEIGHT, RESET_BAND_HEIGHT, RESET_COLUMN_WIDTH,
    RESET_MOTION_THRESH, RESET_REGION_THRESH, RESET_BAND_THRESH, RESET_PENALTY,
    RESET_VIDEO_COST, RESET_BAND_SHIFT, RESET_GLOBAL_SHIFT, RESET_HYSTERESIS,
    RESET_FILM_ENABLE
  };

  // RING DOMAIN

  logic        in_valid;
  logic [31:0] in_data;

  // config registers
  logic [10:0] line_length;
  logic [10:0] field_height;
  logic [9:0]  band_height;
  logic [9:0]  column_width;
  logic [7:0]  motion_thresh;
  logic [15:0] region_thresh;
  logic [15:0] band_thresh;
  logic [5:0]  penalty;
  logic [5:0]  video_cost;
  logic [4:0]  band_shift;
  logic [4:0]  global_shift;
  logic [1:0]  hysteresis;
  logic        film_enable;

  // status registers
  logic        early_sof;
  logic [4:0]  decision;
  logic [7:0]  both_flags;
  logic [15:0] field_count;
  logic [10:0] active_field_height;
  logic [9:0]  active_band_height;

  // config transfer, ring side
  logic                   pending;       // transfer outstanding
  logic                   copy_due;      // held word loads this cycle
  logic                   config_req;
  logic                   config_ack_sync;
  logic                   restart_due;   // core has been reset since the last loaded transfer
  logic                   restart_sent;  // a transfer has started since the last core reset
  logic [CONFIG_BITS-1:0] config_held;   // no reset, see ring reset rule

  // status transfer, ring side
  logic                   status_rst_n;  // ring reset or core reset
  logic                   status_req_sync;
  logic                   status_ack;
  logic [STATUS_BITS-1:0] status_held;   // driven from the core domain

  // The core reset flag sets the restart request and is also read as status
  // verilator lint_off SYNCASYNCNET
  logic core_running;                    // low while the core is in reset
  // verilator lint_on SYNCASYNCNET

  // core side
  logic config_req_sync;
  logic config_ack;
  logic ring_running;                    // ring reset flag, low while the ring is in reset
  logic ring_running_sync;
  logic load;
  logic status_req;
  logic status_loaded;                   // held status word is ready for the next request
  logic status_ack_sync;

  // Ring-side view of the core reset, asserted at once from the pin
  ivtc_reset_sync u_core_flag (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (core_running)
  );

  // INPUT REGISTER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // WORD DECODE
  logic        addressed;
  logic        is_write;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic        config_address;
  logic        status_address;
  logic        known_address;
  logic        write_taken;
  logic        write_busy;
  logic        commit;
  logic        start_transfer;

  assign addressed = in_valid && !in_data[31] && (in_data[28:24] == NODE_ID);
  assign is_write = in_data[30];
  assign address = in_data[23:16];
  assign write_data = in_data[15:0];
  assign config_address = (address >= ADDR_CONTROL) && (address <= ADDR_HYSTERESIS);
  assign status_address = (address >= ADDR_STATUS) && (address <= ADDR_ACTIVE_BAND);
  assign known_address = config_address || status_address || (address == ADDR_ID);
  assign write_busy = addressed && is_write && config_address && pending;
  assign write_taken = addressed && is_write && config_address && !pending;
  assign commit = write_taken && (address == ADDR_CONTROL) && write_data[0];
  assign start_transfer = !pending && (commit || (restart_due && core_running));

  // READ MUX
  logic [15:0] read_data;

  always_comb begin
    read_data = 16'd0;
    case (address)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_CONTROL:       read_data = {14'd0, film_enable, 1'b0};
      ADDR_LINE_LENGTH:   read_data = {5'd0, line_length};
      ADDR_FIELD_HEIGHT:  read_data = {5'd0, field_height};
      ADDR_BAND_HEIGHT:   read_data = {6'd0, band_height};
      ADDR_COLUMN_WIDTH:  read_data = {6'd0, column_width};
      ADDR_MOTION_THRESH: read_data = {8'd0, motion_thresh};
      ADDR_REGION_THRESH: read_data = region_thresh;
      ADDR_BAND_THRESH:   read_data = band_thresh;
      ADDR_PENALTY:       read_data = {10'd0, penalty};
      ADDR_VIDEO_COST:    read_data = {10'd0, video_cost};
      ADDR_SHIFT:         read_data = {3'd0, global_shift, 3'd0, band_shift};
      ADDR_HYSTERESIS:    read_data = {14'd0, hysteresis};
      ADDR_STATUS:        read_data = {13'd0, early_sof, pending, !core_running};
      ADDR_DECISION:      read_data = {both_flags, 3'd0, decision};
      ADDR_FIELD_COUNT:   read_data = field_count;
      ADDR_ACTIVE_FIELD:  read_data = {5'd0, active_field_height};
      ADDR_ACTIVE_BAND:   read_data = {6'd0, active_band_height};
      default:            read_data = 16'd0;
    endcase
  end

  // ANSWER
  logic [31:0] answer;

  always_comb begin
    answer = in_data;
    if (addressed) begin
      answer[31] = 1'b1;
      if (!is_write && known_address) begin
        answer[15:0] = read_data;
      end else if (!known_address || !config_address) begin
        answer[29] = 1'b1;
        answer[15:0] = 16'd0;
      end else if (write_busy) begin
        answer[29] = 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= answer;
    end
  end

  // CONFIG REGISTERS
  // These stay on the ring clock. A reset that is low from power-up has no falling edge, so the
  // simulator clears a register only at a clock edge, and a gated word would read its power-up
  // value until its first write.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      film_enable <= RESET_FILM_ENABLE;
      line_length <= RESET_LINE_LENGTH;
      field_height <= RESET_FIELD_HEIGHT;
      band_height <= RESET_BAND_HEIGHT;
      column_width <= RESET_COLUMN_WIDTH;
      motion_thresh <= RESET_MOTION_THRESH;
      region_thresh <= RESET_REGION_THRESH;
      band_thresh <= RESET_BAND_THRESH;
      penalty <= RESET_PENALTY;
      video_cost <= RESET_VIDEO_COST;
      band_shift <= RESET_BAND_SHIFT;
      global_shift <= RESET_GLOBAL_SHIFT;
      hysteresis <= RESET_HYSTERESIS;
    end else if (write_taken) begin
      case (address)
        ADDR_CONTROL:       film_enable <= write_data[1];
        ADDR_LINE_LENGTH:   line_length <= write_data[10:0];
        ADDR_FIELD_HEIGHT:  field_height <= write_data[10:0];
        ADDR_BAND_HEIGHT:   band_height <= write_data[9:0];
        ADDR_COLUMN_WIDTH:  column_width <= write_data[9:0];
        ADDR_MOTION_THRESH: motion_thresh <= write_data[7:0];
        ADDR_REGION_THRESH: region_thresh <= write_data;
        ADDR_BAND_THRESH:   band_thresh <= write_data;
        ADDR_PENALTY:       penalty <= write_data[5:0];
        ADDR_VIDEO_COST:    video_cost <= write_data[5:0];
        ADDR_SHIFT: begin
          band_shift <= write_data[4:0];
          global_shift <= write_data[12:8];
        end
        ADDR_HYSTERESIS:    hysteresis <= write_data[1:0];
        default: ;
      endcase
    end
  end

  // CONFIG TRANSFER
  // The held word loads one cycle before the request rises, while config writes are refused.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      copy_due <= 1'b0;
      config_req <= 1'b0;
    end else begin
      if (start_transfer) begin
        pending <= 1'b1;
        copy_due <= 1'b1;
      end else if (copy_due) begin
        if (!config_ack_sync) begin
          copy_due <= 1'b0;
          config_req <= 1'b1;
        end
      end else if (config_req) begin
        if (config_ack_sync) begin
          config_req <= 1'b0;
        end
      end else if (!config_ack_sync) begin
        pending <= 1'b0;
      end
    end
  end

  logic config_held_enable;
  logic config_held_clk;

  assign config_held_enable = copy_due;

  ivtc_clock_gate u_config_held_gate (
    .clk         (ring_clk),
    .enable      (config_held_enable),
    .test_enable (scan_en),
    .gated_clk   (config_held_clk)
  );

  always_ff @(posedge config_held_clk) begin
    config_held <= {
      line_length, field_height, band_height, column_width,
      motion_thresh, region_thresh, band_thresh, penalty,
      video_cost, band_shift, global_shift, hysteresis,
      film_enable
    };
  end

  // Set while the core is in reset and kept through a ring reset, so that the
  // core always gets a transfer once it runs again. It clears only when the core
  // acknowledges a transfer that started after the core reset: a ring reset before
  // that starts the transfer again.
  always_ff @(posedge ring_clk or negedge core_running) begin
    if (!core_running) begin
      restart_due  <= 1'b1;
      restart_sent <= 1'b0;
    end else begin
      if (copy_due) begin
        restart_sent <= 1'b1;
      end
      if (restart_sent && config_req && config_ack_sync) begin
        restart_due <= 1'b0;
      end
    end
  end

  ivtc_sync u_config_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  // STATUS CAPTURE
  // The ring side of the status handshake is reset with the core as well. An acknowledge left
  // high by a short core reset would otherwise answer the core's first new request, and the
  // held word could then load while the core writes it.
  assign status_rst_n = ring_rst_n && core_running;

  ivtc_sync u_status_req_sync (
    .clk   (ring_clk),
    .rst_n (status_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  always_ff @(posedge ring_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  // Status registers show their defaults while the core is in reset
  logic status_enable;
  logic status_clk;

  assign status_enable = !core_running || (status_req_sync && !status_ack);

  ivtc_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      early_sof <= 1'b0;
      decision <= 5'd0;
      both_flags <= 8'd0;
      field_count <= 16'd0;
      active_field_height <= RESET_FIELD_HEIGHT;
      active_band_height <= RESET_BAND_HEIGHT;
    end else if (!core_running) begin
      early_sof <= 1'b0;
      decision <= 5'd0;
      both_flags <= 8'd0;
      field_count <= 16'd0;
      active_field_height <= RESET_FIELD_HEIGHT;
      active_band_height <= RESET_BAND_HEIGHT;
    end else begin
      {early_sof, decision, both_flags, field_count, active_field_height, active_band_height} <= status_held;
    end
  end

  // CORE DOMAIN

  // Core-side view of the ring reset
  ivtc_reset_sync u_ring_flag (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (ring_running)
  );

  // The flag asserts asynchronously, so it is resampled before it can gate a load.
  // Used directly, it could split a load between the old and the new set.
  ivtc_sync u_ring_flag_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (ring_running),
    .q     (ring_running_sync)
  );

  ivtc_sync u_config_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (config_req),
    .q     (config_req_sync)
  );

  // SHADOW LOAD
  assign cfg_load_due = config_req_sync && !config_ack && ring_running_sync;
  assign load = cfg_load_due && !field_active;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else if (load) begin
      config_ack <= 1'b1;
    end else if (!config_req_sync) begin
      config_ack <= 1'b0;
    end
  end

  // In simulation the shadows can keep their power-up value until the first load, which follows
  // every core reset.
  logic shadow_enable;
  logic shadow_clk;

  assign shadow_enable = load;

  ivtc_clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
      {cfg_line_length, cfg_field_height, cfg_band_height, cfg_column_width,
       cfg_motion_thresh, cfg_region_thresh, cfg_band_thresh, cfg_penalty,
       cfg_video_cost, cfg_band_shift, cfg_global_shift, cfg_hysteresis,
       cfg_film_enable} <= RESET_CONFIG;
    end else begin
      cfg_loaded <= 1'b1;
      {cfg_line_length, cfg_field_height, cfg_band_height, cfg_column_width,
       cfg_motion_thresh, cfg_region_thresh, cfg_band_thresh, cfg_penalty,
       cfg_video_cost, cfg_band_shift, cfg_global_shift, cfg_hysteresis,
       cfg_film_enable} <= config_held;
    end
  end

  // STATUS TRANSFER
  ivtc_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_loaded <= 1'b0;
      status_req <= 1'b0;
    end else if (status_req) begin
      if (status_ack_sync) begin
        status_loaded <= 1'b0;
        status_req <= 1'b0;
      end
    end else if (status_loaded) begin
      status_req <= 1'b1;
    end else if (!status_ack_sync) begin
      status_loaded <= 1'b1;
    end
  end

  logic status_held_enable;
  logic status_held_clk;

  assign status_held_enable = !status_req && !status_loaded && !status_ack_sync;

  ivtc_clock_gate u_status_held_gate (
    .clk         (core_clk),
    .enable      (status_held_enable),
    .test_enable (scan_en),
    .gated_clk   (status_held_clk)
  );

  always_ff @(posedge status_held_clk) begin
    status_held <= {status_early_sof, status_decision, status_both_flags, status_field_count,
                    cfg_field_height, cfg_band_height};
  end

endmodule
