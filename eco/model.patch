--- a/model/mfr_model.sv
+++ b/model/mfr_model.sv
@@ -4,6 +4,7 @@
 
   localparam int W8_LIMIT = 512;
   localparam int H8_LIMIT = 544;
+  localparam int COUNT_MAX = 65535;
   localparam int SAMPLES_MAX = 8;
   localparam longint LS_MV_MAX = 256;
   localparam longint TRANS_CLAMP = 64'sd8388608;
@@ -567,6 +568,17 @@
       this.size = size;
     endfunction
 
+    // DROP_COUNT and ERROR_COUNT hold at their maximum
+    function void count_drop();
+      if (drop_count < COUNT_MAX)
+        drop_count++;
+    endfunction
+
+    function void count_error();
+      if (error_count < COUNT_MAX)
+        error_count++;
+    endfunction
+
     function void finish_superblock();
       int sb_row;
       int sb_col;
@@ -586,7 +598,7 @@
       int row;
       int col;
       if (last != (beat_index == 31))
-        error_count++;
+        count_error();
       row = (sb_index / frame.sb_cols) * 8 + beat_index / 4;
       col = (sb_index % frame.sb_cols) * 8 + 2 * (beat_index % 4);
       frame.set_record(row, col, data[63:0]);
@@ -602,20 +614,20 @@
         if (state == ACTIVE)
           store(data, last);
         else if (state != DROPPING)
-          error_count++;
+          count_error();
         return;
       end
 
       // frame start
       if (state == ACTIVE) begin
-        error_count++;
+        count_error();
         if (beat_index != 0)
           finish_superblock();
       end
       if (!enable)
         disabled_starts++;
       if (width == 0 || width > W8_LIMIT || height == 0 || height > H8_LIMIT) begin
-        drop_count++;
+        count_drop();
         state = DROPPING;
         return;
       end
