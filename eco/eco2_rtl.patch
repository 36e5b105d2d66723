--- a/rtl/config_ring_node.sv
+++ b/rtl/config_ring_node.sv
@@ -143,8 +143,10 @@ module config_ring_node (
     endcase
   end
 
+  // the parser leaves reset with the handshake register out_valid_q, since the
+  // ring input has no ready: a word before then leaves no trace
   always_ff @(posedge ring_clk) begin
-    if (ring_rst) begin
+    if (ring_rst_hs) begin
       expect_data <= 1'b0;
       serve <= 1'b0;
       serve_write <= 1'b0;
