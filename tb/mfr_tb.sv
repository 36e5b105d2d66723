`timescale 1ns/1ps

module mfr_tb;
  import mfr_model::*;
  import mfr_bench_pkg::*;

  // least gather delay of an idle engine, from the last record beat to the
  // first partial-sum read, for S = 8, 16, 32 and 64; the slot phase adds up
  // to 3 cycles, so the latency figure can exceed the true latency by 3
  localparam int GATHER_DELAY[4] = '{87, 26, 23, 24};

  localparam int CORE_RESET_MIN = 88;
  localparam int RING_RESET_MIN = 4;
  localparam int RING_NODE_SETTLE = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_BURSTS = 3;

  localparam int BIN_COUNT = 25;

  localparam longint RING_PERIOD_PS = 10000;

  // commit sweep: sets 0 and 1 serve the idle engine and sets 2 and 3 the
  // busy one. The two sets of a pair differ in every field but enable, and
  // each is one superblock, so the same beats serve either set.
  localparam int SWEEP_WIDTH[4] = '{8, 7, 8, 7};
  localparam int SWEEP_HEIGHT[4] = '{8, 6, 8, 6};
  localparam int SWEEP_SIZE[4] = '{3, 2, 2, 3};
  localparam int SWEEP_FIRST = -3;
  localparam int SWEEP_PHASED_LAST = 26;
  localparam int SWEEP_LAST = 60;
  localparam int SWEEP_PHASES = 8;
  localparam int SWEEP_TRIAL_TICKS = 19;

  // busy sweep: core edges from the timed frame start to the commit
  localparam int BUSY_OLD = 2;
  localparam int BUSY_NEW = 3;
  localparam int BUSY_FIRST = 1;
  localparam int BUSY_LAST = 24;
  localparam int BUSY_SETTLE = 300;
  localparam int BUSY_MARGIN = 40;

  // With S = 32 and cand_ready low, the engine takes 21 one-superblock frames
  // and then only the first two beats of the next, whose start waits for room
  // in the field buffer. A change of this depth fails the trial's own check.
  localparam int BUSY_FILL = 21;

  typedef struct {
    int width;
    int height;
    int size;
    rec_beat_t beats[$];
  } planned_frame_t;

  typedef struct {
    int trial;
    int offset;
    bit first;
    bit busy;
    int old_set;
    int new_set;
    rec_beat_t beats[$];
  } sweep_frame_t;

  logic core_clk;
  logic core_rst_n;
  logic rec_tvalid;
  logic rec_tready;
  logic [127:0] rec_tdata;
  logic rec_tlast;
  logic rec_tuser;
  logic cand_valid;
  logic cand_ready;
  logic [127:0] cand_data;
  logic cand_last;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mfr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .rec_tuser(rec_tuser),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .cand_last(cand_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real ring_phase_ns;
  bit clocks_on;
  bench_log log;
  longint watchdog_ns;

  // random streams
  frame_generator gen;
  frame_generator rec_random;
  frame_generator cand_random;
  frame_generator ring_random;

  framer fr;

  // record source
  rec_beat_t rec_queue[$];
  bit rec_presented;
  bit rec_flush;
  bit rec_pause;
  int rec_gap_percent;
  longint core_cycle;
  longint beats_taken;
  longint starts_taken;
  longint last_beat_cycle;

  // candidate sink
  int ready_mode;
  int ready_percent;
  bit ready_level;
  int ready_run;
  bit cand_phase;
  longint cand_count;
  longint cand_total;
  bit stall_seen;
  logic [127:0] stall_data;
  logic stall_last;
  bit second_due;
  int bin_hits[BIN_COUNT];
  int mismatched_candidates;
  bit mismatch_in_candidate;

  // figures
  bit latency_armed;
  longint latency_measured;
  bit rate_on;
  longint rate_first;
  longint rate_last;
  longint rate_count;

  // reset observation
  int core_low_edges;
  int core_high_edges;
  bit core_quiet;
  bit core_checks;
  int ring_low_edges;
  int ring_high_edges;
  bit ring_checks;

  // ring host
  ring_host host;
  bit ring_prev_valid;
  logic [15:0] ring_prev_expect;
  bit ring_prev_any;
  bit ring_in_header;
  bit ring_read_served;

  // corner plan
  planned_frame_t plan_queue[$];
  int planned_bins[BIN_COUNT];

  // commit sweep
  longint core_period_ps;
  bit frames_deferred;
  bit ring_stamps_on;
  longint ring_stamps[$];
  longint start_stamps[$];
  logic [128:0] held_beats[$];
  sweep_frame_t sweep_queue[$];
  longint trial_commit_ps[$];
  longint trial_clear_ps[$];
  int sweep_judged;
  int sweep_outcomes[4];
  int busy_wrong[$];

  // reporting

  function automatic void bench_error(string message);
    log.error(message);
  endfunction

  function automatic string fit_text(fit_t f);
    return $sformatf("sb (%0d,%0d) z %0d row8 %0d col8 %0d size %0d code %0d mv (%0d,%0d) samples %0d/%0d sums %0d %0d %0d %0d %0d %0d %0d det %0d div %0d>>%0d p %0d %0d %0d %0d %0d %0d",
                     f.sb_row, f.sb_col, f.z, f.row8, f.col8, f.size, f.code, f.mv_row, f.mv_col,
                     f.num_samples, f.scanned, f.a00, f.a01, f.a11, f.bx0, f.bx1, f.by0, f.by1,
                     f.det, f.div_factor, f.div_shift, f.p[0], f.p[1], f.p[2], f.p[3], f.p[4], f.p[5]);
  endfunction

  // candidate checking

  function automatic void compare_field(string name, logic [127:0] actual, logic [127:0] expected,
                                        int lsb, int width, fit_t f);
    logic [127:0] mask;
    logic [127:0] a;
    logic [127:0] e;
    mask = (128'd1 << width) - 128'd1;
    a = (actual >> lsb) & mask;
    e = (expected >> lsb) & mask;
    if (a != e) begin
      if (!mismatch_in_candidate) begin
        mismatched_candidates++;
        $display("%0.3f ns candidate: %s", $realtime, fit_text(f));
      end
      mismatch_in_candidate = 1;
      bench_error($sformatf("field %s is 0x%0h, expected 0x%0h (row8 %0d col8 %0d)", name, a, e, f.row8, f.col8));
    end
  endfunction

  function automatic void compare_beat0(logic [127:0] actual, fit_t f);
    compare_field("p0", actual, f.beat0, 0, 24, f);
    compare_field("p1", actual, f.beat0, 24, 24, f);
    compare_field("p2", actual, f.beat0, 48, 17, f);
    compare_field("p3", actual, f.beat0, 65, 14, f);
    compare_field("p4", actual, f.beat0, 79, 14, f);
    compare_field("p5", actual, f.beat0, 93, 17, f);
    compare_field("num_samples", actual, f.beat0, 110, 4, f);
    compare_field("ls_valid", actual, f.beat0, 114, 1, f);
    compare_field("shear_valid", actual, f.beat0, 115, 1, f);
    compare_field("warp_valid", actual, f.beat0, 116, 1, f);
    compare_field("beat 0 zero bits", actual, f.beat0, 117, 11, f);
  endfunction

  function automatic void compare_beat1(logic [127:0] actual, fit_t f);
    compare_field("alpha", actual, f.beat1, 0, 16, f);
    compare_field("beta", actual, f.beat1, 16, 16, f);
    compare_field("gamma", actual, f.beat1, 32, 16, f);
    compare_field("delta", actual, f.beat1, 48, 16, f);
    compare_field("row8", actual, f.beat1, 64, 10, f);
    compare_field("col8", actual, f.beat1, 74, 9, f);
    compare_field("size", actual, f.beat1, 83, 2, f);
    compare_field("code", actual, f.beat1, 85, 4, f);
    compare_field("filter_y", actual, f.beat1, 89, 2, f);
    compare_field("filter_x", actual, f.beat1, 91, 2, f);
    compare_field("above_mask", actual, f.beat1, 93, 8, f);
    compare_field("left_mask", actual, f.beat1, 101, 8, f);
    compare_field("in_frame", actual, f.beat1, 109, 1, f);
    compare_field("frame_start", actual, f.beat1, 110, 1, f);
    compare_field("beat 1 zero bits", actual, f.beat1, 111, 17, f);
  endfunction

  // corner bins of a fitted candidate
  function automatic string bin_name(int bin);
    case (bin)
      0: return "determinant zero with a sample (LS_MV_MAX)";
      1: return "single reference, no sample";
      2: return "sum magnitude of 2^17 or more";
      3: return "P2 clamped low";
      4: return "P2 clamped high";
      5: return "P3 clamped low";
      6: return "P3 clamped high";
      7: return "P4 clamped low";
      8: return "P4 clamped high";
      9: return "P5 clamped low";
      10: return "P5 clamped high";
      11: return "P0 clamped low";
      12: return "P0 clamped high";
      13: return "P1 clamped low";
      14: return "P1 clamped high";
      15: return "divisor index 0";
      16: return "divisor index 256";
      17: return "shear divisor index 0 with a fit";
      18: return "shear divisor index 256";
      19: return "shear_valid clear with a fit";
      20: return "shear_valid set with a fit";
      21: return "eight samples";
      22: return "determinant of 2^32 or more";
      23: return "sample vector difference of 255 (LS_MV_MAX)";
      24: return "sample vector difference of 256 (LS_MV_MAX)";
      default: return "unknown";
    endcase
  endfunction

  function automatic void mark_bins(fit_t f, ref int hits[BIN_COUNT]);
    longint largest;
    largest = abs64(f.a00);
    if (abs64(f.a01) > largest) largest = abs64(f.a01);
    if (abs64(f.a11) > largest) largest = abs64(f.a11);
    if (abs64(f.bx0) > largest) largest = abs64(f.bx0);
    if (abs64(f.bx1) > largest) largest = abs64(f.bx1);
    if (abs64(f.by0) > largest) largest = abs64(f.by0);
    if (abs64(f.by1) > largest) largest = abs64(f.by1);
    if (!f.ls_valid && f.num_samples > 0) hits[0]++;
    if (f.code >= 4 && f.num_samples == 0) hits[1]++;
    if (largest >= (64'sd1 <<< 17)) hits[2]++;
    if (f.clamp_low[2]) hits[3]++;
    if (f.clamp_high[2]) hits[4]++;
    if (f.clamp_low[3]) hits[5]++;
    if (f.clamp_high[3]) hits[6]++;
    if (f.clamp_low[4]) hits[7]++;
    if (f.clamp_high[4]) hits[8]++;
    if (f.clamp_low[5]) hits[9]++;
    if (f.clamp_high[5]) hits[10]++;
    if (f.clamp_low[0]) hits[11]++;
    if (f.clamp_high[0]) hits[12]++;
    if (f.clamp_low[1]) hits[13]++;
    if (f.clamp_high[1]) hits[14]++;
    if (f.ls_valid && f.div_index == 0) hits[15]++;
    if (f.ls_valid && f.div_index == 256) hits[16]++;
    if (f.ls_valid && f.shear_index == 0) hits[17]++;
    if (f.shear_index == 256) hits[18]++;
    if (f.ls_valid && !f.shear_valid) hits[19]++;
    if (f.ls_valid && f.shear_valid && f.p[2] != ONE) hits[20]++;
    if (f.num_samples == 8) hits[21]++;
    if (f.det >= (64'sd1 <<< 32)) hits[22]++;
    for (int i = 0; i < f.num_samples; i++) begin
      if (f.sample_mv_distance[i] == 255) hits[23]++;
      if (f.sample_mv_distance[i] == 256) hits[24]++;
    end
  endfunction

  function automatic void take_candidate_beat(logic [127:0] data, logic last);
    fit_t f;
    if (fr.expected.size() == 0) begin
      bench_error($sformatf("unexpected candidate beat 0x%032h (cand_last %0b)", data, last));
      cand_phase = last ? 1'b0 : 1'b1;
      return;
    end
    f = fr.expected[0];
    if (!cand_phase) begin
      mismatch_in_candidate = 0;
      if (last)
        bench_error($sformatf("cand_last on the first beat of row8 %0d col8 %0d", f.row8, f.col8));
      compare_beat0(data, f);
      cand_phase = 1;
    end else begin
      if (!last)
        bench_error($sformatf("cand_last missing on the second beat of row8 %0d col8 %0d", f.row8, f.col8));
      compare_beat1(data, f);
      mark_bins(f, bin_hits);
      void'(fr.expected.pop_front());
      cand_phase = 0;
      cand_count++;
      cand_total++;
    end
  endfunction

  // The time goes through a real variable first, because $realtime came out
  // in whole ns when multiplied directly.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'($rtoi(now_ns * 1000.0 + 0.5));
  endfunction

  // core edges from one time to a later edge, rounded up
  function automatic longint edges_after(longint from_ps, longint to_ps);
    longint span;
    span = to_ps - from_ps;
    if (span > 0)
      return (span + core_period_ps - 1) / core_period_ps;
    return span / core_period_ps;
  endfunction

  function automatic void hold_candidate_beat(logic [127:0] data, logic last);
    held_beats.push_back({last, data});
    cand_phase = (last === 1'b1) ? 1'b0 : 1'b1;
  endfunction

  function automatic void check_candidate(logic [128:0] first, logic [128:0] second, fit_t f);
    mismatch_in_candidate = 0;
    if (first[128])
      bench_error($sformatf("cand_last on the first beat of row8 %0d col8 %0d", f.row8, f.col8));
    if (!second[128])
      bench_error($sformatf("cand_last missing on the second beat of row8 %0d col8 %0d", f.row8, f.col8));
    compare_beat0(first[127:0], f);
    compare_beat1(second[127:0], f);
    mark_bins(f, bin_hits);
    cand_count++;
    cand_total++;
  endfunction

  // core clock domain: record source, candidate sink and port checks

  always @(posedge core_clk) begin
    rec_beat_t b;
    core_cycle = core_cycle + 1;

    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_quiet = 1;
      core_low_edges = 0;
      core_high_edges++;
    end

    if (core_checks) begin
      if (core_low_edges >= 6 && rec_tready !== 1'b0)
        bench_error("rec_tready is not low during core reset");
      if (core_low_edges >= 6 && cand_valid !== 1'b0)
        bench_error("cand_valid is not low during core reset");
      if (core_low_edges == 0 && core_high_edges <= 5 && rec_tready !== 1'b0)
        bench_error($sformatf("rec_tready is high %0d cycles after core reset", core_high_edges));
      if (core_low_edges == 0 && core_quiet && cand_valid !== 1'b0)
        bench_error("cand_valid rose after core reset before any record beat was taken");
    end

    // record input
    if (rec_presented && rec_tready === 1'b1) begin
      if (core_checks && core_low_edges >= 6)
        bench_error("record beat taken during core reset");
      if (!frames_deferred)
        fr.beat(rec_tdata, rec_tlast, rec_tuser);
      else if (rec_tuser)
        start_stamps.push_back(now_ps());
      beats_taken++;
      if (rec_tuser)
        starts_taken++;
      last_beat_cycle = core_cycle;
      core_quiet = 0;
      rec_presented = 0;
      rec_tvalid <= 1'b0;
      rec_tdata <= {rec_random.next(), rec_random.next()};
    end
    if (rec_flush) begin
      rec_queue.delete();
      rec_presented = 0;
      rec_tvalid <= 1'b0;
      rec_flush = 0;
    end else if (!rec_presented && !rec_pause && rec_queue.size() > 0) begin
      if (rec_gap_percent == 0 || int'(rec_random.next() % 100) >= rec_gap_percent) begin
        b = rec_queue.pop_front();
        rec_tdata <= b.data;
        rec_tlast <= b.last;
        rec_tuser <= b.user;
        rec_tvalid <= 1'b1;
        rec_presented = 1;
      end
    end

    // candidate output
    if (core_checks && core_low_edges == 0) begin
      if (second_due && cand_ready === 1'b1 && cand_valid !== 1'b1)
        bench_error("second beat of a candidate not offered in the cycle after the first with cand_ready high");
      if (stall_seen && (cand_valid !== 1'b1 || cand_data !== stall_data || cand_last !== stall_last))
        bench_error("candidate beat changed or withdrawn before it was taken");
    end
    second_due = 0;
    // the ports are defined only from the sixth edge of a core reset, and a
    // gate-level start from random state can show a beat before then, so
    // nothing is taken while the reset is held
    if (core_low_edges == 0 && cand_valid === 1'b1 && cand_ready === 1'b1) begin
      if (latency_armed) begin
        latency_measured = core_cycle - 1 - last_beat_cycle;
        latency_armed = 0;
      end
      if (rate_on && !cand_phase) begin
        if (rate_count == 0)
          rate_first = core_cycle;
        rate_last = core_cycle;
        rate_count++;
      end
      if (!cand_phase && cand_last !== 1'b1)
        second_due = 1;
      if (frames_deferred)
        hold_candidate_beat(cand_data, cand_last);
      else
        take_candidate_beat(cand_data, cand_last);
    end else if (latency_armed && cand_valid === 1'b1) begin
      latency_measured = core_cycle - 1 - last_beat_cycle;
      latency_armed = 0;
    end
    stall_seen = (cand_valid === 1'b1) && (cand_ready !== 1'b1) && (core_rst_n === 1'b1);
    stall_data = cand_data;
    stall_last = cand_last;

    case (ready_mode)
      READY_HIGH: cand_ready <= 1'b1;
      READY_LOW: cand_ready <= 1'b0;
      READY_RANDOM: cand_ready <= int'(cand_random.next() % 100) < ready_percent;
      default: begin
        if (ready_run <= 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? int'(cand_random.next() % 300) + 1 : int'(cand_random.next() % 900) + 1;
        end
        ready_run--;
        cand_ready <= ready_level;
      end
    endcase
  end

  // ring clock domain: ring host and ring port checks

  always @(posedge ring_clk) begin
    ring_word_t w;
    logic [15:0] h;

    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_in_header = 1;
      ring_read_served = 0;
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end

    if (ring_checks) begin
      if (ring_low_edges >= 6 && ring_out_valid !== 1'b0)
        bench_error("ring_out_valid is not low during ring reset");
      if (ring_low_edges == 0 && ring_high_edges > 1) begin
        if (ring_out_valid !== ring_prev_valid)
          bench_error($sformatf("ring_out_valid is %0b one ring cycle after ring_in_valid %0b", ring_out_valid, ring_prev_valid));
        else if (ring_prev_valid && !ring_prev_any && ring_out_data !== ring_prev_expect)
          bench_error($sformatf("ring word 0x%04h returned as 0x%04h, expected 0x%04h", ring_prev_expect, ring_out_data, ring_prev_expect));
      end
    end
    if (ring_out_valid === 1'b1 && ring_low_edges == 0)
      host.rx.push_back(ring_out_data);

    // expected output of the word now at the input
    ring_prev_valid = (ring_in_valid === 1'b1) && (ring_rst_n === 1'b1);
    if (ring_prev_valid && ring_stamps_on)
      ring_stamps.push_back(now_ps());
    ring_prev_any = 0;
    ring_prev_expect = ring_in_data;
    if (ring_prev_valid) begin
      if (ring_in_header) begin
        h = ring_in_data;
        ring_read_served = 0;
        if (!h[14] && h[13:8] == 6'd0) begin
          h[14] = 1'b1;
          ring_read_served = !h[15];
        end else if (!h[14]) begin
          h[13:8] = h[13:8] - 6'd1;
        end
        ring_prev_expect = h;
      end else begin
        ring_prev_any = ring_read_served;
      end
      ring_in_header = !ring_in_header;
    end

    if (host.tx.size() > 0) begin
      w = host.tx.pop_front();
      ring_in_valid <= w.valid;
      ring_in_data <= w.valid ? w.data : 16'(ring_random.next());
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'(ring_random.next());
    end
    host.ticks++;
    -> host.tick;
  end

  // clocks

  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    #(ring_phase_ns);
    forever begin
      #5.0;
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
    end
  end

  // waiting

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(real duration);
    #(duration);
  endtask

  // configuration

  // writes the shadow set and commits it, without waiting for the core
  task automatic commit_set(bit enable, int width, int height, int size);
    host.write(REG_FRAME_WIDTH, 16'(width));
    host.write(REG_FRAME_HEIGHT, 16'(height));
    host.write(REG_CAND_SIZE, 16'(size));
    host.write(REG_CONTROL, {15'd0, enable});
    host.write(REG_CONTROL, {14'd0, 1'b1, enable});
    fr.stage(enable, width & 1023, height & 1023, size & 3);
  endtask

  task automatic configure(bit enable, int width, int height, int size);
    commit_set(enable, width, height, size);
    host.wait_commit();
  endtask

  // counters and status, once the status transfers have caught up
  task automatic check_counters(string what);
    wait_ns(600.0);
    host.expect_reg(REG_FRAME_COUNT, 16'(fr.frame_count), what);
    host.expect_reg(REG_DROP_COUNT, 16'(fr.drop_count), what);
    host.expect_reg(REG_ERROR_COUNT, 16'(fr.error_count), what);
    host.expect_reg(REG_CAND_COUNT_LO, 16'(cand_count), what);
    host.expect_reg(REG_CAND_COUNT_HI, 16'(cand_count >> 16), what);
  endtask

  task automatic check_status(logic [3:0] expected, string what);
    wait_ns(600.0);
    host.expect_reg(REG_STATUS, {12'd0, expected}, what);
  endtask

  // resets

  // junk words are offered on the ring while its reset is held
  task automatic ring_reset_pulse(int ring_cycles, int junk_words);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b0;
    host.tx.delete();
    for (int i = 0; i < junk_words; i++)
      host.tx.push_back('{1'b1, 16'(gen.next())});
    host.wait_ticks(ring_cycles);
    #2.5;
    ring_rst_n = 1'b1;
    host.clear_shadow();
    fr.stage(0, 0, 0, 0);
    host.wait_ticks(RING_NODE_SETTLE);
    host.rx.delete();
  endtask

  task automatic both_reset_pulse();
    int core_edges;
    int ring_edges;
    @(posedge core_clk);
    #(core_high_ns / 2.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rec_flush = 1;
    host.tx.delete();
    core_edges = 0;
    ring_edges = 0;
    fork
      while (core_edges < CORE_RESET_MIN) begin
        @(posedge core_clk);
        core_edges++;
      end
      while (ring_edges < RING_RESET_MIN) begin
        @(posedge ring_clk);
        ring_edges++;
      end
    join
    @(posedge core_clk);
    #(core_high_ns / 2.0);
    fr.reset();
    fr.stage(0, 0, 0, 0);
    cand_phase = 0;
    cand_count = 0;
    host.clear_shadow();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    host.wait_ticks(RING_NODE_SETTLE);
    host.rx.delete();
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ns(120.0);
    core_checks = 1;
    ring_checks = 1;
    @(posedge core_clk);
    #(core_high_ns / 2.0);
    core_rst_n = 1'b1;
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    host.wait_ticks(RING_NODE_SETTLE);
    host.rx.delete();
  endtask

  task automatic send_beats();
    foreach (gen.beats[i])
      rec_queue.push_back(gen.beats[i]);
  endtask

  task automatic send_frame(int width, int height, int style);
    gen.set_style(style);
    gen.make_frame(width, height);
    send_beats();
  endtask

  // waits until the frame start most recently queued has been taken
  task automatic wait_started(longint starts, int limit);
    int cycles;
    cycles = 0;
    while (starts_taken < starts && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (starts_taken < starts)
      bench_error("frame start not taken");
  endtask

  task automatic wait_drained(int limit, string what);
    int cycles;
    cycles = 0;
    while ((rec_queue.size() > 0 || rec_presented || fr.expected.size() > 0) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (rec_queue.size() > 0 || rec_presented)
      bench_error($sformatf("%s: %0d record beats not taken", what, rec_queue.size() + int'(rec_presented)));
    if (fr.expected.size() > 0)
      bench_error($sformatf("%s: %0d candidates missing, next %s", what, fr.expected.size(), fit_text(fr.expected[0])));
    fr.expected.delete();
    core_wait(40);
  endtask

  task automatic end_checks(string what);
    int mode;
    mode = ready_mode;
    ready_mode = READY_HIGH;
    wait_drained(100000, what);
    core_wait(200);
    if (fr.disabled_starts != 0)
      bench_error($sformatf("%s: %0d frame starts taken while the engine was disabled", what, fr.disabled_starts));
    check_counters(what);
    check_status(4'b0101, what);
    ready_mode = mode;
  endtask

  // model self-check with hand-worked candidates

  task automatic check_model();
    frame_model m;
    fit_t f;
    if (check_div_lut() != 0)
      bench_error("model divisor table differs from the AV1 specification");

    m = new(8, 8, 0);
    m.set_record(1, 1, {4'd4, 60'd0});
    m.set_record(0, 1, {4'd4, 60'd0});
    m.set_record(1, 0, {4'd4, 60'd0});
    m.set_record(0, 0, {4'd5, 60'd0});
    m.set_record(0, 2, {4'd4, 60'd0});
    f = m.fit(0, 0, 3, 0);
    if (f.num_samples != 3 || f.det != 2689456 || f.div_index != 72 || f.p[0] != -693 || f.p[1] != -693 ||
        f.p[2] != 65599 || f.p[3] != 0 || f.p[4] != 0 || f.p[5] != 65599 || f.alpha != 64 || f.beta != 0 ||
        f.gamma != 0 || f.delta != 64 || !f.warp_valid || f.above_mask != 1 || f.left_mask != 1)
      bench_error($sformatf("model, three samples: %s", fit_text(f)));

    m.set_record(1, 1, {4'd8, 60'd0});
    m.set_record(0, 1, {4'd8, 30'd0, 15'd300, 15'd0});
    m.set_record(0, 0, {4'd1, 60'd0});
    f = m.fit(0, 0, 3, 0);
    if (f.num_samples != 1 || f.det != 0 || f.ls_valid || f.p[0] != 0 || f.p[2] != 65536 ||
        f.p[5] != 65536 || !f.shear_valid || f.warp_valid)
      bench_error($sformatf("model, fallback outside LS_MV_MAX: %s", fit_text(f)));

    m.set_record(0, 1, {4'd8, 30'd0, 15'd20, 15'd0});
    f = m.fit(0, 0, 3, 0);
    if (f.num_samples != 1 || f.det != 3632 || f.div_index != 198 || f.p[0] != 74184 || f.p[1] != -33 ||
        f.p[2] != 66983 || f.p[3] != -8191 || f.p[4] != 0 || f.p[5] != 65539 || f.alpha != 1472 ||
        f.beta != -8192 || f.gamma != 0 || f.delta != 0 || !f.shear_valid || !f.clamp_low[3])
      bench_error($sformatf("model, fallback sample: %s", fit_text(f)));
  endtask

  // tests

  task automatic measure_latency(int size);
    configure(1, 8, 8, size);
    core_wait(200);
    latency_measured = -1;
    latency_armed = 1;
    send_frame(8, 8, STYLE_SMOOTH);
    wait_drained(20000, "latency superblock");
    if (latency_armed || latency_measured < 0)
      bench_error($sformatf("no candidate for the latency superblock at S = %0d", 8 << size));
    latency_armed = 0;
  endtask

  task automatic measure_rate(int width, int height, int size, output real cycles_per_fit);
    rate_count = 0;
    rate_on = 1;
    send_frame(width, height, STYLE_MIXED);
    wait_drained(200000, "rate frame");
    rate_on = 0;
    if (rate_count < 2) begin
      bench_error("too few candidates for a rate");
      cycles_per_fit = 0.0;
    end else
      cycles_per_fit = real'(rate_last - rate_first) / real'(rate_count - 1);
    $display("S = %0d, %0d candidates from cycle %0d to %0d: %0.3f cycles a fit",
             8 << size, rate_count, rate_first, rate_last, cycles_per_fit);
  endtask

  task automatic test_workload();
    real rate;
    longint latency;
    longint worst;
    power_up();
    ready_mode = READY_HIGH;
    rec_gap_percent = 0;

    // latency from the last record beat, one superblock into an idle engine
    worst = -1;
    for (int size = 3; size >= 0; size--) begin
      measure_latency(size);
      latency = latency_measured - GATHER_DELAY[size];
      $display("S = %0d: %0d cycles from the last record beat to cand_valid, %0d after the gather delay",
               8 << size, latency_measured, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE latency_cycles %0d", worst);

    // sustained rate over twelve superblocks
    configure(1, 32, 24, 0);
    measure_rate(32, 24, 0, rate);
    $display("FIGURE cycles_per_fit %0.3f", rate);

    // two more frames back to back
    configure(1, 20, 9, 0);
    send_frame(20, 9, STYLE_SMOOTH);
    wait_started(starts_taken + 1, 4000);
    configure(1, 9, 17, 0);
    send_frame(9, 17, STYLE_WILD);
    end_checks("workload");
  endtask

  task automatic test_sustained16();
    real rate;
    power_up();
    ready_mode = READY_HIGH;
    rec_gap_percent = 0;
    configure(1, 40, 16, 1);
    measure_rate(40, 16, 1, rate);
    $display("FIGURE cycles_per_fit %0.3f", rate);
    configure(1, 17, 23, 1);
    send_frame(17, 23, STYLE_SMOOTH);
    end_checks("sustained16");
  endtask

  task automatic test_large();
    power_up();
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    rec_gap_percent = 10;
    configure(1, 48, 40, 2);
    send_frame(48, 40, STYLE_MIXED);
    wait_started(starts_taken + 1, 4000);
    configure(1, 40, 48, 3);
    send_frame(40, 48, STYLE_SMOOTH);
    wait_started(starts_taken + 1, 40000);
    configure(1, 27, 13, 3);
    send_frame(27, 13, STYLE_WILD);
    wait_started(starts_taken + 1, 40000);
    configure(1, 21, 30, 2);
    send_frame(21, 30, STYLE_AFFINE);
    end_checks("large");
  endtask

  task automatic test_random();
    int size;
    int width;
    int height;
    int limit;
    longint starts;
    power_up();
    host.gap_max = 2;
    starts = 0;
    for (int i = 0; i < 14; i++) begin
      size = gen.rand_range(0, 3);
      limit = (size == 0) ? 20 : (size == 1) ? 28 : 40;
      width = gen.rand_range(1, limit);
      height = gen.rand_range(1, limit);
      if (i > 0)
        wait_started(starts, 100000);
      configure(1, width, height, size);
      rec_gap_percent = gen.chance(30) ? 0 : gen.rand_range(5, 70);
      case (gen.rand_range(0, 3))
        0: ready_mode = READY_HIGH;
        1: ready_mode = READY_BURSTS;
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = gen.rand_range(20, 95);
        end
      endcase
      send_frame(width, height, gen.rand_range(STYLE_SMOOTH, STYLE_WILD));
      starts++;
      $display("frame %0d: %0d x %0d records, S = %0d, gaps %0d%%, ready mode %0d",
               i, width, height, 8 << size, rec_gap_percent, ready_mode);
    end
    end_checks("random");
  endtask

  task automatic push_junk(int count, int last_at, int user_at);
    for (int i = 0; i < count; i++)
      rec_queue.push_back(gen.junk_beat(i == last_at, i == user_at));
  endtask

  task automatic test_malformed();
    longint starts;
    power_up();
    host.gap_max = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    rec_gap_percent = 20;
    configure(1, 16, 16, 1);

    // beats before the first frame start
    push_junk(3, 1, -1);
    send_frame(16, 16, STYLE_MIXED);

    // rec_tlast early, missing and late
    gen.set_style(STYLE_MIXED);
    gen.make_frame(16, 16);
    gen.beats[5].last = 1;
    gen.beats[63].last = 0;
    gen.beats[76].last = 1;
    send_beats();

    // frame start inside the second superblock, then a whole frame
    gen.set_style(STYLE_SMOOTH);
    gen.make_frame(16, 16);
    gen.beats = gen.beats[0:44];
    send_beats();
    send_frame(16, 16, STYLE_MIXED);

    // beats after the frame's last superblock
    push_junk(2, 1, -1);

    // short frame of two superblocks, a frame of one beat, a whole frame
    gen.set_style(STYLE_MIXED);
    gen.make_frame(16, 16);
    gen.beats = gen.beats[0:63];
    send_beats();
    gen.beats = gen.beats[0:0];
    send_beats();
    send_frame(16, 16, STYLE_SMOOTH);
    starts = 7;
    wait_started(starts, 40000);

    // frames over the limits and of zero size are dropped
    configure(1, 513, 8, 3);
    push_junk(64, 31, 0);
    starts++;
    wait_started(starts, 40000);
    configure(1, 8, 545, 3);
    push_junk(64, 31, 0);
    starts++;
    wait_started(starts, 40000);
    configure(1, 0, 8, 3);
    push_junk(32, 31, 0);
    starts++;
    wait_started(starts, 40000);

    // edge superblocks with codes outside the frame
    configure(1, 13, 11, 1);
    gen.set_style(STYLE_MIXED);
    gen.dirty_edges = 1;
    gen.make_frame(13, 11);
    send_beats();
    starts++;
    wait_started(starts, 40000);
    configure(1, 11, 13, 0);
    gen.set_style(STYLE_WILD);
    gen.dirty_edges = 1;
    gen.make_frame(11, 13);
    send_beats();

    wait_drained(200000, "malformed");
    if (fr.error_count != 11 || fr.drop_count != 3 || fr.frame_count != 9)
      bench_error($sformatf("reference framing gives %0d errors, %0d drops, %0d frames; 11, 3 and 9 were planned",
                            fr.error_count, fr.drop_count, fr.frame_count));
    end_checks("malformed");
  endtask

  task automatic test_config();
    logic [15:0] value;
    logic [15:0] status;
    logic [7:0] unused[6];
    longint beats;
    longint starts;
    power_up();
    ready_mode = READY_HIGH;
    rec_gap_percent = 0;

    // reset values
    host.check_shadow("reset values");
    check_counters("reset values");
    check_status(4'b0101, "reset values");

    // register widths and read-back
    host.gap_max = 3;
    host.write(REG_FRAME_WIDTH, 16'hFFFF);
    host.write(REG_FRAME_HEIGHT, 16'hFFFF);
    host.write(REG_CAND_SIZE, 16'hFFFF);
    host.write(REG_CONTROL, 16'hFFFD);
    host.check_shadow("all ones written");
    host.write(REG_FRAME_WIDTH, 16'h0155);
    host.write(REG_FRAME_HEIGHT, 16'h02AA);
    host.write(REG_CAND_SIZE, 16'h0002);
    host.write(REG_CONTROL, 16'h0000);
    host.check_shadow("patterns written");

    // unlisted and read-only addresses
    unused = '{8'h05, 8'h07, 8'h0E, 8'h10, 8'h80, 8'hFF};
    foreach (unused[i]) begin
      host.write(unused[i], 16'hA5A5);
      host.expect_reg(unused[i], 16'h0000, "unlisted address");
    end
    host.write(REG_ID, 16'h0000);
    host.write(REG_STATUS, 16'hFFFF);
    host.write(REG_FRAME_COUNT, 16'h1234);
    host.write(REG_ERROR_COUNT, 16'h1234);
    host.write(REG_CAND_COUNT_LO, 16'h1234);
    host.check_shadow("read-only writes");
    check_counters("read-only writes");

    // packets for other nodes and packets already served
    host.raw(ring_header(1, 0, 1, REG_FRAME_WIDTH), 16'h0123, ring_header(1, 0, 0, REG_FRAME_WIDTH), 16'h0123, "write, one hop");
    host.raw(ring_header(0, 0, 3, REG_ID), 16'hBEEF, ring_header(0, 0, 2, REG_ID), 16'hBEEF, "read, three hops");
    host.raw(ring_header(1, 0, 63, REG_CAND_SIZE), 16'h0001, ring_header(1, 0, 62, REG_CAND_SIZE), 16'h0001, "write, 63 hops");
    host.raw(ring_header(1, 1, 0, REG_FRAME_HEIGHT), 16'h0077, ring_header(1, 1, 0, REG_FRAME_HEIGHT), 16'h0077, "served write");
    host.raw(ring_header(0, 1, 0, REG_ID), 16'h1111, ring_header(0, 1, 0, REG_ID), 16'h1111, "served read");
    host.raw(ring_header(1, 1, 9, REG_CONTROL), 16'h0003, ring_header(1, 1, 9, REG_CONTROL), 16'h0003, "served write, nine hops");
    host.check_shadow("packets for other nodes");

    // several packets back to back
    host.gap_max = 0;
    for (int i = 0; i < 4; i++) begin
      host.tx.push_back('{1'b1, ring_header(0, 0, 0, REG_ID)});
      host.tx.push_back('{1'b1, 16'h5555});
    end
    host.wait_ticks(12);
    if (host.rx.size() != 8)
      bench_error($sformatf("%0d words returned for four packets", host.rx.size()));
    while (host.rx.size() >= 2) begin
      value = host.rx.pop_front();
      if (value !== ring_header(0, 1, 0, REG_ID))
        bench_error($sformatf("back-to-back read returned header 0x%04h", value));
      value = host.rx.pop_front();
      if (value !== ENGINE_ID)
        bench_error($sformatf("back-to-back read returned 0x%04h", value));
    end
    host.rx.delete();
    host.gap_max = 2;

    // a frame start waits while the engine is disabled
    configure(1, 16, 16, 1);
    send_frame(16, 16, STYLE_MIXED);
    wait_drained(40000, "first frame");
    configure(0, 16, 16, 1);
    starts = starts_taken;
    send_frame(16, 16, STYLE_SMOOTH);
    wait_ns(1500.0);
    if (starts_taken != starts)
      bench_error("frame start taken while the engine is disabled");
    if (rec_tready !== 1'b0)
      bench_error("rec_tready is high with a frame start waiting on a disabled engine");
    configure(1, 16, 16, 1);
    wait_drained(40000, "frame after enable");

    // commit while candidates are held back: the new set waits for the next frame
    ready_mode = READY_LOW;
    configure(1, 64, 8, 0);
    beats = beats_taken;
    send_frame(64, 8, STYLE_MIXED);
    wait_started(starts_taken + 1, 4000);
    core_wait(4000);
    if (beats_taken - beats >= 256)
      bench_error("all record beats taken with cand_ready held low");
    check_status(4'b1100, "candidates held back");
    configure(1, 24, 16, 2);
    send_frame(24, 16, STYLE_SMOOTH);
    core_wait(500);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_drained(100000, "commit during a frame");
    ready_mode = READY_HIGH;

    // width and height written apart, with a frame between them: the frame
    // keeps the committed set, and the new pair applies whole after its commit
    configure(1, 16, 8, 1);
    host.write(REG_FRAME_WIDTH, 16'd40);
    core_wait(2000);
    send_frame(16, 8, STYLE_MIXED);
    wait_drained(40000, "width written without a commit");
    host.write(REG_FRAME_HEIGHT, 16'd24);
    host.write(REG_CONTROL, 16'h0003);
    fr.stage(1, 40, 24, 1);
    host.wait_commit();
    send_frame(40, 24, STYLE_MIXED);
    wait_drained(60000, "width and height committed together");

    // two commits before a frame: the later set applies
    commit_set(1, 8, 8, 3);
    commit_set(1, 24, 8, 1);
    host.wait_commit();
    send_frame(24, 8, STYLE_MIXED);
    wait_drained(40000, "two commits");

    // commit with the frame start already waiting behind a running frame
    configure(1, 17, 9, 2);
    send_frame(17, 9, STYLE_SMOOTH);
    wait_started(starts_taken + 1, 4000);
    configure(1, 9, 17, 3);
    send_frame(9, 17, STYLE_MIXED);

    host.check_shadow("end");
    end_checks("config");
  endtask

  task automatic test_reset();
    logic [15:0] status;
    int frames_before;
    int cands_before;
    longint beats_before;
    power_up();
    host.gap_max = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    rec_gap_percent = 20;
    configure(1, 24, 16, 1);

    // core reset in mid-traffic, next frame offered as reset ends
    beats_before = beats_taken;
    send_frame(24, 16, STYLE_MIXED);
    while (beats_taken - beats_before < 90)
      @(posedge core_clk);
    gen.set_style(STYLE_SMOOTH);
    gen.make_frame(24, 16);
    core_reset_with_frame(60, 5);
    wait_drained(60000, "frame after core reset");
    check_counters("after core reset");

    // status held through a core reset, commit pending while the core is in reset
    frames_before = fr.frame_count;
    cands_before = int'(cand_count);
    @(posedge core_clk);
    #(core_high_ns / 2.0);
    core_rst_n = 1'b0;
    wait_ns(300.0);
    send_frame(24, 16, STYLE_MIXED);
    host.expect_reg(REG_FRAME_COUNT, 16'(frames_before), "status during core reset");
    host.expect_reg(REG_CAND_COUNT_LO, 16'(cands_before), "status during core reset");

    // the transfer in flight may carry the set from before the commit, so the
    // same set is committed again and the frame gets it either way
    commit_set(1, 24, 16, 1);
    host.read(REG_STATUS, status);
    if (status[1] !== 1'b1)
      bench_error($sformatf("commit pending clear with the core in reset, STATUS 0x%04h", status));
    wait_ns(800.0);
    host.read(REG_STATUS, status);
    if (status[1] !== 1'b1)
      bench_error($sformatf("commit pending clear with the core in reset, STATUS 0x%04h", status));
    @(posedge core_clk);
    #(core_high_ns / 2.0);
    fr.reset();
    cand_count = 0;
    cand_phase = 0;
    core_rst_n = 1'b1;
    host.wait_commit();
    wait_drained(40000, "frame offered during a long core reset");
    check_counters("after a long core reset");

    // ring reset in mid-traffic: the frame finishes, the next one waits
    configure(1, 24, 16, 1);
    beats_before = beats_taken;
    send_frame(24, 16, STYLE_MIXED);
    while (beats_taken - beats_before < 90)
      @(posedge core_clk);
    ring_reset_pulse(12, 8);
    host.expect_reg(REG_ID, ENGINE_ID, "first packet after ring reset");
    host.check_shadow("after ring reset");
    wait_drained(60000, "frame across a ring reset");
    wait_ns(1000.0);
    send_frame(16, 16, STYLE_SMOOTH);
    wait_ns(2000.0);
    if (rec_presented !== 1'b1 || rec_tuser !== 1'b1)
      bench_error("frame start taken after ring reset without a commit");
    configure(1, 16, 16, 2);
    wait_drained(40000, "frame after ring reset");

    // ring reset with half a packet in the node
    host.tx.push_back('{1'b1, ring_header(1, 0, 0, REG_FRAME_WIDTH)});
    host.wait_ticks(2);
    ring_reset_pulse(RING_RESET_MIN, 0);
    host.expect_reg(REG_ID, ENGINE_ID, "after ring reset in a packet");
    host.check_shadow("after ring reset in a packet");
    configure(1, 12, 20, 1);
    send_frame(12, 20, STYLE_WILD);
    end_checks("reset");
  endtask

  // core reset at the minimum length, with beats offered from the last reset cycle on
  task automatic core_reset_with_frame(int core_cycles, int ring_cycles);
    int core_edges;
    int ring_edges;
    @(posedge core_clk);
    #(core_high_ns / 2.0);
    core_rst_n = 1'b0;
    rec_flush = 1;
    core_edges = 0;
    ring_edges = 0;
    fork
      while (core_edges < core_cycles) begin
        @(posedge core_clk);
        core_edges++;
      end
      while (ring_edges < ring_cycles) begin
        @(posedge ring_clk);
        ring_edges++;
      end
    join
    #(core_high_ns / 2.0);
    fr.reset();
    cand_phase = 0;
    cand_count = 0;
    send_beats();
    @(posedge core_clk);
    #(core_high_ns / 2.0);
    core_rst_n = 1'b1;
  endtask

  task automatic random_traffic_frame(output int width, output int height, output int size);
    size = gen.rand_range(0, 3);
    width = gen.rand_range(1, (size == 0) ? 16 : 32);
    height = gen.rand_range(1, (size == 0) ? 16 : 32);
    rec_gap_percent = gen.rand_range(0, 40);
    ready_mode = gen.chance(50) ? READY_RANDOM : READY_BURSTS;
    ready_percent = gen.rand_range(30, 95);
  endtask

  task automatic test_reset_min();
    int width;
    int height;
    int size;
    longint beats_before;
    power_up();
    host.gap_max = 1;

    // random traffic, then a reset of the minimum length at a random cycle
    for (int i = 0; i < 6; i++) begin
      random_traffic_frame(width, height, size);
      configure(1, width, height, size);
      send_frame(width, height, gen.rand_range(STYLE_SMOOTH, STYLE_WILD));
      core_wait(gen.rand_range(20, 1500));
      $display("reset %0d (%0s) at cycle %0d, %0d beats taken", i,
               (i % 3 == 0) ? "core" : (i % 3 == 1) ? "ring" : "both", core_cycle, beats_taken);
      case (i % 3)
        0: begin
          gen.set_style(STYLE_MIXED);
          gen.make_frame(width, height);
          core_reset_with_frame(CORE_RESET_MIN, RING_RESET_MIN);
          wait_drained(100000, "frame after a core reset");
        end
        1: begin
          ring_reset_pulse(RING_RESET_MIN, 0);
          wait_drained(100000, "frame across a ring reset");
          wait_ns(1000.0);
          random_traffic_frame(width, height, size);
          configure(1, width, height, size);
          send_frame(width, height, STYLE_MIXED);
          wait_drained(100000, "frame after a ring reset");
        end
        default: begin
          both_reset_pulse();
          random_traffic_frame(width, height, size);
          configure(1, width, height, size);
          send_frame(width, height, STYLE_MIXED);
          wait_drained(100000, "frame after both resets");
        end
      endcase
    end
    check_counters("after random resets");

    // core reset started in each cycle of a configuration transfer
    ready_mode = READY_HIGH;
    rec_gap_percent = 0;
    host.gap_max = 0;
    for (int offset = 0; offset < 132; offset += 3) begin
      // the set is committed again before the reset; both transfers carry the same set
      size = 2 + (offset / 3) % 2;
      configure(1, 8 + offset % 5, 8, size);
      host.write(REG_CONTROL, 16'h0003);
      core_wait(offset);
      gen.set_style(STYLE_SMOOTH);
      gen.make_frame(8 + offset % 5, 8);
      core_reset_with_frame(CORE_RESET_MIN, RING_RESET_MIN);
      wait_drained(20000, $sformatf("core reset %0d cycles after a commit", offset));
    end

    // ring reset started in each ring cycle of a configuration transfer
    for (int offset = 0; offset < 16; offset++) begin
      commit_set(1, 8, 8, 3);
      host.wait_ticks(offset);
      ring_reset_pulse(RING_RESET_MIN, 0);
      configure(1, 9, 8, 2 + offset % 2);
      send_frame(9, 8, STYLE_SMOOTH);
      wait_drained(20000, $sformatf("ring reset %0d ring cycles after a commit", offset));
    end
    end_checks("reset_min");
  endtask

  // a frame whose candidates reach corner bins that the plan does not hold yet
  task automatic plan_frame(int width, int height, int size, bit force_keep);
    framer probe;
    planned_frame_t p;
    int hits[BIN_COUNT];
    bit fresh;
    p.width = width;
    p.height = height;
    p.size = size;
    gen.make_frame(width, height);
    p.beats = gen.beats;
    probe = new();
    probe.stage(1, width, height, size);
    foreach (p.beats[i])
      probe.beat(p.beats[i].data, p.beats[i].last, p.beats[i].user);
    foreach (hits[i])
      hits[i] = 0;
    foreach (probe.expected[i])
      mark_bins(probe.expected[i], hits);
    fresh = force_keep;
    foreach (hits[i])
      if (hits[i] > 0 && planned_bins[i] < 3)
        fresh = 1;
    if (fresh) begin
      foreach (hits[i])
        planned_bins[i] += hits[i];
      plan_queue.push_back(p);
    end
  endtask

  task automatic test_corners();
    int size;
    int width;
    int height;
    int trials;
    bit missing;
    power_up();
    ready_mode = READY_HIGH;
    rec_gap_percent = 0;
    host.gap_max = 0;
    plan_queue.delete();
    foreach (planned_bins[i])
      planned_bins[i] = 0;

    // largest sums: eight above samples at the far row, vector difference at the threshold
    gen.craft_frame(16, 16);
    for (int row = 0; row < 16; row++)
      for (int col = 0; col < 16; col++)
        gen.craft_set(row, col, 4, (row == 7) ? -64 : 0, 0);
    plan_frame(16, 16, 3, 1);
    for (int row = 0; row < 16; row++)
      for (int col = 0; col < 16; col++)
        gen.craft_set(row, col, 12 + col % 4, (row == 7) ? 40 : 0, (row == 7) ? -24 : 0);
    plan_frame(16, 16, 3, 1);

    // one scanned sample outside LS_MV_MAX, and candidates without samples
    gen.craft_frame(8, 8);
    gen.craft_set(1, 1, 8, 0, 0);
    gen.craft_set(0, 1, 8, 0, 300);
    gen.craft_set(1, 0, 4, 0, 0);
    gen.craft_set(0, 0, 1, 0, 0);
    gen.craft_set(2, 2, 9, 5, 5);
    gen.craft_set(1, 2, 9, -300, 0);
    gen.craft_set(3, 3, 6, 0, 0);
    plan_frame(8, 8, 0, 1);

    // fallback samples at both sides of the LS_MV_MAX test, in each direction
    gen.craft_frame(8, 8);
    for (int row = 0; row < 8; row++)
      for (int col = 0; col < 8; col++)
        gen.craft_set(row, col, 1, 0, 0);
    gen.craft_set(1, 1, 8, 0, 0);
    gen.craft_set(0, 1, 8, 0, 256);
    gen.craft_set(1, 3, 8, 0, 0);
    gen.craft_set(0, 3, 8, 0, -255);
    gen.craft_set(3, 1, 12, 0, 0);
    gen.craft_set(2, 1, 12, -256, 0);
    gen.craft_set(3, 3, 12, 0, 0);
    gen.craft_set(2, 3, 12, 255, 0);
    plan_frame(8, 8, 0, 1);

    // both ends of the divisor table: used positions chosen for the determinant
    gen.craft_frame(16, 16);
    for (int row = 0; row < 16; row++)
      for (int col = 0; col < 16; col++)
        gen.craft_set(row, col, 8, 0, 0);
    gen.craft_set(8, 8, 4, 0, 0);
    gen.craft_set(7, 10, 4, 0, 0);
    gen.craft_set(7, 13, 4, 0, 0);
    gen.craft_set(8, 7, 4, 0, 0);
    gen.craft_set(8, 0, 4, 0, 0);
    gen.craft_set(7, 0, 4, 0, 0);
    gen.craft_set(7, 1, 4, 0, 0);
    gen.craft_set(7, 4, 4, 0, 0);
    plan_frame(16, 16, 3, 1);

    // random search for the remaining corners
    trials = 0;
    while (trials < 400) begin
      missing = 0;
      foreach (planned_bins[i])
        if (planned_bins[i] < 3)
          missing = 1;
      if (!missing)
        break;
      size = gen.rand_range(0, 3);
      width = gen.rand_range(1, (size == 0) ? 8 : (size == 1) ? 16 : 24);
      height = gen.rand_range(1, (size == 0) ? 8 : (size == 1) ? 16 : 24);
      gen.set_style(gen.chance(70) ? STYLE_AFFINE : STYLE_WILD);
      plan_frame(width, height, size, 0);
      trials++;
    end
    $display("%0d frames planned from %0d trials", plan_queue.size(), trials);

    foreach (plan_queue[i]) begin
      if (i > 0)
        wait_started(starts_taken + 1, 40000);
      configure(1, plan_queue[i].width, plan_queue[i].height, plan_queue[i].size);
      gen.beats = plan_queue[i].beats;
      send_beats();
    end
    wait_drained(100000, "corners");

    // S = 64 superblocks in consecutive slots
    // At S = 64 the fit reads one superblock per intake unless both banks are full. The
    // first frame fills the output buffer, and both banks fill behind it. Superblocks of
    // column 0 take their above list from offsets 4 to 7 and those of column 1 from 0 to 3,
    // and every two superblocks in read order but the first two differ in above_mask.
    ready_mode = READY_LOW;
    configure(1, 8, 8, 0);
    send_frame(8, 8, STYLE_SMOOTH);
    wait_started(starts_taken + 1, 4000);
    configure(1, 12, 24, 3);
    gen.craft_frame(12, 24);
    for (int row = 0; row < 24; row++)
      for (int col = 0; col < 12; col++)
        gen.craft_set(row, col, (row % 8 == 7 && col < 4) ? 1 : 4 + col % 4, row - col, 2 * col - row);
    gen.make_frame(12, 24);
    send_beats();
    wait_started(starts_taken + 1, 4000);
    core_wait(1500);
    ready_mode = READY_HIGH;
    end_checks("corners");

    foreach (bin_hits[i]) begin
      $display("corner %-45s %0d", bin_name(i), bin_hits[i]);
      if (bin_hits[i] == 0)
        bench_error($sformatf("corner not reached: %s", bin_name(i)));
    end
  endtask

  task automatic test_frames();
    longint starts;
    power_up();
    host.gap_max = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 92;
    rec_gap_percent = 10;
    starts = starts_taken;

    configure(1, 240, 8, 0);
    send_frame(240, 8, STYLE_MIXED);
    starts++;
    wait_started(starts, 40000);
    configure(1, 512, 8, 1);
    send_frame(512, 8, STYLE_SMOOTH);
    starts++;
    wait_started(starts, 100000);
    configure(1, 37, 11, 2);
    send_frame(37, 11, STYLE_WILD);
    starts++;
    wait_started(starts, 100000);
    configure(1, 5, 544, 1);
    send_frame(5, 544, STYLE_MIXED);
    starts++;
    wait_started(starts, 100000);
    configure(1, 5, 545, 1);
    push_junk(64, 31, 0);
    starts++;
    wait_started(starts, 100000);
    configure(1, 512, 9, 3);
    send_frame(512, 9, STYLE_AFFINE);
    end_checks("frames");
  endtask

  // commit sweep

  // queues both frames of a trial and lets the first start go at its offset
  task automatic sweep_frames_at(int trial, int offset, longint commit_ps);
    sweep_frame_t f;
    while (rec_queue.size() > 0 || rec_presented)
      @(posedge core_clk);
    rec_pause = 1;
    f.trial = trial;
    f.offset = offset;
    f.busy = 0;
    f.old_set = trial % 2;
    f.new_set = (trial + 1) % 2;
    for (int i = 0; i < 2; i++) begin
      gen.set_style(STYLE_MIXED);
      gen.make_frame(8, 8);
      f.first = (i == 0);
      f.beats = gen.beats;
      sweep_queue.push_back(f);
      send_beats();
    end

    // the beat is offered after the edge two before its own
    do
      @(posedge core_clk);
    while (edges_after(commit_ps, now_ps()) < offset - 2);
    #(core_high_ns / 2.0);
    rec_pause = 0;
  endtask

  // lets the paused frame start go, to be taken the given number of core edges before the commit
  task automatic busy_start_at(int lag, longint commit_ps);
    do
      @(posedge core_clk);
    while (edges_after(now_ps(), commit_ps) > lag + 2);
    #(core_high_ns / 2.0);
    rec_pause = 0;
  endtask

  // one commit and its reads of STATUS
  task automatic commit_trial(int trial, int offset, longint start_tick, bit busy);
    int next;
    int polls;
    longint commit_ps;
    longint clear_ps;
    logic [15:0] words[$];
    logic [15:0] value;
    next = busy ? BUSY_OLD : trial % 2;
    do
      host.wait_ticks(1);
    while (host.ticks < start_tick);

    // the commit's data word is sampled three ring edges from now
    commit_ps = now_ps() + 3 * RING_PERIOD_PS;
    trial_commit_ps.push_back(commit_ps);
    fork
      if (busy)
        busy_start_at(offset, commit_ps);
      else
        sweep_frames_at(trial, offset, commit_ps);
    join_none

    // commit, the next set's shadow writes, then four reads of STATUS
    words = '{ring_header(1, 0, 0, REG_CONTROL), 16'h0003,
              ring_header(1, 0, 0, REG_FRAME_WIDTH), 16'(SWEEP_WIDTH[next]),
              ring_header(1, 0, 0, REG_FRAME_HEIGHT), 16'(SWEEP_HEIGHT[next]),
              ring_header(1, 0, 0, REG_CAND_SIZE), 16'(SWEEP_SIZE[next])};
    for (int i = 0; i < 4; i++) begin
      words.push_back(ring_header(0, 0, 0, REG_STATUS));
      words.push_back(16'(host.random.next()));
    end
    host.rx.delete();
    ring_stamps.delete();
    foreach (words[i])
      host.tx.push_back('{1'b1, words[i]});
    host.shadow_enable = 1;
    host.shadow_width = 16'(SWEEP_WIDTH[next]);
    host.shadow_height = 16'(SWEEP_HEIGHT[next]);
    host.shadow_size = 16'(SWEEP_SIZE[next]);
    for (int i = 0; i < 40 && host.rx.size() < words.size(); i++)
      host.wait_ticks(1);
    if (host.rx.size() != words.size() || ring_stamps.size() != words.size()) begin
      bench_error($sformatf("trial %0d: %0d of %0d ring words returned", trial, host.rx.size(), words.size()));
      trial_clear_ps.push_back(-1);
      host.rx.delete();
      return;
    end
    if (ring_stamps[1] != commit_ps)
      bench_error($sformatf("trial %0d: commit sampled at %0d ps, planned at %0d ps", trial, ring_stamps[1], commit_ps));

    // writes come back served and unchanged
    for (int i = 0; i < 8; i += 2) begin
      if (host.rx[i] !== (words[i] | 16'h4000) || host.rx[i + 1] !== words[i + 1])
        bench_error($sformatf("trial %0d: write 0x%04h 0x%04h returned 0x%04h 0x%04h",
                              trial, words[i], words[i + 1], host.rx[i], host.rx[i + 1]));
    end

    // first read after the commit that shows commit pending clear
    clear_ps = -1;
    for (int i = 8; i < 16; i += 2) begin
      value = host.rx[i + 1];
      if (host.rx[i] !== ring_header(0, 1, 0, REG_STATUS) || value[15:4] !== 12'd0 || value[2] !== 1'b1)
        bench_error($sformatf("trial %0d: STATUS read returned 0x%04h 0x%04h", trial, host.rx[i], value));
      if (clear_ps < 0 && value[1] === 1'b0)
        clear_ps = ring_stamps[i + 1];
    end
    host.rx.delete();
    polls = 0;
    while (clear_ps < 0 && polls < 30) begin
      host.read(REG_STATUS, value);
      polls++;
      if (value[1] === 1'b0)
        clear_ps = ring_stamps[$];
    end
    if (clear_ps < 0)
      bench_error($sformatf("trial %0d: commit pending never cleared", trial));
    trial_clear_ps.push_back(clear_ps);
  endtask

  // which set each frame took, against the rule for its start beat
  task automatic judge_sweep(int frames);
    sweep_frame_t f;
    longint start_ps;
    longint commit_ps;
    longint clear_ps;
    longint offset;
    logic [128:0] first;
    logic [128:0] second;
    int required;
    int taken;
    int size;
    int cycles;
    int count;
    for (int i = 0; i < frames; i++) begin
      cycles = 0;
      while ((sweep_queue.size() == 0 || start_stamps.size() == 0 || held_beats.size() < 2) && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
      if (sweep_queue.size() == 0 || start_stamps.size() == 0 || held_beats.size() < 2) begin
        bench_error($sformatf("sweep frame %0d: start or first candidate missing", i));
        return;
      end
      f = sweep_queue.pop_front();
      start_ps = start_stamps.pop_front();
      while (trial_clear_ps.size() <= f.trial)
        @(posedge core_clk);
      commit_ps = trial_commit_ps[f.trial];
      clear_ps = trial_clear_ps[f.trial];
      offset = f.busy ? edges_after(start_ps, commit_ps) : edges_after(commit_ps, start_ps);
      if (f.first && offset != f.offset)
        bench_error($sformatf("trial %0d: frame start taken at offset %0d, planned at %0d", f.trial, offset, f.offset));

      // The ring node captures the committed set one ring edge after the
      // commit at the earliest, and raises the request a ring cycle later, so
      // a beat up to the second core edge after that must take the old set.
      required = -1;
      if (start_ps < commit_ps + 2 * RING_PERIOD_PS + 2 * core_period_ps)
        required = f.old_set;
      else if (clear_ps >= 0 && start_ps > clear_ps)
        required = f.new_set;

      size = int'(held_beats[1][84:83]);
      if (size == SWEEP_SIZE[f.new_set])
        taken = f.new_set;
      else if (size == SWEEP_SIZE[f.old_set])
        taken = f.old_set;
      else begin
        bench_error($sformatf("trial %0d: frame started at offset %0d has size %0d, from neither set", f.trial, offset, size));
        taken = (required >= 0) ? required : f.old_set;
      end
      if (required >= 0 && taken != required && f.busy)
        bench_error($sformatf("trial %0d: frame start beat taken by the full engine at %0.3f ns, commit sampled %0d core cycles later at %0.3f ns, pending clear at %0.3f ns; the frame took set %0d (W8 %0d, H8 %0d, S %0d), but set %0d (W8 %0d, H8 %0d, S %0d), staged at its beat, applies",
                              f.trial, real'(start_ps) / 1000.0, offset, real'(commit_ps) / 1000.0, real'(clear_ps) / 1000.0,
                              taken, SWEEP_WIDTH[taken], SWEEP_HEIGHT[taken], 8 << SWEEP_SIZE[taken],
                              required, SWEEP_WIDTH[required], SWEEP_HEIGHT[required], 8 << SWEEP_SIZE[required]));
      else if (required >= 0 && taken != required)
        bench_error($sformatf("trial %0d: frame started %0d core cycles after the commit took the %0s set, the %0s one applies",
                              f.trial, offset, (taken == f.new_set) ? "new" : "old",
                              (required == f.new_set) ? "new" : "old"));
      if (required >= 0 && taken != required && f.first && f.busy)
        busy_wrong.push_back(offset);
      if (required >= 0)
        sweep_outcomes[(required == f.new_set) ? 1 : 0]++;
      else
        sweep_outcomes[(taken == f.new_set) ? 3 : 2]++;

      // Candidates are compared with the set taken. That is the set that
      // applies unless an error was reported above, and keeping to it holds
      // the later frames aligned with their candidates.
      fr.stage(1, SWEEP_WIDTH[taken], SWEEP_HEIGHT[taken], SWEEP_SIZE[taken]);
      foreach (f.beats[j])
        fr.beat(f.beats[j].data, f.beats[j].last, f.beats[j].user);
      count = fr.expected.size();
      cycles = 0;
      while (held_beats.size() < 2 * count && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
      while (fr.expected.size() > 0 && held_beats.size() >= 2) begin
        first = held_beats.pop_front();
        second = held_beats.pop_front();
        check_candidate(first, second, fr.expected.pop_front());
      end
      if (fr.expected.size() > 0) begin
        bench_error($sformatf("trial %0d: %0d candidates missing", f.trial, fr.expected.size()));
        fr.expected.delete();
      end
      sweep_judged++;
    end
  endtask

  // Frames fill the engine with cand_ready low, the timed frame's start beat
  // is taken, and the next set is committed behind it. cand_ready rises only
  // once commit pending has cleared, so the new set is staged in the core
  // while the frame start still waits in the engine.
  task automatic busy_trial(int trial, int lag);
    sweep_frame_t f;
    int cycles;
    int entered;
    f.trial = trial;
    f.offset = lag;
    f.busy = 1;
    f.old_set = BUSY_OLD;
    f.new_set = BUSY_NEW;
    ready_mode = READY_LOW;

    // frames ahead of the timed one
    for (int i = 0; i < BUSY_FILL; i++) begin
      gen.set_style(STYLE_MIXED);
      gen.make_frame(8, 8);
      f.first = 0;
      f.beats = gen.beats;
      sweep_queue.push_back(f);
      send_beats();
    end
    cycles = 0;
    while ((rec_queue.size() > 0 || rec_presented) && cycles < 2000 + 64 * BUSY_FILL) begin
      @(posedge core_clk);
      cycles++;
    end
    if (rec_queue.size() > 0 || rec_presented)
      bench_error($sformatf("trial %0d: %0d beats ahead of the timed frame not taken with cand_ready low",
                            trial, rec_queue.size() + int'(rec_presented)));

    // timed frame, held back until the engine has stalled
    rec_pause = 1;
    gen.set_style(STYLE_MIXED);
    gen.make_frame(8, 8);
    f.first = 1;
    f.beats = gen.beats;
    sweep_queue.push_back(f);
    send_beats();
    core_wait(BUSY_SETTLE);
    commit_trial(trial, lag, host.ticks + 1, 1);
    core_wait(BUSY_MARGIN);

    // the start beat and at most the next one are in
    entered = 32 - rec_queue.size() - int'(rec_presented);
    if (entered < 1 || entered > 2)
      bench_error($sformatf("trial %0d: %0d beats of the timed frame taken with cand_ready low, expected 1 or 2",
                            trial, entered));
    ready_mode = READY_HIGH;
  endtask

  task automatic test_commit_sweep();
    int trial;
    int frames;
    int first_trial;
    longint first_tick;
    power_up();
    ready_mode = READY_HIGH;
    rec_gap_percent = 0;
    host.gap_max = 0;
    configure(1, SWEEP_WIDTH[0], SWEEP_HEIGHT[0], SWEEP_SIZE[0]);
    host.write(REG_FRAME_WIDTH, 16'(SWEEP_WIDTH[1]));
    host.write(REG_FRAME_HEIGHT, 16'(SWEEP_HEIGHT[1]));
    host.write(REG_CAND_SIZE, 16'(SWEEP_SIZE[1]));
    core_wait(100);

    // Each offset up to SWEEP_PHASED_LAST is tried in SWEEP_PHASES trials of
    // a prime number of ring cycles, so its commits fall in every ring cycle
    // of a transfer loop of up to SWEEP_PHASES cycles.
    frames = 2 * ((SWEEP_PHASED_LAST - SWEEP_FIRST + 1) * SWEEP_PHASES + SWEEP_LAST - SWEEP_PHASED_LAST);
    frames_deferred = 1;
    ring_stamps_on = 1;
    sweep_judged = 0;
    fork
      judge_sweep(frames);
    join_none
    trial = 0;
    first_tick = host.ticks + 2;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
      for (int phase = 0; phase < ((offset <= SWEEP_PHASED_LAST) ? SWEEP_PHASES : 1); phase++) begin
        commit_trial(trial, offset, first_tick + longint'(trial) * SWEEP_TRIAL_TICKS, 0);
        trial++;
      end
    for (int i = 0; i < 4000 && sweep_judged < frames; i++)
      @(posedge core_clk);
    if (sweep_judged != frames)
      bench_error($sformatf("%0d of %0d sweep frames judged", sweep_judged, frames));
    $display("%0d trials, %0d frames: %0d had to take the old set and %0d the new one; of the others %0d took the old set and %0d the new one",
             trial, frames, sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2], sweep_outcomes[3]);

    // busy engine, from the old set with the new one in the shadow set
    first_trial = trial;
    configure(1, SWEEP_WIDTH[BUSY_OLD], SWEEP_HEIGHT[BUSY_OLD], SWEEP_SIZE[BUSY_OLD]);
    frames = (BUSY_LAST - BUSY_FIRST + 1) * (BUSY_FILL + 1);
    sweep_judged = 0;
    foreach (sweep_outcomes[i])
      sweep_outcomes[i] = 0;
    fork
      judge_sweep(frames);
    join_none
    for (int lag = BUSY_FIRST; lag <= BUSY_LAST; lag++) begin
      host.write(REG_FRAME_WIDTH, 16'(SWEEP_WIDTH[BUSY_NEW]));
      host.write(REG_FRAME_HEIGHT, 16'(SWEEP_HEIGHT[BUSY_NEW]));
      host.write(REG_CAND_SIZE, 16'(SWEEP_SIZE[BUSY_NEW]));
      core_wait(100);
      busy_trial(trial, lag);
      for (int i = 0; i < 20000 && sweep_judged < (trial - first_trial + 1) * (BUSY_FILL + 1); i++)
        @(posedge core_clk);

      // the commit left the old set in the shadow set
      host.write(REG_CONTROL, 16'h0003);
      host.wait_commit();
      trial++;
    end
    if (sweep_judged != frames)
      bench_error($sformatf("%0d of %0d busy sweep frames judged", sweep_judged, frames));
    frames_deferred = 0;
    ring_stamps_on = 0;
    $display("busy engine: %0d trials, %0d frames: %0d had to take the old set and %0d the new one; %0d timed starts took the new set",
             trial - first_trial, frames, sweep_outcomes[0], sweep_outcomes[1], busy_wrong.size());
    foreach (busy_wrong[i])
      $display("busy engine: commit %0d core cycles after the start beat, new set taken", busy_wrong[i]);
    end_checks("commit_sweep");
  endtask

  // main

  initial begin
    log = new();
    clocks_on = 0;
    core_cycle = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rec_tvalid = 1'b0;
    rec_tdata = '0;
    rec_tlast = 1'b0;
    rec_tuser = 1'b0;
    cand_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    rec_presented = 0;
    rec_flush = 0;
    rec_pause = 0;
    rec_gap_percent = 0;
    beats_taken = 0;
    starts_taken = 0;
    last_beat_cycle = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_level = 1;
    ready_run = 0;
    cand_phase = 0;
    cand_count = 0;
    cand_total = 0;
    stall_seen = 0;
    stall_data = '0;
    stall_last = 0;
    second_due = 0;
    mismatched_candidates = 0;
    mismatch_in_candidate = 0;
    foreach (bin_hits[i])
      bin_hits[i] = 0;
    latency_armed = 0;
    latency_measured = -1;
    rate_on = 0;
    rate_first = 0;
    rate_last = 0;
    rate_count = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_quiet = 0;
    core_checks = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_checks = 0;
    ring_prev_valid = 0;
    ring_prev_expect = 16'd0;
    ring_prev_any = 0;
    ring_in_header = 1;
    ring_read_served = 0;
    frames_deferred = 0;
    ring_stamps_on = 0;
    sweep_judged = 0;
    foreach (sweep_outcomes[i])
      sweep_outcomes[i] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    gen = new(64'h9E3779B97F4A7C15 ^ longint'(seed));
    rec_random = new(64'hD1B54A32D192ED03 ^ longint'(seed));
    cand_random = new(64'hA0761D6478BD642F ^ longint'(seed));
    ring_random = new(64'hE7037ED1A0B428DB ^ longint'(seed));
    host = new(log, 64'h94D049BB133111EB ^ longint'(seed));
    fr = new();
    core_high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    core_low_ns = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - core_high_ns;
    core_period_ps = longint'((core_high_ns + core_low_ns) * 1000.0);
    ring_phase_ns = 3.1 + real'(seed % 7) * 0.37;
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_high_ns + core_low_ns);

    // simulated time limit of each run, about four times what it needs
    case (test_name)
      "workload": watchdog_ns = 60000;
      "sustained16": watchdog_ns = 30000;
      "large": watchdog_ns = 50000;
      "random": watchdog_ns = 120000;
      "malformed": watchdog_ns = 50000;
      "config": watchdog_ns = 100000;
      "reset": watchdog_ns = 80000;
      "reset_min": watchdog_ns = 250000;
      "corners": watchdog_ns = 60000;
      "frames": watchdog_ns = 150000;
      "commit_sweep": watchdog_ns = 440000;
      default: watchdog_ns = 10000;
    endcase
    fork
      begin
        #(real'(watchdog_ns));
        $display("watchdog: run did not finish within %0d ns", watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    check_model();
    clocks_on = 1;

    case (test_name)
      "workload": test_workload();
      "sustained16": test_sustained16();
      "large": test_large();
      "random": test_random();
      "malformed": test_malformed();
      "config": test_config();
      "reset": test_reset();
      "reset_min": test_reset_min();
      "corners": test_corners();
      "frames": test_frames();
      "commit_sweep": test_commit_sweep();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d candidates compared, %0d with mismatches, %0d errors, %0d core cycles",
             cand_total, mismatched_candidates, log.errors, core_cycle);
    if (log.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
