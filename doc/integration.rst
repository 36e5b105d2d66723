Charadrius-MFR integration
==========================

Charadrius-MFR is delivered as one flat hard macro, ``mfr``, with seven SRAM
macros inside it and 60,136 placed cells on route-10. The VP9 decoder feeds it
records on the west edge, and it hands warp candidates to the AV1 encode core
on the east edge. The configuration ring, both clocks, both resets and scan
use the south edge. Function, ports and registers are specified in the
Charadrius-MFR specification and the Charadrius-MFR interface.

Release 1.5 is layout eco2-1, a metal-only change of release 1.4's layout
eco1-1 in which the ring node ignores a ring word that arrives before the
sixth ``ring_clk`` edge after ``ring_rst_n`` rises (Release 1.5, below). Release 1.4 is eco1-1, a
metal-only change of release 1.3's layout route-10 in which DROP_COUNT and
ERROR_COUNT hold at 0xFFFF (Release 1.4, below). The placement, pins,
outline, clock tree and abstract of both are those of route-10; release
1.4's timing models lie within 1.24 ps of route-10's, and release 1.5's
within 6.1 ps of release 1.4's, on ``ring_clk`` arcs only. The three
layouts are signed off (run records "Release 1.4" and "Release 1.5"). Release 1.3 adds 63 clusters of spare cells for metal-only
changes and keeps at least 6 ps of hold at FF; its ports, budgets, pins,
outline, abstract openings and chains' lengths are those of release 1.2
(layout route-8). Figures say which layout or run they were
measured on; the pin spans were read on the earlier layout route-2 and are
marked with it. What is still open or not yet measured is listed at the
end.

Outline and pins
----------------

The die is 172.368 x 144.720 um, and coordinates below are in um from its
south-west corner with the block in R0. The core is inset 2.16 um on every
side. Signal pins are on the west, east and south edges, and none are on the
north edge. The spans below were read from route-2's routed database and
its abstract (334 signal pins, VDD and VSS), and route-4's abstract gives
the same spans on every edge.

====== ===== ================================= ====================== ====== ===============
edge   layer ports                             span (um)              pitch  pin (um)
                                                                      (um)
====== ===== ================================= ====================== ====== ===============
west   M4    rec_tvalid, rec_tready,           y 68.988 to 75.804     0.096  0.084 x 0.024
             rec_tdata, rec_tlast, rec_tuser   (72 pins in use),
                                               y 92.892 to 98.556
                                               (60 pins of vector 1)
east   M4    cand_valid, cand_ready,           y 63.612 to 76.092     0.096  0.084 x 0.024
             cand_data, cand_last
south  M5    ring_*, scan_*, core_clk,         x 12.540 to 137.100    1.78   0.024 x 0.2
             ring_clk, core_rst_n, ring_rst_n
====== ===== ================================= ====================== ====== ===============

The pin placer sets the order of the west and east pins at the floorplan
stage, not in bit order, and a later layout can move them. They stay within
y 37.76 to 98.56 on the west edge (between the field buffer and the above-row banks) and within
y 37.76 to 116.56 on the east edge (above the output buffers and below the
keep-out). The 60 pins of vector 1 (``rec_tdata[59:30]`` and
``rec_tdata[123:94]``) reach no cell, because the block never reads vector 1
(Charadrius-MFR specification, Records and codes).

The south pins are placed in a fixed order, with the core chains' pins west
and east of the clocks, resets and ring, so that each chain starts and ends
below the strip of the block that it covers. They are spread evenly between
the field buffer and the output buffers, 1.776 to 1.824 um apart on the M5
track grid, and move only with the outline or the south macros.

=================== ========================================================
x (um)              ports, west to east
=================== ========================================================
12.540 to 35.676    scan_in[0], scan_out[0] up to scan_in[6], scan_out[6]
37.452              core_clk
39.228              core_rst_n
41.004              scan_en
42.780 to 69.468    ring_in_data[0] up to ring_in_data[15]
71.244              ring_in_valid
73.020              ring_clk
74.796              ring_rst_n
76.572 to 81.948    scan_in[14], scan_out[14], scan_in[15], scan_out[15]
83.724 to 110.412   ring_out_data[0] up to ring_out_data[15]
112.188             ring_out_valid
113.964 to 137.100  scan_in[7], scan_out[7] up to scan_in[13], scan_out[13]
=================== ========================================================

Keep-out and monitor
~~~~~~~~~~~~~~~~~~~~

The north-east corner of the core holds a keep-out of 24 x 24 um at x
146.208 to 170.208 and y 118.560 to 142.560, where the chip places and wires
its thermal and process monitor. It is a hard placement blockage and a
routing blockage on M1 to M7, and no strap below M8 crosses it. On route-10
it holds no cell, row or M1 to M7 shape (``make check-floorplan``). The
block's M8 and M9 straps run over it.

The abstract leaves the keep-out free, together with two channels through
the core margin that join it to the north and east die edges. The areas
below were read from route-4's database. No cell, pin, signal wire or
supply shape of the block lies in them on M1 to M7, and route-4's GDS holds
no metal, via or cell shape there below M8.

========= ==================== ==================== ==============================
area      x (um)               y (um)               free in the abstract
========= ==================== ==================== ==============================
keep-out  146.208 to 170.208   118.560 to 142.560   M1 to M7, Vt layers, M8 and M9
                                                    off the straps
north     146.208 to 172.368   142.560 to 144.720   M1 to M8, Vt layers, M9 off
channel                                             the straps
east      170.208 to 172.368   118.560 to 144.720   M1 to M9, Vt layers
channel
========= ==================== ==================== ==============================

The two channels share the die's north-east corner, and each is 2.16 um
wide, the width of the core margin. The rest of the die is obstructed on M1
to M9 and on the Vt layers. Wires leave northward on the vertical layers
(M1, M3, M5, M7) and eastward on the horizontal ones (M2, M4, M6). The
block's cells end at the west edge of the keep-out, with M1 and M2 shapes
within 0.03 um of it, and no shape of the block below M8 comes closer than
0.54 um to its south edge, so the monitor must keep the kit's spacing to
both edges. A placer treats the block's whole outline as taken, so the
monitor is placed at fixed coordinates inside the keep-out.

The monitor takes its supply from the M8 straps that cross the keep-out
from its west edge. They are part of the block's grid, which the chip feeds
through the M9 pins, and the abstract shows them as obstruction, not as
pins.

====== ===== ==================== ====================== ==========
layer  net   y (um)               x in keep-out (um)     width (um)
====== ===== ==================== ====================== ==========
M8     VSS   122.160 to 123.760   146.208 to 166.960     1.6
M8     VDD   125.360 to 126.960   146.208 to 170.160     1.6
M8     VSS   132.960 to 134.560   146.208 to 166.960     1.6
M8     VDD   136.160 to 137.760   146.208 to 170.160     1.6
====== ===== ==================== ====================== ==========

Five M9 straps, which are VDD and VSS pins of the block, cross the keep-out
and the north channel to the north die edge: VDD at x = 146.96, 157.76 and
168.56 um and VSS at x = 154.56 and 165.36 um (left edges, 1.6 um wide).
They meet the M8 straps of their own net through the block's V8 arrays.

A supply connection is a V7 via from the strap down to an M7 shape of the
chip, with the cuts inside the strap's 1.6 um and inside the keep-out, and
further vias down to the monitor's supply pins. A router does not connect
to an obstruction, so these vias are added by coordinates as special
wiring of VDD or VSS, and only the chip's DRC and LVS with ``mfr.gds`` see
them. The block's own grid joins M7 to M8 in the same way, under 0.544 um
M7 straps. The monitor's current adds to the block's static drop given
below.

Supplies
--------

VDD and VSS are pins on M9 only. Each net has 16 vertical straps, 1.6 um
wide, that run the full height of the die at a pitch of 10.8 um. The VSS
straps start at x = 3.36 um and the VDD straps at x = 6.56 um (left edges),
and the two nets alternate. The chip grid must reach every strap of both
nets, since the drop figures below assume each one held at the supply.

The block's own grid uses these layers.

====== ====================================== ============ ==================
layer  use                                    width (um)   pitch a net (um)
====== ====================================== ============ ==================
M1, M2 rails along the cell rows              0.018        0.54
M3     not used by the grid
M4     macro supply pins, reached from M5
M5     straps, stopped at the keep-out        0.12         5.4
M6     straps, stopped at the keep-out        0.288        5.4
M7     straps, stopped at the keep-out        0.544        10.8
M8     straps                                 1.6          10.8
M9     straps and block pins                  1.6          10.8
====== ====================================== ============ ==================

Signals route on M1 to M7 only, and M8 and M9 carry supply alone.

Static drop
~~~~~~~~~~~

The chip allows the block 3% of static drop on each rail. Run full-10
measured the drop below with each rail fed ideally at its M9 pins and with
the power of the workload test at TT (40.0 mW, of which 27.8 mW is in the
macros). The percentages are of a 0.7 V supply.

====== ================ ========================================== ======
rail   drop             worst point                                run
====== ================ ========================================== ======
VDD    1.92%, 13.4 mV   clkbuf_3_6__f_core_clk_regs, (110.214,     full-10
                        95.310)
VSS    1.88%, 13.1 mV   clkbuf_3_6__f_core_clk_regs, (110.214,     full-10
                        95.580)
====== ================ ========================================== ======

Release 1.1 (full-6) read 1.60% on VDD and 1.50% on VSS, at the
u_out_buffer0 macro, and release 1.2 (full-8) 0.96% and 1.01% in the
solver. On release 1.3 the worst point is a buffer of the core clock tree
just below ``u_psum_bank1``. The chip's own drop from its bumps to the block's M9 straps is not part
of it and comes on top. The power and the drop are estimates, because the
macros' power comes only from their typical views and the fixed figures of
the sign-off limits.

Clocks
------

=========== ========================= ==================== ======================= ===========
clock       period                    relation             mean arrival,           pin cap,
                                                           SS / TT / FF (full-10)  SS (route-2)
=========== ========================= ==================== ======================= ===========
core_clk    909 ps (1.1 GHz at SS),                        258.4 / 195.0 / 160.6   15.6 fF
            10 ns in mode shift                            ps
ring_clk    10 ns (100 MHz)           asynchronous to      87.5 / 65.9 / 53.5 ps   5.0 fF
                                      core_clk
=========== ========================= ==================== ======================= ===========

The mean arrival is the mean clock latency at the block's registers, from
the clock pin, and every port budget counts from it. The timing models carry
the insertion delay as clock-tree arcs, against which a chip tree can be
balanced.

The block is timed with 27 ps of setup and 8 ps of hold uncertainty on both
clocks in both modes, 5% early and late derate on cells and nets, and 10% on
the macros. On full-10, ``core_clk`` skew was 38.1 ps, the registers on
port paths lay within 21.4 ps of the mean (limit 45.45 ps, 5% of the
period), and the worst clock pin slew at TT was 33.9 ps (limit 60 ps).

Both clocks must run while either reset is held, since the minimum reset
lengths count their edges.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and need no timing relation
to either clock. Each passes through a two-stage synchronizer and a register
tree in its own domain, and the block asserts and releases reset
synchronously. Inside the block the path from each reset pin to its
synchronizer is bounded to 909 ps. The timing models show this bound as a
setup arc on each reset pin, but the chip can treat both resets as
asynchronous.

============ ============================================================
reset        minimum length, with both clocks running
============ ============================================================
core_rst_n   8 ``ring_clk`` cycles (80 ns, 88 ``core_clk`` cycles)
ring_rst_n   4 ``ring_clk`` cycles
============ ============================================================

``core_rst_n`` is longer because, when both resets start together, the
ring node's request register is reset only at the fifth ``ring_clk`` edge,
and the core must see that request low before it leaves reset
(Charadrius-MFR specification, Resets).

The port handshake registers are low at the latest from the sixth rising
edge of their clock after the reset input falls. A neighbour must take no
transfer before that edge, because until then an output can show anything,
including ``cand_valid`` high with a random beat after power-up. After the reset input
rises, the handshake registers act from the sixth rising edge of their
clock. From release 1.5 the ring node also parses words only from that
edge: a ring word that a neighbour sends earlier is neither forwarded nor
parsed.

=============== =========== ==================== =====================================
port            reset       while it is held     after release
=============== =========== ==================== =====================================
rec_tready      core_rst_n  low                  low until the core holds a
                                                 configuration set from the ring, and
                                                 whenever the engine has no room
cand_valid,     core_rst_n  low                  low until the first candidate
cand_last
cand_data       core_rst_n  any value            defined only while cand_valid is high
ring_out_valid  ring_rst_n  low                  low until a word passes the node
ring_out_data   ring_rst_n  any value            defined only while ring_out_valid is
                                                 high
scan_out        either      last register of     read only in mode shift
                            its chain
=============== =========== ==================== =====================================

A core reset alone loses the superblocks in flight and the candidates in the
output buffer, clears the counters and the core's copy of the configuration,
and keeps the ring registers. The next frame must start with a
``rec_tuser`` beat. A ring reset alone returns the ring registers to their
reset values (engine disabled) and loses the packet in the node, while the
core finishes its current frame with its active set; a frame that starts
before the reset values reach the core takes the core's staged set. Both
together start the engine as after power-up when ``core_rst_n`` rises at
least 8 ``ring_clk`` cycles after ``ring_rst_n`` falls (Charadrius-MFR
specification, Resets).

Configuration ring
------------------

The block is one node of the configuration ring. It registers the ring, and
each word leaves on ``ring_out_data`` one ``ring_clk`` cycle after it enters.
The host sends packets of a header and a data word into the ring's start and
reads them back at its end, where a served packet returns with done set. A
header, sent with done clear, is ``0x8000`` for a write plus the hop count times ``0x100`` plus the
register address, where the hop count is the number of nodes ahead of the
target. The word formats and register map are in the Charadrius-MFR
interface (Configuration ring).

For example, a write of W8 = 240 (a frame 1,920 pixels wide) to FRAME_WIDTH
of the first node is the header ``0x8002`` followed by the data word
``0x00F0``.

After power-up the engine is programmed as follows:

1. Release both resets as above. After a ring reset the node takes the
   first valid word from the sixth ``ring_clk`` edge after the release as
   a header (from release 1.5; earlier releases parse a word at the fifth
   edge without forwarding it).
2. Read ID (0x00), which returns ``0x4D46``, to confirm the node's position.
3. Write FRAME_WIDTH (0x02) with W8, FRAME_HEIGHT (0x03) with H8 and
   CAND_SIZE (0x04) with 0 to 3 for S = 8, 16, 32 and 64, one packet each.
   These change only the ring's shadow set.
4. Write CONTROL (0x01) with ``0x3``. Bit 0 sets the enable, and bit 1
   commits the shadow set, with that enable, and sets commit pending.
5. Read STATUS (0x08) until bit 1 (commit pending) is clear and bit 2 (core
   loaded) is set. The core's staged copy then holds the set.
6. Start the frame with a ``rec_tuser`` beat, at which the staged set
   becomes the frame's active set.

A new set can be written and committed at any time, and it applies from the
next ``rec_tuser`` beat. If two commits come before that beat, the later one
applies. Committing with CONTROL = ``0x2`` disables the engine from the next
frame, whose first beat then waits on the port. STATUS bit 0 (drained) shows
that the engine holds no record, superblock or candidate and the candidate
port is idle. A status read returns the last completed status transfer,
which is at most about 0.2 us old.

After a core reset alone the engine runs again with the same settings and
no write, because the ring keeps its shadow and committed sets and sends the
committed set to the core without end. ``rec_tready`` stays low until the set
has arrived. The counters (CAND_COUNT, FRAME_COUNT, DROP_COUNT and
ERROR_COUNT) start again from 0, and a STATUS read during the reset returns
the last status transferred before it. After a ring reset, steps 3 to 5 must
be repeated before the next frame.

Port budgets
------------

Each port group has a budget for the chip's part of the path, counted from
the block's mean clock arrival at SS, the same at every corner. An input
budget is the latest time after the mean arrival at which the input may
reach the block's pin. An output budget is the time left outside the block
before the next edge's mean arrival, which must hold the neighbour's wire,
logic and setup and any lead of its clock over the block's. Every minimum is
0 ps. The block holds its outputs, and needs its inputs held, until its mean
clock arrival, and any later clock at the neighbour must be covered by the
neighbour's own wire delay.

=================================== ====== ========== ======== ======= ==============
ports                               dir    clock      max      min     neighbour
=================================== ====== ========== ======== ======= ==============
rec_tvalid, rec_tdata, rec_tlast,   in     core_clk   410 ps   0 ps    decoder
rec_tuser
rec_tready                          out    core_clk   410 ps   0 ps    decoder
cand_ready                          in     core_clk   320 ps   0 ps    encode core
cand_valid, cand_data, cand_last    out    core_clk   320 ps   0 ps    encode core
ring_in_valid, ring_in_data         in     ring_clk   4000 ps  0 ps    ring
ring_out_valid, ring_out_data       out    ring_clk   4000 ps  0 ps    ring
=================================== ====== ========== ======== ======= ==============

The record budget is the larger because the decoder sits across the die,
while the encode core is adjacent. The decoder must therefore deliver its
record beat within 410 ps of the block's mean ``core_clk`` arrival, and
capture ``rec_tready`` with 410 ps of wire, logic and setup. The encode core
must deliver ``cand_ready`` within 320 ps and capture the candidate beat
with 320 ps. In mode shift every port has 4000 ps.

The block's sign-off drives every input with BUFx4_ASAP7_75t_L and loads
every output with 10 fF. The timing models leave the driving cell out, and
chip timing adds its own drivers.

The worst slack of each port group in mode func is given below, read by
``make views`` on route-10 with the block's budgets, the routed parasitics
and no input driver, as the timing models see the ports (the worst of
every bit, rise and fall in the session's port figures). The models give
the same figures within 0.01 ps. Setup is at the port group's clock period
and hold at the same edge.

=============== ====== ========== ========== ========== ========== ========== ========== ==========
ports           dir    clock      setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
=============== ====== ========== ========== ========== ========== ========== ========== ==========
rec_tvalid      in     core_clk   +54.9      +182.4     +248.7     +106.8     +71.4      +51.8
rec_tdata       in     core_clk   +212.9     +300.6     +347.5     +62.0      +31.3      +15.3
rec_tlast       in     core_clk   +179.5     +264.6     +310.6     +64.6      +41.2      +29.1
rec_tuser       in     core_clk   +218.9     +291.8     +330.6     +67.3      +42.2      +29.2
rec_tready      out    core_clk   +246.1     +313.9     +351.7     +194.8     +134.2     +96.2
cand_ready      in     core_clk   +101.5     +237.1     +313.8     +73.5      +43.8      +30.4
cand_valid      out    core_clk   +316.7     +388.2     +427.8     +206.7     +144.2     +107.0
cand_data       out    core_clk   +300.5     +376.3     +413.7     +120.5     +80.9      +56.3
cand_last       out    core_clk   +359.8     +417.6     +448.6     +170.6     +120.1     +88.7
ring_in_valid   in     ring_clk   +5578.8    +5689.0    +5749.4    +68.9      +44.8      +30.4
ring_in_data    in     ring_clk   +5665.1    +5766.1    +5816.4    +46.9      +27.0      +14.4
ring_out_valid  out    ring_clk   +5791.6    +5848.1    +5880.5    +149.8     +101.5     +73.0
ring_out_data   out    ring_clk   +5769.0    +5832.8    +5868.1    +137.8     +93.5      +67.8
=============== ====== ========== ========== ========== ========== ========== ========== ==========

All figures are in ps. ``cand_ready`` and ``rec_tvalid`` are the tightest
inputs at SS. A port's slack is the block's own margin and does not widen
the neighbour's budget.

Scan
----

Every flip-flop except those of the two reset synchronizers is a scan
flip-flop, stitched into 16 chains between ``scan_in[n]`` and
``scan_out[n]``. No chain crosses clocks. The scan flip-flop has only an
inverted output, so a chain of odd length shows the inverse of the bit
shifted in.

=================================== ========== ======== ==================
chains                              clock      length   scan_out shows
=================================== ========== ======== ==================
2, 5, 8, 11, 13                     core_clk   530      the bit shifted in
0, 1, 3, 4, 6, 7, 9, 10, 12         core_clk   529      its inverse
14                                  ring_clk   103      its inverse
15                                  ring_clk   104      the bit shifted in
=================================== ========== ======== ==================

The lengths are those of ``make check-floorplan`` and ``make
check-scan-shift`` on route-10, and the latter shifted all 16 chains through
the final netlist at 10 ns.

The chains shift with ``scan_en`` high and both clocks at 10 ns (100 MHz),
the period of mode shift. A full load takes 530 cycles. ``scan_en`` also
drives the test enable of every clock gate and holds every gate open during
shift. Mode shift closed on full-10 with hold slack of +34.6 ps at SS and
+12.0 ps at FF.

In mode shift ``scan_en`` is timed like the chain ports, with 4 ns from the
mean clock arrival and 0 ns for hold, against each clock into the scan
multiplexers and clock-gate test enables of that clock. Its tree of 807
buffers reaches 7,634 scan enables (7,618 scan flip-flops and 16 clock
gates; the spare registers' enables are tied low). On route-10 with
full-10's parasitics (``make scan-en-figures``, one corner a session):

====== ============ ============ =========== =========== ======================== ==========
corner setup, core  setup, ring  hold, core  hold, ring  insertion, late min /    worst slew
                                                         mean / max
====== ============ ============ =========== =========== ======================== ==========
SS     +5,227.5     +5,271.9     +52.6       +86.4       141.4 / 395.8 / 638.9    157.2
TT     +5,447.0     +5,482.0     +36.3       +57.1       100.0 / 280.5 / 451.1    114.2
FF     +5,565.5     +5,595.0     +24.7       +43.1       76.7 / 215.1 / 345.7     97.4
====== ============ ============ =========== =========== ======================== ==========

All figures are in ps. The worst setup of each clock's enables comes from
the other clock's budget, under its bound of one shift period.

For functional operation ``scan_en`` must be held low and ``scan_in[15:0]``
held low. Mode func fixes both by case analysis and times no path from
them. ``scan_out`` has only a bound of one core period in mode
func and is not a functional output.

Spare cells
-----------

From release 1.3 the block holds 63 clusters of spare cells for changes
made in the metal layers alone. Each cluster is two rows high and about
4 um wide, and holds the same 14 LVT cells and two tie cells:

============================================ =========================================
row                                          cells, west to east
============================================ =========================================
lower (``_tie_0`` feeds it)                  TIELOx1, SDFHx1 (``sdff_0``), NAND4xp75
                                             (``nand4_0``, ``nand4_1``), NOR4xp75
                                             (``nor4_0``)
upper (``_tie_1`` feeds it)                  TIELOx1, INVx2 (``inv_0``, ``inv_1``),
                                             BUFx2 (``buf_0``), NAND2x1 (``nand2_0``,
                                             ``nand2_1``), NOR2x1 (``nor2_0``,
                                             ``nor2_1``), AOI22x1 (``aoi22_0``),
                                             OAI22x1 (``oai22_0``), XOR2x1 (``xor2_0``)
============================================ =========================================

A cell's name is ``spare_<column>_<row>_<type>_<index>``, for example
``spare_4_2_nand4_1``, and the two tie nets of a cluster are
``spare_<column>_<row>_lo_0`` and ``_lo_1``. A row's tap cell can split
it, so a cell's exact place is read from the database. Every spare input
is on its row's tie net, every output is unconnected, and the spare
register's clock pin is on a leaf of the core_clk tree, with its data,
scan enable and scan input tied low. The spare register is on no scan
chain. A change uses a spare by moving its inputs from the tie net to the
new nets and connecting its output, and routes only the nets it touches.

The clusters sit on a grid of 16.8 x 17.28 um. Its points lie at x = 8.6
+ 16.8 i and y = 11.6 + 17.28 j (the clusters' lower-left corners, about),
for columns i = 0 to 9 and rows j = 0 to 7. Points that fall on a macro,
within 2 um of it, in the keep-out or in a pin channel move by up to half
a pitch to a clear place or are dropped:

======= ========= ==========================================================
row j   y (um)    columns present, with the lower-left x where it moved (um)
======= ========= ==========================================================
0       11.6      0 (12.7) to 7; 8 and 9 dropped (output buffers)
1       28.9      0 (12.7) to 7; 8 (149.6) and 9 (155.4) at y = 35.9, above
                  the output buffers' pin channel
2 to 4  46.2,     0 (8.6) to 9 (159.8)
        63.5,
        80.7
5       98.0      0 to 2 and 8, 9; 3, 4, 6 and 7 at y = 93.2 below the
                  partial-sum banks, 5 at (91.2, 95.0) at the mouth of their
                  pin channel
6       115.3     7 (133.3), 8 and 9 only; the rest fall on the north macros
7       132.6     7 (133.3) and 8 (140.1) only, west of the keep-out
======= ========= ==========================================================

Every register outside a pin channel lies within 20 um (Manhattan, centre
to centre) of a complete cluster, and every register in a pin channel
within 60 um. A change with a spare NAND2 and inverter on two 20 um nets
adds about 41.5 ps at SS (specification, Spare cells). The spare cell
check (``make check-spares``) reads a database and the flow's list of
spare cells (build/flow/spare_cells.txt) and fails on a spare that is
missing, moved, or connected to anything but its ties; it writes every
register's distance to build/flow/checks/spare_distances.txt.

Views
-----

``make views`` writes the hand-off views from the final layout into
build/views/, one timing corner and mode a session. The abstract, the
timing models and the SDC of each mode are also committed in views/, and
the sign-off run compares them with the ones just built. Each committed
view names its generator and the commit of the layout's sources in its
first line (in the Liberty files, the library's comment).

====================== ============================================== =====================
file                   contents                                       corner and mode
====================== ============================================== =====================
mfr.gds                layout stream of the final layout
mfr.lef                abstract: signal pins, VDD and VSS on M9,
                       obstruction on M1 to M9 and the Vt layers
                       except the keep-out and its channels
mfr.v, mfr_power.v     netlist without and with supplies
mfr.spef               routed parasitics                              the kit's one
                                                                      extraction corner,
                                                                      for every corner
mfr_func.sdc,          constraints of each mode as the models were    SS
mfr_shift.sdc          written, reference registers resolved, no
                       input driver
mfr_func_SS_max.lib,   timing model of mode func, a max and a min     SS (0.63 V, 100 C)
mfr_func_SS_min.lib    library
mfr_func_TT_max.lib,   as above                                       TT
mfr_func_TT_min.lib
mfr_func_FF_max.lib,   as above                                       FF (0.77 V, 0 C)
mfr_func_FF_min.lib
mfr_shift_SS_max.lib,  timing model of mode shift                     SS
mfr_shift_SS_min.lib
mfr_shift_FF_max.lib,  as above                                       FF
mfr_shift_FF_min.lib
====================== ============================================== =====================

A chip reads each pair as the max and min library of one corner (in
OpenSTA, ``read_liberty -max`` and ``read_liberty -min``). The max library
holds the setup checks and the late clock-to-output, and the min library
the hold checks and the early clock-to-output. Both already contain the
block's 5% derate on cells and wires and 10% on the macros, so the chip must
not derate the instance again. The clock-tree arcs give the earliest and
latest insertion to the block's registers. The resets' setup arcs are the
nominal figures of the model writer, because the block bounds those paths
with 909 ps instead of a budget, and ``scan_out`` in mode func carries
its clock-to-output but no budget.

``make views`` reads every model back under a chip-level wrapper that
applies the block's own external arrivals and delays, port by port. On
route-10 every arc of both modes (948 in func, 1,084 in shift) agreed with
the block's own timing within 0.01 ps at SS, TT and FF, against a tolerance
of 3 ps, and a copy with one setup arc 10 ps late failed as it must (``make
check-models-broken``). The comparison shows that the block's figures reach
the chip's timer intact, not that another timer reads the block the same
way, and at other output loads than 10 fF the clock-to-output follows the
model writer's nominal slope (run record "Timing models against the block
on route-4").

Read back into OpenROAD, the abstract must hold the layout's 336 pins and
leave the keep-out and its channels free as given under Keep-out and
monitor, and a copy with M1 to M7 obstructed over the whole die must fail
(``make check-abstract-broken``).

These figures are estimates:

- every timing figure on a path through an SRAM macro, because the kit has
  only typical-corner views of the macros (they take a 10% derate instead)
- the power and the static drop, which rest on the macros' power
- wire parasitics at SS and FF, which come from one set of extraction rules
  and are the same at both corners

The GDS holds the macros as empty cells, since the kit has no layout of
them, and DRC and LVS read them as their LEF pins. On full-10 the DRC deck ran on
54 of the die's 270 windows, and LVS traced metal and vias to the cell pins
without extracting devices, since the kit has no LVS deck.

Release 1.4
-----------

Release 1.4 changes the configuration registers only. DROP_COUNT and
ERROR_COUNT hold at 0xFFFF once they reach it instead of wrapping, so host
software should read 0xFFFF as 65,535 events or more. CAND_COUNT and
FRAME_COUNT still wrap, and core reset still clears every counter. Nothing
else in the ports' function changes.

The change uses 22 spare cells of four clusters near the ring node and
reroutes 65 nets. No cell was added, moved or removed, and fill, taps,
pins, outline and the clock tree are unchanged, so a chip floorplan built
around release 1.3 takes release 1.4 as it is. The abstract is identical
to release 1.3's (views/eco1/mfr.lef), and so are the budgets in the SDCs
of both modes. Each budget now refers to another register at the same
mean clock arrival (within 0.65 ps), because the new wires' coupling moved
the arrivals slightly.

The timing models of release 1.4 (views/eco1/) were compared with release
1.3's (views/) arc by arc, every delay, constraint and capacitance table,
with ``tools/compare_models.py``. The largest change in each max library:

========= ======= ================ ==============================================
library   tables  largest change   where
========= ======= ================ ==============================================
func SS   1,366   1.24 ps          ``scan_out[15]`` from ``ring_clk``, rise
func TT   1,366   0.85 ps          ``scan_out[15]`` from ``ring_clk``, fall
func FF   1,366   0.62 ps          ``scan_out[15]`` from ``ring_clk``, fall
shift SS  1,438   1.24 ps          ``scan_out[15]`` from ``ring_clk``, rise
shift FF  1,438   0.64 ps          ``scan_in[6]`` setup to ``core_clk``
========= ======= ================ ==============================================

No min library changed more than its max library (1.12 ps at SS).
``scan_out[15]`` leaves the block on the south edge beside the clusters
that the error counter uses. A chip timed with release 1.3's views should
be timed again with release 1.4's, but no arc moved by more than 1.24 ps.

Release 1.5
-----------

Release 1.5 changes the ring node alone. After ``ring_rst_n`` rises, the
node neither forwards nor parses a ring word before the sixth
``ring_clk`` edge: a word that a neighbour sends at the fifth edge, which
release 1.4 parsed as a header without forwarding it, now leaves no
trace, and the first word from the sixth edge is a header. A ring
controller that sends its first word from the sixth edge sees no change. Nothing else in the ports' function changes.

The change moves eleven gate pins of the ring node onto the ring's
handshake reset and reroutes seven nets. No cell was added, moved or
removed, and fill, taps, pins, outline and the clock tree are unchanged,
so a chip floorplan built around release 1.3 or 1.4 takes release 1.5 as
it is. The abstract is identical to release 1.4's (views/eco2/mfr.lef),
and so are the budgets in the SDCs of both modes; the ``ring_clk`` ports'
budgets now refer to ``u_ring_node/shadow[8]``, a register at the same
mean clock arrival.

The timing models of release 1.5 (views/eco2/) were compared with release
1.4's (views/eco1/) arc by arc with ``tools/compare_models.py``. The
rerouted reset nets run along the south edge beside the ring's output
wires, so the clock-to-output arcs of ``ring_out_data`` moved most:

========= ======= ================ ==============================================
library   tables  largest change   where
========= ======= ================ ==============================================
func SS   1,366   6.10 ps          ``ring_out_data[15]`` from ``ring_clk``, fall
func TT   1,366   4.30 ps          ``ring_out_data[15]`` from ``ring_clk``, fall
func FF   1,366   3.30 ps          ``ring_out_data[12]`` from ``ring_clk``, fall
shift SS  1,438   6.10 ps          ``ring_out_data[15]`` from ``ring_clk``, fall
shift FF  1,438   3.30 ps          ``ring_out_data[12]`` from ``ring_clk``, fall
========= ======= ================ ==============================================

No min library changed more than its max library (5.50 ps at SS).
Leaving ``ring_out_data`` out, the largest change is 2.85 ps
(``scan_in[14]`` setup to ``ring_clk`` in mode shift at SS), and leaving
every ``ring_clk`` arc out, 0.03 ps. Against the ring's 10 ns period these
are small, but a chip timed with release 1.4's views should be timed again
with release 1.5's.

Open items
----------

- The latency from bank read to first beat is 13 cycles (it was 14 before
  the solver was regrouped). The encode core should rely only on the limit
  of 34 cycles.
- No monitor has been placed and wired in the keep-out against the
  abstract. The opening is checked only by reading the abstract back in
  ``make views``, and no V7 connection to the M8 straps has been run
  through the kit's DRC.
- No timing of the block in the chip, with its views or flat, has been
  made, and the drop has not been measured with the chip's own supply
  network in place of ideal sources at the M9 pins.
