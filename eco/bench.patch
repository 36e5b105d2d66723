--- a/tb/mfr_tb.sv
+++ b/tb/mfr_tb.sv
@@ -47,6 +47,9 @@
   // in the field buffer. A change of this depth fails the trial's own check.
   localparam int BUSY_FILL = 21;
 
+  // counter saturation: events past the maximum
+  localparam int SATURATE_PAST = 1000;
+
   typedef struct {
     int width;
     int height;
@@ -110,6 +113,7 @@
 
   // run settings
   string test_name;
+  string then_name;
   int seed;
   real period_ns;
   real core_high_ns;
@@ -688,14 +692,34 @@
     host.rx.delete();
   endtask
 
+  // settings, stimulus and counts of a new run, for a test that follows another
+  function automatic void clear_bench();
+    rec_flush = 1;
+    rec_gap_percent = 0;
+    beats_taken = 0;
+    starts_taken = 0;
+    ready_mode = READY_HIGH;
+    ready_percent = 100;
+    foreach (bin_hits[i])
+      bin_hits[i] = 0;
+    host.tx.delete();
+    host.gap_max = 0;
+  endfunction
+
   task automatic power_up();
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
+    clear_bench();
     wait_ns(120.0);
     core_checks = 1;
     ring_checks = 1;
     @(posedge core_clk);
     #(core_high_ns / 2.0);
+    fr.reset();
+    fr.stage(0, 0, 0, 0);
+    cand_phase = 0;
+    cand_count = 0;
+    host.clear_shadow();
     core_rst_n = 1'b1;
     @(posedge ring_clk);
     #2.5;
@@ -925,6 +949,11 @@
       rec_queue.push_back(gen.junk_beat(i == last_at, i == user_at));
   endtask
 
+  task automatic push_starts(int count);
+    for (int i = 0; i < count; i++)
+      rec_queue.push_back(gen.junk_beat(0, 1));
+  endtask
+
   task automatic test_malformed();
     longint starts;
     power_up();
@@ -1516,6 +1545,110 @@
     end_checks("frames");
   endtask
 
+  // counter saturation
+
+  // The first queued beat is offered at the next core edge and taken at the
+  // one after, so beats that go one a cycle end one cycle past their count.
+  task automatic take_beats(string what);
+    longint beats;
+    longint first;
+    longint cycles;
+    beats = beats_taken;
+    first = core_cycle;
+    wait_drained(200000, what);
+    beats = beats_taken - beats;
+    cycles = last_beat_cycle - first;
+    $display("%s: %0d beats taken in %0d core cycles", what, beats, cycles);
+    if (cycles > beats + 1)
+      bench_error($sformatf("%s: %0d beats took %0d core cycles, not one a cycle", what, beats, cycles));
+  endtask
+
+  task automatic check_saturated(logic [7:0] address, string what);
+    check_counters(what);
+    host.expect_reg(address, 16'hFFFF, what);
+  endtask
+
+  task automatic test_saturate_drop();
+    power_up();
+    ready_mode = READY_HIGH;
+    rec_gap_percent = 0;
+
+    // every counter off zero
+    configure(1, 16, 8, 1);
+    push_junk(3, -1, -1);
+    send_frame(16, 8, STYLE_MIXED);
+    wait_drained(20000, "first frame");
+    configure(1, 0, 8, 3);
+    push_starts(2);
+    wait_drained(20000, "first drops");
+    check_counters("before saturation");
+
+    // frame starts of zero width, one a cycle
+    push_starts(COUNT_MAX - 1 - fr.drop_count);
+    take_beats("drops to 0xFFFE");
+    check_counters("drops to 0xFFFE");
+    push_starts(SATURATE_PAST);
+    take_beats("drops past 0xFFFF");
+    check_saturated(REG_DROP_COUNT, "drops past 0xFFFF");
+
+    // the other counters go on
+    configure(1, 16, 8, 1);
+    send_frame(16, 8, STYLE_SMOOTH);
+    push_junk(3, -1, -1);
+    wait_drained(20000, "frame after saturation");
+    configure(1, 0, 8, 3);
+    push_starts(1);
+    wait_drained(20000, "drop after saturation");
+    check_saturated(REG_DROP_COUNT, "frame, errors and a drop after saturation");
+
+    // core reset with no frame behind it
+    gen.beats.delete();
+    core_reset_with_frame(CORE_RESET_MIN, RING_RESET_MIN);
+    check_counters("after core reset");
+    push_starts(2);
+    end_checks("saturate_drop");
+  endtask
+
+  task automatic test_saturate_error();
+    power_up();
+    ready_mode = READY_HIGH;
+    rec_gap_percent = 0;
+
+    // every counter off zero
+    configure(1, 0, 8, 3);
+    push_starts(2);
+    wait_drained(20000, "first drops");
+    configure(1, 16, 8, 1);
+    send_frame(16, 8, STYLE_MIXED);
+    push_junk(3, -1, -1);
+    wait_drained(20000, "first frame");
+    check_counters("before saturation");
+
+    // beats after the frame's last superblock, one a cycle
+    push_junk(COUNT_MAX - 1 - fr.error_count, -1, -1);
+    take_beats("errors to 0xFFFE");
+    check_counters("errors to 0xFFFE");
+    push_junk(SATURATE_PAST, -1, -1);
+    take_beats("errors past 0xFFFF");
+    check_saturated(REG_ERROR_COUNT, "errors past 0xFFFF");
+
+    // the other counters go on
+    send_frame(16, 8, STYLE_SMOOTH);
+    push_junk(1, -1, -1);
+    wait_drained(20000, "frame after saturation");
+    configure(1, 0, 8, 3);
+    push_starts(3);
+    wait_drained(20000, "drops after saturation");
+    check_saturated(REG_ERROR_COUNT, "frame, drops and an error after saturation");
+
+    // core reset, then beats before the first frame start
+    gen.beats.delete();
+    core_reset_with_frame(CORE_RESET_MIN, RING_RESET_MIN);
+    check_counters("after core reset");
+    push_junk(2, -1, -1);
+    end_checks("saturate_error");
+  endtask
+
   // commit sweep
 
   // queues both frames of a trial and lets the first start go at its offset
@@ -1855,6 +1988,47 @@
     end_checks("commit_sweep");
   endtask
 
+  // tests by name
+
+  // simulated time limit of each test, about four times what it needs
+  function automatic longint test_watchdog_ns(string name);
+    case (name)
+      "workload": return 60000;
+      "sustained16": return 30000;
+      "large": return 50000;
+      "random": return 120000;
+      "malformed": return 50000;
+      "config": return 100000;
+      "reset": return 80000;
+      "reset_min": return 250000;
+      "corners": return 60000;
+      "frames": return 150000;
+      "commit_sweep": return 440000;
+      "saturate_drop": return 300000;
+      "saturate_error": return 300000;
+      default: return 10000;
+    endcase
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "sustained16": test_sustained16();
+      "large": test_large();
+      "random": test_random();
+      "malformed": test_malformed();
+      "config": test_config();
+      "reset": test_reset();
+      "reset_min": test_reset_min();
+      "corners": test_corners();
+      "frames": test_frames();
+      "commit_sweep": test_commit_sweep();
+      "saturate_drop": test_saturate_drop();
+      "saturate_error": test_saturate_error();
+      default: bench_error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // main
 
   initial begin
@@ -1920,6 +2094,8 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -1936,21 +2112,10 @@
     ring_phase_ns = 3.1 + real'(seed % 7) * 0.37;
     $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_high_ns + core_low_ns);
 
-    // simulated time limit of each run, about four times what it needs
-    case (test_name)
-      "workload": watchdog_ns = 60000;
-      "sustained16": watchdog_ns = 30000;
-      "large": watchdog_ns = 50000;
-      "random": watchdog_ns = 120000;
-      "malformed": watchdog_ns = 50000;
-      "config": watchdog_ns = 100000;
-      "reset": watchdog_ns = 80000;
-      "reset_min": watchdog_ns = 250000;
-      "corners": watchdog_ns = 60000;
-      "frames": watchdog_ns = 150000;
-      "commit_sweep": watchdog_ns = 440000;
-      default: watchdog_ns = 10000;
-    endcase
+    // a second test adds its own limit
+    watchdog_ns = test_watchdog_ns(test_name);
+    if (then_name != "")
+      watchdog_ns += test_watchdog_ns(then_name);
     fork
       begin
         #(real'(watchdog_ns));
@@ -1963,20 +2128,11 @@
     check_model();
     clocks_on = 1;
 
-    case (test_name)
-      "workload": test_workload();
-      "sustained16": test_sustained16();
-      "large": test_large();
-      "random": test_random();
-      "malformed": test_malformed();
-      "config": test_config();
-      "reset": test_reset();
-      "reset_min": test_reset_min();
-      "corners": test_corners();
-      "frames": test_frames();
-      "commit_sweep": test_commit_sweep();
-      default: bench_error($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    if (then_name != "") begin
+      $display("test %s from core cycle %0d", then_name, core_cycle);
+      run_test(then_name);
+    end
 
     $display("%0d candidates compared, %0d with mismatches, %0d errors, %0d core cycles",
              cand_total, mismatched_candidates, log.errors, core_cycle);
