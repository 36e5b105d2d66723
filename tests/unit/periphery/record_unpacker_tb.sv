`timescale 1ns/1ps

module record_unpacker_tb;
  import mfr_pkg::*;

  logic clk = 1'b0;
  logic rst;
  logic rst_hs;
  logic rec_tvalid;
  logic rec_tready;
  logic [127:0] rec_tdata;
  logic rec_tlast;
  logic rec_tuser;
  logic cfg_loaded;
  logic cfg_enable;
  logic [9:0] cfg_width;
  logic [9:0] cfg_height;
  logic [1:0] cfg_size;
  logic fb_wen;
  logic [6:0] fb_waddr;
  field_word_t fb_wdata;
  logic [7:0] fb_wr_ptr;
  logic [7:0] fb_rd_ptr;
  logic fb_ren;
  logic [6:0] fb_raddr;
  logic [63:0] fb_rdata;
  logic tag_valid;
  sb_tag_t tag;
  logic tag_pop;
  logic evt_frame;
  logic evt_drop;
  logic evt_error;
  logic frame_active;
  logic idle;

  always #0.5 clk = !clk;

  record_unpacker dut (
    .clk          (clk),
    .rst          (rst),
    .rst_hs       (rst_hs),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .rec_tuser    (rec_tuser),
    .cfg_loaded   (cfg_loaded),
    .cfg_enable   (cfg_enable),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_size     (cfg_size),
    .fb_wen       (fb_wen),
    .fb_waddr     (fb_waddr),
    .fb_wdata     (fb_wdata),
    .fb_wr_ptr    (fb_wr_ptr),
    .fb_rd_ptr    (fb_rd_ptr),
    .tag_valid    (tag_valid),
    .tag          (tag),
    .tag_pop      (tag_pop),
    .evt_frame    (evt_frame),
    .evt_drop     (evt_drop),
    .evt_error    (evt_error),
    .frame_active (frame_active),
    .idle         (idle)
  );

  sram_2p_128x64 u_field_buffer (
    .clk     (clk),
    .scan_en (1'b0),
    .wen     (fb_wen),
    .waddr   (fb_waddr),
    .wdata   (fb_wdata),
    .ren     (fb_ren),
    .raddr   (fb_raddr),
    .rdata   (fb_rdata)
  );

  typedef struct {
    logic [127:0] data;
    bit last;
    bit user;
    bit enable;
    int width;
    int height;
    int size;
  } beat_t;

  // reference of the framing rules
  beat_t beats [$];
  field_word_t want_words [$];
  sb_tag_t want_tags [$];
  int want_frames = 0;
  int want_drops = 0;
  int want_errors = 0;

  bit m_active = 0;
  bit m_dropping = 0;
  int m_width;
  int m_height;
  int m_size;
  int m_sb_row;
  int m_sb_col;
  int m_beat;
  bit m_first;

  function automatic field_word_t word_of(logic [63:0] rec, bit in_frame);
    field_word_t w;
    int code;
    int filter;
    w = '0;
    code = in_frame ? int'(rec[63:60]) : 0;
    case (code)
      4, 8, 12: filter = 0;
      5, 9, 13: filter = 1;
      6, 10, 14: filter = 2;
      7, 11, 15: filter = 1;
      default: filter = 0;
    endcase
    w.mv_row = rec[14:0];
    w.mv_col = rec[29:15];
    w.code = 4'(code);
    w.filter_y = 2'(filter);
    w.filter_x = 2'(filter);
    return w;
  endfunction

  function automatic void model_beat(beat_t b);
    if (b.user) begin
      if (m_active && m_beat != 0) begin
        want_errors++;
        for (int i = 2 * m_beat; i < 64; i++) begin
          want_words.push_back('0);
        end
        m_active = 0;
      end
      else if (m_active) begin
        want_errors++;
        m_active = 0;
      end
      if (b.width == 0 || b.width > 512 || b.height == 0 || b.height > 544) begin
        want_drops++;
        m_dropping = 1;
        return;
      end
      want_frames++;
      m_active = 1;
      m_dropping = 0;
      m_width = b.width;
      m_height = b.height;
      m_size = b.size;
      m_sb_row = 0;
      m_sb_col = 0;
      m_beat = 0;
      m_first = 1;
    end
    else if (!m_active) begin
      if (!m_dropping) begin
        want_errors++;
      end
      return;
    end

    if (m_beat == 0) begin
      sb_tag_t t;
      t.frame_start = m_first;
      t.sb_row = 7'(m_sb_row);
      t.sb_col = 6'(m_sb_col);
      t.width = 10'(m_width);
      t.height = 10'(m_height);
      t.size = 2'(m_size);
      want_tags.push_back(t);
      m_first = 0;
    end
    for (int j = 0; j < 2; j++) begin
      int row8;
      int col8;
      row8 = 8 * m_sb_row + m_beat / 4;
      col8 = 8 * m_sb_col + 2 * (m_beat % 4) + j;
      want_words.push_back(word_of(b.data[64*j +: 64], (row8 < m_height) && (col8 < m_width)));
    end
    if (b.last != (m_beat == 31)) begin
      want_errors++;
    end
    m_beat++;
    if (m_beat == 32) begin
      m_beat = 0;
      m_sb_col++;
      if (8 * m_sb_col >= m_width) begin
        m_sb_col = 0;
        m_sb_row++;
        if (8 * m_sb_row >= m_height) begin
          m_active = 0;
        end
      end
    end
  endfunction

  // beat builders
  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic add_beat(bit user, bit last, int width, int height, int size, bit enable = 1);
    beat_t b;
    b.data = random_data();
    b.user = user;
    b.last = last;
    b.width = width;
    b.height = height;
    b.size = size;
    b.enable = enable;
    beats.push_back(b);
    model_beat(b);
  endtask

  // a frame of the given number of beats (-1 for all)
  task automatic add_frame(int width, int height, int size, int cut = -1, bit enable = 1);
    int total;
    total = ((width + 7) / 8) * ((height + 7) / 8) * 32;
    if (cut >= 0) begin
      total = cut;
    end
    for (int i = 0; i < total; i++) begin
      add_beat(i == 0, (i % 32) == 31, width, height, size, enable);
    end
  endtask

  // source
  int sent = 0;
  int tusers_sent = 0;
  int valid_percent = 100;
  int events_started = 0;
  bit hold_cfg = 0;
  int cfg_settle = 0;

  always @(posedge clk) begin
    if (cfg_settle > 0) begin
      cfg_settle <= cfg_settle - 1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rec_tvalid <= 1'b0;
    end
    else begin
      bit advance;
      advance = !rec_tvalid || rec_tready;
      if (rec_tvalid && rec_tready) begin
        sent <= sent + 1;
        void'(beats.pop_front());
      end
      if (advance) begin
        rec_tvalid <= 1'b0;
        if (beats.size() > 0 && ($urandom() % 100) < valid_percent) begin
          beat_t b;
          bit new_set;
          b = beats[0];
          // a new set goes on the inputs only once the unpacker has taken every earlier
          // frame start, and a few cycles ahead of its frame start, as the ring node does
          new_set = b.user && !hold_cfg && ({cfg_enable, cfg_width, cfg_height, cfg_size} != {b.enable, 10'(b.width), 10'(b.height), 2'(b.size)});
          if (new_set && (events_started == tusers_sent)) begin
            cfg_enable <= b.enable;
            cfg_width <= 10'(b.width);
            cfg_height <= 10'(b.height);
            cfg_size <= 2'(b.size);
            cfg_settle <= 3;
          end
          else if (!b.user || hold_cfg || ((events_started == tusers_sent) && !new_set && (cfg_settle == 0))) begin
            rec_tvalid <= 1'b1;
            rec_tdata <= b.data;
            rec_tlast <= b.last;
            rec_tuser <= b.user;
            if (b.user) begin
              tusers_sent <= tusers_sent + 1;
            end
          end
        end
      end
    end
  end

  // sink, which reads like the gatherer
  logic [7:0] read_ptr;
  logic check;
  int sink_stall_percent = 0;
  bit lazy_tags = 0;
  int words_read = 0;
  int errors = 0;
  bit stall;

  assign fb_rd_ptr = read_ptr;
  assign fb_ren = (read_ptr != fb_wr_ptr) && !stall;
  assign fb_raddr = read_ptr[6:0];
  // a lazy reader owes a tag from each superblock's first word and pays it back at random
  int tags_owed = 0;
  logic lazy_pop;

  assign tag_pop = lazy_tags ? lazy_pop : (check && ((words_read % 64) == 0));

  always @(posedge clk) begin
    if (rst) begin
      read_ptr <= 8'd0;
      check <= 1'b0;
      tags_owed <= 0;
      lazy_pop <= 1'b0;
      stall <= 1'b0;
    end
    else begin
      stall <= ($urandom() % 100) < sink_stall_percent;
      if (fb_ren) begin
        read_ptr <= read_ptr + 8'd1;
      end
      check <= fb_ren;
      tags_owed <= tags_owed + int'(lazy_tags && check && ((words_read % 64) == 0)) - int'(lazy_pop);
      lazy_pop <= lazy_tags && (tags_owed > int'(lazy_pop)) && (($urandom() % 1000) < 3);
      if (check) begin
        if (want_words.size() == 0) begin
          $display("ERROR %0t: field word %0d with none expected", $time, words_read);
          errors++;
        end
        else begin
          field_word_t w;
          w = want_words.pop_front();
          if (fb_rdata !== w) begin
            $display("ERROR %0t: field word %0d is %h, expected %h", $time, words_read, fb_rdata, w);
            errors++;
          end
        end
        words_read <= words_read + 1;
      end
      if (tag_pop) begin
        if (!tag_valid) begin
          $display("ERROR %0t: no tag at the superblock's words", $time);
          errors++;
        end
        else if (want_tags.size() == 0) begin
          $display("ERROR %0t: tag with none expected", $time);
          errors++;
        end
        else begin
          sb_tag_t t;
          t = want_tags.pop_front();
          if (tag !== t) begin
            $display("ERROR %0t: tag %p, expected %p", $time, tag, t);
            errors++;
          end
        end
      end
      if (8'(fb_wr_ptr - read_ptr) > 8'd128) begin
        $display("ERROR %0t: field buffer over full", $time);
        errors++;
      end
    end
  end

  // events and write-rate monitor
  int frames = 0;
  int drops = 0;
  int framing_errors = 0;
  int first_write = -1;
  int last_write = -1;
  int writes = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      frames <= frames + int'(evt_frame);
      drops <= drops + int'(evt_drop);
      framing_errors <= framing_errors + int'(evt_error);
      events_started <= events_started + int'(evt_frame) + int'(evt_drop);
      if (fb_wen) begin
        if (first_write < 0) begin
          first_write <= cycle;
        end
        last_write <= cycle;
        writes <= writes + 1;
      end
    end
  end

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (beats.size() == 0 && idle && !rec_tvalid && (read_ptr == fb_wr_ptr) && (tags_owed == 0)) begin
        quiet++;
      end
      else begin
        quiet = 0;
      end
    end
  endtask

  task automatic check_counts(string name);
    if (want_words.size() != 0 || want_tags.size() != 0) begin
      $display("ERROR %s: %0d words and %0d tags not seen", name, want_words.size(), want_tags.size());
      errors++;
    end
    if (frames != want_frames || drops != want_drops || framing_errors != want_errors) begin
      $display("ERROR %s: frames %0d drops %0d errors %0d, expected %0d %0d %0d", name, frames, drops, framing_errors, want_frames, want_drops, want_errors);
      errors++;
    end
    else begin
      $display("%s: frames %0d drops %0d errors %0d words %0d", name, frames, drops, framing_errors, words_read);
    end
  endtask

  task automatic start_rate_window();
    first_write = -1;
    writes = 0;
  endtask

  task automatic reset_dut();
    rst = 1'b1;
    rst_hs = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    rst_hs = 1'b0;
    m_active = 0;
    m_dropping = 0;
    want_words.delete();
    want_tags.delete();
    beats.delete();
  endtask

  initial begin
    rst = 1'b1;
    rst_hs = 1'b1;
    cfg_loaded = 1'b0;
    cfg_enable = 1'b0;
    cfg_width = '0;
    cfg_height = '0;
    cfg_size = '0;
    rec_tdata = '0;
    rec_tlast = 1'b0;
    rec_tuser = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    rst_hs = 1'b0;

    // no set loaded: ready stays low
    add_beat(0, 0, 8, 8, 0);
    repeat (20) @(negedge clk);
    if (rec_tready || sent != 0) begin
      $display("ERROR: rec_tready high before a set was loaded");
      errors++;
    end
    cfg_loaded = 1'b1;
    repeat (20) @(negedge clk);
    if (rec_tready || sent != 0) begin
      $display("ERROR: a beat taken with the engine disabled and no frame running");
      errors++;
    end
    cfg_enable = 1'b1;

    // beats before the first frame start are errors
    add_beat(0, 0, 8, 8, 0);
    add_beat(0, 1, 8, 8, 0);
    settle();
    check_counts("before first frame");

    // frames of several shapes, edge superblocks forced to code 0
    add_frame(8, 8, 0);
    add_frame(9, 1, 1);
    add_frame(1, 9, 2);
    add_frame(17, 10, 3);
    add_frame(7, 7, 1);
    add_frame(23, 17, 0);
    settle();
    check_counts("shapes");

    // full rate: one word a cycle with no gap over two back-to-back frames
    add_frame(32, 8, 1);
    add_frame(32, 8, 1);
    start_rate_window();
    settle();
    $display("rate: %0d words written over %0d cycles", writes, last_write - first_write + 1);
    if (writes != 512 || last_write - first_write + 1 != 512) begin
      $display("ERROR: %0d words over %0d cycles, expected 512 over 512", writes, last_write - first_write + 1);
      errors++;
    end
    check_counts("rate");

    // framing errors
    add_frame(16, 8, 0);
    beats[5].last = 1;
    beats[31].last = 0;
    want_errors += 2;
    add_frame(24, 16, 2, 80);
    add_frame(16, 16, 1, 64);
    add_frame(8, 8, 3);
    for (int i = 0; i < 5; i++) begin
      add_beat(0, 0, 8, 8, 3);
    end
    add_frame(9, 9, 1, 1);
    add_frame(9, 9, 1, 33);
    add_frame(9, 9, 1);
    settle();
    check_counts("framing errors");

    // dropped frames
    add_frame(0, 8, 0, 10);
    add_frame(513, 8, 0, 3);
    add_frame(8, 545, 0, 3);
    add_frame(8, 0, 0, 3);
    add_frame(512, 544, 1, 70);
    add_frame(8, 8, 2);
    settle();
    check_counts("drops");

    // engine disabled at the frame start: the beat waits on the port and ready is low
    add_frame(8, 8, 0, -1, 0);
    begin
      int sent_before;
      sent_before = sent;
      repeat (200) @(negedge clk);
      if (frames != want_frames - 1 || rec_tready || sent != sent_before) begin
        $display("ERROR: a frame start taken while disabled, or ready high");
        errors++;
      end
    end
    hold_cfg = 1;
    cfg_enable = 1'b1;
    settle();
    hold_cfg = 0;
    check_counts("disabled");

    // engine disabled during a frame: the frame completes, the next start waits,
    // with a sparse source as well, so that the last beats arrive after the disable
    add_frame(16, 16, 1);
    repeat (40) @(negedge clk);
    hold_cfg = 1;
    cfg_enable = 1'b0;
    settle();
    check_counts("disabled in a frame");
    cfg_enable = 1'b1;
    cfg_height = 10'd8;
    valid_percent = 25;
    add_frame(16, 8, 1);
    repeat (40) @(negedge clk);
    cfg_enable = 1'b0;
    settle();
    valid_percent = 100;
    check_counts("disabled in a frame, sparse source");

    // the next frame start queued right behind the last beat stays on the port
    cfg_enable = 1'b1;
    begin
      int sent_before;
      sent_before = sent;
      add_frame(16, 8, 1);
      add_frame(16, 8, 1);
      repeat (40) @(negedge clk);
      cfg_enable = 1'b0;
      repeat (300) @(negedge clk);
      if (sent != sent_before + 64 || frames != want_frames - 1) begin
        $display("ERROR: %0d beats taken with the engine disabled after a frame of 64", sent - sent_before);
        errors++;
      end
      cfg_enable = 1'b1;
      settle();
    end
    cfg_height = 10'd16;
    check_counts("frame start behind a disabled frame");
    cfg_enable = 1'b0;
    add_frame(16, 16, 1, -1, 0);
    begin
      int sent_before;
      sent_before = sent;
      repeat (200) @(negedge clk);
      if (sent != sent_before || rec_tready) begin
        $display("ERROR: a frame start taken after the engine was disabled in a frame");
        errors++;
      end
    end
    cfg_enable = 1'b1;
    settle();
    hold_cfg = 0;
    check_counts("start after a disable in a frame");

    // the staged set changes during a frame and applies only at the next start
    add_frame(20, 12, 2);
    repeat (30) @(negedge clk);
    cfg_width = 10'd3;
    cfg_height = 10'd700;
    cfg_size = 2'd0;
    settle();
    check_counts("set change in a frame");

    // a stalled reader: the buffer fills to exactly 128 words and ready falls
    sink_stall_percent = 100;
    add_frame(24, 8, 2);
    repeat (400) @(negedge clk);
    if (8'(fb_wr_ptr - read_ptr) != 8'd128 || rec_tready) begin
      $display("ERROR: %0d words held by a stalled reader, expected 128", 8'(fb_wr_ptr - read_ptr));
      errors++;
    end
    sink_stall_percent = 0;
    settle();
    check_counts("full buffer");

    // backpressure from the reader, sparse source, late tag pops
    valid_percent = 60;
    sink_stall_percent = 70;
    lazy_tags = 1;
    add_frame(40, 16, 1);
    add_frame(17, 9, 0, 100);
    add_frame(8, 8, 3);
    settle();
    check_counts("backpressure");
    valid_percent = 100;
    sink_stall_percent = 0;
    lazy_tags = 0;

    // core reset in a frame; the next frame must start with a frame start
    add_frame(24, 24, 0);
    repeat (150) @(negedge clk);
    reset_dut();
    frames = 0;
    drops = 0;
    framing_errors = 0;
    want_frames = 0;
    want_drops = 0;
    want_errors = 0;
    events_started = 0;
    tusers_sent = 0;
    words_read = 0;
    add_beat(0, 0, 8, 8, 0);
    add_frame(8, 16, 1);
    settle();
    check_counts("core reset");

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
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
