module mfr
  import mfr_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          rec_tvalid,
  output logic          rec_tready,
  input  logic [127:0]  rec_tdata,
  input  logic          rec_tlast,
  input  logic          rec_tuser,

  output logic          cand_valid,
  input  logic          cand_ready,
  output logic [127:0]  cand_data,
  output logic          cand_last,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // bank read edge to res_valid, as built in warp_solver, and the packer's three
  // cycles to cand_valid; the fixed_latency assertion fails when the two disagree
  localparam int FIT_LATENCY = 10;
  localparam int CAND_LATENCY = FIT_LATENCY + 3;

  // core reset leaves, one for each unit
  localparam int LEAF_UNPACKER = 0;
  localparam int LEAF_GATHERER = 1;
  localparam int LEAF_ACCUMULATOR = 2;
  localparam int LEAF_SOLVER = 3;
  localparam int LEAF_PACKER = 4;
  localparam int LEAF_RING_NODE = 5;
  localparam int CORE_LEAVES = 6;

  // resets
  logic                    core_rst_hs;
  logic [CORE_LEAVES-1:0]  core_rst;
  logic                    ring_rst_hs;
  logic [0:0]              ring_rst;

  reset_sync #(.LEAVES(CORE_LEAVES)) u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_hs   (core_rst_hs),
    .rst      (core_rst)
  );

  reset_sync #(.LEAVES(1)) u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_hs   (ring_rst_hs),
    .rst      (ring_rst)
  );

  // configuration and status
  logic        cfg_loaded;
  logic        cfg_enable;
  logic [9:0]  cfg_width;
  logic [9:0]  cfg_height;
  logic [1:0]  cfg_size;
  logic        evt_frame;
  logic        evt_drop;
  logic        evt_error;
  logic        evt_cand;
  logic        frame_active;
  logic        drained_q;

  // field buffer and tags
  logic        fb_wen;
  logic [6:0]  fb_waddr;
  field_word_t fb_wdata;
  logic [7:0]  fb_wr_ptr;
  logic [7:0]  fb_rd_ptr;
  logic        fb_ren;
  logic [6:0]  fb_raddr;
  logic [63:0] fb_rdata;
  logic        tag_valid;
  sb_tag_t     tag;
  logic        tag_pop;

  // above-row banks
  logic [1:0]  ab_ce;
  logic [1:0]  ab_we;
  logic [7:0]  ab_addr [0:1];
  field_word_t ab_wdata [0:1];
  field_word_t ab_rdata [0:1];
  logic [63:0] ab_rdata_raw [0:1];

  // samples
  logic                    smp_valid;
  logic                    smp_first;
  logic                    smp_last;
  logic [LANES-1:0]        smp_use;
  logic signed [6:0]       smp_drow [LANES];
  logic signed [6:0]       smp_dcol [LANES];
  logic signed [14:0]      smp_mv_row [LANES];
  logic signed [14:0]      smp_mv_col [LANES];
  cand_ctx_t               smp_ctx;
  logic [5:0]              smp_index;
  logic                    smp_bank;
  logic                    smp_sb_last;

  // partial-sum banks
  logic        ps_wen;
  logic        ps_wbank;
  logic [5:0]  ps_waddr;
  psum_word_t  ps_wdata;
  logic        ps_ren;
  logic        ps_rbank;
  logic [5:0]  ps_raddr;
  psum_word_t  ps_rdata [0:1];
  logic [1:0]  bank_filled;
  logic [1:0]  bank_size [0:1];
  logic [1:0]  bank_release;

  // fit results and output buffer
  logic          res_valid;
  fit_result_t   res;
  logic          beat_freed;
  logic          ob_wen;
  logic [6:0]    ob_waddr;
  logic [127:0]  ob_wdata;
  logic          ob_ren;
  logic [6:0]    ob_raddr;
  logic [127:0]  ob_rdata;

  logic        unpacker_idle;
  logic        gatherer_idle;
  logic        accumulator_idle;
  logic        solver_idle;
  logic        packer_idle;

  // units
  record_unpacker u_unpacker (
    .clk          (core_clk),
    .rst          (core_rst[LEAF_UNPACKER]),
    .rst_hs       (core_rst_hs),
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
    .idle         (unpacker_idle)
  );

  neighbor_gatherer u_gatherer (
    .clk         (core_clk),
    .rst         (core_rst[LEAF_GATHERER]),
    .scan_en     (scan_en),
    .fb_wr_ptr   (fb_wr_ptr),
    .fb_rd_ptr   (fb_rd_ptr),
    .fb_ren      (fb_ren),
    .fb_raddr    (fb_raddr),
    .fb_rdata    (field_word_t'(fb_rdata)),
    .tag_valid   (tag_valid),
    .tag         (tag),
    .tag_pop     (tag_pop),
    .ab_ce       (ab_ce),
    .ab_we       (ab_we),
    .ab_addr     (ab_addr),
    .ab_wdata    (ab_wdata),
    .ab_rdata    (ab_rdata),
    .bank_filled (bank_filled),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_last    (smp_last),
    .smp_use     (smp_use),
    .smp_drow    (smp_drow),
    .smp_dcol    (smp_dcol),
    .smp_mv_row  (smp_mv_row),
    .smp_mv_col  (smp_mv_col),
    .smp_ctx     (smp_ctx),
    .smp_index   (smp_index),
    .smp_bank    (smp_bank),
    .smp_sb_last (smp_sb_last),
    .idle        (gatherer_idle)
  );

  ls_accumulator u_accumulator (
    .clk          (core_clk),
    .rst          (core_rst[LEAF_ACCUMULATOR]),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_last     (smp_last),
    .smp_use      (smp_use),
    .smp_drow     (smp_drow),
    .smp_dcol     (smp_dcol),
    .smp_mv_row   (smp_mv_row),
    .smp_mv_col   (smp_mv_col),
    .smp_ctx      (smp_ctx),
    .smp_index    (smp_index),
    .smp_bank     (smp_bank),
    .smp_sb_last  (smp_sb_last),
    .ps_wen       (ps_wen),
    .ps_wbank     (ps_wbank),
    .ps_waddr     (ps_waddr),
    .ps_wdata     (ps_wdata),
    .bank_filled  (bank_filled),
    .bank_size    (bank_size),
    .bank_release (bank_release),
    .idle         (accumulator_idle)
  );

  warp_solver u_solver (
    .clk          (core_clk),
    .rst          (core_rst[LEAF_SOLVER]),
    .scan_en      (scan_en),
    .bank_filled  (bank_filled),
    .bank_size    (bank_size),
    .bank_release (bank_release),
    .ps_ren       (ps_ren),
    .ps_rbank     (ps_rbank),
    .ps_raddr     (ps_raddr),
    .ps_rdata     (ps_rdata),
    .beat_freed   (beat_freed),
    .res_valid    (res_valid),
    .res          (res),
    .idle         (solver_idle)
  );

  output_packer u_packer (
    .clk        (core_clk),
    .rst        (core_rst[LEAF_PACKER]),
    .rst_hs     (core_rst_hs),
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
    .idle       (packer_idle)
  );

  config_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst[0]),
    .ring_rst_hs     (ring_rst_hs),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_clk        (core_clk),
    .core_rst        (core_rst[LEAF_RING_NODE]),
    .cfg_loaded      (cfg_loaded),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_size        (cfg_size),
    .st_drained      (drained_q),
    .st_frame_active (frame_active),
    .evt_frame       (evt_frame),
    .evt_drop        (evt_drop),
    .evt_error       (evt_error),
    .evt_cand        (evt_cand)
  );

  // nothing held anywhere, including a filled bank or unread field words
  always_ff @(posedge core_clk) begin
    drained_q <= unpacker_idle && gatherer_idle && accumulator_idle && solver_idle && packer_idle && (fb_wr_ptr == fb_rd_ptr) && (bank_filled == 2'b00);
  end

  // memories
  sram_2p_128x64 u_field_buffer (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wen     (fb_wen),
    .waddr   (fb_waddr),
    .wdata   (fb_wdata),
    .ren     (fb_ren),
    .raddr   (fb_raddr),
    .rdata   (fb_rdata)
  );

  sram_sp_256x64 u_above_row0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (ab_ce[0]),
    .we      (ab_we[0]),
    .addr    (ab_addr[0]),
    .wdata   (ab_wdata[0]),
    .rdata   (ab_rdata_raw[0])
  );

  sram_sp_256x64 u_above_row1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (ab_ce[1]),
    .we      (ab_we[1]),
    .addr    (ab_addr[1]),
    .wdata   (ab_wdata[1]),
    .rdata   (ab_rdata_raw[1])
  );

  assign ab_rdata[0] = field_word_t'(ab_rdata_raw[0]);
  assign ab_rdata[1] = field_word_t'(ab_rdata_raw[1]);

  // each partial-sum bank's single port serves the accumulator's write or the solver's read
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [255:0] bank_rdata [0:1];

  assign bank_write[0] = ps_wen && !ps_wbank;
  assign bank_write[1] = ps_wen && ps_wbank;
  assign bank_read[0] = ps_ren && !ps_rbank;
  assign bank_read[1] = ps_ren && ps_rbank;

  sram_sp_64x256 u_psum_bank0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_write[0] || bank_read[0]),
    .we      (bank_write[0]),
    .addr    (bank_write[0] ? ps_waddr : ps_raddr),
    .wdata   (ps_wdata),
    .rdata   (bank_rdata[0])
  );

  sram_sp_64x256 u_psum_bank1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_write[1] || bank_read[1]),
    .we      (bank_write[1]),
    .addr    (bank_write[1] ? ps_waddr : ps_raddr),
    .wdata   (ps_wdata),
    .rdata   (bank_rdata[1])
  );

  assign ps_rdata[0] = psum_word_t'(bank_rdata[0]);
  assign ps_rdata[1] = psum_word_t'(bank_rdata[1]);

  sram_2p_128x64 u_out_buffer0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wen     (ob_wen),
    .waddr   (ob_waddr),
    .wdata   (ob_wdata[63:0]),
    .ren     (ob_ren),
    .raddr   (ob_raddr),
    .rdata   (ob_rdata[63:0])
  );

  sram_2p_128x64 u_out_buffer1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wen     (ob_wen),
    .waddr   (ob_waddr),
    .wdata   (ob_wdata[127:64]),
    .ren     (ob_ren),
    .raddr   (ob_raddr),
    .rdata   (ob_rdata[127:64])
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // the accumulator fills one bank while the solver reads the other
  no_bank_collision : assert property (@(posedge core_clk) disable iff (core_rst_hs)
    !(ps_wen && ps_ren && (ps_wbank == ps_rbank)));

  // latency probe: bit i is set i + 1 cycles after a read into an empty output buffer,
  // while cand_ready has stayed high; it drives no logic and synthesis removes it
  logic [CAND_LATENCY:0] latency_probe;

  always_ff @(posedge core_clk) begin
    latency_probe <= {latency_probe[CAND_LATENCY-1:0] & {CAND_LATENCY{cand_ready}}, ps_ren && packer_idle};
  end

  // such a candidate shows its first beat exactly CAND_LATENCY edges after its bank read
  fixed_latency : assert property (@(posedge core_clk) disable iff (core_rst_hs)
    latency_probe[CAND_LATENCY] |-> (cand_valid && !cand_last) && !$past(cand_valid && !cand_last));

endmodule
