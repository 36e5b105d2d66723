module record_unpacker
  import mfr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_hs,

  input  logic          rec_tvalid,
  output logic          rec_tready,
  input  logic [127:0]  rec_tdata,
  input  logic          rec_tlast,
  input  logic          rec_tuser,

  input  logic          cfg_loaded,
  input  logic          cfg_enable,
  input  logic [9:0]    cfg_width,
  input  logic [9:0]    cfg_height,
  input  logic [1:0]    cfg_size,

  output logic          fb_wen,
  output logic [6:0]    fb_waddr,
  output field_word_t   fb_wdata,
  output logic [7:0]    fb_wr_ptr,
  input  logic [7:0]    fb_rd_ptr,

  output logic          tag_valid,
  output sb_tag_t       tag,
  input  logic          tag_pop,

  output logic          evt_frame,
  output logic          evt_drop,
  output logic          evt_error,
  output logic          frame_active,
  output logic          idle
);

  localparam int TAG_DEPTH = 3;

  // set staged in the core
  typedef struct packed {
    logic       enable;
    logic [1:0] size;
    logic [9:0] height;
    logic [9:0] width;
  } staged_set_t;

  // intake skid buffer, two entries in a ring
  logic [69:0]  entry [2];
  staged_set_t  entry_set [2];
  logic         write_sel;
  logic         read_sel;
  logic [1:0]   held;
  logic         head_valid;
  logic [67:0]  head_data;
  logic         head_last;
  logic         head_user;
  staged_set_t  head_set;
  staged_set_t  staged;
  logic         start_enable;
  logic [9:0]   start_width;
  logic [9:0]   start_height;
  logic [1:0]   start_size;
  logic         ready_q;

  // framing state
  logic         dropping;
  logic         padding;
  logic [5:0]   word_index;
  logic [6:0]   sb_row;
  logic [5:0]   sb_col;
  logic [9:0]   rows_left;
  logic [9:0]   cols_left;
  logic [9:0]   active_width;
  logic [9:0]   active_height;
  logic [1:0]   active_size;

  // field buffer write
  logic [7:0]   issue_ptr;
  logic [7:0]   written_ptr;
  logic         write_q;
  logic [6:0]   write_addr_q;
  field_word_t  write_word_q;

  // tag queue
  sb_tag_t [TAG_DEPTH-1:0] tag_entry;
  logic [1:0]   tag_head;
  logic [1:0]   tag_head_next;
  logic [1:0]   tag_tail;
  logic [1:0]   tag_count;
  sb_tag_t      tag_q;

  logic         frame_q;
  logic         evt_frame_q;
  logic         evt_drop_q;
  logic         evt_error_q;

  // decisions of this cycle
  logic         buffer_room;
  logic         tag_room;
  logic         beat_start;
  logic         size_ok;
  logic         sb_end;
  logic         frame_end;
  logic         last_col;
  logic         last_row;
  logic         do_pad;
  logic         do_pad_enter;
  logic         do_close;
  logic         do_drop;
  logic         do_start;
  logic         do_first;
  logic         do_second;
  logic         do_discard;
  logic         do_write;
  logic         do_pop;
  logic         do_tag;
  logic         beat_error;
  logic         last_error;
  logic         push;

  assign buffer_room = (issue_ptr - fb_rd_ptr) != 8'd128;
  assign tag_room = tag_count != 2'(TAG_DEPTH);
  assign beat_start = !word_index[0];
  assign size_ok = (start_width != 10'd0) && (start_width <= 10'(W8_MAX)) && (start_height != 10'd0) && (start_height <= 10'(H8_MAX));
  assign last_col = cols_left <= 10'd8;
  assign last_row = rows_left <= 10'd8;
  assign sb_end = word_index == 6'd63;
  assign frame_end = sb_end && last_col && last_row;

  // head beat cases
  assign do_pad = padding && buffer_room;
  assign do_pad_enter = !padding && head_valid && head_user && frame_q && beat_start && (word_index != 6'd0);
  assign do_close = !padding && head_valid && head_user && frame_q && (word_index == 6'd0);
  assign do_drop = !padding && head_valid && head_user && !frame_q && start_enable && !size_ok;
  assign do_start = !padding && head_valid && head_user && !frame_q && start_enable && size_ok && buffer_room && tag_room;
  assign do_first = !padding && head_valid && !head_user && frame_q && beat_start && buffer_room && (tag_room || (word_index != 6'd0));
  assign do_second = !padding && head_valid && frame_q && !beat_start && buffer_room;
  assign do_discard = !padding && head_valid && !head_user && !frame_q;

  assign do_write = do_pad || do_start || do_first || do_second;
  assign do_pop = do_drop || do_second || do_discard;
  assign do_tag = do_start || (do_first && (word_index == 6'd0));
  assign last_error = do_second && (head_last != (word_index[5:1] == 5'd31));
  assign beat_error = last_error || (do_discard && !dropping) || do_pad_enter || do_close;

  // intake keeps vector 0 and the code of each record; a pop moves only the read
  // pointer, which keeps the framing decisions off the wide enables
  logic [67:0]  beat_kept;

  assign push = rec_tvalid && ready_q;
  assign beat_kept = {rec_tdata[127:124], rec_tdata[93:64], rec_tdata[63:60], rec_tdata[29:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sel <= 1'b0;
      read_sel <= 1'b0;
      held <= 2'd0;
    end
    else begin
      write_sel <= write_sel ^ push;
      read_sel <= read_sel ^ do_pop;
      held <= held + {1'b0, push} - {1'b0, do_pop};
    end
  end

  // a free entry takes the port's data in every cycle, so rec_tvalid moves only the pointers
  always_ff @(posedge clk) begin
    if (held != 2'd2) begin
      entry[write_sel] <= {rec_tlast, rec_tuser, beat_kept};
      entry_set[write_sel] <= staged;
    end
  end

  // the head's flags get their own registers, since every decision waits on them
  logic         next_last;
  logic         next_user;
  staged_set_t  next_set;

  always_comb begin
    next_last = head_last;
    next_user = head_user;
    next_set = head_set;
    if (do_pop && (held == 2'd2)) begin
      next_last = entry[!read_sel][69];
      next_user = entry[!read_sel][68];
      next_set = entry_set[!read_sel];
    end
    else if ((do_pop || (held == 2'd0)) && push) begin
      next_last = rec_tlast;
      next_user = rec_tuser;
      next_set = staged;
    end
  end

  always_ff @(posedge clk) begin
    head_last <= next_last;
    head_user <= next_user;
    head_set <= next_set;
  end

  // a frame start takes the set that was staged when its beat was accepted,
  // however long the beat then waits for room. A beat accepted in the cycle
  // that the engine was disabled waits for a set with enable = 1 and takes it.
  assign staged = '{enable: cfg_enable, size: cfg_size, height: cfg_height, width: cfg_width};
  assign start_enable = head_set.enable || cfg_enable;
  assign start_width = head_set.enable ? head_set.width : cfg_width;
  assign start_height = head_set.enable ? head_set.height : cfg_height;
  assign start_size = head_set.enable ? head_set.size : cfg_size;

  assign head_valid = held != 2'd0;
  assign head_data = entry[read_sel][67:0];

  // with the engine disabled, only beats that still belong to the running frame are
  // taken, so that a frame start waits on the port; in the last superblock the beats
  // popped, held and taken in this cycle are counted against its 32
  logic         frame_continues;
  logic         room_next;
  logic [5:0]   last_sb_taken;

  assign last_sb_taken = {1'b0, word_index[5:1]} + {4'd0, held} + {5'd0, push};
  assign frame_continues = frame_q && !padding && (!(last_col && last_row) || (last_sb_taken < 6'd32));
  assign room_next = do_pop || !((held == 2'd2) || (push && head_valid));

  always_ff @(posedge clk) begin
    if (rst_hs) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= cfg_loaded && room_next && (cfg_enable || frame_continues);
    end
  end

  assign rec_tready = ready_q;

  // frame flag, with a kept copy for the wide loads of the active set and the tag
  logic         frame_next;
  logic         frame_wide_q;

  always_comb begin
    frame_next = frame_q;
    if (do_start) begin
      frame_next = 1'b1;
    end
    if (do_close || (do_pad && sb_end) || (do_second && frame_end)) begin
      frame_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q <= 1'b0;
    end
    else begin
      frame_q <= frame_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_wide_q <= 1'b0;
    end
    else begin
      frame_wide_q <= frame_next;
    end
  end

  // framing
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
      padding <= 1'b0;
      word_index <= 6'd0;
      sb_row <= 7'd0;
      sb_col <= 6'd0;
      rows_left <= 10'd0;
      cols_left <= 10'd0;
      active_width <= 10'd0;
      active_height <= 10'd0;
      active_size <= 2'd0;
    end
    else begin
      // the active set follows the staged one until a frame starts, and then holds
      if (!frame_wide_q) begin
        sb_row <= 7'd0;
        sb_col <= 6'd0;
        rows_left <= start_height;
        cols_left <= start_width;
        active_width <= start_width;
        active_height <= start_height;
        active_size <= start_size;
      end
      if (do_start) begin
        dropping <= 1'b0;
        word_index <= 6'd1;
      end
      if (do_drop) begin
        dropping <= 1'b1;
      end
      if (do_pad_enter) begin
        padding <= 1'b1;
      end

      // a padded superblock closes its frame
      if (do_pad) begin
        word_index <= word_index + 6'd1;
        if (sb_end) begin
          padding <= 1'b0;
        end
      end

      if (do_first || do_second) begin
        word_index <= word_index + 6'd1;
      end
      if (do_second && sb_end) begin
        if (last_col) begin
          sb_col <= 6'd0;
          cols_left <= active_width;
          sb_row <= sb_row + 7'd1;
          rows_left <= rows_left - 10'd8;
        end
        else begin
          sb_col <= sb_col + 6'd1;
          cols_left <= cols_left - 10'd8;
        end
      end
    end
  end

  // field word
  logic [33:0]  record;
  logic [3:0]   code;
  logic [1:0]   filter;
  logic         in_frame;
  field_word_t  word;

  assign record = word_index[0] ? head_data[67:34] : head_data[33:0];
  assign in_frame = do_start || ((rows_left > {7'd0, word_index[5:3]}) && (cols_left > {7'd0, word_index[2:0]}));
  assign code = in_frame ? record[33:30] : 4'd0;

  // VP9 bilinear maps to the smooth filter, since AV1 allows bilinear only for a whole frame
  always_comb begin
    if (code < 4'd4) begin
      filter = 2'd0;
    end
    else if (code[1:0] == 2'd3) begin
      filter = 2'd1;
    end
    else begin
      filter = code[1:0];
    end
  end

  always_comb begin
    word = '0;
    if (!padding) begin
      word.mv_row = record[14:0];
      word.mv_col = record[29:15];
      word.code = code;
      word.filter_y = filter;
      word.filter_x = filter;
    end
  end

  // field buffer write register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ptr <= 8'd0;
      written_ptr <= 8'd0;
      write_q <= 1'b0;
    end
    else begin
      issue_ptr <= issue_ptr + {7'd0, do_write};
      written_ptr <= written_ptr + {7'd0, write_q};
      write_q <= do_write;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= issue_ptr[6:0];
    write_word_q <= word;
  end

  assign fb_wen = write_q;
  assign fb_waddr = write_addr_q;
  assign fb_wdata = write_word_q;
  assign fb_wr_ptr = written_ptr;

  // tag queue
  sb_tag_t new_tag;

  // outside a frame the only tag is that of a frame start
  always_comb begin
    new_tag.frame_start = !frame_wide_q;
    new_tag.sb_row = frame_wide_q ? sb_row : 7'd0;
    new_tag.sb_col = frame_wide_q ? sb_col : 6'd0;
    new_tag.width = frame_wide_q ? active_width : start_width;
    new_tag.height = frame_wide_q ? active_height : start_height;
    new_tag.size = frame_wide_q ? active_size : start_size;
  end

  // next head
  always_comb begin
    tag_head_next = tag_head;
    if (rst) begin
      tag_head_next = 2'd0;
    end
    else if (tag_pop) begin
      tag_head_next = (tag_head == 2'(TAG_DEPTH - 1)) ? 2'd0 : tag_head + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    tag_head <= tag_head_next;
    if (rst) begin
      tag_tail <= 2'd0;
      tag_count <= 2'd0;
    end
    else begin
      if (do_tag) begin
        tag_tail <= (tag_tail == 2'(TAG_DEPTH - 1)) ? 2'd0 : tag_tail + 2'd1;
      end
      tag_count <= tag_count + {1'b0, do_tag} - {1'b0, tag_pop};
    end
  end

  // the free entry at the tail is written in every cycle and kept by a push
  always_ff @(posedge clk) begin
    if (tag_room) begin
      tag_entry[tag_tail] <= new_tag;
    end
  end

  // head entry
  // the head entry has a register of its own, loaded with the entry that the
  // next head will find after this cycle's write. The read select is then
  // combinational, so no pointer register drives the 36-bit read mux and
  // placement has no pointer to copy.
  always_ff @(posedge clk) begin
    tag_q <= (tag_room && (tag_tail == tag_head_next)) ? new_tag : tag_entry[tag_head_next];
  end

  assign tag_valid = tag_count != 2'd0;
  assign tag = tag_q;

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_frame_q <= 1'b0;
      evt_drop_q <= 1'b0;
      evt_error_q <= 1'b0;
    end
    else begin
      evt_frame_q <= do_start;
      evt_drop_q <= do_drop;
      evt_error_q <= beat_error;
    end
  end

  assign evt_frame = evt_frame_q;
  assign evt_drop = evt_drop_q;
  assign evt_error = evt_error_q;
  assign frame_active = frame_q;
  assign idle = !head_valid && !padding && !write_q;

  tag_pop_when_valid : assert property (@(posedge clk) disable iff (rst) tag_pop |-> tag_valid);

endmodule
