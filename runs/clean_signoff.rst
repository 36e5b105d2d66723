Clean-checkout sign-off: route-3 and route-4
============================================

``make signoff`` was run on a fresh clone of commit 98920b9, with build/
linked to an empty folder and an empty HOME. It rebuilt the design from
synthesis to GDS in 98 minutes on eight threads (synthesis 2, floorplan to
placement 12, clock tree 11, routing 35, repair round 15, stream 1; the
sign-off run 14 and the project's checks and views 10), and gives layout
route-3 and sign-off run full-3. This is the first layout with the regrouped
solver, the equivalence fixes, the set kept with each accepted record beat,
the frozen outline, the slew repair and the new repair round.

Placement and routing
---------------------

The floorplan took the frozen outline at 54.5% utilization. Placement
ended at +10.5 ps of setup at SS, and every solver stage lay between +10.5
and +130.3 ps on the placed database. Global routing had no overflow on any
layer, and after its repair the flow read +2.4 ps of setup and -0.8 ps of
hold at FF, with no driver over the 176 ps slew target::

    [INFO GRT-0096] Final congestion report:
    Total          2967948        483056           16.28%             0 /  0 /  0
    slew: 0 drivers over 176.0 ps, 0 resized

The detailed route ended clean in 24 minutes (peak 22 GB), at +27.9 ps of
setup and -4.7 ps of hold at FF. The repair round therefore ran, on a
routed database for the first time in a full build::

    routed: setup 27.9 ps, hold -4.7 ps, 0 slew, 0 capacitance and 0 fanout violations, 1 clock drivers over 60 ps
    [INFO RSZ-0032] Inserted 24 hold buffers.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The router kept the clock wiring and ended clean in 10 minutes, with hold
at +5.2 ps at FF and setup unchanged.

Sign-off run full-3
-------------------

full-3 passed 24 checks and failed three. ``rtl`` proved 7,800 of 7,849
registers' next states and every output, clock, reset and macro input; 49
compare points rest on the random runs, with no difference in 64 runs of
20,000 cycles. It failed only because its two pending rows had nothing left
to excuse, and so did ``electrical``, whose worst pin was 188.4 ps at SS.
The one real miss was a clock pin::

    FAIL  clocks       14 of 16 items passed
    slew/func/TT  64.048 ps (at most 60), u_accumulator/s2_valid$_SDFF_PP0_$clone11/CLK; 1 of 7622 pins over

That register, a placement copy, hangs directly on an upper level of the
register tree (``clknet_3_4_0_core_clk_regs``), 74 um from its driver,
which is already the largest buffer (BUFx24). A second copied register hangs
on ``clknet_3_5_0``. The repair round now gives every register on an upper
tree level a buffer of its own, and starts on a clock driver over 60 ps as
well (commit 0ac6792). The round was run again from route-3's routed
database with that commit; the earlier stages were not rebuilt, since
their inputs were unchanged, and the result is layout route-4 with sign-off
run full-4.

The project's checks on route-3 all passed, and each broken twin was
rejected by its own FAIL line:

==================== ============================================================
check                route-3
==================== ============================================================
check-floorplan      outline, 54.5% floorplan and 60.2% placed utilization,
                     keep-out, pins, macros, 16 chains (529 to 530, 103, 104),
                     layers
check-fanout         7,622 registers, at most 24 loads
check-stage-slack    routed, every stage between +33.8 and +111.8 ps
check-vt-mix         SLVT 23.2%
check-latency        13 cycles for every candidate
check-reset-x        no unknown control output
check-scan-shift     16 chains shifted through the final netlist
==================== ============================================================

Routed stage slack at SS, propagated clocks, against route-2:

======= ========== ========== ======= ========== ==========
stage   route-2    route-3    stage   route-2    route-3
======= ========== ========== ======= ========== ==========
00      +558.5     (a)        06      +25.1      +45.3
01      +377.5     +49.1      07      +50.9      +33.8
02      +276.5     +51.0      08      +335.1     +47.0
03      +113.6     +38.1      09      +149.3     +107.8
04      +28.3      +44.5      10      +38.8      +96.1
05      +208.6     +111.8     11      +46.8      (b)
======= ========== ========== ======= ========== ==========

(a) the read port; its 34 registers load at the bank read edge and show
+377.3 ps, not judged. (b) ten stages since the regrouping.

The views were written from route-3 and read back. The SS timing model
read 39 to 47 ps more slack than the block on the record and candidate
input arcs, setup and hold alike, and 10 to 13 ps less on output setup. The
cause was not found; chip timing of these ports should use the netlist and
parasitics until it is.

Repair round again: route-4 and sign-off run full-4
---------------------------------------------------

``make signoff`` was run again in the same checkout at commit 764e13b.
Its content stamps rebuilt only the repair round, the stream, the sign-off
run, the checks and the views. The first try of the round at commit 0ac6792
routed clean but stopped when the flow read back its own SPEF::

    [ERROR STA-1670] .../8_eco.spef line 62469, syntax error
    *62455 clknet_tap_u_solver_slot_phase\_49\___SDFF_PP0__clone1

The new tap's net name kept the escape of a bus bracket. With the escapes
dropped from the name, the round gave both stray registers their own
buffers, added 25 hold buffers, and routed clean in 10 minutes::

    routed: setup 27.9 ps, hold -4.7 ps, 0 slew, 0 capacitance and 0 fanout violations, 1 clock drivers over 60 ps, 2 registers on upper tree levels
    clock tap: u_accumulator/s2_valid$_SDFF_PP0_$clone11 gets a buffer of its own
    clock tap: u_solver/slot_phase\[49\]$_SDFF_PP0_$clone1 gets a buffer of its own
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Sign-off run full-4 on route-4::

    SIGNOFF PASS mfr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clean checkout, which holds no copy
of the locked limits beside it; the limits file it reads is the project's
own copy.

=============================== =============== =============== ===============
figure                          full-2          full-3          full-4
=============================== =============== =============== ===============
verdict                         FAIL (3)        FAIL (3)        PASS
setup, SS                       +8.7 ps         +27.9 ps        +27.8 ps
hold, FF                        +3.9 ps         +5.2 ps         +5.3 ps
hold, SS                        +21.3 ps        +19.4 ps        +14.8 ps
worst slew, SS                  215.1 ps        188.4 ps        188.4 ps
clock pin slew, TT              56.0 ps         64.0 ps         32.9 ps
clock skew                      62.4 ps         79.6 ps         63.8 ps
rtl, registers unproved         466 of 8,071    49 of 7,849 (a) 49 of 7,849 (a)
routed stage slack              +25.1 to +558.5 +33.8 to +111.8 +33.8 to +111.8
latency                         14 cycles       13 cycles       13 cycles
placed cells                    60,592          61,527          61,530
cell area                       8,351 um2       8,408 um2       8,409 um2
wire length                     281,760 um      284,865 um      284,871 um
IR drop                         1.6%            1.6%            1.6%
power (TT, workload)            64.5 mW         64.7 mW         64.7 mW
=============================== =============== =============== ===============

(a) resting on 64 random runs of 20,000 cycles, with no difference; the
check passes.

The project's checks on route-4 gave the same results as on route-3 (stage
03 at +38.0 ps), and each broken twin was rejected again. The second
``make signoff`` ended with exit status 0 after 38 minutes. The views of
route-4 read back as before: the abstract with 336 pins and VDD and VSS,
and the SS model 40 to 48 ps above the block's slack on the input arcs
(24 to 29 ps at FF) and 11 to 15 ps below it on output setup.

Not checked: the release bars (``signoff run --release``) were not run on
route-4, and the DRC deck ran on 54 of the die's 270 windows, as sign-off
draws them.

Release run rel-1
-----------------

``signoff run signoff/mfr.toml --release`` on route-4, in the same
checkout at commit 764e13b, compared the recorded figures with
runs/signoff.csv and applied the release bars::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clean checkout has no locked limits beside it, so the lock check was
not applicable there; ``signoff lock`` in the project's own checkout passed
(``LOCK PASS``). Route-4 is release 1.0.
