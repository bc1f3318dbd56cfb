// ONE REGISTER
module ivtc_status_follow #(
  parameter int    WIDTH = 16,
  parameter string NAME  = "",
  parameter int    FIRST = 3,    // earliest ring_clk edge after a core change that may show it
  parameter int    LAST  = 14    // edge by which it must be shown
) (
  input logic             core_clk,
  input logic             ring_clk,
  input logic             core_active,   // core and its ring-side flag out of reset
  input logic             ring_active,   // ring node out of reset
  input logic [WIDTH-1:0] core_value,
  input logic [WIDTH-1:0] ring_value
);

  longint           edges = 0;           // ring_clk rising edges so far
  longint           edges_at_core_edge = 0;
  longint           release_edge = 0;    // edge at which the ring side left its last reset, ring or core
  logic             in_reset = 1'b1;
  logic             reshow = 1'b0;       // entry 0 must be shown again after a ring reset
  logic [WIDTH-1:0] core_seen;
  logic [WIDTH-1:0] ring_seen;

  // core values in order of change, entry 0 the one the register shows
  longint           log_edge [$];
  logic [WIDTH-1:0] log_value [$];

  int               changes = 0;
  int               latency_min = 1 << 30;
  int               latency_max = 0;

  always @(posedge ring_clk) edges++;
  always @(posedge core_clk) edges_at_core_edge = edges;

  function automatic void restart(input logic [WIDTH-1:0] value);
    log_edge.delete();
    log_value.delete();
    log_edge.push_back(edges);
    log_value.push_back(value);
    reshow = 1'b0;
  endfunction

  // Entry j becomes the one shown; older entries are no longer needed
  function automatic void shown(input int j);
    for (int i = 0; i < j; i++) begin
      void'(log_edge.pop_front());
      void'(log_value.pop_front());
    end
    reshow = 1'b0;
  endfunction

  function automatic longint due(input int i);
    return (log_edge[i] > release_edge) ? log_edge[i] : release_edge;
  endfunction

  // CORE SIDE
  // Status values change only at core_clk edges, so a change seen at the falling edge is dated
  // to the rising edge before it.
  always @(negedge core_clk) begin
    if (!core_active) begin
      restart(core_value);
    end else if (core_value !== core_seen) begin
      log_edge.push_back(edges_at_core_edge);
      log_value.push_back(core_value);
    end
    core_seen = core_value;
  end

  // RING SIDE
  always @(negedge ring_clk) begin
    if (!core_active) begin
      restart(core_value);
      in_reset = 1'b1;
    end else if (!ring_active) begin
      in_reset = 1'b1;
      reshow = 1'b1;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = edges;
      end else if (ring_value !== ring_seen) begin
        int found, early;
        found = -1;
        early = -1;
        for (int i = log_value.size() - 1; i >= 0 && found < 0; i--) begin
          if (log_value[i] === ring_value) begin
            if (edges - log_edge[i] >= FIRST && edges - release_edge >= FIRST) found = i;
            else if (early < 0) early = i;
          end
        end
        if (found >= 0) begin
          if (log_edge[found] > release_edge) begin
            changes++;
            if (edges - log_edge[found] < latency_min) latency_min = int'(edges - log_edge[found]);
            if (edges - log_edge[found] > latency_max) latency_max = int'(edges - log_edge[found]);
          end
          shown(found);
        end else if (early >= 0) begin
          $error("status check: %s shows %0h at ring edge %0d after the core change or a reset, before edge %0d (%0t)",
                 NAME, ring_value, edges - due(early), FIRST, $time);
        end else begin
          $error("status check: %s shows %0h, which the core has not held since the value shown before",
                 NAME, ring_value);
        end
      end

      // every change must be shown, or passed by a later value, by the LAST edge after it
      for (int i = reshow ? 0 : 1; i < log_value.size(); i++) begin
        if (edges - due(i) >= LAST) begin
          int found;
          found = -1;
          for (int j = log_value.size() - 1; j >= i && found < 0; j--) begin
            if (log_value[j] === ring_value) found = j;
          end
          if (found >= 0) begin
            shown(found);
          end else begin
            $error("status check: %s still %0h at ring edge %0d after the core changed it to %0h", NAME,
                   ring_value, edges - due(i), log_value[i]);
            shown(i);
          end
          break;
        end
      end
    end
    ring_seen = ring_value;
  end

  final begin
    if (changes > 0)
      $display("status check: %s followed %0d core changes at ring edge %0d to %0d after each", NAME, changes,
               latency_min, latency_max);
  end

endmodule

// STATUS REGISTERS
// Simulation never resolves a synchronizer late, so the registers are held to the 9th edge
// here, where the interface allows the 14th.
module ivtc_status_check #(
  parameter int LAST = 9
) (
  input logic        core_clk,
  input logic        ring_clk,
  input logic        rst_n,
  input logic        core_running,
  input logic        ring_rst_n,

  input logic        status_early_sof,
  input logic [4:0]  status_decision,
  input logic [7:0]  status_both_flags,
  input logic [15:0] status_field_count,
  input logic [10:0] cfg_field_height,
  input logic [9:0]  cfg_band_height,

  input logic        early_sof,
  input logic [4:0]  decision,
  input logic [7:0]  both_flags,
  input logic [15:0] field_count,
  input logic [10:0] active_field_height,
  input logic [9:0]  active_band_height
);

  logic core_active;

  assign core_active = rst_n && core_running;

  ivtc_status_follow #(.WIDTH(1), .NAME("EARLY_SOF"), .LAST(LAST)) u_early_sof (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .core_active (core_active),
    .ring_active (ring_rst_n),
    .core_value  (status_early_sof),
    .ring_value  (early_sof)
  );

  ivtc_status_follow #(.WIDTH(13), .NAME("DECISION"), .LAST(LAST)) u_decision (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .core_active (core_active),
    .ring_active (ring_rst_n),
    .core_value  ({status_both_flags, status_decision}),
    .ring_value  ({both_flags, decision})
  );

  ivtc_status_follow #(.WIDTH(16), .NAME("FIELD_COUNT"), .LAST(LAST)) u_field_count (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .core_active (core_active),
    .ring_active (ring_rst_n),
    .core_value  (status_field_count),
    .ring_value  (field_count)
  );

  ivtc_status_follow #(.WIDTH(11), .NAME("ACTIVE_FIELD_HEIGHT"), .LAST(LAST)) u_active_field (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .core_active (core_active),
    .ring_active (ring_rst_n),
    .core_value  (cfg_field_height),
    .ring_value  (active_field_height)
  );

  ivtc_status_follow #(.WIDTH(10), .NAME("ACTIVE_BAND_HEIGHT"), .LAST(LAST)) u_active_band (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .core_active (core_active),
    .ring_active (ring_rst_n),
    .core_value  (cfg_band_height),
    .ring_value  (active_band_height)
  );

endmodule

// ATTACHMENT
bind ivtc_ring ivtc_status_check u_status_check (
  .core_clk            (core_clk),
  .ring_clk            (ring_clk),
  .rst_n               (rst_n),
  .core_running        (core_running),
  .ring_rst_n          (ring_rst_n),
  .status_early_sof    (status_early_sof),
  .status_decision     (status_decision),
  .status_both_flags   (status_both_flags),
  .status_field_count  (status_field_count),
  .cfg_field_height    (cfg_field_height),
  .cfg_band_height     (cfg_band_height),
  .early_sof           (early_sof),
  .decision            (decision),
  .both_flags          (both_flags),
  .field_count         (field_count),
  .active_field_height (active_field_height),
  .active_band_height  (active_band_height)
);
