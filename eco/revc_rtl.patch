diff -ru a/rtl/che.sv b/rtl/che.sv
--- a/rtl/che.sv
+++ b/rtl/che.sv
@@ -94,6 +94,12 @@
   logic        coef_done;
   logic [15:0] coef_read_data;
 
+  // Revision C: CTRL[1] gates the impulse flag for every load behind its pin,
+  // and STATUS[5] records each carrier 0 with the flag, taken ahead of the gate.
+  logic impulse_off;
+  wire  impulse_gated = car_impulse & ~impulse_off;
+  wire  impulse_seen = car_valid & (car_index == 14'd0) & car_impulse;
+
   che_regs #(
     .TAPS (TAPS)
   ) u_regs (
@@ -124,6 +130,8 @@
     .event_drop       (event_drop),
     .event_reject     (event_reject),
     .busy             (busy),
+    .impulse_seen     (impulse_seen),
+    .impulse_off      (impulse_off),
     .coef_request     (coef_request),
     .coef_write       (coef_write),
     .coef_address     (coef_address),
@@ -215,7 +223,7 @@
     .car_valid          (car_valid),
     .car_index          (car_index),
     .car_symbol         (car_symbol),
-    .car_impulse        (car_impulse),
+    .car_impulse        (impulse_gated),
     .car_re0            (car_re0),
     .car_im0            (car_im0),
     .car_re1            (car_re1),
diff -ru a/rtl/che_regs.sv b/rtl/che_regs.sv
--- a/rtl/che_regs.sv
+++ b/rtl/che_regs.sv
@@ -40,6 +40,8 @@
   input  logic        event_drop,
   input  logic        event_reject,
   input  logic        busy,
+  input  logic        impulse_seen,
+  output logic        impulse_off,
 
   output logic        coef_request,
   output logic        coef_write,
@@ -352,6 +354,23 @@
     end
   end
 
+  // Revision C: CTRL[1] and STATUS[5] on the ungated clock, since the
+  // configuration gate's enable does not cover the new set event. STATUS[5]
+  // is set over a clear in the same cycle, as the other STATUS bits are.
+  logic impulse_status;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      impulse_off <= 1'b0;
+      impulse_status <= 1'b0;
+    end else begin
+      if (write_strobe & hit_ctrl) begin
+        impulse_off <= access_data[1];
+      end
+      impulse_status <= impulse_seen | (impulse_status & ~(access_data[5] & write_strobe & hit_status));
+    end
+  end
+
   // read data, no reset
   logic [15:0] register_value;
 
@@ -359,6 +378,7 @@
     register_value = '0;
     if (hit_ctrl) begin
       register_value[0] = run;
+      register_value[1] = impulse_off;
     end
     if (hit_pattern) begin
       register_value[4:0] = pattern;
@@ -383,6 +403,7 @@
     end
     if (hit_status) begin
       register_value[4:0] = status;
+      register_value[5] = impulse_status;
       register_value[8] = busy;
     end
     if (access_address == 10'h031) begin
