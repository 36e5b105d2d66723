Charadrius-MFR unit interfaces
==============================

The units connect as below inside ``mfr``. Types are those of ``mfr_pkg``.
Every unit is clocked on the rising edge, takes its domain's synchronized
reset ``rst`` (active high) as a synchronous input on control registers
only, and has no combinational path from input to output unless the table
says so. "Pulse" means high for one cycle.

Reset and clock wrappers
------------------------

``reset_sync #(LEAVES)``: ``clk``, ``rst_n_in`` (raw pad reset), outputs
``rst_hs`` and ``rst[LEAVES-1:0]``. The raw reset passes through a two-stage
``sync_cell`` (the only non-scan flip-flops), then one register, then
LEAVES leaf registers, each of which drives at most 24 loads and is kept
from merging. ``rst_hs`` asserts with the first level, one cycle before the
leaves, and releases one cycle after them; it resets the port handshake
registers only.

``sync_cell #(W)``: ``clk``, ``d[W-1:0]``, ``q[W-1:0]``, two flip-flop stages,
no reset.

``clock_gate``: ``clk``, ``en``, ``test_en``, ``gclk``. ICGx1_ASAP7_75t_L with
ENA = ``en``, SE = ``test_en``. Callers pass ``en`` = activity or ``rst``.

Memory wrappers
---------------

=================== ======================================= ====================
wrapper             ports                                   macro
=================== ======================================= ====================
sram_sp_256x64      clk, scan_en, ce, we, addr[7:0],        fakeram_256x64
                    wdata[63:0], rdata[63:0]
sram_sp_64x256      clk, scan_en, ce, we, addr[5:0],        fakeram7_64x256
                    wdata[255:0], rdata[255:0]
sram_2p_128x64      clk, scan_en, wen, waddr[6:0],          fakeregfile_128x64
                    wdata[63:0], ren, raddr[6:0],
                    rdata[63:0]
=================== ======================================= ====================

Reads are synchronous: ``rdata`` is valid in the cycle after the edge that
samples ``ce`` (or ``ren``) and the address, and holds until the next access.
A single-port write cycle also reads, so ``rdata`` then shows the word's old
value, which the design never uses. The two-port wrapper writes all 64 bits
(mask all ones). A read of the address written at the same edge is not
allowed, and ``rdata`` holds while ``ren`` is low.

Each macro clock pin is driven by a ``clock_gate`` of its own, with ``en``
= the enable of its port (``ce``, or ``wen`` for ``wclk`` and ``ren`` for
``rclk``) and ``test_en`` = ``scan_en``, so the macro sees a clock edge
only in a cycle that accesses it. The macro models act only on an enabled
edge, so the ports behave as with an ungated clock. An assertion on each
gated pin fails when an access finds no edge on that pin.

=================== ================ ====================== ===============
wrapper             gate             enable                 macro pin
=================== ================ ====================== ===============
sram_sp_256x64      u_gate           ce                     clk
sram_sp_64x256      u_gate           ce                     clk
sram_2p_128x64      u_write_gate     wen                    wclk
sram_2p_128x64      u_read_gate      ren                    rclk
=================== ================ ====================== ===============

record_unpacker
---------------

=================== ===== ===========================================================
port                dir   meaning
=================== ===== ===========================================================
rst_hs              in    resets ``rec_tready``
rec_*               -     the record input port
cfg_loaded          in    the core holds a configuration set
cfg_enable,         in    the staged set (held stable between transfers)
cfg_width[9:0],
cfg_height[9:0],
cfg_size[1:0]
fb_wen, fb_waddr,   out   field buffer write port; one word a cycle at most
fb_wdata
fb_wr_ptr[7:0]      out   words written, modulo 256 (bit 7 is the wrap bit)
fb_rd_ptr[7:0]      in    words read by the gatherer, modulo 256
tag_valid, tag      out   head of the superblock tag queue (``sb_tag_t``)
tag_pop             in    the gatherer takes the head tag
evt_frame,          out   pulses: frame accepted, frame dropped, framing error
evt_drop, evt_error
frame_active        out   a frame is in progress
idle                out   no beat held and no padding in progress
=================== ===== ===========================================================

A tag is pushed, at the latest, with the first word of its superblock. The
buffer is full when fb_wr_ptr - fb_rd_ptr = 128.

neighbor_gatherer
-----------------

=================== ===== ===========================================================
port                dir   meaning
=================== ===== ===========================================================
fb_wr_ptr           in    from the unpacker
fb_rd_ptr           out   words read
fb_ren, fb_raddr    out   field buffer read; ``fb_rdata`` valid one cycle later
fb_rdata            in    ``field_word_t``
tag_valid, tag,     -     superblock tag queue
tag_pop
ab_ce[1:0],         out   above-row banks (0 even columns, 1 odd); address is
ab_we[1:0],               column/2
ab_addr[0:1][7:0],
ab_wdata[0:1]
ab_rdata[0:1]       in    ``field_word_t``, one cycle after the read
bank_filled[1:0]    in    from the accumulator: the bank holds a superblock not yet
                          fully fitted; a superblock may start its scan only when its
                          bank (superblock count modulo 2) is clear
smp_valid           out   a scan cycle of a candidate
smp_first,          out   first and last scan cycle of a candidate
smp_last
smp_use[LANES]      out   lane holds a used sample
smp_drow[LANES],    out   signed 7-bit pixel offsets of the neighbour's centre
smp_dcol[LANES]
smp_mv_row[LANES],  out   the neighbour's vector 0
smp_mv_col[LANES]
smp_ctx             out   ``cand_ctx_t``, constant from first to last scan cycle;
                          num_samples and the masks are final at the last
smp_index[5:0]      out   raster index of the candidate in its superblock
smp_bank            out   bank of the candidate's superblock
smp_sb_last         out   the candidate is its superblock's last
idle                out   nothing read and not yet scanned
=================== ===== ===========================================================

A candidate takes k+1 scan cycles (2, 3, 5 and 9 for S = 8 to 64). The
fallback sample, when no scanned sample is valid, comes on lane 0 of the
candidate's last cycle, in which no other lane is used.

ls_accumulator
--------------

=================== ===== ===========================================================
port                dir   meaning
=================== ===== ===========================================================
smp_*               in    from the gatherer
ps_wen, ps_wbank,   out   partial-sum write, one word a candidate
ps_waddr[5:0],
ps_wdata
bank_filled[1:0]    out   set in the cycle of a superblock's last word write
bank_size[0:1]      out   size code of the superblock in each bank
bank_release[1:0]   in    pulse from the solver: the bank is fully read
idle                out   no candidate in the pipeline
=================== ===== ===========================================================

warp_solver and shear_unit
--------------------------

The solver reads a filled bank in Z order, issues one candidate at phase 0
of a slot when its credit counter allows, and drives ``shear_unit``; the
result leaves the two units as one ``fit_result_t`` with ``res_valid``, at
a fixed latency from the bank read.

=================== ===== ===========================================================
port                dir   meaning
=================== ===== ===========================================================
bank_filled,        in    from the accumulator
bank_size
bank_release[1:0]   out   pulse after the last read of a bank
ps_ren, ps_rbank,   out   partial-sum read; data one cycle later
ps_raddr[5:0]
ps_rdata[0:1]       in    ``psum_word_t`` of each bank
beat_freed          in    pulse from the packer: a beat left the output buffer
res_valid, res      out   fitted candidate (``fit_result_t``)
idle                out   nothing in flight
=================== ===== ===========================================================

The credit counter starts at 128, loses two at each issue and gains one at
each ``beat_freed``; a candidate issues only with two credits or more.

output_packer
-------------

=================== ===== ===========================================================
port                dir   meaning
=================== ===== ===========================================================
rst_hs              in    resets ``cand_valid``
res_valid, res      in    from the fit pipeline
ob_wen, ob_waddr,   out   output buffer write, beats 0 and 1 in consecutive cycles
ob_wdata[127:0]
ob_ren, ob_raddr,   out   output buffer read; ``ob_rdata`` one cycle later
ob_rdata[127:0]     in
cand_*              -     the candidate port
beat_freed          out   pulse when a beat leaves the buffer
evt_cand            out   pulse when a candidate's second beat is taken
idle                out   buffer and port empty
=================== ===== ===========================================================

With the buffer empty and ``cand_ready`` high, beat 0 is on the port two
cycles after its write edge.

config_ring_node
----------------

Ring side on ``ring_clk`` with ``ring_rst``, ``ring_rst_hs``; core side on
``core_clk`` with ``core_rst``. Core outputs: ``cfg_loaded``, ``cfg_enable``,
``cfg_width``, ``cfg_height``, ``cfg_size``. Core inputs: ``st_drained``,
``st_frame_active``, and the pulses ``evt_frame``, ``evt_drop``,
``evt_error``, ``evt_cand``, which the node counts in the core domain and
sends in each status snapshot.
