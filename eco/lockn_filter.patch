--- a/rtl/vbo_training.sv
+++ b/rtl/vbo_training.sv
@@ -40,6 +40,8 @@
   logic [15:0] aln_cycles;
   logic [15:0] aln_count;
   logic [1:0]  state_next;
+  logic [2:0]  lockn_high_count;
+  logic        lockn_lost;
 
   // ALN_CYCLES
   always_ff @(posedge hclk or negedge hresetn) begin
@@ -87,6 +89,21 @@
     .q    (lockn)
   );
 
+  // LOCKN loss filter
+  // A high LOCKN counts as lost lock only on its eighth consecutive read, so that a short pulse
+  // leaves ALN and data alone. The count saturates at 7.
+  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
+    if (!pix_reset_n) begin
+      lockn_high_count <= 3'd0;
+    end else if (!lockn) begin
+      lockn_high_count <= 3'd0;
+    end else if (lockn_high_count != 3'd7) begin
+      lockn_high_count <= lockn_high_count + 3'd1;
+    end
+  end
+
+  assign lockn_lost = lockn && (lockn_high_count == 3'd7);
+
   // Training states, held off in LVDS mode
   always_comb begin
     state_next = state;
@@ -103,14 +120,14 @@
           end
         end
         STATE_ALN: begin
-          if (lockn) begin
+          if (lockn_lost) begin
             state_next = STATE_CDR;
           end else if (aln_count >= aln_cycles) begin
             state_next = STATE_DATA;
           end
         end
         default: begin
-          if (lockn) begin
+          if (lockn_lost) begin
             state_next = STATE_CDR;
           end
         end
