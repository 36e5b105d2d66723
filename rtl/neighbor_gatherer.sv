module neighbor_gatherer
  import mfr_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [7:0]         fb_wr_ptr,
  output logic [7:0]         fb_rd_ptr,
  output logic               fb_ren,
  output logic [6:0]         fb_raddr,
  input  field_word_t        fb_rdata,

  input  logic               tag_valid,
  input  sb_tag_t            tag,
  output logic               tag_pop,

  output logic [1:0]         ab_ce,
  output logic [1:0]         ab_we,
  output logic [7:0]         ab_addr [0:1],
  output field_word_t        ab_wdata [0:1],
  input  field_word_t        ab_rdata [0:1],

  input  logic [1:0]         bank_filled,

  output logic               smp_valid,
  output logic               smp_first,
  output logic               smp_last,
  output logic [LANES-1:0]   smp_use,
  output logic signed [6:0]  smp_drow [LANES],
  output logic signed [6:0]  smp_dcol [LANES],
  output logic signed [14:0] smp_mv_row [LANES],
  output logic signed [14:0] smp_mv_col [LANES],
  output cand_ctx_t          smp_ctx,
  output logic [5:0]         smp_index,
  output logic               smp_bank,
  output logic               smp_sb_last,

  output logic               idle
);

  localparam int STEP_W = 5;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  localparam logic [1:0] LIST_NONE = 2'd0;
  localparam logic [1:0] LIST_ABOVE = 2'd1;
  localparam logic [1:0] LIST_LEFT = 2'd2;

  typedef struct packed {
    logic [3:0]         code;
    logic signed [14:0] mv_col;
    logic signed [14:0] mv_row;
  } neighbor_t;

  typedef struct packed {
    logic [1:0]         filter_x;
    logic [1:0]         filter_y;
    logic [3:0]         code;
    logic signed [14:0] mv_col;
    logic signed [14:0] mv_row;
  } own_t;

  typedef struct packed {
    logic       frame_start;
    logic       bank;
    logic [1:0] size;
    logic [2:0] band;
    logic [6:0] sb_row;
    logic [5:0] sb_col;
    logic [9:0] width;
    logic [9:0] height;
  } band_meta_t;

  typedef struct packed {
    logic               avail;
    logic [1:0]         list;
    logic [2:0]         offset;
    logic signed [6:0]  drow;
    logic signed [6:0]  dcol;
    neighbor_t          rec;
  } lane_pick_t;

  typedef struct packed {
    logic               match;
    logic               inter;
    logic [6:0]         distance_row;
    logic [6:0]         distance_col;
    logic [1:0]         list;
    logic [2:0]         offset;
    logic signed [6:0]  drow;
    logic signed [6:0]  dcol;
    logic signed [14:0] mv_col;
    logic signed [14:0] mv_row;
  } lane_test_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [5:0] index;
    logic       bank;
    logic       sb_last;
    cand_ctx_t  ctx;
  } cand_t;

  // k - 1 for a size code
  function automatic logic [2:0] band_mask(input logic [1:0] size);
    return 3'((4'd1 << size) - 4'd1);
  endfunction

  // last position cycle of a candidate
  function automatic logic [STEP_W-1:0] last_step(input logic [1:0] size);
    return STEP_W'(((5'd2 << size) + 5'd2 + 5'(LANES) - 5'd1) / 5'(LANES) - 5'd1);
  endfunction

  function automatic logic [5:0] z_index(input logic [2:0] row, input logic [2:0] col);
    return {row[2], col[2], row[1], col[1], row[0], col[0]};
  endfunction

  // decode order of the top-right block
  function automatic logic top_right_decoded(input logic [1:0] size, input logic [2:0] row, input logic [2:0] col);
    logic [3:0] n;
    n = 4'd8 >> size;
    if (row == 3'd0) begin
      return 1'b1;
    end
    if ({1'b0, col} + 4'd1 >= n) begin
      return 1'b0;
    end
    return z_index(row - 3'd1, col + 3'd1) < z_index(row, col);
  endfunction

  function automatic logic [7:0] threshold(input logic [1:0] size);
    case (size)
      2'd2: return 8'd32;
      2'd3: return 8'd64;
      default: return 8'd16;
    endcase
  endfunction

  function automatic logic [6:0] magnitude(input logic signed [15:0] value);
    logic [15:0] absolute;
    absolute = value[15] ? 16'(-value) : 16'(value);
    return (absolute > 16'd127) ? 7'd127 : absolute[6:0];
  endfunction

  // clock gates: fill set, scan set, row registers, scan pipeline

  logic fill_clk;
  logic fill_en;
  logic hold_clk;
  logic hold_en;
  logic row_clk;
  logic row_en;
  logic scan_clk;
  logic scan_en_gate;

  clock_gate u_fill_gate (
    .clk     (clk),
    .en      (fill_en),
    .test_en (scan_en),
    .gclk    (fill_clk)
  );

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_en),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  clock_gate u_row_gate (
    .clk     (clk),
    .en      (row_en),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  clock_gate u_scan_gate (
    .clk     (clk),
    .en      (scan_en_gate),
    .test_en (scan_en),
    .gclk    (scan_clk)
  );

  // field buffer reader

  logic [7:0]  rd_ptr;
  logic        sb_open;
  logic [5:0]  rd_word;
  sb_tag_t     rd_tag;
  logic        rd_bank;
  logic        sb_count;
  logic        fb_ren_q;
  logic [6:0]  fb_raddr_q;
  logic        tag_pop_q;

  sb_tag_t     rd_cur;
  logic [2:0]  rd_row;
  logic [2:0]  rd_col;
  logic [2:0]  rd_mask;
  logic        rd_band_first;
  logic        rd_room;
  logic        rd_issue;
  logic        rd_sb_start;

  logic [1:0]  fill_count;
  logic        fill_full;
  logic        fill_above_ok;
  logic        hold_free_soon;

  // A new band's first word lands two edges after its read is issued. The band in the fill set
  // must have been copied out by then, so the reader needs its above row complete and a scan
  // set that is free within two cycles.
  assign rd_cur = sb_open ? rd_tag : tag;
  assign rd_row = rd_word[5:3];
  assign rd_col = rd_word[2:0];
  assign rd_mask = band_mask(rd_cur.size);
  assign rd_band_first = (rd_col == 3'd0) && ((rd_row & rd_mask) == 3'd0);
  assign rd_room = (fill_count == 2'd0) || ((fill_count == 2'd1) && fill_above_ok && hold_free_soon);
  assign rd_issue = (rd_ptr != fb_wr_ptr) && (sb_open || tag_valid) && (!rd_band_first || rd_room);
  assign rd_sb_start = rd_issue && !sb_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= 8'd0;
      sb_open <= 1'b0;
      rd_word <= 6'd0;
      sb_count <= 1'b0;
      fb_ren_q <= 1'b0;
      tag_pop_q <= 1'b0;
    end
    else begin
      fb_ren_q <= rd_issue;
      tag_pop_q <= rd_sb_start;
      if (rd_issue) begin
        rd_ptr <= rd_ptr + 8'd1;
        rd_word <= rd_word + 6'd1;
        sb_open <= rd_word != 6'd63;
      end
      if (rd_sb_start) begin
        sb_count <= !sb_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      fb_raddr_q <= rd_ptr[6:0];
    end
    if (rd_sb_start) begin
      rd_tag <= tag;
      rd_bank <= sb_count;
    end
  end

  assign fb_rd_ptr = rd_ptr;
  assign fb_ren = fb_ren_q;
  assign fb_raddr = fb_raddr_q;
  assign tag_pop = tag_pop_q;

  // words in flight
  logic        fetch_valid;
  logic [5:0]  fetch_word;
  logic [1:0]  fetch_size;
  logic [5:0]  fetch_sb_col;
  logic        land_valid;
  logic [5:0]  land_word;
  logic [1:0]  land_size;
  logic [5:0]  land_sb_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      land_valid <= 1'b0;
    end
    else begin
      fetch_valid <= rd_issue;
      land_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      fetch_word <= rd_word;
      fetch_size <= rd_cur.size;
      fetch_sb_col <= rd_cur.sb_col;
    end
    if (fetch_valid) begin
      land_word <= fetch_word;
      land_size <= fetch_size;
      land_sb_col <= fetch_sb_col;
    end
  end

  // landing decode

  logic [2:0]  land_row;
  logic [2:0]  land_col;
  logic [2:0]  land_mask;
  logic [2:0]  land_band_row;
  logic [2:0]  land_band;
  logic        land_band_first;
  logic        land_band_last;
  logic        land_own;
  logic [2:0]  land_own_index;
  logic        land_left;
  logic [2:0]  land_left_index;
  logic        land_stage;
  logic [1:0]  bank_write;
  neighbor_t   land_rec;
  own_t        land_own_rec;

  assign land_row = land_word[5:3];
  assign land_col = land_word[2:0];
  assign land_mask = band_mask(land_size);
  assign land_band_row = land_row & land_mask;
  assign land_band = land_row >> land_size;
  assign land_band_first = land_valid && (land_col == 3'd0) && (land_band_row == 3'd0);
  assign land_band_last = land_valid && (land_col == 3'd7) && (land_band_row == land_mask);
  assign land_own = land_valid && (land_band_row == 3'd0) && ((land_col & land_mask) == 3'd0);
  assign land_own_index = land_col >> land_size;
  assign land_left = land_valid && ((land_col & land_mask) == land_mask);
  assign land_left_index = (land_col == 3'd7) ? land_band_row : land_col + 3'd1 + land_band_row;
  assign land_stage = land_valid && (land_band_row == land_mask);
  assign land_rec = fb_rdata[33:0];
  assign land_own_rec = fb_rdata[37:0];

  for (genvar b = 0; b < 2; b++) begin : g_bank_write
    assign bank_write[b] = land_valid && (land_row == 3'd7) && (land_col[0] == 1'(b));
  end

  // row registers: the row above the next band, column 7 of the superblock to the left, corner
  neighbor_t   staging [9];
  neighbor_t   left_column [8];
  neighbor_t   corner;
  neighbor_t   left_old;

  assign left_old = left_column[land_row];

  always_ff @(posedge row_clk) begin
    if (land_stage) begin
      staging[4'(land_col) + 4'd1] <= land_rec;
      if (land_col == 3'd7) begin
        staging[0] <= left_old;
      end
    end
    if (land_valid && (land_col == 3'd7)) begin
      left_column[land_row] <= land_rec;
    end
  end

  // above-row banks
  // Bottom-row writes take the port, and the superblock's own reads wait for free cycles.

  logic        seq_active;
  logic [5:0]  seq_col;
  logic [3:0]  seq_span;
  // kept packed, since synthesis merged the two words of an unpacked array into
  // one wide word and named the flip-flops of bank 1 as upper bits of bank 0
  logic [1:0][2:0] seq_step;
  logic [1:0]  seq_done;
  logic [1:0]  seq_read;
  logic        seq_finish;
  logic [3:0]  seq_span_next;
  logic [10:0] tag_cols_left;

  logic [1:0]  ab_ce_q;
  logic [1:0]  ab_we_q;
  logic [7:0]  ab_addr_q [0:1];
  field_word_t ab_wdata_q [0:1];
  logic [1:0]  ab_read_q;
  logic [1:0]  ab_ret_q;
  // only the step of a read is held, and the column is formed as {step, bank}
  // where it is used. A register for the bank bit would start undefined in the
  // RTL while synthesis ties it to a constant, and the two could not be paired.
  logic [1:0][2:0] ab_step_q;
  logic [1:0][2:0] ab_ret_step_q;

  assign tag_cols_left = {1'b0, tag.width} - {2'b0, tag.sb_col, 3'b000};
  assign seq_span_next = (tag_cols_left > 11'd9) ? 4'd9 : tag_cols_left[3:0];

  for (genvar b = 0; b < 2; b++) begin : g_seq
    assign seq_done[b] = ({seq_step[b], 1'b0} + 4'(b)) >= seq_span;
    assign seq_read[b] = seq_active && !seq_done[b] && !bank_write[b];
  end

  assign seq_finish = seq_active && (seq_done == 2'b11) && (ab_read_q == 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active <= 1'b0;
      ab_ce_q <= 2'b00;
      ab_we_q <= 2'b00;
      ab_read_q <= 2'b00;
      ab_ret_q <= 2'b00;
    end
    else begin
      if (seq_finish) begin
        seq_active <= 1'b0;
      end
      if (rd_sb_start && (tag.sb_row != 7'd0)) begin
        seq_active <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        ab_ce_q[b] <= bank_write[b] || seq_read[b];
        ab_we_q[b] <= bank_write[b];
        ab_read_q[b] <= seq_read[b];
        ab_ret_q[b] <= ab_read_q[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_sb_start) begin
      seq_col <= tag.sb_col;
      seq_span <= seq_span_next;
      seq_step[0] <= 3'd0;
      seq_step[1] <= 3'd0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        if (seq_read[b]) begin
          seq_step[b] <= seq_step[b] + 3'd1;
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (bank_write[b]) begin
        ab_addr_q[b] <= {land_sb_col, land_col[2:1]};
      end
      else if (seq_read[b]) begin
        ab_addr_q[b] <= {seq_col, 2'b00} + 8'(seq_step[b]);
        ab_step_q[b] <= seq_step[b];
      end
      if (ab_read_q[b]) begin
        ab_ret_step_q[b] <= ab_step_q[b];
      end
    end
  end

  always_ff @(posedge row_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_write[b]) begin
        ab_wdata_q[b] <= {26'd0, land_own_rec};
      end
    end
    // corner of the next superblock
    if (ab_ret_q[1] && ({ab_ret_step_q[1], 1'b1} == 4'd7)) begin
      corner <= ab_rdata[1][33:0];
    end
  end

  assign ab_ce = ab_ce_q;
  assign ab_we = ab_we_q;
  assign ab_addr = ab_addr_q;
  assign ab_wdata = ab_wdata_q;

  assign row_en = land_valid || ab_ret_q[1] || rst;

  // fill set

  neighbor_t   above_fill [10];
  neighbor_t   left_fill [8];
  own_t        own_fill [8];
  band_meta_t  fill_meta;

  assign fill_en = land_valid || (ab_ret_q != 2'b00) || rst;

  always_ff @(posedge fill_clk) begin
    if (land_own) begin
      own_fill[land_own_index] <= land_own_rec;
    end
    if (land_left) begin
      left_fill[land_left_index] <= (land_col == 3'd7) ? left_old : land_rec;
    end
    if (land_band_first && (land_band != 3'd0)) begin
      for (int x = 0; x < 9; x++) begin
        above_fill[x] <= staging[x];
      end
    end
    if (land_band_first && (land_band == 3'd0)) begin
      above_fill[0] <= corner;
    end
    for (int b = 0; b < 2; b++) begin
      if (ab_ret_q[b]) begin
        above_fill[{ab_ret_step_q[b], 1'(b)} + 4'd1] <= ab_rdata[b][33:0];
      end
    end
    // a band's first word lands before the next superblock's tag is taken
    if (land_band_first) begin
      fill_meta.frame_start <= rd_tag.frame_start;
      fill_meta.bank <= rd_bank;
      fill_meta.size <= rd_tag.size;
      fill_meta.band <= land_band;
      fill_meta.sb_row <= rd_tag.sb_row;
      fill_meta.sb_col <= rd_tag.sb_col;
      fill_meta.width <= rd_tag.width;
      fill_meta.height <= rd_tag.height;
    end
  end

  // scan set, copied from the fill set in one edge

  logic        copy;
  logic        hold_busy;
  logic        scan_release;
  neighbor_t   above_hold [10];
  neighbor_t   left_hold [8];
  own_t        own_hold [8];

  assign copy = fill_full && fill_above_ok && (!hold_busy || scan_release);
  assign hold_en = copy || rst;

  always_ff @(posedge hold_clk) begin
    above_hold <= above_fill;
    left_hold <= left_fill;
    own_hold <= own_fill;
  end

  // The flags of a new band are set when its first word lands, by which edge the band before
  // it has been copied out. A copy at that same edge clears the old flags first.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= 2'd0;
      fill_full <= 1'b0;
      fill_above_ok <= 1'b0;
      hold_busy <= 1'b0;
    end
    else begin
      fill_count <= fill_count + 2'(rd_issue && rd_band_first) - 2'(copy);
      if (copy) begin
        fill_full <= 1'b0;
        fill_above_ok <= 1'b0;
      end
      if (land_band_first) begin
        fill_above_ok <= (land_band != 3'd0) || (rd_tag.sb_row == 7'd0);
      end
      if (seq_finish) begin
        fill_above_ok <= 1'b1;
      end
      if (land_band_last) begin
        fill_full <= 1'b1;
      end
      if (copy) begin
        hold_busy <= 1'b1;
      end
      else if (scan_release) begin
        hold_busy <= 1'b0;
      end
    end
  end

  // scan stage 0, position selection

  logic               scan_active;
  logic [2:0]         scan_cand;
  logic [STEP_W-1:0]  scan_step;
  logic [1:0]         band_size;
  logic [2:0]         band_index;
  logic               band_frame_start;
  logic               band_bank;
  logic [9:0]         band_row8;
  logic signed [10:0] band_rows_left;
  logic [8:0]         cand_col8;
  logic signed [10:0] cand_cols_left;

  logic               cand_end;
  logic               band_end;
  logic               hold_ready;
  logic               fill_ready;
  logic               scan_start;
  logic               scan_continue;
  logic [3:0]         band_k;
  logic [2:0]         band_n_last;
  logic [9:0]         fill_row8;

  assign band_k = 4'd1 << band_size;
  assign band_n_last = 3'((4'd8 >> band_size) - 4'd1);
  assign cand_end = scan_step == last_step(band_size);
  assign band_end = cand_end && (scan_cand == band_n_last);
  assign scan_release = scan_active && band_end;
  assign fill_row8 = {fill_meta.sb_row, 3'b000} + 10'(fill_meta.band << fill_meta.size);

  // a band-0 scan waits for the partial-sum bank of its superblock
  assign hold_ready = hold_busy && !scan_active && ((band_index != 3'd0) || !bank_filled[band_bank]);
  assign fill_ready = (fill_meta.band != 3'd0) || !bank_filled[fill_meta.bank];
  assign scan_continue = copy && fill_ready && (!scan_active || band_end);
  assign scan_start = hold_ready || scan_continue;

  // at most three reads of the scan set left
  assign hold_free_soon = !hold_busy || (scan_active && (scan_cand == band_n_last) && (scan_step + STEP_W'(2) >= last_step(band_size)));

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_cand <= 3'd0;
      scan_step <= '0;
    end
    else begin
      if (scan_start) begin
        scan_active <= 1'b1;
        scan_cand <= 3'd0;
        scan_step <= '0;
      end
      else if (band_end) begin
        scan_active <= 1'b0;
      end
      else if (scan_active && cand_end) begin
        scan_cand <= scan_cand + 3'd1;
        scan_step <= '0;
      end
      else if (scan_active) begin
        scan_step <= scan_step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      band_size <= fill_meta.size;
      band_index <= fill_meta.band;
      band_frame_start <= fill_meta.frame_start;
      band_bank <= fill_meta.bank;
      band_row8 <= fill_row8;
      band_rows_left <= $signed({1'b0, fill_meta.height}) - $signed({1'b0, fill_row8});
      cand_col8 <= {fill_meta.sb_col, 3'b000};
      cand_cols_left <= $signed({1'b0, fill_meta.width}) - $signed({2'b00, fill_meta.sb_col, 3'b000});
    end
    else if (scan_active && cand_end) begin
      cand_col8 <= cand_col8 + 9'(band_k);
      cand_cols_left <= cand_cols_left - 11'(band_k);
    end
  end

  // positions in order: above, left, top-left, top-right
  logic               top_ok;
  logic               rows_ok;
  logic               left_ok;
  logic               cols_ok;
  logic               tr_decoded;
  logic [3:0]         cand_base;
  logic signed [6:0]  edge_offset;
  lane_pick_t         pick [LANES];
  own_t               own_now;
  cand_t              cand_now;

  assign top_ok = band_row8 != 10'd0;
  assign rows_ok = !band_rows_left[10];
  assign left_ok = cand_col8 != 9'd0;
  assign cols_ok = !cand_cols_left[10];
  assign tr_decoded = top_right_decoded(band_size, band_index, scan_cand);
  assign cand_base = 4'(scan_cand << band_size);
  // offset of row or column -1
  assign edge_offset = -7'sd4 - 7'($signed({1'b0, band_k, 2'b00}));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] position;
      logic [3:0] index;
      logic [2:0] offset;
      logic       from_left;
      position = 6'(scan_step * LANES + l);
      pick[l].list = LIST_NONE;
      pick[l].offset = 3'd0;
      pick[l].avail = 1'b0;
      pick[l].drow = edge_offset;
      pick[l].dcol = edge_offset;
      index = cand_base;
      offset = 3'd0;
      from_left = 1'b0;
      if (position < 6'(band_k)) begin
        offset = position[2:0];
        index = cand_base + 4'(offset) + 4'd1;
        pick[l].list = LIST_ABOVE;
        pick[l].offset = offset;
        pick[l].avail = top_ok && rows_ok && (cand_cols_left > $signed({8'd0, offset}));
        pick[l].dcol = edge_offset + 7'($signed({1'b0, offset, 3'b000})) + 7'sd8;
      end
      else if (position < 6'({band_k, 1'b0})) begin
        offset = 3'(position - 6'(band_k));
        index = cand_base + 4'(offset);
        from_left = 1'b1;
        pick[l].list = LIST_LEFT;
        pick[l].offset = offset;
        pick[l].avail = left_ok && cols_ok && (band_rows_left > $signed({8'd0, offset}));
        pick[l].drow = edge_offset + 7'($signed({1'b0, offset, 3'b000})) + 7'sd8;
      end
      else if (position == 6'({band_k, 1'b0})) begin
        index = cand_base;
        pick[l].avail = top_ok && left_ok && rows_ok && cols_ok;
      end
      else if (position == 6'({band_k, 1'b0}) + 6'd1) begin
        index = cand_base + band_k + 4'd1;
        pick[l].avail = top_ok && rows_ok && (cand_cols_left > $signed({7'd0, band_k})) && tr_decoded;
        pick[l].dcol = 7'sd4 + 7'($signed({1'b0, band_k, 2'b00}));
      end
      pick[l].rec = from_left ? left_hold[index[2:0]] : above_hold[index];
    end
  end

  assign own_now = own_hold[scan_cand];

  always_comb begin
    cand_now = '0;
    cand_now.first = scan_step == '0;
    cand_now.last = cand_end;
    cand_now.index = 6'({band_index, 3'b000} >> band_size) + 6'(scan_cand);
    cand_now.bank = band_bank;
    cand_now.sb_last = (scan_cand == band_n_last) && (band_index == band_n_last);
    cand_now.ctx.frame_start = band_frame_start && (band_index == 3'd0) && (scan_cand == 3'd0);
    cand_now.ctx.in_frame = (band_rows_left > 11'sd0) && (cand_cols_left > 11'sd0);
    cand_now.ctx.size = band_size;
    cand_now.ctx.col8 = cand_col8;
    cand_now.ctx.row8 = band_row8;
    cand_now.ctx.filter_x = own_now.filter_x;
    cand_now.ctx.filter_y = own_now.filter_y;
    cand_now.ctx.code = own_now.code;
    cand_now.ctx.mv_col = own_now.mv_col;
    cand_now.ctx.mv_row = own_now.mv_row;
  end

  // scan stage 1, reference match and differences

  logic        s1_valid;
  cand_t       s1_cand;
  lane_pick_t  s1_pick [LANES];
  lane_test_t  test [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= scan_active;
    end
  end

  always_ff @(posedge scan_clk) begin
    s1_cand <= cand_now;
    s1_pick <= pick;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [15:0] diff_row;
      logic signed [15:0] diff_col;
      diff_row = 16'(s1_pick[l].rec.mv_row) - 16'(s1_cand.ctx.mv_row);
      diff_col = 16'(s1_pick[l].rec.mv_col) - 16'(s1_cand.ctx.mv_col);
      test[l].distance_row = magnitude(diff_row);
      test[l].distance_col = magnitude(diff_col);
      test[l].match = s1_pick[l].avail && (s1_cand.ctx.code[3:2] != 2'd0) && (s1_pick[l].rec.code[3:2] == s1_cand.ctx.code[3:2]);
      test[l].inter = s1_pick[l].avail && (s1_pick[l].rec.code[3:1] != 3'd0);
      test[l].list = s1_pick[l].list;
      test[l].offset = s1_pick[l].offset;
      test[l].drow = s1_pick[l].drow;
      test[l].dcol = s1_pick[l].dcol;
      test[l].mv_col = s1_pick[l].rec.mv_col;
      test[l].mv_row = s1_pick[l].rec.mv_row;
    end
  end

  // scan stage 2, threshold, cap, fallback and lists

  logic        s2_valid;
  cand_t       s2_cand;
  lane_test_t  s2_test [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge scan_clk) begin
    s2_cand <= s1_cand;
    s2_test <= test;
  end

  logic [3:0]         scanned_count;
  logic [3:0]         valid_count;
  logic [2:0]         above_count;
  logic [2:0]         left_count;

  logic [3:0]         scanned_next;
  logic [3:0]         valid_next;
  logic [2:0]         above_next;
  logic [2:0]         left_next;
  logic [7:0]         above_mask_next;
  logic [7:0]         left_mask_next;
  logic [LANES-1:0]   use_next;
  logic               capture;
  logic [LANE_W-1:0]  capture_lane;
  logic               fallback;
  logic [2:0]         list_length;

  // first scanned sample
  logic signed [6:0]  first_drow;
  logic signed [6:0]  first_dcol;
  logic signed [14:0] first_mv_row;
  logic signed [14:0] first_mv_col;
  lane_test_t         fallback_lane;

  assign list_length = 3'(s2_cand.ctx.size) + 3'd1;

  always_comb begin
    scanned_next = s2_cand.first ? 4'd0 : scanned_count;
    valid_next = s2_cand.first ? 4'd0 : valid_count;
    above_next = s2_cand.first ? 3'd0 : above_count;
    left_next = s2_cand.first ? 3'd0 : left_count;
    above_mask_next = s2_cand.first ? 8'd0 : smp_ctx.above_mask;
    left_mask_next = s2_cand.first ? 8'd0 : smp_ctx.left_mask;
    capture = 1'b0;
    capture_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      logic scanned;
      logic close;
      close = ({1'b0, s2_test[l].distance_row} + {1'b0, s2_test[l].distance_col}) <= threshold(s2_cand.ctx.size);
      scanned = s2_test[l].match && (scanned_next < 4'd8);
      if (scanned && (scanned_next == 4'd0)) begin
        capture = 1'b1;
        capture_lane = LANE_W'(l);
      end
      scanned_next = scanned_next + 4'(scanned);
      use_next[l] = scanned && close;
      valid_next = valid_next + 4'(use_next[l]);
      if (s2_test[l].inter && (s2_test[l].list == LIST_ABOVE) && (above_next < list_length)) begin
        above_mask_next[s2_test[l].offset] = 1'b1;
        above_next = above_next + 3'd1;
      end
      if (s2_test[l].inter && (s2_test[l].list == LIST_LEFT) && (left_next < list_length)) begin
        left_mask_next[s2_test[l].offset] = 1'b1;
        left_next = left_next + 3'd1;
      end
    end
    fallback = s2_cand.last && (scanned_next != 4'd0) && (valid_next == 4'd0);
  end

  // With no valid sample no lane of the last cycle is used, so lane 0 of that cycle carries
  // the first scanned sample instead of an extra cycle.
  always_comb begin
    fallback_lane = s2_test[0];
    if (capture) begin
      fallback_lane = s2_test[capture_lane];
    end
    else begin
      fallback_lane.drow = first_drow;
      fallback_lane.dcol = first_dcol;
      fallback_lane.mv_row = first_mv_row;
      fallback_lane.mv_col = first_mv_col;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      scanned_count <= 4'd0;
      valid_count <= 4'd0;
      above_count <= 3'd0;
      left_count <= 3'd0;
    end
    else begin
      smp_valid <= s2_valid;
      if (s2_valid) begin
        scanned_count <= scanned_next;
        valid_count <= valid_next;
        above_count <= above_next;
        left_count <= left_next;
      end
    end
  end

  // The running masks live in smp_ctx, so the output register loads in every gated cycle.
  always_ff @(posedge scan_clk) begin
    smp_first <= s2_cand.first;
    smp_last <= s2_cand.last;
    smp_use <= fallback ? LANES'(1) : use_next;
    for (int l = 0; l < LANES; l++) begin
      smp_drow[l] <= s2_test[l].drow;
      smp_dcol[l] <= s2_test[l].dcol;
      smp_mv_row[l] <= s2_test[l].mv_row;
      smp_mv_col[l] <= s2_test[l].mv_col;
    end
    if (fallback) begin
      smp_drow[0] <= fallback_lane.drow;
      smp_dcol[0] <= fallback_lane.dcol;
      smp_mv_row[0] <= fallback_lane.mv_row;
      smp_mv_col[0] <= fallback_lane.mv_col;
    end
    smp_ctx <= s2_cand.ctx;
    smp_ctx.above_mask <= above_mask_next;
    smp_ctx.left_mask <= left_mask_next;
    smp_ctx.num_samples <= fallback ? 4'd1 : valid_next;
    smp_index <= s2_cand.index;
    smp_bank <= s2_cand.bank;
    smp_sb_last <= s2_cand.sb_last;
    if (s2_valid && capture) begin
      first_drow <= s2_test[capture_lane].drow;
      first_dcol <= s2_test[capture_lane].dcol;
      first_mv_row <= s2_test[capture_lane].mv_row;
      first_mv_col <= s2_test[capture_lane].mv_col;
    end
  end

  assign scan_en_gate = scan_active || s1_valid || s2_valid || rst;

  assign idle = !sb_open && !fetch_valid && !land_valid && (fill_count == 2'd0) && !hold_busy && !seq_active
             && (ab_ce_q == 2'b00) && (ab_ret_q == 2'b00) && !scan_active && !s1_valid && !s2_valid && !smp_valid;

  // checks

  // a superblock's own reads end long before its bottom row is written back
  reads_before_writes : assert property (@(posedge clk) disable iff (rst)
    !(land_valid && (land_word == 6'd56)) || !seq_active);

  one_sequence : assert property (@(posedge clk) disable iff (rst)
    !rd_sb_start || !seq_active);

  // the band in the fill set leaves at the latest with the next band's first word
  copy_before_landing : assert property (@(posedge clk) disable iff (rst)
    !(land_band_first && fill_full) || copy);

endmodule
