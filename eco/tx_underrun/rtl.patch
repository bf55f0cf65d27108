--- a/rtl/tdm_tx.sv
+++ b/rtl/tdm_tx.sv
@@ -5,6 +5,9 @@
 // channel against the lane it fills. The slot then shifts out, most significant
 // bit first, and its last eight bits are zeros. A TDM reset clears active at
 // once, but a slot already started is sent to its end, so no word is cut short.
+//
+// An action that finds the FIFO empty pops nothing, raises underrun and keeps
+// its lane, whatever word stands at the read side, so the lane waits.
 module tdm_tx (
     input  logic        bclk,
     input  logic        rst_n,
@@ -72,7 +75,7 @@
         end else begin
             if (!window) begin
                 lane <= 3'd0;
-            end else if (action && !head_late) begin
+            end else if (action && !empty && !head_late) begin
                 lane <= lane + 3'd1;
             end
             if (bit_count[4:0] == 5'd31) begin
