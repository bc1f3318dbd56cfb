// Film-cadence detector and 24p reconstructor.
module ivtc #(
  parameter int BANDS = 10
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        det_in_valid,
  output logic        det_in_ready,
  input  logic [29:0] det_in_data,
  input  logic        det_in_sof,
  input  logic        det_in_eol,
  input  logic        det_in_top,

  input  logic        rec_in_valid,
  output logic        rec_in_ready,
  input  logic [39:0] rec_in_data,
  input  logic        rec_in_sof,
  input  logic        rec_in_eol,

  output logic        cmd_out_valid,
  input  logic        cmd_out_ready,
  output logic [15:0] cmd_out_data,

  output logic        enc_out_valid,
  input  logic        enc_out_ready,
  output logic [19:0] enc_out_data,
  output logic        enc_out_sof,
  output logic        enc_out_eol,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Scan ports are connected when the chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  localparam int MASK_BITS = 6 * BANDS;

  logic rst_n;          // synchronized core reset
  logic ring_rst_sync_n;

  // config shadows
  logic [10:0] cfg_line_length;
  logic [10:0] cfg_field_height;
  logic [9:0]  cfg_band_height;
  logic [9:0]  cfg_column_width;
  logic [7:0]  cfg_motion_thresh;
  logic [15:0] cfg_region_thresh;
  logic [15:0] cfg_band_thresh;
  logic [5:0]  cfg_penalty;
  logic [5:0]  cfg_video_cost;
  logic [4:0]  cfg_band_shift;
  logic [4:0]  cfg_global_shift;
  logic [1:0]  cfg_hysteresis;
  logic        cfg_film_enable;
  logic        cfg_loaded;
  logic        cfg_load_due;

  // detection front end
  logic        field_active;
  logic        early_sof;
  logic        item_valid;
  logic        item_ready;
  logic [1:0]  item_kind;
  logic [9:0]  item_x;
  logic [7:0]  item_diff;
  logic [7:0]  item_comb_a;
  logic [7:0]  item_comb_b;
  logic        item_top;

  // signature store and field set
  logic        sig_ready;
  logic        sig_read_enable;
  logic [7:0]  sig_read_address;
  logic [31:0] sig_read_data;
  logic        sig_release;
  logic        fld_top;
  logic [5:0]  fld_penalty;
  logic [5:0]  fld_video_cost;
  logic [4:0]  fld_band_shift;
  logic [4:0]  fld_global_shift;
  logic [1:0]  fld_hysteresis;
  logic        fld_film_enable;

  // decisions
  logic                 push_valid;
  logic                 push_ready;
  logic [15:0]          push_command;
  logic                 push_top;
  logic [MASK_BITS-1:0] push_mask;
  logic [4:0]           status_decision;
  logic [7:0]           status_both_flags;
  logic [15:0]          status_field_count;

  // mask queue
  logic                 mask_valid;
  logic                 mask_pop;
  logic                 mask_top;
  logic [MASK_BITS-1:0] mask_bits;
  logic                 command_offered;

  assign scan_out = 9'b0;

  // RESETS
  ivtc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  ivtc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // RING NODE
  ivtc_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .ring_rst_n_raw     (ring_rst_n),
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .core_rst_n_raw     (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .cfg_line_length    (cfg_line_length),
    .cfg_field_height   (cfg_field_height),
    .cfg_band_height    (cfg_band_height),
    .cfg_column_width   (cfg_column_width),
    .cfg_motion_thresh  (cfg_motion_thresh),
    .cfg_region_thresh  (cfg_region_thresh),
    .cfg_band_thresh    (cfg_band_thresh),
    .cfg_penalty        (cfg_penalty),
    .cfg_video_cost     (cfg_video_cost),
    .cfg_band_shift     (cfg_band_shift),
    .cfg_global_shift   (cfg_global_shift),
    .cfg_hysteresis     (cfg_hysteresis),
    .cfg_film_enable    (cfg_film_enable),
    .cfg_loaded         (cfg_loaded),
    .cfg_load_due       (cfg_load_due),
    .field_active       (field_active),
    .status_early_sof   (early_sof),
    .status_decision    (status_decision),
    .status_both_flags  (status_both_flags),
    .status_field_count (status_field_count)
  );

  // DETECTION
  ivtc_det_front u_det (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .det_in_valid     (det_in_valid),
    .det_in_ready     (det_in_ready),
    .det_in_data      (det_in_data),
    .det_in_sof       (det_in_sof),
    .det_in_eol       (det_in_eol),
    .det_in_top       (det_in_top),
    .cfg_line_length  (cfg_line_length),
    .cfg_field_height (cfg_field_height),
    .cfg_loaded       (cfg_loaded),
    .cfg_load_due     (cfg_load_due),
    .field_active     (field_active),
    .early_sof        (early_sof),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_kind        (item_kind),
    .item_x           (item_x),
    .item_diff        (item_diff),
    .item_comb_a      (item_comb_a),
    .item_comb_b      (item_comb_b),
    .item_top         (item_top)
  );

  ivtc_region_acc #(
    .BANDS (BANDS)
  ) u_acc (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .item_valid        (item_valid),
    .item_ready        (item_ready),
    .item_kind         (item_kind),
    .item_x            (item_x),
    .item_diff         (item_diff),
    .item_comb_a       (item_comb_a),
    .item_comb_b       (item_comb_b),
    .item_top          (item_top),
    .cfg_band_height   (cfg_band_height),
    .cfg_column_width  (cfg_column_width),
    .cfg_motion_thresh (cfg_motion_thresh),
    .cfg_region_thresh (cfg_region_thresh),
    .cfg_band_thresh   (cfg_band_thresh),
    .cfg_penalty       (cfg_penalty),
    .cfg_video_cost    (cfg_video_cost),
    .cfg_band_shift    (cfg_band_shift),
    .cfg_global_shift  (cfg_global_shift),
    .cfg_hysteresis    (cfg_hysteresis),
    .cfg_film_enable   (cfg_film_enable),
    .sig_ready         (sig_ready),
    .sig_read_enable   (sig_read_enable),
    .sig_read_address  (sig_read_address),
    .sig_read_data     (sig_read_data),
    .sig_release       (sig_release),
    .fld_top           (fld_top),
    .fld_penalty       (fld_penalty),
    .fld_video_cost    (fld_video_cost),
    .fld_band_shift    (fld_band_shift),
    .fld_global_shift  (fld_global_shift),
    .fld_hysteresis    (fld_hysteresis),
    .fld_film_enable   (fld_film_enable)
  );

  // DECISION
  ivtc_cadence_dec #(
    .BANDS (BANDS)
  ) u_dec (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sig_ready          (sig_ready),
    .sig_read_enable    (sig_read_enable),
    .sig_read_address   (sig_read_address),
    .sig_read_data      (sig_read_data),
    .sig_release        (sig_release),
    .fld_top            (fld_top),
    .fld_penalty        (fld_penalty),
    .fld_video_cost     (fld_video_cost),
    .fld_band_shift     (fld_band_shift),
    .fld_global_shift   (fld_global_shift),
    .fld_hysteresis     (fld_hysteresis),
    .fld_film_enable    (fld_film_enable),
    .push_valid         (push_valid),
    .push_ready         (push_ready),
    .push_command       (push_command),
    .push_top           (push_top),
    .push_mask          (push_mask),
    .status_decision    (status_decision),
    .status_both_flags  (status_both_flags),
    .status_field_count (status_field_count)
  );

  // RECONSTRUCTION
  ivtc_recon_ctrl #(
    .BANDS (BANDS)
  ) u_rctl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_command    (push_command),
    .push_top        (push_top),
    .push_mask       (push_mask),
    .cmd_out_valid   (cmd_out_valid),
    .cmd_out_ready   (cmd_out_ready),
    .cmd_out_data    (cmd_out_data),
    .mask_valid      (mask_valid),
    .mask_pop        (mask_pop),
    .mask_top        (mask_top),
    .mask_bits       (mask_bits),
    .command_offered (command_offered)
  );

  ivtc_recon_path #(
    .BANDS (BANDS)
  ) u_rpath (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rec_in_valid     (rec_in_valid),
    .rec_in_ready     (rec_in_ready),
    .rec_in_data      (rec_in_data),
    .rec_in_sof       (rec_in_sof),
    .rec_in_eol       (rec_in_eol),
    .enc_out_valid    (enc_out_valid),
    .enc_out_ready    (enc_out_ready),
    .enc_out_data     (enc_out_data),
    .enc_out_sof      (enc_out_sof),
    .enc_out_eol      (enc_out_eol),
    .mask_valid       (mask_valid),
    .mask_pop         (mask_pop),
    .mask_top         (mask_top),
    .mask_bits        (mask_bits),
    .command_offered  (command_offered),
    .cfg_field_height (cfg_field_height),
    .cfg_band_height  (cfg_band_height),
    .cfg_column_width (cfg_column_width)
  );

endmodule
