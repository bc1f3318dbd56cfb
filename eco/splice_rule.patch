--- a/rtl/ivtc_cadence_dec.sv
+++ b/rtl/ivtc_cadence_dec.sv
@@ -188,6 +188,7 @@
   logic [TRELLIS_BITS-1:0]  read_trellis;
   logic [8*STATES-1:0]      read_metrics;
   logic [7:0]               read_edit;
+  logic [5:0]               launch_penalty;
   logic [4:0]               read_best_index;
   logic [5:0]               read_bm_a;
   logic [5:0]               read_bm_b;
@@ -689,10 +690,13 @@
     .gated_clk   (read_clk)
   );
 
+  // Splice rule: a band trellis with both band flags set pays half the penalty, rounded down
+  assign launch_penalty = (&launch_flags) ? {1'b0, field_penalty[5:1]} : field_penalty;
+
   always_ff @(posedge read_clk) begin
     read_trellis    <= launch_trellis;
     read_metrics    <= bank[launch_trellis];
-    read_edit       <= best_metric[launch_trellis] + {2'b0, field_penalty};
+    read_edit       <= best_metric[launch_trellis] + {2'b0, launch_penalty};
     read_best_index <= best_index[launch_trellis];
     read_bm_a       <= level_ca[launch_trellis];
     read_bm_b       <= level_cb[launch_trellis];
