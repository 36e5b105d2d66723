`timescale 1ns/1ps

module output_packer_tb;
  import mfr_pkg::*;

  logic clk = 1'b0;
  logic rst;
  logic rst_hs;
  logic res_valid;
  fit_result_t res;
  logic ob_wen;
  logic [6:0] ob_waddr;
  logic [127:0] ob_wdata;
  logic ob_ren;
  logic [6:0] ob_raddr;
  logic [127:0] ob_rdata;
  logic cand_valid;
  logic cand_ready;
  logic [127:0] cand_data;
  logic cand_last;
  logic beat_freed;
  logic evt_cand;
  logic idle;

  always #0.5 clk = !clk;

  output_packer dut (
    .clk        (clk),
    .rst        (rst),
    .rst_hs     (rst_hs),
    .res_valid  (res_valid),
    .res        (res),
    .ob_wen     (ob_wen),
    .ob_waddr   (ob_waddr),
    .ob_wdata   (ob_wdata),
    .ob_ren     (ob_ren),
    .ob_raddr   (ob_raddr),
    .ob_rdata   (ob_rdata),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .cand_last  (cand_last),
    .beat_freed (beat_freed),
    .evt_cand   (evt_cand),
    .idle       (idle)
  );

  sram_2p_128x64 u_out_buffer0 (
    .clk     (clk),
    .scan_en (1'b0),
    .wen     (ob_wen),
    .waddr   (ob_waddr),
    .wdata   (ob_wdata[63:0]),
    .ren     (ob_ren),
    .raddr   (ob_raddr),
    .rdata   (ob_rdata[63:0])
  );

  sram_2p_128x64 u_out_buffer1 (
    .clk     (clk),
    .scan_en (1'b0),
    .wen     (ob_wen),
    .waddr   (ob_waddr),
    .wdata   (ob_wdata[127:64]),
    .ren     (ob_ren),
    .raddr   (ob_raddr),
    .rdata   (ob_rdata[127:64])
  );

  // expected beats, built field by field from the candidate output tables
  function automatic logic [127:0] beat_of(fit_result_t r, bit second);
    logic [127:0] b;
    b = '0;
    if (!second) begin
      b[23:0] = r.p0;
      b[47:24] = r.p1;
      b[64:48] = r.p2;
      b[78:65] = r.p3;
      b[92:79] = r.p4;
      b[109:93] = r.p5;
      b[113:110] = r.ctx.num_samples;
      b[114] = r.ls_valid;
      b[115] = r.shear_valid;
      b[116] = r.warp_valid;
    end
    else begin
      b[15:0] = r.alpha;
      b[31:16] = r.beta;
      b[47:32] = r.gamma;
      b[63:48] = r.delta;
      b[73:64] = r.ctx.row8;
      b[82:74] = r.ctx.col8;
      b[84:83] = r.ctx.size;
      b[88:85] = r.ctx.code;
      b[90:89] = r.ctx.filter_y;
      b[92:91] = r.ctx.filter_x;
      b[100:93] = r.ctx.above_mask;
      b[108:101] = r.ctx.left_mask;
      b[109] = r.ctx.in_frame;
      b[110] = r.ctx.frame_start;
    end
    return b;
  endfunction

  function automatic fit_result_t random_result();
    logic [$bits(fit_result_t)-1:0] bits;
    for (int i = 0; i < $bits(fit_result_t); i += 32) begin
      bits = {bits[$bits(fit_result_t)-33:0], $urandom()};
    end
    return fit_result_t'(bits);
  endfunction

  logic [127:0] expected [$];
  int cycle = 0;
  int errors = 0;
  int beats_taken = 0;
  int cands_taken = 0;
  int freed = 0;
  int cand_events = 0;
  int credits = 128;
  int issued = 0;

  // write edge of each beat 0 into an empty buffer, for the latency check
  int empty_write_cycle = -1;
  int latency_checks = 0;
  int last_valid_cycle = -1;
  int longest_run = 0;
  int run = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // port monitor
  always @(posedge clk) begin
    if (!rst && !rst_hs) begin
      if (cand_valid && cand_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: beat with none expected", cycle);
          errors++;
        end
        else begin
          logic [127:0] want;
          want = expected.pop_front();
          if (cand_data !== want) begin
            $display("ERROR cycle %0d: beat %0d is %h, expected %h", cycle, beats_taken, cand_data, want);
            errors++;
          end
          if (cand_last !== beats_taken[0]) begin
            $display("ERROR cycle %0d: cand_last %b on beat %0d", cycle, cand_last, beats_taken);
            errors++;
          end
        end
        beats_taken++;
        if (cand_last) begin
          cands_taken++;
        end
        run++;
        if (run > longest_run) begin
          longest_run = run;
        end
      end
      else begin
        run = 0;
      end
      if (beat_freed) begin
        freed++;
        credits++;
      end
      if (evt_cand) begin
        cand_events++;
      end
    end
  end

  // latency from the write edge of beat 0 into an empty buffer and port
  logic watch;
  int watch_edge;

  always @(posedge clk) begin
    if (rst) begin
      watch <= 1'b0;
    end
    else if (res_valid && ob_wen && idle) begin
      watch <= 1'b1;
      watch_edge <= cycle;
    end
    else if (watch && cand_valid) begin
      watch <= 1'b0;
      latency_checks++;
      // sampled one edge after it rose
      if (cycle - watch_edge - 1 != 2) begin
        $display("ERROR cycle %0d: beat 0 on the port %0d cycles after its write edge, expected 2", cycle, cycle - watch_edge - 1);
        errors++;
      end
    end
  end

  // stimulus, driven on the falling edge
  task automatic issue_one();
    fit_result_t r;
    r = random_result();
    expected.push_back(beat_of(r, 1'b0));
    expected.push_back(beat_of(r, 1'b1));
    res = r;
    res_valid = 1'b1;
    credits -= 2;
    issued++;
    @(negedge clk);
    res_valid = 1'b0;
    res = random_result();
  endtask

  // one candidate every SPACING cycles while credits allow
  task automatic stream(int count, int spacing, int ready_percent);
    int sent;
    sent = 0;
    while (sent < count) begin
      cand_ready = (($urandom() % 100) < ready_percent);
      if (credits >= 2) begin
        issue_one();
        sent++;
        for (int i = 1; i < spacing; i++) begin
          cand_ready = (($urandom() % 100) < ready_percent);
          @(negedge clk);
        end
      end
      else begin
        @(negedge clk);
      end
    end
  endtask

  task automatic drain();
    cand_ready = 1'b1;
    while (expected.size() != 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int t0;
    int full_run_start;
    rst = 1'b1;
    rst_hs = 1'b1;
    res_valid = 1'b0;
    res = '0;
    cand_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    rst_hs = 1'b0;
    repeat (2) @(negedge clk);

    // single candidates into an empty buffer, port ready
    cand_ready = 1'b1;
    repeat (6) begin
      issue_one();
      repeat (9) @(negedge clk);
    end
    drain();

    // latency holds with the port not ready
    cand_ready = 1'b0;
    issue_one();
    repeat (6) @(negedge clk);
    drain();

    // write rate of one beat a cycle with the port ready: the port must never idle
    cand_ready = 1'b1;
    stream(200, 2, 100);
    drain();
    if (longest_run < 390) begin
      $display("ERROR: longest unbroken run of beats %0d at full rate, expected at least 390", longest_run);
      errors++;
    end
    $display("full rate: longest run of beats %0d", longest_run);

    // fill with the port stalled, then read out at one beat a cycle
    cand_ready = 1'b0;
    stream(64, 4, 0);
    // the port and its skid register hold two of the beats
    repeat (4) @(negedge clk);
    if (credits != 2) begin
      $display("ERROR: credits %0d with the buffer full, expected 2", credits);
      errors++;
    end
    repeat (10) @(negedge clk);
    longest_run = 0;
    t0 = cycle;
    drain();
    $display("drain of 128 beats: longest run %0d", longest_run);
    if (longest_run != 128) begin
      $display("ERROR: a full buffer drained with gaps, longest run %0d", longest_run);
      errors++;
    end

    // random backpressure at the slot rate and faster
    stream(300, 4, 50);
    stream(300, 2, 70);
    stream(300, 4, 95);
    stream(200, 3, 10);
    drain();

    // bursts of ready
    for (int i = 0; i < 200; i++) begin
      stream(1, 2, 100);
      cand_ready = 1'b0;
      repeat ($urandom() % 3) @(negedge clk);
    end
    drain();

    repeat (8) @(negedge clk);
    if (!idle) begin
      $display("ERROR: not idle after the drain");
      errors++;
    end
    if (cands_taken != issued || cand_events != issued) begin
      $display("ERROR: %0d issued, %0d taken, %0d evt_cand", issued, cands_taken, cand_events);
      errors++;
    end
    if (freed != 2 * issued || credits != 128) begin
      $display("ERROR: %0d beat_freed pulses for %0d beats, credits %0d", freed, 2 * issued, credits);
      errors++;
    end
    if (latency_checks < 8) begin
      $display("ERROR: only %0d latency checks", latency_checks);
      errors++;
    end
    $display("candidates %0d, beats %0d, latency checks %0d", issued, beats_taken, latency_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // credits never go negative, so the buffer never overflows
  always @(negedge clk) begin
    if (credits < 0) begin
      $display("ERROR cycle %0d: credits below zero", cycle);
      errors++;
    end
  end

endmodule
