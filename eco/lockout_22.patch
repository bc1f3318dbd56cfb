--- a/rtl/ivtc.sv
+++ b/rtl/ivtc.sv
@@ -63,6 +63,7 @@
   logic [4:0]  cfg_global_shift;
   logic [1:0]  cfg_hysteresis;
   logic        cfg_film_enable;
+  logic        cfg_lockout_22;
   logic        cfg_loaded;
   logic        cfg_load_due;
 
@@ -153,6 +154,7 @@
     .cfg_global_shift   (cfg_global_shift),
     .cfg_hysteresis     (cfg_hysteresis),
     .cfg_film_enable    (cfg_film_enable),
+    .cfg_lockout_22     (cfg_lockout_22),
     .cfg_loaded         (cfg_loaded),
     .cfg_load_due       (cfg_load_due),
     .field_active       (field_active),
@@ -247,6 +249,7 @@
     .fld_global_shift   (fld_global_shift),
     .fld_hysteresis     (fld_hysteresis),
     .fld_film_enable    (fld_film_enable),
+    .fld_lockout_22     (cfg_lockout_22),
     .push_valid         (push_valid),
     .push_ready         (push_ready),
     .push_command       (push_command),
--- a/rtl/ivtc_cadence_dec.sv
+++ b/rtl/ivtc_cadence_dec.sv
@@ -18,6 +18,7 @@
   input  logic [4:0]         fld_global_shift,
   input  logic [1:0]         fld_hysteresis,
   input  logic               fld_film_enable,
+  input  logic               fld_lockout_22,
 
   output logic               push_valid,
   input  logic               push_ready,
@@ -126,6 +127,7 @@
   logic [4:0]               field_global_shift;
   logic [1:0]               field_hysteresis;
   logic                     field_film_enable;
+  logic                     field_lockout_22;   // from the core shadow at the step's start
 
   // STEP COUNTERS
   logic [15:0]              field_count;        // k, fields stepped since reset
@@ -229,6 +231,7 @@
   logic [4:0]               search_preferred_index;
   logic [7:0]               search_preferred_metric;
   logic [4:0]               chosen_index;
+  logic                     preferred_barred;
 
   // HISTORY AND TRACEBACK
   logic [1:0]               history_word;
@@ -367,6 +370,14 @@
     field_film_enable  <= fld_film_enable;
   end
 
+  // The lockout bit lands on a spare flop, which stays on the free clock, so it keeps its own
+  // load enable
+  always_ff @(posedge clk) begin
+    if (field_enable) begin
+      field_lockout_22 <= fld_lockout_22;
+    end
+  end
+
   assign decided_slot_base = (slot == 6'(SLOTS - 1)) ? 9'(HISTORY_BASE) : slot_base + 9'(HISTORY_WORDS);
 
   // STEP COUNTERS
@@ -710,8 +721,15 @@
 
     logic [7:0] old;
 
-    assign old           = read_metrics[8*PRED +: 8];
-    assign edit_taken[s] = below(read_edit, old);
+    assign old = read_metrics[8*PRED +: 8];
+
+    // Under the 2:2 lockout both 2:2 states always take the edit branch, so that their
+    // metrics stay within range of the best state that they can no longer become
+    if (s == 20 || s == 21) begin : g_lockout
+      assign edit_taken[s] = below(read_edit, old) || field_lockout_22;
+    end else begin : g_free
+      assign edit_taken[s] = below(read_edit, old);
+    end
     assign chosen[s]     = edit_taken[s] ? read_edit : old;
   end
 
@@ -832,8 +850,9 @@
         pair_index[i]  = 5'(2 * i);
       end
     end
+    // With the 2:2 lockout the quad of states 20 to 23 takes the pair of 22 and 23
     for (int i = 0; i < 6; i++) begin
-      if (below(pair_metric[2*i+1], pair_metric[2*i])) begin
+      if (below(pair_metric[2*i+1], pair_metric[2*i]) || (i == 5 && field_lockout_22)) begin
         quad_metric[i] = pair_metric[2*i+1];
         quad_index[i]  = pair_index[2*i+1];
       end else begin
@@ -897,7 +916,8 @@
     end
   end
 
-  assign chosen_index = (search_preferred_metric == found_metric) ? search_preferred_index : found_index;
+  assign preferred_barred = field_lockout_22 && (search_preferred_index == 5'd20 || search_preferred_index == 5'd21);
+  assign chosen_index = (search_preferred_metric == found_metric && !preferred_barred) ? search_preferred_index : found_index;
 
   for (genvar t = 0; t < TRELLISES; t++) begin : g_best
     logic best_enable;
--- a/rtl/ivtc_ring.sv
+++ b/rtl/ivtc_ring.sv
@@ -27,6 +27,7 @@
   output logic [4:0]  cfg_global_shift,
   output logic [1:0]  cfg_hysteresis,
   output logic        cfg_film_enable,
+  output logic        cfg_lockout_22,
   output logic        cfg_loaded,
   output logic        cfg_load_due,
   input  logic        field_active,
@@ -104,6 +105,7 @@
   logic [4:0]  global_shift;
   logic [1:0]  hysteresis;
   logic        film_enable;
+  logic        lockout_22;
 
   // status registers
   logic        early_sof;
@@ -121,6 +123,7 @@
   logic                   restart_due;   // core has been reset since the last loaded transfer
   logic                   restart_sent;  // a transfer has started since the last core reset
   logic [CONFIG_BITS-1:0] config_held;   // no reset, see ring reset rule
+  logic                   lockout_held;  // no reset, as config_held
 
   // status transfer, ring side
   logic                   status_rst_n;  // ring reset or core reset
@@ -196,7 +199,7 @@
     read_data = 16'd0;
     case (address)
       ADDR_ID:            read_data = ID_VALUE;
-      ADDR_CONTROL:       read_data = {14'd0, film_enable, 1'b0};
+      ADDR_CONTROL:       read_data = {13'd0, lockout_22, film_enable, 1'b0};
       ADDR_LINE_LENGTH:   read_data = {5'd0, line_length};
       ADDR_FIELD_HEIGHT:  read_data = {5'd0, field_height};
       ADDR_BAND_HEIGHT:   read_data = {6'd0, band_height};
@@ -253,6 +256,7 @@
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       film_enable <= RESET_FILM_ENABLE;
+      lockout_22 <= 1'b0;
       line_length <= RESET_LINE_LENGTH;
       field_height <= RESET_FIELD_HEIGHT;
       band_height <= RESET_BAND_HEIGHT;
@@ -267,7 +271,10 @@
       hysteresis <= RESET_HYSTERESIS;
     end else if (write_taken) begin
       case (address)
-        ADDR_CONTROL:       film_enable <= write_data[1];
+        ADDR_CONTROL: begin
+          film_enable <= write_data[1];
+          lockout_22 <= write_data[2];
+        end
         ADDR_LINE_LENGTH:   line_length <= write_data[10:0];
         ADDR_FIELD_HEIGHT:  field_height <= write_data[10:0];
         ADDR_BAND_HEIGHT:   band_height <= write_data[9:0];
@@ -334,6 +341,14 @@
     };
   end
 
+  // The held lockout bit lands on a spare flop on the free ring clock, so it keeps its own load
+  // enable
+  always_ff @(posedge ring_clk) begin
+    if (copy_due) begin
+      lockout_held <= lockout_22;
+    end
+  end
+
   // Set while the core is in reset and kept through a ring reset, so that the
   // core always gets a transfer once it runs again. It clears only when the core
   // acknowledges a transfer that started after the core reset: a ring reset before
@@ -483,6 +498,14 @@
     end
   end
 
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_lockout_22 <= 1'b0;
+    end else if (load) begin
+      cfg_lockout_22 <= lockout_held;
+    end
+  end
+
   // STATUS TRANSFER
   ivtc_sync u_status_ack_sync (
     .clk   (core_clk),
