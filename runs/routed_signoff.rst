Second routed layout and whole sign-off run
===========================================

Run route-2 is ``make final`` from the committed flow after full-1's
fixes (runs/first_signoff.rst): the denser power grid, shift paths timed
from the clock tree on, clock pins sized at the slow corner, and fillers of
every Vt. Placement repeated place-6 exactly. Run full-2 is
``signoff run signoff/mfr.toml --record`` on its GDS and database, in both
modes, at the only level ``mfr``. The project's checks ran on the same
database (``make check-floorplan check-floorplan-broken checks
checks-broken``).

=========================== ============ ============
figure                      full-1       full-2
=========================== ============ ============
setup WNS, func, SS         -0.9 ps      +8.7 ps
hold WNS, func, FF          +1.9 ps      +3.9 ps
hold WNS, shift, SS         -53.7 ps     +21.3 ps
hold WNS, shift, FF         -45.5 ps     +3.9 ps
clock pin slew, TT          64.7 ps      56.0 ps
pins over 200 ps slew, SS   99           5
static IR drop              10.7%        1.6% (11.2 mV)
DRC markers                 0            0
placed cells                60,473       60,592
cell area                   8,334 um2    8,351 um2
utilization                 58.4%        58.5%
wire length                 281,622 um   281,760 um
core_clk skew               65.5 ps      62.4 ps
power, TT, workload         64.5 mW      64.5 mW
checks failed               rtl, ir,     rtl, gatesim,
                            slack,       electrical
                            clocks,
                            electrical,
                            structure,
                            crossings,
                            record
=========================== ============ ============

The flow's own figures for route-2 after detailed routing were setup
+24.2 ps at SS and hold +3.9 ps at FF. Sign-off read setup 15.5 ps lower,
on a record input path.

Repair round
------------

route-2 left five pins over the 200 ps limit, all on the net of
``u_accumulator/_09107_`` (AO21x1, 211 to 215 ps at its four register
loads), one clock driver at 60.3 ps at SS (already BUFx24, 56.0 ps at TT)
and 3.9 ps of hold at FF, under the round's 5 ps margin. The round sized
the AO21 up, added one hold buffer and rerouted their nets::

    [ERROR DRT-1231] Pin u_gatherer/own_fill\[114\]$_DFFE_PP_/D does not have access point

Two attempts stopped so. In the first, detailed placement could move the
neighbours; rerouting every signal net from the global route after the
stop converged to 59 spacing markers between clock nets and the rails on
M1 and M2, and did not end clean. In the second, only new and resized cells
could move (0.7 um in all), and the router stopped the same way. A third
attempt in a scratch copy, with the AO21 sized up in place and no hold
buffer (nothing moved), stopped on the same pin with the same 59 markers
before it. So the stop does not come from the edits: the router reads
route-2's own clock wiring against the rails as 59 spacing markers when
it runs again on the saved database, although the first detailed route
ended with none and sign-off's DRC passes. The round now starts only on
negative setup or hold, so route-2's database went to the GDS unchanged,
and the slew miss is listed in signoff/pending.

Gate-level simulation
---------------------

``gatesim`` failed on the final netlist from two of its random start
states, in every bench run::

    1.364 ns ERROR unexpected candidate beat 0xc4806c8562fd944ecdef19e6aa7eeb81 (cand_last 1)

The output register held a random beat while the core reset was still
passing through its synchronizer, and the bench took it. The ports are
defined only from the sixth edge of a core reset, which the reset runs
check, so the bench now takes no beat while the reset is held. The
synthesized netlist passed from every start, and full-1's final netlist
did too, whose random states differed. With the fix,
``signoff run --only bench,gatesim`` on the route-2 layout passed 15 of 15
bench items and 22 of 22 gate-level items.

Project checks on route-2
-------------------------

================= ============================================================ ======
check             figure                                                       result
================= ============================================================ ======
check-floorplan   outline, 0.599 placed utilization, keep-out free of cells     pass
                  and of 61,199 routed nets, 334 pins on their edges, macros,
                  16 chains, signals on M1 to M7
check-fanout      at most 24 loads a register                                  pass
check-vt-mix      SLVT 13,507 of 60,592 cells, 22.3%                           pass
check-latency     14 cycles for every candidate, final netlist                 pass
check-reset-x     no control output unknown after both resets                  pass
check-scan-shift  16 chains shifted at 10 ns, final netlist                    pass
check-stage-slack stages 00, 01, 02, 05 and 08 above 150 ps                    fail
================= ============================================================ ======

Each broken twin failed with its FAIL line, as it must.

Routed stage slack at SS, propagated clocks:

======= ========== ======= ========== ======= ==========
stage   slack ps   stage   slack ps   stage   slack ps
======= ========== ======= ========== ======= ==========
00      +558.5     04      +28.3      08      +335.1
01      +377.5     05      +208.6     09      +149.3
02      +276.5     06      +25.1      10      +38.8
03      +113.6     07      +50.9      11      +46.8
======= ========== ======= ========== ======= ==========

The twelve stages take 10,908 ps of cycle and leave 2,209 ps of it as
slack, so they hold about 8,700 ps of path. The bar asks at least 759 ps
of each, 9,108 ps for twelve stages, so no regrouping of twelve stages can
meet it; eleven stages can.
