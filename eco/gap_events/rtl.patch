diff -ru a/rtl/svd_wedge_ctrl.sv b/rtl/svd_wedge_ctrl.sv
--- a/rtl/svd_wedge_ctrl.sv
+++ b/rtl/svd_wedge_ctrl.sv
@@ -350,6 +350,9 @@
   logic [31:0] gate_cycles_base;
   logic [31:0] symbol_count_base;
   logic [7:0]  gap_cycles_base;
+  logic [3:0]  gap_events;
+  logic [3:0]  gap_events_base;
+  logic        gap_run_ends;
   logic [7:0]  flags_base;
 
   always_ff @(posedge clk) begin
@@ -378,14 +381,19 @@
       gate_cycles_base = 32'd0;
       symbol_count_base = 32'd0;
       gap_cycles_base = 8'd0;
+      gap_events_base = 4'd0;
     end else begin
       flags_base = {gap_flag, dft_flag, theta_flag, step_flag, bursts_flag, track_flag, timeout_flag, found_flag};
       gate_cycles_base = gate_cycles;
       symbol_count_base = symbol_count;
       gap_cycles_base = gap_cycles;
+      gap_events_base = gap_events;
     end
   end
 
+  // A gap is counted in its last cycle, which is the wedge's last or is followed by a valid one.
+  assign gap_run_ends = slot_afe_gap[9] & ~(slot_present[8] & ~symbol_first[8] & slot_afe_gap[8]);
+
   always_ff @(posedge clk) begin
     if (slot_present[9]) begin
       found_flag <= flags_base[0] | field_events9[0];
@@ -411,6 +419,11 @@
       end else begin
         gap_cycles <= gap_cycles_base;
       end
+      if (gap_run_ends && gap_events_base != 4'hF) begin
+        gap_events <= gap_events_base + 4'd1;
+      end else begin
+        gap_events <= gap_events_base;
+      end
     end
   end
 
@@ -499,6 +512,7 @@
   logic [9:0]  result_flags;
   logic [8:0]  result_zone;
   logic [15:0] result_number;
+  logic [3:0]  result_gap_events;
 
   always_ff @(posedge result_clock) begin
     if (end_delay[10]) begin
@@ -510,8 +524,15 @@
     end
   end
 
+  // The gap-event count takes a free-running clock with an enable.
+  always_ff @(posedge clk) begin
+    if (end_delay[10]) begin
+      result_gap_events <= gap_events;
+    end
+  end
+
   // Bits 52 and 53 of word 0 are the result unit's.
-  assign result_word0 = {4'd0, result_flags[9:4], 2'b00, result_flags[3:0], 23'd0, result_zone, result_number};
+  assign result_word0 = {result_gap_events, result_flags[9:4], 2'b00, result_flags[3:0], 23'd0, result_zone, result_number};
 
   // Word 6 takes the loop state as it stands when the group is staged.
   assign result_word6 = {step_now, cfg_two_reader ? 16'd0 : tau_now[47:32], tau_now[31:0]};
