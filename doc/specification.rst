Charadrius-MFR specification
============================

Charadrius-MFR is the motion field reuse engine of one AV1 encode core. It
reads the VP9 decoder's motion field, one 64-bit record for each 8x8 block,
and writes for every candidate block of a chosen size an AV1 local warp model,
its shear parameters and an overlapped-prediction neighbour list. It is one
flat ASAP7 hard macro named ``mfr``, clocked by ``core_clk`` at 1.1 GHz at the
slow corner (SS, 0.63 V, 100 C), with a configuration ring on ``ring_clk`` at
100 MHz. Ports and ring registers are specified in the interface document
(Charadrius-MFR interface); this document covers the function, the
arithmetic, the micro-architecture, clocks, resets, scan and floorplan.

All arithmetic is that of the AV1 Bitstream and Decoding Process
Specification, sections "Find warp samples process" (7.10.4), "Warp
estimation process" (7.11.3.8), "Setup shear process" (7.11.3.6) and "Resolve
divisor process" (7.11.3.7). The block is bit-exact to those sections for the
sample sets that it builds.

Function
--------

Records and codes
~~~~~~~~~~~~~~~~~

A record describes one 8x8 block of the decoded frame.

======== ========= ==================================================
bits     field     meaning
======== ========= ==================================================
14:0     mv0_row   vector 0, row component, 1/8 pel, two's complement
29:15    mv0_col   vector 0, column component
44:30    mv1_row   vector 1, row component
59:45    mv1_col   vector 1, column component
63:60    code      references and VP9 interpolation filter
======== ========= ==================================================

========= ============================== ============
code      references                     VP9 filter
========= ============================== ============
0         not available                  none
1         intra                          none
2         compound LAST and ALTREF       none
3         compound GOLDEN and ALTREF     none
4 to 7    LAST                           code[1:0]
8 to 11   GOLDEN                         code[1:0]
12 to 15  ALTREF                         code[1:0]
========= ============================== ============

A record is inter when its code is 2 or more, and single-reference when its
code is 4 or more, with reference ``code[3:2]`` (1 LAST, 2 GOLDEN, 3 ALTREF).
The VP9 filter ``code[1:0]`` is 0 regular (EIGHTTAP), 1 smooth, 2 sharp and
3 bilinear. Vector 1 is carried by the decoder but not used: a candidate
takes vector 0, and compound records are never warp samples.

VP9 to AV1 dual filter map
~~~~~~~~~~~~~~~~~~~~~~~~~~

AV1 signals a filter for each direction. A VP9 block uses one filter for
both, so both directions get the same AV1 filter.

============== =========================== ==========================
VP9 filter     AV1 filter_y and filter_x   AV1 value
============== =========================== ==========================
regular        EIGHTTAP                    0
smooth         EIGHTTAP_SMOOTH             1
sharp          EIGHTTAP_SHARP              2
bilinear       EIGHTTAP_SMOOTH             1
none (code<4)  EIGHTTAP                    0
============== =========================== ==========================

AV1 allows BILINEAR only as a frame-level filter, so a VP9 bilinear block is
mapped to the smooth filter, the nearest one that a block can signal.

Frame, superblocks and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame is W8 records wide and H8 records high (ring registers
FRAME_WIDTH and FRAME_HEIGHT), with 1 <= W8 <= 512 (4,096 pixels) and
1 <= H8 <= 544 (4,352 pixels). It is cut into 64x64 superblocks of 8x8
records, ceil(W8/8) columns by ceil(H8/8) rows, sent in raster order. Each
superblock is sent as 32 beats of two records in raster order of its records:
beat b carries record row b/4, columns 2(b mod 4) (``rec_tdata[63:0]``) and
2(b mod 4)+1 (``rec_tdata[127:64]``). Records of an edge superblock that lie
outside the frame must carry code 0, and the engine forces code 0 on them
whatever they carry.

The candidate size S (ring register CAND_SIZE) is 8, 16, 32 or 64 pixels, and
k = S/8 records. Every SxS block of a superblock is a candidate, so a
superblock gives n x n candidates with n = 8/k (64, 16, 4 or 1). A candidate
lies at record row ``row8`` and column ``col8`` of the frame (its top-left
record), and is in the frame when row8 < H8 and col8 < W8. Candidates that
are not in the frame are still sent, with ``in_frame`` clear, so that every
superblock gives the same number of candidates.

Candidates leave in AV1 decode order within each superblock, which for
square blocks of one size is the Z order: the candidate at candidate row r
and column c of the superblock has the index formed by interleaving the bits
of r and c, with the row bit above each column bit. Superblocks leave in
raster order.

The candidate takes vector 0 (mv_row, mv_col), the code and the dual filter
of its top-left record. Its centre in pixels is

- midY = 8 row8 + S/2 - 1 (at most 4,375, 13 bits unsigned),
- midX = 8 col8 + S/2 - 1 (at most 4,119, 13 bits unsigned),

as in the warp estimation process. Note that a candidate that extends past
the frame's right or bottom edge keeps the centre of a full SxS block.

Sample selection
~~~~~~~~~~~~~~~~

Every record is a block of its own for the AV1 rules, so every neighbour is
8x8 and has its centre 3 pixels inside its top-left corner. The samples of a
candidate are scanned in the order of the find warp samples process:

1. above: records (row8-1, col8+i) for i = 0 .. min(k, W8-col8)-1, when
   row8 > 0;
2. left: records (row8+i, col8-1) for i = 0 .. min(k, H8-row8)-1, when
   col8 > 0;
3. top-left: record (row8-1, col8-1), when row8 > 0 and col8 > 0;
4. top-right: record (row8-1, col8+k), when row8 > 0, col8+k < W8 and the
   top-right block is decoded before the candidate (below).

With 8x8 neighbours, neither the above nor the left scan clears the
top-left or top-right flags of the AV1 process, so both are always tried.
The top-right block of the candidate at candidate row r and column c of its
superblock is decoded before it when r = 0 (it lies in the superblock row
above), and otherwise when c+1 < n and the Z index of (r-1, c+1) is less than
that of (r, c). When r > 0 and c+1 = n it lies in the next superblock, which
is not decoded yet.

A position is scanned when its record is single-reference with the
candidate's reference, and the candidate itself is single-reference. At most
eight positions are scanned: once eight have been, the rest are skipped. A
scanned position is valid when

    abs(nmv_row - mv_row) + abs(nmv_col - mv_col) <= T,

with T = Clip3(16, 112, S): 16, 16, 32 and 64. Valid samples are used. When
no scanned sample is valid, the first scanned one is used alone. The number
of used samples, 0 to 8, is ``num_samples``. At S = 8 a candidate can have at
most four samples, at S = 16 six, and at S = 32 and 64 eight.

A sample at neighbour record (nrow, ncol) gives, in 1/8 pel and relative to
the candidate's centre,

- sy = 8 (8 nrow + 3 - midY),  sx = 8 (8 ncol + 3 - midX),
- dy = sy + nmv_row - mv_row,  dx = sx + nmv_col - mv_col.

The gatherer carries the pixel offsets ``drow`` = 8 nrow + 3 - midY and
``dcol`` = 8 ncol + 3 - midX, which lie in -36 .. 36 (7 bits signed).

Overlapped-prediction neighbour list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As in the AV1 overlapped motion compensation process, the above list takes
the first L inter records among (row8-1, col8+i), i = 0 .. min(k, W8-col8)-1,
when row8 > 0, and the left list the first L inter records among
(row8+i, col8-1), i = 0 .. min(k, H8-row8)-1, when col8 > 0, with L = 1, 2, 3
and 4 for S = 8, 16, 32 and 64. Each list is sent as an 8-bit mask: bit i set
means that the neighbour at offset 8i pixels along the edge is used. The
encoder holds the neighbours' vectors.

Least-squares sums
~~~~~~~~~~~~~~~~~~

For each used sample with abs(sx - dx) < 256 and abs(sy - dy) < 256
(LS_MV_MAX),
with ls_product(a, b) = ((a b) >> 2) + (a + b),

======== ==================================
sum      term added for each sample
======== ==================================
A00      ls_product(sx, sx) + 8
A01      ls_product(sx, sy) + 4
A11      ls_product(sy, sy) + 8
Bx0      ls_product(sx, dx) + 8
Bx1      ls_product(sy, dx) + 4
By0      ls_product(sx, dy) + 4
By1      ls_product(sy, dy) + 8
======== ==================================

Since sx and sy are multiples of 8, every product is a multiple of 8 and the
shift is exact. With abs(sx), abs(sy) <= 288 and abs(dx), abs(dy) < 544, a term is below
40,000 in magnitude, so each sum of at most eight terms fits in 20 bits two's
complement. A00 and A11 are positive.

Determinant and divisor
~~~~~~~~~~~~~~~~~~~~~~~

Det = A00 A11 - A01 A01. A00 = sum(u^2) + 4N and A11 = sum(v^2) + 4N with
u = (sx+4)/2, v = (sy+4)/2 and A01 = sum(u v), so Det >= 16 N^2 by the
Cauchy-Schwarz inequality. Det is therefore zero when no sample passes the
LS_MV_MAX test, and otherwise a multiple of 16 of at least 16, below 2^35.

When Det = 0 the candidate has ``ls_valid`` clear, and its four affine terms
are the identity (P2 = P5 = 65536, P3 = P4 = 0). Otherwise the resolve
divisor process gives, with n = FloorLog2(Det) and e = Det - 2^n,

- f = Round2(e, n - 8) when n > 8, else e << (8 - n),
- divFactor = Div_Lut[f], divShift = n + 14 - 16.

Since Det >= 16, n >= 4 and divShift >= 2, so the AV1 case of a negative
shift never arises and is not built. Div_Lut has 257 entries,
Div_Lut[i] = (2^22 + floor((256+i)/2)) div (256+i), from 16384 down to 8192.
The table is generated from that formula and checked against entries typed
in from the AV1 specification.

Affine terms
~~~~~~~~~~~~

======= ======================== ==========================================
term    numerator                range after the clamp
======= ======================== ==========================================
P2      A11 Bx0 - A01 Bx1        57345 .. 73727 (2^16 -+ 8191)
P3      A00 Bx1 - A01 Bx0        -8191 .. 8191
P4      A11 By0 - A01 By1        -8191 .. 8191
P5      A00 By1 - A01 By0        57345 .. 73727
======= ======================== ==========================================

Each term is Clamp(Round2Signed(numerator x divFactor, divShift)). A
numerator is below 2^39 in magnitude, so the product is below 2^54.
Round2Signed(x, s) is Round2(x, s) for x >= 0 and -Round2(-x, s) otherwise,
with Round2(x, s) = (x + 2^(s-1)) >> s.

Translation
~~~~~~~~~~~

- vx = mv_col 2^13 - (midX (P2 - 2^16) + midY P3)
- vy = mv_row 2^13 - (midX P4 + midY (P5 - 2^16))
- P0 = Clip3(-2^23, 2^23 - 1, vx), P1 = Clip3(-2^23, 2^23 - 1, vy).

Shear and validity
~~~~~~~~~~~~~~~~~~

From P2 .. P5, as in the setup shear process:

- alpha0 = Clip3(-32768, 32767, P2 - 2^16), beta0 = Clip3(-32768, 32767, P3);
- resolve divisor of P2 (n = 15 or 16): divFactor2 = Div_Lut[f2],
  divShift2 = n + 14;
- gamma0 = Clip3(-32768, 32767, Round2Signed((P4 << 16) divFactor2, divShift2));
- delta0 = Clip3(-32768, 32767, P5 - Round2Signed(P3 P4 divFactor2, divShift2) - 2^16);
- each of alpha, beta, gamma and delta is Round2Signed(x0, 6) << 6;
- ``shear_valid`` is set when 4 abs(alpha) + 7 abs(beta) < 2^16 and
  4 abs(gamma) + 4 abs(delta) < 2^16.

Note that with P2 to P5 clamped, alpha0 and beta0 lie within 8,191 and
gamma0 and delta0 within about 9,400 of zero, so the clips to 16 bits never
act. They are kept in the reference model and not built.

``warp_valid`` = candidate single-reference and ``ls_valid`` and
``shear_valid``. A candidate whose reference is not single has no samples,
so Det = 0 and ``ls_valid`` is clear.

Output
~~~~~~

Each candidate is two 128-bit beats, with ``cand_last`` on the second. The
fields are listed in the interface document.

Micro-architecture
------------------

Units
~~~~~

=================== =================== ====================================
unit                module              function
=================== =================== ====================================
record unpacker     record_unpacker     intake, framing, filter map, field
                                        buffer writes, superblock tags
neighbour gatherer  neighbor_gatherer   neighbour window, sample scan,
                                        neighbour lists, above-row banks
LS accumulator      ls_accumulator      LANES lanes, seven sums, partial-sum
                                        bank writes
solver              warp_solver         bank reads in Z order, determinant,
                                        divisor, affine terms, translation
shear unit          shear_unit          shear parameters and validity
output packer       output_packer       two beats per candidate, output
                                        buffer, candidate port
ring node           config_ring_node    ring packets, registers, transfers
                                        to and from the core
resets              reset_sync          synchronizer and reset register tree
clock gates         clock_gate          ICG with test enable
synchronizers       sync_cell           two-stage synchronizer
memories            sram_sp_256x64,     wrappers of the three macros
                    sram_sp_64x256,
                    sram_2p_128x64
=================== =================== ====================================

The sizing parameter ``LANES`` (package ``mfr_pkg``) is the number of
sample positions that the gatherer scans and the accumulator sums in a
cycle. The fit slot is SLOT = 8/LANES cycles, and the solver shares its
multipliers over the SLOT phases of a slot. ``LANES`` = 2 gives a fit every
four cycles. The solver is written for four phases, so ``LANES`` = 2 is the
only value that elaborates; 1 and 4 would need a solver with eight or two
phases.

Data flow
~~~~~~~~~

The field buffer (``u_field_buffer``, 128 x 64) is a first-in first-out
queue of field words in arrival order, two superblocks deep: the unpacker
writes one word a cycle, and the gatherer reads each word once, in order, as
soon as it is written. A superblock's intake therefore takes at least 64
cycles, and the gatherer works at most a few records behind intake.

The gatherer collects the records that each band of candidates needs (a band
is one row of candidates, k record rows), then scans the band's candidates in
raster order, LANES positions a cycle. The accumulator sums the used samples
and writes each candidate's complete sums, vector, code and neighbour lists
into one 256-bit word of the partial-sum bank of its superblock, at the
candidate's raster index. Since every sum is formed in one pass, no bank word
is read back before the fit. The two banks (``u_psum_bank0``,
``u_psum_bank1``) alternate by superblock: one is filled while the other is
fitted.

The solver reads the fitted bank in Z order, one word at the first cycle of
each slot, and runs each candidate through a fixed pipeline into the shear
unit and the output packer, which writes two beats into the output buffer
(``u_out_buffer0`` holds bits 63:0 of each beat and ``u_out_buffer1`` bits
127:64, 128 beats). The buffer is a queue that feeds the candidate port.

Field word
~~~~~~~~~~

The unpacker stores a field word, not the record, in the field buffer and
the above-row banks.

======== ========== ===============================================
bits     field      meaning
======== ========== ===============================================
14:0     mv_row     vector 0 row
29:15    mv_col     vector 0 column
33:30    code       record code, 0 for positions outside the frame
35:34    filter_y   AV1 filter, from the dual filter map
37:36    filter_x   AV1 filter
63:38    zero
======== ========== ===============================================

Superblock tag
~~~~~~~~~~~~~~

The unpacker takes the staged configuration at a frame's ``rec_tuser`` beat
and tags each superblock of the frame with it. The tag travels through a
small queue beside the field buffer, then with the superblock's band state
and its partial-sum bank, so a configuration change never reaches a
superblock in flight.

=============== ===== ==============================================
field           bits  meaning
=============== ===== ==============================================
frame_start     1     first superblock of a frame
sb_row          7     superblock row, 0 .. 67
sb_col          6     superblock column, 0 .. 63
width           10    W8
height          10    H8
size            2     0 to 3 for S = 8, 16, 32, 64
=============== ===== ==============================================

Neighbour window
~~~~~~~~~~~~~~~~

The gatherer keeps in registers, for each band, the row above the band
(columns -1 to 8), the candidates' top-left records and their left columns.
It holds two band sets, so that one band is scanned while the next is read.

- Above the first band of a superblock lie the bottom records of the
  superblock row above, read from the above-row banks (``u_above_row0`` holds
  even frame columns and ``u_above_row1`` odd ones, at address column/2).
  Nine reads fetch columns 8C to 8C+8. Column 8C-1 comes from the corner
  register, which holds column 8(C-1)+7 as read for the superblock before,
  since that superblock has since overwritten it with its own bottom row.
- Above every other band lies the last record row of the band before.
- Column -1 of each record row is column 7 of the superblock to the left,
  kept in registers as that superblock was read.
- As the bottom record row of a superblock is read, its records are written
  to the above-row banks for the next superblock row, after that
  superblock's own nine reads.

No memory is read for a position at row -1, column -1 or beyond the frame's
width or height, and such a position is not available.

Fit pipeline
~~~~~~~~~~~~

A superblock's fit starts when all its bank words are written and the other
bank has been fully read, and the solver issues a candidate only when the
output buffer has room for its two beats, counting the beats still in the
pipeline. No stage between the bank read and the output buffer ever stalls,
so the latency is the same for every candidate. Issue takes place only at
phase 0 of a free-running slot counter, so candidates never meet in a shared
multiplier.

A register of stage NN is named ``stageNN_<signal>`` and loads at the NNth
edge after the bank read. The registers that load at the bank read edge
itself are part of the read port: the copies of the bank select, which
repeat ``ps_rbank``, and the valid bit of the read. The read-data hold is
enabled straight from copies of the slot phase. The cuts between stages
follow the placed timing at the slow corner, and a carry-save tree or a
prefix adder is cut between two of its levels where a whole unit would leave
one stage short and the next too long.

====== ===================================================================
stage  work
====== ===================================================================
01     read data held for the slot; determinant rows, five carry-save levels
02     determinant tree, adder and leading-zero count; numerator operands
       and rows, four carry-save levels, one term a phase
03     divisor table; numerator tree and adder
04     Booth digits of the divisor; numerator times divFactor, with the
       rounding constant as an extra row; three levels of the final adder
05     rest of the final adder, shift by divShift, clamp; identity when Det
       is zero
06-08  translation; shear: divisor of P2, gamma, its tree cut at three
       rows, P3 P4
09-10  result hold; shear: delta, its adder cut after the first level,
       reduction, validity
====== ===================================================================

The determinant has its own two multipliers, the four numerators share one
cross-product unit over the four phases of a slot, the four products with
divFactor share one 40 x 15 multiplier, and the translation shares one small
multiplier. The reciprocal, its shift count and the phase selects are
registered beside their loads in copies of at most 24 loads each.

The result leaves the shear unit 10 cycles after the bank read, and the
packer puts the first beat on the port 3 cycles later. The latency from the
bank read (the clock edge at which the bank samples its address) to the
first output beat (the edge after which ``cand_valid`` is high with the
candidate's first beat), with ``cand_ready`` high and the output buffer
empty, is therefore fixed at 13 cycles, within the limit of 34. An assertion
in the RTL checks it for every such candidate.

The testbench sees only the ports, so it measures the delay from a
superblock's last record beat to its first output beat in an idle engine,
and subtracts the gather delay, from the last record beat to the
superblock's first bank read. In an idle engine the gather delay is at least

==== =============================
S    gather delay, core cycles
==== =============================
8    87
16   26
32   23
64   24
==== =============================

and the wait for phase 0 of the slot counter adds 0 to 3 cycles, so the
bench's figure is the latency plus at most 3 cycles. At S = 8 the gatherer
scans 64 candidates of two cycles each after intake, which sets the longer
delay.

Schedule and memory use
~~~~~~~~~~~~~~~~~~~~~~~

At ``LANES`` = 2 the rates are:

==== ========== ============ ========================== =================
S    fits/SB    scan cycles  binding limit               cycles per fit
==== ========== ============ ========================== =================
8    64         2 a fit      fit slot, 256 a superblock  4
16   16         3 a fit      fit slot and field buffer,  4
                             64 a superblock
32   4          5 a fit      field buffer, 64            16
64   1          9 a fit      field buffer, 64            64
==== ========== ============ ========================== =================

At S = 16 both the field buffer's ports and the fit slots are busy in every
cycle of a superblock, so no unit may add a cycle at superblock boundaries.

======================= ================================ ===========
memory                  use a superblock                 available
======================= ================================ ===========
field buffer write      64 words                         64 to 256
field buffer read       64 words, each once              64 to 256
above-row banks         9 reads, then 8 writes           per bank
partial-sum bank, fill  one write a candidate            256
partial-sum bank, fit   one read a candidate             256
output buffer           2 writes and 2 reads a candidate per port
======================= ================================ ===========

Clocks
------

============ ========== ==================== ==============================
clock        period     domain               notes
============ ========== ==================== ==============================
core_clk     0.909 ns   every unit but the   10 ns in mode shift
                        ring node
ring_clk     10 ns      ring node            asynchronous to core_clk
============ ========== ==================== ==============================

Mode func is specified at these two periods, with any phase between the
clocks.

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both
modes. Cells and nets are derated by 5% early and late, and the macros, which
have only a typical view, by 10%.

Configuration crosses from the ring to the core as one set (enable, W8, H8,
size) through a four-phase request and acknowledge handshake, repeated
without end: the ring node captures its committed set, raises the request,
and holds the set until the acknowledge has risen and fallen again. The core
captures the set on the rising edge of its synchronized request. The set is
written one ring cycle before the request rises and can change only at a
ring clock edge after the acknowledge returns, so it is stable for at least
one ring period around the core's capture, which takes place within three
core periods plus the crossing's maximum delay. Status returns the same way
from a core snapshot register that has no reset, so a core reset never
changes it in mid-transfer. Every request, acknowledge and reset crosses
through a two-stage ``sync_cell``.

Clock gating
~~~~~~~~~~~~

Clock gates sit in the RTL through ``clock_gate`` (ICGx1_ASAP7_75t_L, test
enable on ``scan_en``). They gate pipeline groups that idle between
superblocks: the solver and shear pipeline, the accumulator, and the
gatherer's band sets. A gate's enable is the group's activity or its
domain's reset, so a gate is open while reset is active and every gated
register sees it.

Every macro clock pin has a gate of its own, opened by its port's enable
(``ce`` of a single-port macro, ``wen`` for ``wclk`` and ``ren`` for
``rclk`` of a register file), ten gates in all. A macro takes no clock
edge in a cycle without an access. Each gate is placed beside its macro
pin and is clocked from the register tree through the macro's clock
buffer, which is tapped so that the macro pin, through the gate, is
clocked 50 ps ahead of the registers' mean arrival at the slow corner.

Power
-----

On the bench's workload at TT, release 1.0 draws 64.7 mW (sign-off run
full-4), 52.6 mW of it in the macros. The limits add 22.0 mW for the
macros by rule (4, 4 and 2 mW an instance), which no design change moves.
Of the rest, 29.6 mW is the macros' clock pins: Liberty gives 1.345 pJ on
each clock edge, accessed or not, so every macro clock pin draws 2.96 mW at
1.1 GHz. A register file has two of them (``wclk`` and ``rclk``).

The macros are accessed in few cycles of the workload:

======================= ======================== =====================
macro                   port enable high         clock pins, mW
======================= ======================== =====================
u_field_buffer          14.6% (wen), 14.6% (ren) 5.92
u_above_row0/1          1.4%, 1.3% (ce)          2.96 each
u_psum_bank0/1          12.8%, 13.6% (ce)        2.96 each
u_out_buffer0/1         26.5% (wen), 26.5% (ren) 5.92 each
======================= ======================== =====================

From release 1.2 every macro clock pin is gated by its port's enable, so a
pin takes only the edges at which its port is accessed. Clock-pin power
then falls to about 4.9 mW and the workload power to about 39.9 mW at TT.
The scan chains are stitched again after the clock tree, by clock gate and
leaf, which is estimated to leave about 220 hold buffers on the scan paths
instead of about 3,500.

The targets of release 1.2 on the workload at TT are:

- macros' Liberty power (clock pins, other pins and leakage) at most
  15.25 mW, half of release 1.0's 30.5 mW;
- total power at most 43.9 mW, the prediction plus 10%.

Release 1.2 (layout route-8, sign-off run full-8) draws 39.8 mW on the
workload at TT, of which the macros' Liberty power is 5.82 mW; both
targets are met.

Hold margin
~~~~~~~~~~~

From release 1.3 the released layout keeps at least 6 ps of hold slack at
FF in both modes, at the block's own sign-off. Flat timing at the chip
level has read hold inside a block 4 to 6 ps worse than the block alone
(the block's boundary and its neighbours' loads and clock arrivals), and
the chip is timed flat. The flow repairs hold to 15 ps after the clock
tree and after global routing. On the routed layout a repair round runs
while any hold slack reads under 9 ps (6 ps and the flow's 3 ps from
sign-off's extraction), repairs to 12 ps and routes the changed nets
again, up to three rounds. The sign-off configuration holds the figure
``hold_slack_ns`` to at least 0.006 as a goal, so a run below it fails.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous to the
clocks. Each passes through a two-stage synchronizer in its domain, so reset
is asserted and released synchronously, and then through a register tree.
ASAP7's scan flip-flop has no reset pin, so only control state (valid bits,
pointers, counters, state machines, handshake and configuration registers)
takes the synchronized reset, as a synchronous input. Datapath registers have
no reset. The reset synchronizer flip-flops are the only non-scan registers.

The handshake registers of the ports (``rec_tready``, ``cand_valid``,
``ring_out_valid``) take reset from the first tree level, one cycle before
the logic behind them, and leave reset one edge after the leaves release
that logic. A register that acts on a port input without a handshake leaves reset
with that port's handshake register: the ring input has no ready, so the
ring node's packet parser (``expect_data``, ``serve``, ``serve_write``,
``serve_addr``) takes the handshake reset of ``ring_out_valid``. The
unpacker's control registers see ``rec_tvalid`` only through
``rec_tready``, and the packer's see ``cand_ready`` only through
``cand_valid``. No port therefore accepts or
offers a transfer while the logic behind it is in reset, and no output is
gated by a reset.

=================== ======================================================
reset               effect
=================== ======================================================
core_rst_n alone    every core control register resets: the superblocks in
                    flight and the candidates in the output buffer are
                    lost, and the core's configuration copy is cleared.
                    ``rec_tready`` stays low until a configuration set has
                    arrived from the ring, which resends it without end, so
                    the retained ring registers apply again without a
                    write. The next frame must start with ``rec_tuser``.
ring_rst_n alone    the ring registers return to their reset values (engine
                    disabled), the packet in the node is lost and
                    ``ring_out_valid`` is low. The core finishes its current
                    frame with its active set. The core keeps its staged
                    set until the ring's reset values reach it, within one
                    ``ring_clk`` cycle after the sixth ``ring_clk`` edge
                    after ``ring_rst_n`` rises. A frame that starts before
                    then takes that set, and later frames wait for a
                    commit with the engine enabled.
both, with          both of the above; the engine starts as after
``core_rst_n``      power-up. If ``core_rst_n`` rises sooner, the core can
rising at least 8   take the set committed before the ring reset, until the
``ring_clk`` cycles ring's reset values reach it.
after
``ring_rst_n``
falls
=================== ======================================================

Minimum reset lengths, with both clocks running:

- ``core_rst_n``: 8 ``ring_clk`` cycles (88 ``core_clk`` cycles). The
  core needs 48 cycles for its synchronizer (2), reset tree (3) and clock
  gates, but when both resets start together the ring node's request
  register is reset only at the fifth ring edge, and the core must not
  leave reset before its synchronizer has seen that request low, or it can
  take an unreset set as its configuration. The ring side also sees the
  core's handshake registers low in that time.
- ``ring_rst_n``: 4 ``ring_clk`` cycles (synchronizer 2, tree 1, and one
  cycle for the core to see the request low).

After a reset input rises, the synchronizer's two stages and the tree's
root and leaves take the first four rising clock edges: the leaves release
the control logic at the fifth edge, and the handshake registers, with the
ring node's parser, release at the sixth. A ring word is taken, and
``rec_tready`` can rise, no earlier than the sixth edge; a ring word before
it leaves no trace, as one does while the reset is held. The port handshake
registers are low, at the latest, from the sixth rising edge after a reset
input falls.

Scan
----

The flow replaces every flip-flop but the reset synchronizers with SDFH
and stitches 16 chains between ``scan_in[15:0]`` and ``scan_out[15:0]``,
by location, with the project's own odb script. Once the clock tree is
built, each chain is stitched again by clock gate and leaf, with the same
registers and ports, so that few links cross the tree. Core and ring
registers sit on separate chains, so no chain crosses clocks, and no chain
ends on a synchronizer's first stage. ``scan_en`` is 0 in mode func, where the
constraints hold it by case analysis. In mode shift it is timed like the
chain ports, with 4 ns from the mean clock arrival against each clock into
that clock's scan multiplexers and clock-gate test enables, so that its
buffer tree is checked at every corner. In the RTL ``scan_out`` is tied low
and ``scan_in`` is unused until the chains are stitched.

Floorplan
---------

The data flow runs west to east: the record pins and the unpacker on the
west edge, the field buffer on the south edge in the west third, the
above-row banks on the north edge in the west third, the partial-sum banks
on the north edge in the middle, the solver in the centre, the shear unit
and packer in the east, the output buffers on the south edge in the east
third, and the candidate pins on the east edge below the keep-out. Ring,
scan, clock and reset pins are on the south edge.

Every macro has its pins on its west edge (M4), so a macro is placed in R0
(pins west) or MY (pins east), with its pin edge toward the logic that uses
it, and flush with the core edge, because rows narrower than 14 um beside a
macro get no tap. Each north pair has a pin channel of at least 14 um.

==================== =========== ====================== ==================
instance             macro       size (um)              area (um2)
==================== =========== ====================== ==================
u_above_row0/1       256x64      16.72 x 42.0           702.2 each
u_psum_bank0/1       64x256      33.25 x 46.8           1,556.1 each
u_field_buffer,      128x64      8.36 x 33.6            280.9 each
u_out_buffer0/1
==================== =========== ====================== ==================

Utilization is the synthesized standard-cell area plus the macro area, over
the core area less the 24 x 24 um keep-out in the north-east corner. The
keep-out is a hard placement blockage and a routing blockage on M1 to M7,
and no strap below M8 crosses it. Signals route on M1 to M7, and M8 and M9
carry power.

Spare cells
~~~~~~~~~~~

From release 1.3 the base layers hold spare cells, so that a small logic
change can be made in the metal layers alone. They sit in 63 clusters on a
grid of 16.8 x 17.28 um over the standard-cell area, each cluster two rows
high and about 4 um wide. Each cluster holds:

=============== ===== ===========================================================
cell (LVT)      count use in a late change
=============== ===== ===========================================================
INVx2           2     invert an enable, a select or a polarity
BUFx2           1     drive a longer net, or delay a path for hold
NAND2x1         2     gate an enable, add a term to a condition
NOR2x1          2     the same, for active-low terms
AOI22x1         1     a 2:1 multiplexer with an inverted select, or an AND-OR term
OAI22x1         1     the same in OR-AND form
NAND4xp75       2     combine up to four detections, or all ones in four true bits
NOR4xp75        1     detect all ones in four bits read at QN, or a 4-input OR
XOR2x1          1     a compare or a toggle
SDFHx1          1     one register
TIELOx1         2     ties for the cluster's inputs, one a row
=============== ===== ===========================================================

A 16-bit counter that must stop at its maximum needs an all-ones detect
over its bits and one gate for its enable. The scan registers (SDFHx1) give
only QN, so the detect is a NOR over sixteen QNs: a NOR4 and two NOR2 in
each of two neighbouring clusters, joined by a NAND4 and an inverter, which
is how release 1.4 uses them (Counter saturation, release 1.4). The cells are LVT, the Vt of the
flow's registers and buffers, at the drives of the delay figures below.

Every spare input is tied low through its row's tie cell, so no output
toggles, and every output is left unconnected. The spare register is
clocked from a leaf of the core_clk tree, since an unclocked register would
leave its data pin without a clock. Its data, scan-enable and scan-in
inputs are tied low, so its output is constant, and it is on no scan chain:
a change that uses it then leaves every chain and its test patterns as they
are. Spare cells are named by cluster column, row, type and index (for
example ``spare_3_5_nand4_1``), and the tie nets ``spare_3_5_lo_0`` and
``_1``.

The flow places the clusters as fixed cells before global placement, so
the placer works around them. Clusters stay 2 um clear of the macros and
the keep-out and out of the pin channels between facing macros, which the
macros' pin nets and hold buffers need. A grid point whose cluster would
touch one of those moves to the nearest clear place within half a pitch,
or is dropped. Spare gates, ties and tie nets are ``dont_touch``, and the
register becomes so once the clock tree is built, so that sizing,
buffering, cloning, hold repair and the repair rounds never use, move or
remove them.

The grid follows from the delay that an ECO may add. A change that takes a
register's output to a spare NAND2 and inverter and back to a register adds
41.5 ps at SS when each of the two nets is 20 um long, and 107 ps at 60 um
(``tools/spare_wire_delay.tcl``, with the platform's 0.173 fF/um signal
wire). About 40 ps, under 5% of the period, is the budget, so every
register outside a pin channel lies within 20 um (Manhattan, centre to
centre) of a complete cluster. The grid pitch of 16.8 x 17.28 um gives at
most 19.7 um from any point outside the channels. A register inside a pin
channel lies within 60 um, the channel's depth from the nearest cluster
at its mouth, where a change costs about 107 ps.

The 63 clusters hold 882 spare cells and 126 ties, about 1.5% of the
placed cells, in about 130 um2 (1.6% of the cell area). Their leakage and
the spare registers' clock power are given in the run record of release
1.3.

Counter saturation, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4, DROP_COUNT and ERROR_COUNT hold at 0xFFFF once they reach
it, and CAND_COUNT and FRAME_COUNT keep wrapping. Core reset clears every
counter, as before. The RTL gates each of the two increments with the
count's own all-ones term::

   drop_count <= drop_count + {15'd0, evt_drop_q && (drop_count != 16'hFFFF)};

The change is a metal-only ECO on release 1.3's routed layout. Release
1.3's RTL, bench, model, constraints and flow stay as they are, so that
``make`` still builds its layout; the change lives as patches in ``eco/``
that ``make`` applies to a copy. Each counter takes eleven spare cells of
two clusters: a NOR4 and two NOR2 in each cluster detect all ones over
eight QNs, a NAND4 and an inverter join the halves, an inverter gives the
event register's true output, and a NAND2 holds the event's QN high at the
incrementer once the count is full. The four event inputs of each
incrementer move from the event register's QN to that NAND2, so the
increment is gated exactly where the RTL gates it. The clusters and pins
are listed in ``eco/eco1_spares.txt``.

Ring parser reset, release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the ring node's packet parser resets with the ring's
handshake reset (Resets), so a ring word before the sixth ``ring_clk`` edge
after ``ring_rst_n`` rises is neither forwarded nor parsed. In the RTL the
parser's reset term is ``ring_rst_hs`` in place of ``ring_rst``.

The change is a metal-only ECO on release 1.4's routed layout, made as
release 1.4's was: its patches in ``eco/`` apply to the copy after release
1.4's. It adds no cell. The parser's reset enters its next-state logic at
eleven gate pins, each of which reaches one parser register and no other;
two of them move from the reset leaf to the handshake reset
(``u_ring_reset/_5_``) and nine from the leaf's inverse to the handshake
register's QN. The pins are listed in ``eco/eco2_map.txt``.

Derivation of the main sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's first outline, before synthesis, was (50,000 x 0.15 + 5,359) /
0.54 + 576 = 24,400 um2, about 171 x 143 um, with cell estimates of 7,000
for the gatherer, 9,000 for the accumulator, 20,000 for the solver, 5,000
for the shear unit and 6,000 for the unpacker, packer and control. The
first synthesis of the complete RTL at ``LANES`` = 2 (flow run place-4)
corrects them:

=================================== ======== ========== ==========
unit                                estimate cells      area um2
=================================== ======== ========== ==========
warp_solver with shear_unit         25,000   25,433     3,337.0
neighbor_gatherer                   7,000    14,732     1,975.6
ls_accumulator                      9,000    8,759      1,066.1
record_unpacker, output_packer,     6,000    5,390      683.0
config_ring_node, resets
total                               47,000   54,317     7,061.9
=================================== ======== ========== ==========

The gatherer is twice its estimate because its band sets and row registers
hold 3,289 flip-flops. Placement adds repair buffers and about 2,100 tie
cells, for 57,096 placed cells. ``LANES`` stays at 2, the only value at
which the four-phase solver elaborates. With 7,062 um2 of cells and 5,359
um2 of macros, 54% utilization over the core less the keep-out gives a core
of 168.048 x 140.400 um (die 172.368 x 144.720 um with 2.16 um margins),
1.20:1, whose height is a multiple of 2.16 um so that rows and the M4 pin
tracks meet at the north edge.

The RTL is frozen at its state of commit c2d350b. Its synthesis gives the
cells and area of the table above, so the outline at 54% utilization stands
as given: core 168.048 x 140.400 um, die 172.368 x 144.720 um, and a die
area of 24,945.1 um2. A later change to the RTL needs a reason from a
report, a review finding or a failing test. The outline is a fixed setting
of the floorplan from then on, so later changes are placed in the same core.

Release 1.0 is the layout built by ``make signoff`` from commit 764e13b,
with the RTL and latency described here; its release sign-off run passed.

Release 1.1 is the layout built by ``make signoff`` from a clean checkout
of commit a61d1ef (layout route-6), with release 1.0's RTL and latency and
the hand-off views committed with it; its sign-off run full-6 and its
release sign-off run rel-2 passed.

Release 1.2 is layout route-8: the clean build of commit 9170495, which
gates every macro clock pin and stitches the scan chains again after the
clock tree, with its repair round run again at commit 369d8fe, and its
views committed at da61f2e. Its sign-off run full-8 and its release
sign-off run rel-3 passed, with the bench of release 1.1.

Release 1.3 is layout route-10: the clean build of commit ffbc7dd
(route-9), which adds the spare cells and the 6 ps hold margin, with its
repair round run again at commit b1f4874 and its views committed at
b8e41ca. Its sign-off run full-10 and its release sign-off run rel-4
passed, with the RTL and bench of release 1.2.

Release 1.4 is layout eco1-1: release 1.3's route-10 with the saturating
counters (Counter saturation, release 1.4) made in metal alone by ``make
eco1`` at commit b4c6713, with its views committed at 64a976f. ``make
signoff`` on a clean checkout of commit 64a976f signed off both layouts: full-11 at
``mfr`` and eco1-full-1 at ``mfr_eco1``, whose release run rel-5 passed.

Release 1.5 is layout eco2-1: release 1.4's layout with the ring parser's
reset (Ring parser reset, release 1.5) made in metal alone by ``make
eco2`` at commit 3a264e3, with the views of all three layouts committed at
88f4fcc. ``make signoff`` in a checkout of commit 88f4fcc signed off all
three layouts: full-12 at ``mfr`` (route-11, a rebuild of route-10),
eco1-full-2 at ``mfr_eco1`` (eco1-2) and eco2-full-1 at ``mfr_eco2``,
whose release run rel-6 passed.

Three changes were made after the freeze. The first two answer reports of
the routed layout route-2, and the third a failing bench case:

- The equivalence check of sign-off run full-2 left 466 of 8,071 registers
  unproved. The gatherer now holds only the read step of each bank in packed
  arrays, the unpacker's head tag has a register of its own, and placement
  names its register copies so that they pair with their originals.
- The stage-slack check of route-2 found five stages above 150 ps, with too
  little logic in twelve stages to meet the bar. The solver was regrouped
  into the ten stages of the table above, and the latency fell from 14 to 13
  cycles. The registers loaded at the bank read edge hold copies of the read
  port's bank select and valid bit, which no logic can precede, so they are
  named as part of the read port and not as a stage.
- With the engine full, a frame whose ``rec_tuser`` beat waited in the
  unpacker for room took a set committed after the beat (bench run
  ``test=commit_sweep``). Each accepted beat now keeps the set staged at
  its edge, and the frame takes that set.

A slow-corner cycle of 909 ps less clock-to-output (about 90 ps derated),
setup (about 20 ps), 27 ps of uncertainty, skew and 5% derate leaves about
700 ps of logic, about one 40 x 15 product with its final adder. Each solver
stage must end with routed worst setup slack between 0 and 150 ps, so each
holds 560 to 700 ps of logic.

Macro inputs need about 55 ps of hold at every corner, which can take two to
five delay cells an input pin, mostly in the pin channels.
