Charadrius-MFR design review
============================

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. Every finding below was shown with a
failing case and led to a change of the plan. A second reading of the plan
added rows C1 to C3. Rows L1 to L7 are findings of the layout runs that
changed the design or its flow, B1 a finding of the bench, H1 to H3
findings on the hand-off views and constraints of release 1.0, and P1 and
P2 findings of release 1.1's power and hold analysis, S1 to S4
findings of the review of release 1.2, E1 the change request of
release 1.4, and E2 the fault report that release 1.5 mends. The last
column names the test or run that covers the row; a row whose test does not
exist yet says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - No frame size reached the engine. In a 1920x1080 frame the first
       superblock of row 1 counted as column 30, its centre lay 1,920
       pixels off, it read above-row entries never written, and row 0 read
       the previous frame's bottom row. At 4,096 pixels column 512 wrapped
       to column 0.
     - serious
     - Width, height and candidate size are ring registers, taken at the
       ``rec_tuser`` beat. The unpacker counts superblock rows and columns,
       and positions outside the frame are unavailable and read no memory.
     - bench run ``test=frames`` (widths 1920, 4096, not a multiple of 64),
       compared with the model candidate by candidate
   * - R2
     - Clock gates were closed during reset, so after a scan load a gated
       group kept its valid bits and the first superblock wrote stale
       candidates into unreserved output-buffer slots.
     - serious
     - A clock gate is open while its domain's reset is active, and the
       minimum reset length counts the gate.
     - bench runs ``test=reset`` and ``test=reset_min``; the four-state
       reset simulation ``make check-reset-x``; sign-off ``gatesim`` from
       random and all-ones starts on route-2's netlist (22 of 22 items)
   * - R3
     - A first budget of 17 to 19 solver stages left 9 to 11 of them far
       above 150 ps of slack: the divisor is one stage of logic, not three,
       and the shear chain three, not eight.
     - serious
     - Stage counts come from the synthesized depth and are balanced by
       hand, never padded. A register shared by several phases belongs to
       one stage.
     - ``make check-stage-slack`` on the placed database and on route-4's
       routed database (ten stages, +33.8 to +111.8 ps)
   * - R4
     - The seven macros and their pin channels did not fit along the north
       edge (125 um of macros and four channels against 147 um beside the
       keep-out).
     - serious
     - The field buffer and output buffers sit on the south edge; the north
       edge holds the above-row and partial-sum pairs, each with a channel
       of 14 um or more.
     - floorplan check in CI (``make check-floorplan``) and the placed
       layout picture
   * - R5
     - Synchronous-reset handshake registers let a beat pass at the edge
       after reset was asserted, so the encoder could take a first beat
       whose second never came.
     - moderate
     - Replaced by C1: reset is synchronized on assertion too, the
       handshake registers reset one cycle before the logic behind them and
       leave reset after it, and no output is gated.
     - bench run ``test=reset`` (no transfer while in reset)
   * - R6
     - Resetting every register put 10,000 to 15,000 loads on one
       synchronizer flip-flop and added about 1,050 um2 of gates.
     - moderate
     - Only control state is reset, through a register tree of at most 24
       loads a register, whose depth counts in the minimum reset length.
     - ``make check-fanout`` on the placed database; bench run
       ``test=reset_min``
   * - R7
     - Heights were unbounded while the row operand of the translation was
       12 bits, so at pixel row 4,096 the centre wrapped to 3.
     - moderate
     - Heights up to 4,352 pixels with 13-bit rows; larger frames are
       dropped and counted.
     - bench run ``test=frames`` (H8 = 544 and 545)
   * - R8
     - The candidate size could change under a superblock in flight, so a
       write of S = 64 with the output buffer full turned 64 candidates
       into one.
     - moderate
     - Configuration is taken at ``rec_tuser`` and tagged on each
       superblock; status comes from the core's copy, with a drained bit.
     - bench run ``test=config`` (commit while candidates are held back)
   * - R9
     - At S = 16 the field buffer's ports and the accumulator were busy in
       every cycle, and copying the left column took 72 reads, so the rate
       fell to 4.5 to 4.8 cycles a fit. The workload ran only S = 8.
     - moderate
     - S = 16 is the design case for memory ports: the gatherer reads each
       word once, one band behind intake, captures the left column as it
       reads, and writes each candidate's sums in one pass.
     - bench run ``test=sustained16`` printing ``cycles_per_fit``, held
       with ``test=workload`` to 4.0
   * - R10
     - One copy of the reciprocal per multiplier still drove about 40 loads
       a bit, and a shift-count bit 25 to 110.
     - moderate
     - ceil(loads/24) copies for each placed group, made by the placement
       flow from the placed load counts; the solver's own copies are kept
       from merging in synthesis.
     - ``make check-fanout`` on the placed database and on route-2's
       routed database (at most 24 loads)
   * - R11
     - The above-row table read column 8C-1 after the previous superblock
       had overwritten it with the new row.
     - moderate
     - Nine reads (8C to 8C+8); column 8C-1 comes from the corner register.
     - bench comparison of every top-left sample at superblock boundaries
       (all runs)
   * - R12
     - A neighbour list that carries vectors does not fit in two 128-bit
       beats even at S = 8.
     - moderate
     - The list is a pair of masks; the encoder holds the vectors.
     - the interface's output tables and the bench's field comparison
   * - C1
     - ``core_rst_n`` falling 50 ps before an edge cleared the handshake
       outputs at once, inside the decoder's setup window, so its
       flip-flops could disagree on whether a beat was taken; the forcing
       gate also broke the rule that only registers drive outputs.
     - serious
     - Reset is asserted and released synchronously through a two-stage
       synchronizer; the handshake registers clear first and the logic a
       cycle later; no output gating.
     - bench run ``test=reset``
   * - C2
     - A host that wrote width and then height during a frame could have
       the next ``rec_tuser`` beat take the new width with the old height,
       while the plan also said configuration is written only while the
       engine is disabled.
     - serious
     - Width, height, size and enable cross as one set after a commit
       write, the core swaps the whole set at ``rec_tuser``, status shows a
       pending commit, and the disabled-only rule is gone.
     - bench runs ``test=config`` and ``test=commit_sweep`` (a frame start
       in every core cycle around a commit)
   * - C3
     - After a core reset alone nothing reloaded the core's copy of the
       configuration, because only a change started a transfer.
     - serious
     - The ring node resends the committed set without end, and
       ``rec_tready`` stays low until the core holds a set.
     - bench run ``test=reset`` (core reset alone, no reprogramming)
   * - L1
     - After the RTL freeze the floorplan still sized the core from the
       synthesized area at 54% utilization, so any later RTL change moved
       the outline that the specification fixes at freeze.
     - moderate
     - Core and die are fixed settings of the floorplan (core 168.048 x
       140.400 um, die 172.368 x 144.720 um); the floorplan stops when the
       cells take more than 70% of the free core, and the floorplan check
       holds the outline to those figures.
     - ``make check-floorplan`` in CI on the placed database; the floorplan
       database before and after the change was byte-identical
   * - L2
     - Sign-off run full-2 left 466 of 8,071 registers unproved against the
       RTL. Synthesis merged the gatherer's two-word step arrays into one
       word and tied a bank bit to 1, the unpacker's tag read became a
       memory read port with unnamed address registers, and sign-off could
       not pair placement's ``_clone`` copies with their originals.
     - serious
     - Packed step arrays holding only the read step; a register of its own
       for the head tag; copies named ``<register>$clone<N>``.
     - sign-off ``rtl`` and ``equiv`` on the synthesized netlist, on a
       placed database, and on route-3 and route-4 (full-3, full-4)
   * - L3
     - Route-2's twelve solver stages lay between +25.1 and +558.5 ps at SS,
       and together held too little logic for twelve stages inside the 0 to
       150 ps bar (route-2's stage-slack report).
     - serious
     - Ten stages, with carry-save trees and adders cut between levels;
       latency 13 cycles. The registers loaded at the bank read edge are
       named as the read port, since no logic can come before them.
     - ``make check-stage-slack`` on the placed database and on route-4
       (+33.8 to +111.8 ps)
   * - L4
     - The flow read setup +24.2 ps on the record input path of route-2 and
       sign-off +8.7 ps. The flow read its SDC before the wire parasitics,
       so the port budgets' reference register was chosen at the unloaded
       tree (270.8 ps at SS instead of 286.2 ps).
     - moderate
     - The route and repair stages and the stage-slack check load the
       parasitics before the SDC.
     - route-2 timed with the flow's own extraction and the SDC read last:
       +8.72 ps, equal to sign-off's figure
   * - L5
     - Sign-off run full-2 found five pins at 211 to 215 ps against the
       200 ps slew limit, on one AO21x1 net that drives a register and its
       three placement copies; the repair after global routing saw the four
       loads and left the driver as it was.
     - moderate
     - Drivers still over the target after repair are sized up, after
       placement and after the global-route repairs, which keep 12% slew
       and 15% capacitance margin for the measured gap to sign-off's
       extraction.
     - route-2's clock-tree database replayed to global route (the net at
       124 to 130 ps); sign-off ``electrical`` on route-3 and route-4 (worst
       188.4 ps)
   * - L6
     - The repair round's detailed route on route-2 stopped on DRT-1231
       after 59 spacing markers, even with nothing moved: the router read
       the clock root nets' tapered pin vias back at their rule's double
       spacing.
     - moderate
     - The round lifts the rule from nets that keep their wiring for the
       route and restores it after, and it starts on every class that
       sign-off judges.
     - the round on a copy of route-2 (0 markers, 18 min), and in the
       builds of route-3 and route-4 (0 markers, 10 min each)
   * - B1
     - With the engine full and ``cand_ready`` low, a frame's ``rec_tuser``
       beat was accepted under one set and the frame took a set committed 1
       to 24 cycles later, because the unpacker read the staged set only
       when the start was decided, after the beat had waited for room.
     - serious
     - Each accepted beat keeps the set staged at its edge, and a frame
       start takes the set of its own beat; a beat accepted as the engine
       was disabled waits for a set with enable = 1.
     - bench run ``test=commit_sweep``, busy-engine phase (24 offsets)
   * - L7
     - In route-3 a placement copy of a register hung on an upper level of
       the register tree, 74 um from its BUFx24 driver, and its clock pin
       reached 64.0 ps at TT against the 60 ps limit (full-3).
     - moderate
     - The repair round gives every register on an upper tree level a
       clock buffer of its own, and starts on a clock driver over 60 ps.
     - sign-off ``clocks`` on route-4 (worst clock pin 32.9 ps at TT)
   * - H1
     - Under a chip-level wrapper the SS timing model of route-4 read 40 to
       48 ps more slack than the block on the record and candidate input
       arcs and 11 to 15 ps less on output setup. The wrapper counted the
       budgets from the plain mean clock arrival, while the block counts
       them from a reference register's late or early arrival (21.8 ps
       away at SS). The model writer set the derates aside, and it kept one
       late clock-to-output table, which a chip reads for hold as well.
     - serious
     - The views session measures every port's derated setup and hold arc
       and its late and early clock-to-output, and writes them into a max
       and a min library of each mode and corner. The check applies the
       block's own external arrivals and compares every port within 3 ps.
     - ``make views`` on route-6 (every arc of both modes at SS and FF
       within 3 ps), ``make check-models-broken``; run record "Timing
       models against the block on route-4"
   * - H2
     - The abstract obstructed M1 to M9 over the whole die, so the chip
       could neither place its monitor in the 24 x 24 um keep-out nor
       reach it.
     - moderate
     - The abstract leaves the keep-out free on M1 to M7 and the Vt
       layers, with channels to the north and east die edges through the
       core margin, and obstructs M8 and M9 only over the straps there.
     - read-back in ``make views`` on route-6, ``make
       check-abstract-broken``
   * - H3
     - Both modes held ``scan_en`` constant, so its buffer tree to 7,624
       scan multiplexers and clock-gate test enables was timed in neither
       mode, and its shift budget constrained nothing. The flow's hold
       repair never saw the 207 ring-clock scan multiplexers.
     - moderate
     - Mode shift leaves ``scan_en`` free, with its 4 ns budget against
       each clock and one shift period on the paths from one clock's budget
       into the other clock's registers. The flow gives ``scan_en`` an
       earliest arrival against ``ring_clk`` too.
     - sign-off run full-6, mode shift at every corner; run record
       "scan_en timed in mode shift"
   * - P1
     - On route-4 every macro took every core clock edge, accessed or not:
       29.6 mW of the workload's 64.7 mW at TT was macro clock-pin energy
       (1.345 pJ an edge), while the macros' ports were enabled in 1.3% to
       26.5% of cycles, and the field buffer was read in every cycle.
     - serious
     - Each macro clock pin goes through ``clock_gate`` opened by its
       port's enable, ten gates, each moved beside its pin and sized
       ICGx5 at the clock-tree stage, with a lost-access assertion per
       pin; the field buffer is read only when its word is used.
     - sign-off run full-8 (power, clocks, slack at every corner); run
       records "Macro clock gating: gplace-1, gcts-1 and gcts-2" and
       "Release 1.2"
   * - P2
     - The clock-tree stage of release 1.0 inserted 3,938 hold buffers,
       3,248 of them on scan paths: the chains were stitched by place
       before the tree, so on route-4 2,090 chain links joined registers
       under different clock gates and 1,842 registers on different
       leaves of one gate, and 3,549 of the layout's 4,285 hold buffers
       sat on scan paths.
     - moderate
     - The clock-tree stage stitches each chain again by clock gate and
       leaf in falling clock arrival, keeping each chain's registers,
       ports and end rules, and then repairs slew.
     - clock-tree stage of route-7 (716 hold buffers), ``make
       check-scan-shift`` on route-8; run records "Scan chains stitched
       again after the clock tree" and "Release 1.2"
   * - S1
     - Release 1.2 had no spare cells, so a one-gate fix to the routed
       block needed new placement, while the chip team lays its other
       blocks around the macro and expects a small change in metal alone.
     - moderate
     - 63 clusters of 14 LVT spares (one SDFHx1, two NAND4, a NOR4, two
       INVx2, a BUFx2, two NAND2, two NOR2, AOI22, OAI22, XOR2) with two
       ties each, fixed on a 16.8 x 17.28 um grid before global
       placement, inputs tied low, outputs open, ``dont_touch``; every
       register within 20 um of a complete cluster (60 um in a pin
       channel).
     - ``make check-spares`` and its broken twin on route-9's placed and
       routed databases; sign-off run full-9; run record "Release 1.3"
   * - S2
     - Hold at FF was +1.8 ps on route-8, while flat timing at the chip
       level has read hold inside a block 4 to 6 ps worse than the block
       alone.
     - moderate
     - Hold margin 15 ps at the tree and global route; the repair round
       runs while hold reads under 9 ps and repairs to 12 ps, up to three
       rounds; the sign-off configuration has the goal ``hold_slack_ns``
       at least 0.006.
     - sign-off run full-9 (goals, slack at every corner in both modes);
       run record "Release 1.3"
   * - S3
     - The ``scan_en`` tree figures in the integration notes were route-4's,
       two layouts old.
     - minor
     - ``make scan-en-figures`` measures them on the final layout with
       the sign-off run's parasitics, one corner a session.
     - run record "Release 1.3" (route-9 with full-9's parasitics)
   * - S4
     - One clean build of a61d1ef on another machine gave timing models
       up to 0.7 ps off the committed ones.
     - minor
     - The views step was run twice at 4 threads and once each at 1 and
       8 on route-8's layout and repeated the committed func SS views
       byte for byte, so the difference lies in the layout or the tools;
       ``make views`` now records the tools' versions and the hashes of
       the final DEF and the kit files it reads. The cause is still open.
     - run record "Release 1.3"; README, open items
   * - E1
     - DROP_COUNT and ERROR_COUNT wrapped at 0xFFFF, so a host that reads
       them seldom could read a large count of drops or errors as a few.
     - moderate
     - Release 1.4: both hold at 0xFFFF (interface, Registers), made as a
       metal-only ECO on release 1.3's layout route-10 with 22 spare
       cells (``make eco1`` at commit b4c6713, layout eco1-1, views at
       64a976f); release 1.3 stays buildable from the same commit.
     - bench runs ``test=malformed,then=saturate_drop`` and
       ``test=frames,then=saturate_error`` (fail on release 1.3's RTL);
       sign-off runs full-11 (``mfr``), eco1-full-1 and release run rel-5
       (``mfr_eco1``);
       run record "Release 1.4"
   * - E2
     - After a ring reset, the ring node's packet parser left reset one
       edge before ``ring_out_valid``'s register, so a ring word at the
       fifth ``ring_clk`` edge was parsed as a header without being
       forwarded, and every later packet was misframed until the next
       ring reset.
     - serious
     - Release 1.5: the parser resets with the ring's handshake reset, and
       the Resets section states that a register acting on a port input
       without a handshake leaves reset with that port's handshake
       register; made as a metal-only ECO on release 1.4's layout, eleven
       pins moved and no cell added (``make eco2`` at commit 3a264e3,
       layout eco2-1, views at 88f4fcc).
     - bench run ``test=reset,seed=1,then=ring_early_word`` (fails on
       release 1.4's RTL, ``make eco2-test-on-1.4``); sign-off runs
       full-12 (``mfr``), eco1-full-2 (``mfr_eco1``), eco2-full-1 and
       release run rel-6 (``mfr_eco2``);
       run record "Release 1.5"
