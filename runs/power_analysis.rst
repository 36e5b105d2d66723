Power and scan hold on route-4
==============================

Sign-off run full-4 measured 64.7 mW at TT on route-4 in the bench's
workload test (12,254 core cycles at 0.909 ns). Of this, 52.6 mW is in the
seven SRAM macros: 22.0 mW comes from the per-instance figures of the
limits file (4 mW for each 256x64 and 64x256 macro, 2 mW for each
128x64 register file), and 30.6 mW from the macros' Liberty. This record
splits the power by group, measures how often each macro is accessed and
each clock gate is open, predicts the power with the macro clocks gated,
and finds why route-4 carries 4,285 hold buffers, most of them on the scan
chains. Nothing in the RTL, bench, constraints or flow was changed.

Power by group
--------------

``scripts/power_groups.tcl`` loads the inputs of full-4's power run (the
kit's TT Liberty, the run's macro views, its database, TT SPEF, port loads
and recorded activity) and evaluates every instance again. It reproduces
each of the 388,350 rows of full-4's ``power/instances.tsv`` and their sum
of 42.698 mW, to which sign-off adds the 22.0 mW of the macro rule::

    SIGNOFF_RUN=<full-4>/build/signoff/mfr REPORT=power_groups.tsv \
      openroad -exit -no_init -threads 4 scripts/power_groups.tcl

The clock-pin share of a register or macro is the internal power left
when every other pin of the cell is given zero toggle rate at its recorded
duty. Stopping the clock pin instead would also remove the output's
internal power, which OpenSTA weights by the toggle rate of the related
clock pin. For the macros the share is exactly what their Liberty gives:
1.345 pJ on each rising and each falling clock edge, 2.959 mW a clock pin at
1.1 GHz, with or without an access. A 128x64 register file has two clock
pins (``wclk``, ``rclk``), both on ``core_clk``. Hold buffers are the
``hold<N>`` instances that ``repair_timing -hold`` inserts (all
BUFx2_ASAP7_75t_R). The clock tree is every buffer, inverter and clock gate
reached from the clock ports through the clock pins.

======================================== ======== ========== ========= ======= ========
group                                    cells    internal   switching leakage total mW
======================================== ======== ========== ========= ======= ========
macro clock pins                         7        29.593                       29.593
macro data pins, outputs, leakage                 0.028      0.027     0.902   0.957
macro per-instance figures (limits)                                            22.000
register clock pins                      7,622    4.277                        4.277
register data pins, outputs, leakage              0.476      0.256     0.021   0.753
clock tree buffers and dummy loads       511      1.533      1.834     0.004   3.370
clock buffers of the macros              7        0.047      0.136     0.000   0.183
clock gates (ICGx1)                      6        0.005      0.002     0.000   0.007
hold buffers                             4,285    0.067      0.027     0.000   0.094
logic gates                              43,920   1.266      1.187     0.187   2.639
repair buffers                           4,249    0.201      0.570     0.008   0.779
port buffers                             254      0.014      0.031     0.000   0.045
fillers, taps, tie cells                 327,489  0.000      0.000     0.000   0.000
total                                    388,350  37.505     4.070     1.123   64.698
======================================== ======== ========== ========= ======= ========

Clock pins take 33.9 mW, 52% of the total and 79% of what the cells' own
views state. The 22.0 mW of the macro rule does not depend on activity.

Access and enable duty
----------------------

``tests/power/run.sh`` builds the top-level testbench on the RTL with
Verilator, with ``tests/power/access_count.sv`` bound into ``mfr``, and runs
it as sign-off's activity run does (``+verilator+seed+1 +test=workload
+period_ns=0.909``). The counter samples each macro's enables and each
clock gate's enable at every rising core edge. The bench passed
(1,621 candidates, no mismatch). Every duty below equals, to the recorded
four digits, the high time of the same pin in full-4's netlist activity
(for example ``u_psum_bank0.u_macro.ce_in`` 0.128126, and the gates'
``GCLK`` toggles over ``CLK`` toggles), so the RTL run stands for the
netlist run::

    ACCESS cycles 12254 reset 137 field_words_landed 1792
    ACCESS macro u_field_buffer read 1792 write 1792 either 2207 of 12254
    ACCESS gate u_solver.u_clock_gate enabled 6661 of 12254

======================= ======= ======= ====================== ==========
macro                   reads   writes  cycles with an access   duty
======================= ======= ======= ====================== ==========
u_field_buffer          1,792   1,792   2,207                   18.0%
u_above_row0            62      112     174                     1.4%
u_above_row1            50      112     162                     1.3%
u_psum_bank0            785     785     1,570                   12.8%
u_psum_bank1            836     836     1,672                   13.6%
u_out_buffer0           3,242   3,242   4,863                   39.7%
u_out_buffer1           3,242   3,242   4,863                   39.7%
======================= ======= ======= ====================== ==========

Out of 12,254 cycles, 137 are in reset. The field buffer is not read in
every cycle. Its read enable is high in 1,792 cycles (14.6%), exactly as
often as it is written, and all 1,792 words reach the gatherer
(``land_valid``), 64 for each of the 28 superblocks. The gatherer issues a
read only for a word that it takes, so no read is wasted. A read in every
cycle is the behaviour of the surviving mutant ``fb_ren_q`` stuck at 1, not
of the design.

================================ ========= ========== ================
clock gate                       registers enabled    clock pins, mW
================================ ========= ========== ================
u_solver.u_clock_gate            2,070     54.4%      1.490
u_accumulator.u_gate             851       28.3%      0.320
u_gatherer.u_scan_gate           568       28.3%      0.208
u_gatherer.u_fill_gate           938       15.7%      0.190
u_gatherer.u_row_gate            670       15.7%      0.135
u_gatherer.u_hold_gate           898       2.8%       0.032
ungated core_clk                 1,418     100%       1.877
ring_clk                         209       100%       0.026
================================ ========= ========== ================

The register counts are those reached from each gate on the database, with
the four synchronizer stages on the ungated rows.

Macro clocks gated by access
----------------------------

If each macro clock pin is gated with the enable of its own port (``ce``
for a single-port macro, ``wen`` for ``wclk`` and ``ren`` for ``rclk`` of a
register file), the clock-pin energy falls with the enabled edges. The
models update a macro only on an enabled edge, so gating does not change
what the ports show.

======================= =============== ============= ==============
macro                   clock pins, mW  gated, mW     enabled edges
======================= =============== ============= ==============
u_field_buffer          5.919           0.866         14.6%, 14.6%
u_above_row0            2.959           0.042         1.4%
u_above_row1            2.959           0.039         1.3%
u_psum_bank0            2.959           0.379         12.8%
u_psum_bank1            2.959           0.404         13.6%
u_out_buffer0           5.919           1.566         26.5%, 26.5%
u_out_buffer1           5.919           1.566         26.5%, 26.5%
total                   29.593          4.861
======================= =============== ============= ==============

Ten ICGs are needed, one for each clock pin. Each is placed beside its pin and
driven from the macro's clock buffer. The buffer then drives 2.3 fF of
gate clock pin instead of the macro's 25 fF, about 1.2 uW a gate. The
existing gates draw 0.45 uW plus about 1.07 uW times their duty, and the
gated macro pins switch 13.5 uW times their duty, so the macro clock
delivery falls from 0.183 mW to about 0.088 mW. The enables are the
macros' own enable nets, which gain one load each and no logic.

======================================= =========== ===========
figure at TT, workload                  route-4     predicted
======================================= =========== ===========
macro clock pins                        29.593      4.861
macro clock buffers and gates           0.183       0.088
macros with the per-instance figures    52.551      27.819
total                                   64.698      39.87
======================================= =========== ===========

The workload power at TT would fall by 24.8 mW (38%), to about 39.9 mW,
of which the per-instance figures are then 22.0 mW. The prediction
assumes that clock-pin energy scales with enabled edges
(Liberty states it per edge, independent of ``ce``), that the per-instance
figures stay as the limits file states them, and that the gates are sized
ICGx1 and add no repair buffers. Gating the field buffer's read only for
words that are used brings nothing further, since every read word is
already used.

Hold buffers on the scan chains
-------------------------------

The clock-tree stage of route-4 inserted 3,938 hold buffers (hold WNS
-97.1 ps at SS and -79.0 ps at FF before repair, 2,334 violating endpoints,
the worst ``u_gatherer/scan_cand[0]$_SDFFE_PP0P_$clone4/SI``), global
routing 320 and the repair round 25. The final database holds 4,285
``hold<N>`` instances, two more than the logs add up to.
``scripts/scan_hold.tcl`` traces each chain from its ``scan_in`` port
through every buffer to the next SI pin, times each link in a session of
one corner (the kit's FF or SS Liberty, route-4's database and routed SPEF,
the functional SDC with the scan ports freed as the flow's ``scan_timing``
frees them), and lists every hold buffer with the cell that starts its path
and the pins that it drives::

    CORNER=FF CHECK_DB=build/mfr/final.odb CHECK_SPEF=<route-4>/8_eco.spef REPORT=scan_FF \
      openroad -exit -no_init -threads 4 scripts/scan_hold.tcl

=================================== ======== ==============
hold buffers drive                  buffers  on scan paths
=================================== ======== ==============
an SI pin                           1,997    1,997
the next hold buffer                1,750    1,532
a D pin                             118      0
other logic inputs                  420      20
total                               4,285    3,549
=================================== ======== ==============

The 20 on scan paths that drive logic feed a repair buffer ahead of an SI
pin. Of the 736 hold buffers off the scan chains, 310 follow input ports
(304 of them ``rec_tdata``), 238 follow register outputs into logic and
188 follow gates (118 of them AO21 outputs into D pins). None starts at a
macro output or ends at a macro pin.

Each register link was sorted by where its two registers hang on the
clock tree. The figures are means at FF, in ps. The check needs the
capture clock's late arrival, less the reconvergence credit (CRPR), plus
the SI hold time and 8 ps of uncertainty to stay below the launch clock's
early arrival plus clock-to-output. The SI path itself is a bare wire of
0.27 ps.

===================== ====== ======== ====== ======== ====== ======== ========
link                  links  skew     CRPR   clock    hold   direct   hold
                                             to Q            slack    buffers
===================== ====== ======== ====== ======== ====== ======== ========
within one leaf       3,670  25.5     25.1   33.0     5.45   +19.1    0
one gate, two leaves  1,842  25.8     19.7   33.2     5.48   +13.7    445
two gates             2,090  26.2     7.1    32.4     5.81   -0.4     3,021
scan_in port          16                              5.93   -50.3    83
===================== ====== ======== ====== ======== ====== ======== ========

Skew is the capture clock's late arrival less the launch clock's early
arrival. Direct slack is the slack with the link's buffers taken out.
At FF, 1,099 register links would fail without buffers and 2,064 would fall under the
10 ps margin of hold repair. At SS the direct slack is higher (+47.5,
+37.9 and +12.4 ps) and FF decides the count.

The cause is the chain order. The chains are stitched by location during
placement, before the tree exists, so 2,090 links (27%) join registers
under different clock gates, and 1,842 more join registers on different
leaves of one gate. The gated trees and the ungated register tree branch
at the ``core_clk`` port or its first buffer, so such a link shares
nothing but that stub of clock path and keeps 7 ps of the 25 ps of
reconvergence credit that a link within a leaf has. The 5% early and late
derates on 155 to 210 ps of insertion, nearly all of it not shared, and
the trees' different insertion delays (mean late arrival 162.6 ps under the hold gate, 178.8 ps
on the ungated tree), then exceed the 33 ps clock-to-output less hold,
uncertainty and repair margin. An SI path has no logic to absorb this, so
each such link takes 1.45 buffers on average and up to 9
(``u_gatherer/own_fill[37]`` into ``scan_cand[0]$clone6``, 78 ps of
clock difference and no common path). The links within one leaf need
none.

Other causes were ruled out on route-4. Useful skew moved no register
(``useful_skew_registers 0`` in the clock-tree stage, no ``skew_`` buffer
in the database). No hold buffer starts at a macro output or ends at a macro pin, so the
macro clock lead costs none. Where a D path has logic, the same skew costs only 118 buffers.

The fix is to stitch the chains again after the tree is built, before
hold repair in the clock-tree stage, by clock gate and leaf, keeping each
chain's registers. ``scripts/scan_reorder.py`` estimates the buffers of
other orders from the FF and SS tables, with the credit of each new link
taken from the arrivals at the deepest clock node that the two registers
share (it reproduces the layout's own direct slack within 0.02 ps) and one
hold buffer for each 13.95 ps (FF) or 29.29 ps (SS) missing from the
10 ps margin::

    register links: 3466 hold buffers in the layout, 83 more after the scan_in ports
    placement order (layout): 3067 hold buffers estimated on 2034 links, chain wire 15587 um
    by clock leaf, leaves by falling arrival: 412 hold buffers estimated on 340 links, chain wire 37255 um
    by clock gate, then leaf, each by falling arrival: 222 hold buffers estimated on 185 links, chain wire 33518 um
    by clock gate by falling arrival, placement order within: 713 hold buffers estimated on 667 links, chain wire 20331 um

The estimate reads 12% under the layout's own count (3,067 against 3,466),
so ordering by gate, then leaf, then place should leave about 250 hold
buffers on the register links, against 3,466, at the cost of about 18 mm
more scan wire. Ordering by gate alone keeps more of the placement order
(about 800 buffers, 4.7 mm more wire). The 83 buffers after the
``scan_in`` ports are left by either order. The power at stake is small
(0.094 mW for all hold buffers), so the gain is mainly in area, placement
and routing around the chains.

Not checked
-----------

- No chain was stitched again and no layout was built, so the hold
  buffer figures after reordering are estimates. The scan-shift check
  and the chain order rules of the specification (Scan) were not run on
  any new order.
- The gated macro clocks were not written in RTL, synthesized or timed.
  The ICG enable's setup ahead of the macro clock, the macro clock taps
  chosen with the added gate delay, equivalence and IR drop are open.
- The prediction uses only the Liberty of the macros. Real SRAMs spend
  most of their energy on accesses, which the views do not model, and the
  per-instance figures of the limits file were left as they are.
- The duty figures hold for this workload only (seed 1, the mix of
  superblock sizes of ``test=workload``, 137 reset cycles).
- The two hold buffers that the stage logs do not account for were not
  traced. ``scripts/scan_hold.tcl`` stops with an error when the chains do
  not cover every scan register, and this was not seen to fire on a broken
  chain.
