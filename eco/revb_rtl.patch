diff --git a/rtl/che.sv b/rtl/che.sv
--- a/rtl/che.sv
+++ b/rtl/che.sv
@@ -52,7 +52,6 @@ module che #(
 );
 
   // Scan chains are stitched after synthesis, so scan_in is unread here and scan_out stays low.
-  // car_impulse is read only by revision B.
   assign scan_out = 16'd0;
 
   // resets
@@ -216,6 +215,7 @@ module che #(
     .car_valid          (car_valid),
     .car_index          (car_index),
     .car_symbol         (car_symbol),
+    .car_impulse        (car_impulse),
     .car_re0            (car_re0),
     .car_im0            (car_im0),
     .car_re1            (car_re1),
diff --git a/rtl/che_pilot_extract.sv b/rtl/che_pilot_extract.sv
--- a/rtl/che_pilot_extract.sv
+++ b/rtl/che_pilot_extract.sv
@@ -14,6 +14,7 @@ module che_pilot_extract #(
   input  logic                 car_valid,
   input  logic [13:0]          car_index,
   input  logic [7:0]           car_symbol,
+  input  logic                 car_impulse,
   input  logic [11:0]          car_re0,
   input  logic [11:0]          car_im0,
   input  logic [11:0]          car_re1,
@@ -188,10 +189,30 @@ module che_pilot_extract #(
   wire [5:0] phase_sum = {1'b0, expect_phase} + 6'd2;
   wire [4:0] phase_next = 5'((phase_sum >= current_spacing) ? phase_sum - current_spacing : phase_sum);
 
+  // impulse flags of the last four symbols, and per symbol tag whether its H and P writes
+  // are suppressed (the symbol or the one Dy before it flagged)
+  logic [3:0] impulse_history;
+  logic [1:0] impulse_suppress;
+
+  wire impulse_back = pattern[3] ? impulse_history[3] : impulse_history[1];
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      impulse_history <= 4'd0;
+      impulse_suppress <= 2'b00;
+    end else if (pins_zero) begin
+      impulse_history <= {impulse_history[2:0], car_impulse};
+      impulse_suppress[~current_tag] <= car_impulse | impulse_back;
+    end
+  end
+
   // restart decision at carrier 0
+  // A flagged symbol still in its start-up phases restarts only the phase count, since the
+  // transmitters' sign sequence runs on.
   wire jump = ~first_symbol & (car_symbol != current_symbol + 8'd1);
   wire restart = first_symbol | abandoned | pins_abandon | (run & ~current_run) | (pattern != current_pattern) | jump;
-  wire [3:0] count_next = restart ? 4'd0 : ((current_count == 4'd12) ? 4'd12 : current_count + 4'd1);
+  wire phase_restart = restart | (impulse_history[0] & ~current_blend);
+  wire [3:0] count_next = phase_restart ? 4'd0 : ((current_count == 4'd12) ? 4'd12 : current_count + 4'd1);
 
   // start-up phase of the new symbol, counted in Dy symbols since the restart
   wire [3:0] dy_once = pattern[3] ? 4'd4 : 4'd2;
@@ -544,7 +565,7 @@ module che_pilot_extract #(
     if (!reset_n) begin
       history_run <= 2'b00;
     end else if (stage3_start) begin
-      history_run[pilot_tag] <= stage3_run;
+      history_run[pilot_tag] <= stage3_run & ~impulse_suppress[pilot_tag];
     end
   end
 
@@ -700,7 +721,7 @@ module che_pilot_extract #(
       stage6_word <= stage5_word;
       stage6_half <= stage5_half;
       stage6_data <= {power_new, stage5_raw_im, stage5_raw_re};
-      stage6_power <= power_update;
+      stage6_power <= power_update & ~impulse_suppress[stage5_tag];
       stage6_tag <= stage5_tag;
     end
   end
