--- a/rtl/config_ring_node.sv
+++ b/rtl/config_ring_node.sv
@@ -305,8 +305,8 @@
       evt_cand_q <= evt_cand;
       cand_count <= cand_count + {31'd0, evt_cand_q};
       frame_count <= frame_count + {15'd0, evt_frame_q};
-      drop_count <= drop_count + {15'd0, evt_drop_q};
-      error_count <= error_count + {15'd0, evt_error_q};
+      drop_count <= drop_count + {15'd0, evt_drop_q && (drop_count != 16'hFFFF)};
+      error_count <= error_count + {15'd0, evt_error_q && (error_count != 16'hFFFF)};
     end
   end
 
