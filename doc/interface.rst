Charadrius-MFR interface
========================

The engine has a record input, a candidate output, a configuration ring,
two clocks with their resets, and scan. Every output is driven by a register.
Inputs are sampled at the rising edge of their clock. In the tables, "core"
means ``core_clk`` and "ring" means ``ring_clk``.

Ports
-----

=================== ===== ====== ===== ===========================================
port                dir   width  clock meaning
=================== ===== ====== ===== ===========================================
core_clk            in    1            core clock, 0.909 ns
core_rst_n          in    1            core reset, active low, asynchronous
rec_tvalid          in    1      core  record beat offered
rec_tready          out   1      core  record beat accepted when both are high
rec_tdata           in    128    core  two records, [63:0] first in raster order
rec_tlast           in    1      core  last (32nd) beat of a superblock
rec_tuser           in    1      core  first beat of a frame
cand_valid          out   1      core  candidate beat offered
cand_ready          in    1      core  candidate beat taken when both are high
cand_data           out   128    core  candidate beat
cand_last           out   1      core  second beat of a candidate
ring_clk            in    1            ring clock, 10 ns, asynchronous to core_clk
ring_rst_n          in    1            ring reset, active low, asynchronous
ring_in_valid       in    1      ring  ring word present
ring_in_data        in    16     ring  ring word
ring_out_valid      out   1      ring  ring word present
ring_out_data       out   16     ring  ring word
scan_en             in    1            0 in mode func, 1 in mode shift
scan_in             in    16     core  scan chain inputs
scan_out            out   16     core  scan chain outputs
=================== ===== ====== ===== ===========================================

In mode shift both clocks run at 10 ns and chains 0 to 13 hold core
registers and chains 14 and 15 ring registers (``scan_in[15:14]`` and
``scan_out[15:14]`` are timed on ``ring_clk``).

Record input
------------

The record input is an AXI4-Stream sink. ``rec_tready`` may be low in any
cycle and does not wait for ``rec_tvalid``. A beat is transferred in a cycle
in which both are high, and ``rec_tdata``, ``rec_tlast`` and ``rec_tuser``
must then be stable. The record layout, the code table and the beat order
are in the specification (Records and codes; Frame, superblocks and
candidates).

``rec_tready`` is low while the core is in reset, until the core holds a
configuration set from the ring, and whenever the engine has no room. At
full rate it takes one beat every two cycles, the rate of the field buffer's
write port.

Framing
~~~~~~~

The unpacker counts beats within a superblock (0 to 31) and superblocks
within the frame. The count, not ``rec_tlast``, ends a superblock. The
engine is enabled when the core's staged set has enable = 1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``rec_tuser`` beat, engine enabled, size valid
     - the staged set becomes the frame's active set, and the beat is beat 0 of superblock (0, 0)
   * - ``rec_tuser`` beat while the engine is disabled
     - outside a frame, the beat waits on the port (``rec_tready`` low) until a set with enable = 1 arrives. Inside a frame, the beat and at most one more are taken and wait in the engine, and the frame takes the first set with enable = 1
   * - ``rec_tuser`` beat with W8 or H8 zero or over the limit (512, 544)
     - the frame is dropped: its beats are taken and discarded up to the next ``rec_tuser``, and DROP_COUNT counts it
   * - ``rec_tuser`` beat inside a superblock
     - framing error; the unfinished superblock is completed with code-0 records whose vectors are 0, then the new frame starts with this beat
   * - ``rec_tlast`` not on beat 31, or missing on it
     - framing error; nothing else changes
   * - beat after the frame's last superblock, or before the first ``rec_tuser`` after reset
     - one framing error for each beat, whatever its ``rec_tlast``; the beat is discarded while the engine is enabled, and waits on the port while it is disabled
   * - frame ends early (next ``rec_tuser`` on a superblock boundary before the count)
     - framing error; the superblocks sent stand

The beats of a dropped frame, its ``rec_tuser`` beat included, are not
checked for framing errors. Each framing error adds one to ERROR_COUNT,
which holds at 0xFFFF from release 1.4 (see Registers). The engine always sends every
candidate of each superblock that it accepts, so a framing error never
stalls or corrupts later superblocks.

Candidate output
----------------

The candidate output is a valid/ready source. Once ``cand_valid`` is high it
stays high, with ``cand_data`` and ``cand_last`` unchanged, until the beat is
taken. Each candidate is two beats, the second with ``cand_last`` high, and
candidates follow the order given in the specification. With ``cand_ready``
held high the port sends one beat a cycle while candidates are waiting.

Beat 0 (``cand_last`` low):

======== =========== ===================================================
bits     field       meaning
======== =========== ===================================================
23:0     p0          translation, column, signed, in 1/65536 pixel
47:24    p1          translation, row, signed
64:48    p2          affine term, unsigned, 57345 to 73727
78:65    p3          affine term, signed, -8191 to 8191
92:79    p4          affine term, signed, -8191 to 8191
109:93   p5          affine term, unsigned, 57345 to 73727
113:110  num_samples samples used, 0 to 8
114      ls_valid    the determinant is not zero
115      shear_valid the shear test passed
116      warp_valid  single reference, ls_valid and shear_valid
127:117  zero
======== =========== ===================================================

Beat 1 (``cand_last`` high):

======== =========== ===================================================
bits     field       meaning
======== =========== ===================================================
15:0     alpha       shear, signed, a multiple of 64
31:16    beta        shear, signed
47:32    gamma       shear, signed
63:48    delta       shear, signed
73:64    row8        candidate row in 8x8 records
82:74    col8        candidate column in 8x8 records
84:83    size        0 to 3 for S = 8, 16, 32, 64
88:85    code        code of the top-left record
90:89    filter_y    AV1 filter, vertical
92:91    filter_x    AV1 filter, horizontal
100:93   above_mask  above neighbours for overlapped prediction
108:101  left_mask   left neighbours for overlapped prediction
109      in_frame    the candidate's top-left record lies in the frame
110      frame_start first candidate of a frame
127:111  zero
======== =========== ===================================================

When ``ls_valid`` is clear, p2 to p5 are the identity (65536, 0, 0, 65536)
and p0, p1 are the candidate's vector times 2^13, clamped.

Backpressure
~~~~~~~~~~~~

The output buffer holds 64 candidates. A candidate enters the fit pipeline
only when the buffer has room for it, so with ``cand_ready`` low the buffer
fills, the fit stops at a slot boundary, the partial-sum banks and the field
buffer fill, and ``rec_tready`` falls. No candidate is dropped or reordered,
and the latency of a candidate that enters the pipeline does not depend on
``cand_ready``.

Configuration ring
------------------

The ring carries 16-bit words. Each node registers the ring: a word on
``ring_in_data`` with ``ring_in_valid`` high appears on ``ring_out_data``
with ``ring_out_valid`` one ``ring_clk`` cycle later, changed only as below.
Words pair into packets of a header and a data word. After ring reset the
first valid word is a header, and valid words then alternate between header
and data; gaps are allowed anywhere. The node takes words from the sixth
``ring_clk`` edge after ``ring_rst_n`` rises; from release 1.5 a word
before that edge leaves no trace, as one does while the reset is held.

Header word:

====== ======== ==========================================================
bits   field    meaning
====== ======== ==========================================================
15     write    1 write, 0 read
14     done     set by the node that served the packet
13:8   hops     nodes still to pass before the target
7:0    address  register address
====== ======== ==========================================================

A node serves a packet whose header has done = 0 and hops = 0: it performs
the write, or replaces the data word with the register's value for a read,
and forwards the header with done = 1. A packet with done = 0 and hops > 0
is forwarded with hops less one. A packet with done = 1 passes unchanged. A
read of an address that is not listed returns 0, and a write to it, or to a
read-only register, does nothing. The host sends packets from the ring's
start and reads them back at its end.

Registers
~~~~~~~~~

======= ============== ====== ======= ====================================================
address name           access reset   bits
======= ============== ====== ======= ====================================================
0x00    ID             RO     0x4D46  engine identifier
0x01    CONTROL        RW     0       [0] enable, [1] commit (write 1; reads 0)
0x02    FRAME_WIDTH    RW     0       [9:0] W8, frame width in 8x8 records
0x03    FRAME_HEIGHT   RW     0       [9:0] H8, frame height in 8x8 records
0x04    CAND_SIZE      RW     0       [1:0] 0 to 3 for S = 8, 16, 32, 64
0x08    STATUS         RO     0       [0] drained, [1] commit pending, [2] core loaded,
                                      [3] frame active
0x09    CAND_COUNT_LO  RO     0       candidates sent, bits 15:0
0x0A    CAND_COUNT_HI  RO     0       candidates sent, bits 31:16
0x0B    FRAME_COUNT    RO     0       frames started by the unpacker
0x0C    DROP_COUNT     RO     0       frames dropped for their size
0x0D    ERROR_COUNT    RO     0       framing errors
======= ============== ====== ======= ====================================================

Unused bits read 0. CAND_COUNT and FRAME_COUNT wrap. From release 1.4,
DROP_COUNT and ERROR_COUNT hold at 0xFFFF once they reach it, because the
host reads them seldom and a wrapped count would read as few events; in
releases 1.0 to 1.3 they wrap as well. Core reset clears every counter.
FRAME_COUNT, DROP_COUNT, ERROR_COUNT and STATUS[3] follow the unpacker,
which holds up to two beats that the port has accepted, so while the engine
has no room they can leave out the last two beats accepted. A ring reset
clears neither the counters nor the core's status: STATUS and the counters
read 0 from the ring reset until the first status transfer after
``ring_rst_n`` rises. While the core is held in reset no transfer completes,
so after a ring reset they read 0 all along.

Configuration
~~~~~~~~~~~~~

Writes to CONTROL[0], FRAME_WIDTH, FRAME_HEIGHT and CAND_SIZE change the
ring's shadow set only. A write of 1 to CONTROL[1] copies the shadow set into
the committed set, and sets commit pending. The ring node sends the committed
set to the core without end, one complete set a transfer, so the core's staged
copy always holds the last committed set, whole. Commit pending clears when
the core acknowledges a transfer that started after the commit. The core
makes its staged set the active one at each frame's ``rec_tuser`` beat, so a
set committed during a frame applies from the next frame, and a set is never
applied in part.

========================================== ==========================================
requests that meet                         outcome
========================================== ==========================================
shadow write and commit in one packet      not possible: one register a packet
commit while a transfer is in flight       the transfer in flight completes with the
                                           old set, the next carries the new one
commit during a frame                      applies at the next ``rec_tuser`` beat
two commits before a ``rec_tuser`` beat     the later set applies
commit at the cycle of a ``rec_tuser``      the set staged in the core at that edge
beat                                       applies; the other waits a frame
status read while the core changes state   returns the last completed status
                                           transfer, at most about 0.2 us old
status read during core reset              returns the last status transferred
                                           before the reset
ring reset during a transfer               the core keeps its staged set; the next
                                           transfer carries the reset values
core reset during a transfer               the ring node completes the handshake and
                                           sends the set again
========================================== ==========================================

STATUS[0] (drained) is set when the engine holds no record, superblock or
candidate and the candidate port is idle. STATUS[2] (core loaded) is set once
the core has received a set since its reset. STATUS[3] is set from the
unpacker's start of a frame to its last superblock's last beat, and stays
clear while a frame is dropped.
