diff -ru a/rtl/oeiras_svd.sv b/rtl/oeiras_svd.sv
--- a/rtl/oeiras_svd.sv
+++ b/rtl/oeiras_svd.sv
@@ -88,7 +88,7 @@
   logic [63:0]              coef_host_read_data;
   logic                     result_valid;
   /* verilator lint_off UNUSEDSIGNAL */
-  logic [511:0]             result_words;   // word 5 is left zero by the datapath
+  logic [511:0]             result_words;   // word 5 holds only the gap count from the datapath
   /* verilator lint_on UNUSEDSIGNAL */
 
   svd_datapath #(
@@ -195,6 +195,7 @@
     .scan_en                 (scan_en),
     .result_valid            (result_valid),
     .result_words            ({result_words[511:384], result_words[319:0]}),
+    .result_gap_count        (result_words[383:376]),
     .end_seeds_late          (end_seeds_late),
     .end_writeback_cancelled (end_writeback_cancelled),
     .wedge_abort             (wedge_abort),
diff -ru a/rtl/svd_datapath.sv b/rtl/svd_datapath.sv
--- a/rtl/svd_datapath.sv
+++ b/rtl/svd_datapath.sv
@@ -81,6 +81,7 @@
   logic [63:0] result_word1;
   logic [63:0] result_word6;
   logic [63:0] result_word7;
+  logic [7:0]  result_gap_count;
   logic [63:0] burst_words [READERS];
 
   svd_wedge_ctrl u_wedge_ctrl (
@@ -133,7 +134,8 @@
     .result_valid       (result_valid),
     .result_word0       (result_word0),
     .result_word6       (result_word6),
-    .result_word7       (result_word7)
+    .result_word7       (result_word7),
+    .result_gap_count   (result_gap_count)
   );
 
   // SYMBOL NCO
@@ -440,6 +442,6 @@
 
   // RESULT WORDS
   // Word 5 and the counts and flags of the result unit are filled there.
-  assign result_words = {result_word7, result_word6, 64'd0, burst_words[2], burst_words[1], burst_words[0], result_word1, result_word0};
+  assign result_words = {result_word7, result_word6, result_gap_count, 56'd0, burst_words[2], burst_words[1], burst_words[0], result_word1, result_word0};
 
 endmodule
diff -ru a/rtl/svd_results.sv b/rtl/svd_results.sv
--- a/rtl/svd_results.sv
+++ b/rtl/svd_results.sv
@@ -7,6 +7,7 @@
   input  logic         scan_en,
   input  logic         result_valid,             // cycle G + 12 of a wedge that ended normally
   input  logic [447:0] result_words,             // words 0 to 4, 6 and 7, as word 5 is filled here
+  input  logic [7:0]   result_gap_count,         // word 5 bits 63 to 56
   input  logic         end_seeds_late,           // with result_valid
   input  logic         end_writeback_cancelled,  // with result_valid
   input  logic         wedge_abort,
@@ -57,6 +58,13 @@
 
   assign staging = {staging_half[1], staging_half[0]};
 
+  // The gap count is staged with the upper half
+  logic [7:0] staged_gap_count;
+
+  always_ff @(posedge staging_clk[1]) begin
+    staged_gap_count <= result_gap_count;
+  end
+
   always_ff @(posedge clk_ch) begin
     if (rst_ch) begin
       staging_busy <= 1'b0;
@@ -114,7 +122,7 @@
     header = staging[63:0];
     header[39:32] = dropped_count;
     header[47:40] = aborted_count;
-    position_word = {10'd0, pes_invalid, cross_check, pes};
+    position_word = {staged_gap_count, 2'd0, pes_invalid, cross_check, pes};
     group = {staging[447:320], position_word, staging[319:64], header};
   end
 
diff -ru a/rtl/svd_wedge_ctrl.sv b/rtl/svd_wedge_ctrl.sv
--- a/rtl/svd_wedge_ctrl.sv
+++ b/rtl/svd_wedge_ctrl.sv
@@ -49,7 +49,8 @@
   output logic         result_valid,
   output logic [63:0]  result_word0,
   output logic [63:0]  result_word6,       // live, valid in cycle G+12
-  output logic [63:0]  result_word7
+  output logic [63:0]  result_word7,
+  output logic [7:0]   result_gap_count    // word 5 bits 63 to 56
 );
 
   localparam int RING = 6;
@@ -343,10 +344,12 @@
   logic        tap_flag;                   // at edge 10
   logic        dft_flag;
   logic        gap_flag;
+  logic [7:0]  gap_cycles;
   logic [31:0] gate_cycles;
   logic [31:0] symbol_count;
   logic [31:0] gate_cycles_base;
   logic [31:0] symbol_count_base;
+  logic [7:0]  gap_cycles_base;
   logic [7:0]  flags_base;
 
   always_ff @(posedge clk) begin
@@ -374,10 +377,12 @@
       flags_base = 8'd0;
       gate_cycles_base = 32'd0;
       symbol_count_base = 32'd0;
+      gap_cycles_base = 8'd0;
     end else begin
       flags_base = {gap_flag, dft_flag, theta_flag, step_flag, bursts_flag, track_flag, timeout_flag, found_flag};
       gate_cycles_base = gate_cycles;
       symbol_count_base = symbol_count;
+      gap_cycles_base = gap_cycles;
     end
   end
 
@@ -401,6 +406,11 @@
       end else begin
         symbol_count <= symbol_count_base;
       end
+      if (slot_afe_gap[9] && gap_cycles_base != 8'hFF) begin
+        gap_cycles <= gap_cycles_base + 8'd1;
+      end else begin
+        gap_cycles <= gap_cycles_base;
+      end
     end
   end
 
@@ -496,6 +506,7 @@
       result_zone <= end_zone;
       result_number <= end_number;
       result_word7 <= {symbol_count, gate_cycles};
+      result_gap_count <= gap_cycles;
     end
   end
 
