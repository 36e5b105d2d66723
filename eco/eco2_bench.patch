--- a/tb/mfr_tb.sv
+++ b/tb/mfr_tb.sv
@@ -12,6 +12,9 @@ module mfr_tb;
   localparam int CORE_RESET_MIN = 88;
   localparam int RING_RESET_MIN = 4;
   localparam int RING_NODE_SETTLE = 4;
+  // the rising ring_clk edge, counted from the release of ring_rst_n, from which
+  // the node takes ring words (specification, Resets)
+  localparam int RING_ACTS_EDGE = 6;
 
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
@@ -537,8 +540,10 @@ module mfr_tb;
     if (ring_out_valid === 1'b1 && ring_low_edges == 0)
       host.rx.push_back(ring_out_data);
 
-    // expected output of the word now at the input
-    ring_prev_valid = (ring_in_valid === 1'b1) && (ring_rst_n === 1'b1);
+    // expected output of the word now at the input; a word before the node
+    // acts leaves no trace
+    ring_prev_valid = (ring_in_valid === 1'b1) && (ring_rst_n === 1'b1) &&
+                      (ring_high_edges >= RING_ACTS_EDGE);
     if (ring_prev_valid && ring_stamps_on)
       ring_stamps.push_back(now_ps());
     ring_prev_any = 0;
@@ -1545,6 +1550,76 @@ module mfr_tb;
     end_checks("frames");
   endtask
 
+  // ring words before the node acts
+
+  // ring reset at its minimum length, one valid word at the fifth rising edge
+  // after the release, then three packets from the sixth edge: the early word
+  // leaves no trace, and the packets are parsed from their headers
+  task automatic test_ring_early_word();
+    logic [15:0] sent[$];
+    logic [15:0] expected[$];
+    int edges[$];
+    logic [15:0] words[$];
+    power_up();
+    configure(1, 16, 8, 1);
+
+    @(posedge ring_clk);
+    #2.5;
+    ring_rst_n = 1'b0;
+    host.tx.delete();
+    host.wait_ticks(RING_RESET_MIN);
+    #2.5;
+    ring_rst_n = 1'b1;
+    host.clear_shadow();
+    fr.stage(0, 0, 0, 0);
+    host.rx.delete();
+
+    // words taken at the edges 2 to 4 are idle, then one word at edge 5, a
+    // read of ID, a write of FRAME_WIDTH and a read of FRAME_WIDTH
+    sent = '{16'h0001, ring_header(0, 0, 0, REG_ID), 16'h1234,
+             ring_header(1, 0, 0, REG_FRAME_WIDTH), 16'h00F0,
+             ring_header(0, 0, 0, REG_FRAME_WIDTH), 16'h5A5A};
+    expected = '{ring_header(0, 1, 0, REG_ID), ENGINE_ID,
+                 ring_header(1, 1, 0, REG_FRAME_WIDTH), 16'h00F0,
+                 ring_header(0, 1, 0, REG_FRAME_WIDTH), 16'h00F0};
+    repeat (RING_ACTS_EDGE - 3)
+      host.tx.push_back('{1'b0, 16'h0});
+    foreach (sent[i])
+      host.tx.push_back('{1'b1, sent[i]});
+
+    // the words as the node samples them: a process woken by the edge reads the
+    // value ahead of the host's update at that edge
+    for (int e = 1; e <= RING_ACTS_EDGE + sent.size() + 4; e++) begin
+      @(posedge ring_clk);
+      if (ring_in_valid === 1'b1) begin
+        edges.push_back(e);
+        words.push_back(ring_in_data);
+      end
+    end
+    if (edges.size() != sent.size() || edges[0] != RING_ACTS_EDGE - 1 ||
+        edges[$] != RING_ACTS_EDGE - 2 + sent.size())
+      bench_error($sformatf("ring_early_word: %0d words offered from edge %0d, expected %0d from edge %0d",
+                            edges.size(), edges.size() ? edges[0] : 0, sent.size(), RING_ACTS_EDGE - 1));
+
+    // word by word
+    if (host.rx.size() != expected.size())
+      bench_error($sformatf("ring_early_word: %0d words returned, expected %0d", host.rx.size(), expected.size()));
+    foreach (expected[i]) begin
+      if (i < host.rx.size() && host.rx[i] !== expected[i])
+        bench_error($sformatf("ring_early_word: word %0d returned 0x%04h, expected 0x%04h", i, host.rx[i], expected[i]));
+    end
+    foreach (host.rx[i])
+      $display("ring_early_word: word %0d returned 0x%04h", i, host.rx[i]);
+    host.rx.delete();
+    host.shadow_width = 16'd240;
+
+    // the node goes on parsing from headers
+    host.check_shadow("after the early word");
+    configure(1, 16, 8, 1);
+    send_frame(16, 8, STYLE_MIXED);
+    end_checks("ring_early_word");
+  endtask
+
   // counter saturation
 
   // The first queued beat is offered at the next core edge and taken at the
@@ -2006,6 +2081,7 @@ module mfr_tb;
       "commit_sweep": return 440000;
       "saturate_drop": return 300000;
       "saturate_error": return 300000;
+      "ring_early_word": return 40000;
       default: return 10000;
     endcase
   endfunction
@@ -2025,6 +2101,7 @@ module mfr_tb;
       "commit_sweep": test_commit_sweep();
       "saturate_drop": test_saturate_drop();
       "saturate_error": test_saturate_error();
+      "ring_early_word": test_ring_early_word();
       default: bench_error($sformatf("unknown test %s", name));
     endcase
   endtask
