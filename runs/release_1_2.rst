Release 1.2: macro clock gating and chain restitch, route-7 and route-8
=======================================================================

Release 1.2 keeps release 1.1's function, bench, outline and constraints
and recovers power in two places (specification, Power):

- every macro clock pin goes through the project's ``clock_gate``, opened
  only in cycles in which that port is read or written, and the field
  buffer is read only when its word is used (run record "Macro clock
  gating: gplace-1, gcts-1 and gcts-2");
- the clock-tree stage stitches each scan chain again by clock gate and
  leaf once the tree is built, which removes the cause of most hold
  buffers (run record "Scan chains stitched again after the clock tree").

Build route-7
-------------

``make final views`` was run on a fresh clone of commit 9170495 (the merge
of both changes onto release 1.1's layout commit), with build/ linked to an
empty folder and an empty HOME (``env -i``), beside release 1.1's clean
build. The route stage was held until that build's detailed route had
ended, so that two routers did not run at once in 48 GB.

============ ========================================== ==========================================
stage        route-7 (release 1.2)                      route-6 (release 1.1)
============ ========================================== ==========================================
placement    58,485 cells, setup +15.4 ps, hold         58,416 cells, setup +10.5 ps, hold
             -12.7 ps at FF (before the tree)           -12.5 ps at FF
clock tree   716 hold buffers; chains restitched        3,938 hold buffers
             (estimated 1,348 hold buffers on 1,040
             links before, 46 on 35 after); 60,807
             cells, setup +9.3 ps, hold +4.8 ps at FF
global route no overflow (16.73% usage); 107 hold        no overflow (16.28%); 320 hold buffers;
             buffers; setup +4.8 ps, hold +6.0 ps at FF  setup +2.4 ps, hold -0.8 ps at FF
routing      48 minutes, peak 22.1 GB, 0 markers;        52 minutes, peak 22.2 GB, 0 markers;
             setup +28.0 ps, hold +2.6 ps at FF          setup +27.9 ps, hold -4.7 ps at FF
repair round 5 hold buffers, 0 markers; setup +28.0 ps,  25 hold buffers; setup +27.8 ps,
             hold +1.8 ps at FF; 61,190 cells (59.2%)    hold +5.3 ps at FF; 64,552 cells (60.2%)
============ ========================================== ==========================================

Figures are those of the stage reports (``build/flow/*.txt``), fillers left
out. Each macro's gate took its clock lead at the tree stage
(``macro clock u_... from ..., 203.4 to 226.1 ps, target 226.5 ps``).

Sign-off run full-7 and its one miss
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on route-7, after its views were
committed (1879afe), failed one check::

    PASS  rebuilt      13 of 13 items passed, 3 s
    FAIL  electrical   17 of 19 items passed, 303 s
            fail slew/func/SS: 1 pins over; worst u_unpacker/_2506_/Y 0.2034 ns (at most 0.2)
            fail slew/shift/SS: 1 pins over; worst u_unpacker/_2506_/Y 0.2034 ns (at most 0.2)
    SIGNOFF FAIL mfr (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults, record

The pin is the output of an INVx1 that drives the field buffer's
``wdata_in[14]``. The repair round had seen the violation (``routed: ...
1 slew ...``), but its sizing looks only at load pins over 195 ps and found
none (``slew: 0 drivers over 195 ps, 0 resized``): the driver's own output
read 203.4 ps while the macro pin read less. Commit 369d8fe adds to the
round a second sizing of every driver whose own output reads over 195 ps.
Only the repair round and what follows it were run again on route-7's
routed database (the stamps of the earlier stages were unchanged), which
gave route-8::

    routed: setup 28.0 ps, hold -0.1 ps, 1 slew, 0 capacitance and 0 fanout violations, 1 clock drivers over 60 ps, 1 registers on upper tree levels
    output slew: u_unpacker/_2506_ INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R
    output slew: 1 drivers over 195 ps at their outputs, 1 resized
    output slew: 0 drivers over 195 ps at their outputs, 0 resized

The repair round then inserted 5 hold buffers and changed 7 cells; its
detailed route ended with 0 markers, at setup +28.0 ps (SS) and hold
+1.8 ps (FF), and the views came out of ``make views`` with every arc of
both modes within 0.01 ps of the block and the abstract's read-back
passing. They were committed again (da61f2e).

Sign-off run full-8 and release run rel-3
-----------------------------------------

``signoff run signoff/mfr.toml --record`` on route-8 at commit da61f2e, in
the same clean tree and build, with an empty environment and HOME::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  electrical   19 of 19 items passed, 302 s
    PASS  slack        36 of 36 items passed, 306 s
    PASS  clocks       16 of 16 items passed, 940 s
    PASS  power        4 of 4 items passed, 1222 s
    PASS  mutants      2 of 2 items passed, 1388 s
    PASS  rtl          7 of 7 items passed, 1614 s
    PASS  ir           2 of 2 items passed, 1625 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mfr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The release run rel-3 (``signoff run --release --out build/signoff/rel
-j 8``) followed on the same build, comparing the figures that full-8 had
just written::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

A combined ``--release --record`` run is refused by the command ("CI and
releases compare figures with the record; write it in a run of its own").

The project's checks passed on route-8's routed database, each broken twin
rejected by its own failure (``make check-floorplan check-floorplan-broken
checks checks-broken``)::

    floorplan check: all passed
    fanout check: all passed
    stage slack check: all passed
    Vt mix check: all passed
    latency: all passed
    reset x: all passed
    scan shift: all passed
    floorplan check rejected the broken copy, as it must
    fanout check rejected the broken copy, as it must
    stage slack check rejected the broken copy, as it must
    Vt mix check rejected the broken copy, as it must
    latency check rejected the broken copy, as it must
    reset x check rejected the broken copy, as it must
    scan shift check rejected the broken copy, as it must

Power by group
--------------

``scripts/power_groups.tcl`` on the power inputs of full-6 (release 1.1)
and full-8 (release 1.2), the workload test at TT; each total equals the
run's ``power_mw``:

======================================= ============ ========= ============ =========
group                                   full-6 cells full-6 mW full-8 cells full-8 mW
======================================= ============ ========= ============ =========
macro clock pins                        7            29.593    7            4.862
macro data pins, outputs, leakage                    0.958                  0.959
macro per-instance figures (limits)                  22.000                 22.000
register clock pins                     7,622        4.277     7,622        4.277
register data pins, outputs, leakage                 0.753                  0.768
clock tree: buffers, gates, dummy loads 524          3.559     531          3.428
hold buffers                            4,285        0.094     828          0.013
logic gates                             43,920       2.639     43,918       2.643
repair buffers                          4,249        0.779     4,339        0.789
port buffers                            254          0.045     254          0.043
total                                                64.697                 39.782
======================================= ============ ========= ============ =========

The macros' Liberty power (clock pins, other pins and leakage) fell from
30.55 mW to 5.82 mW, under the target of 15.25 mW, and the total from
64.70 mW to 39.78 mW, under the target of 43.9 mW and within
0.3% of the prediction of 39.9 mW. The macro clock pins now draw
4.86 mW: each pin's share follows its port's enable duty (the output
buffers, enabled in 26.5% of cycles, take the most). The 22.0 mW of the
macro rule does not depend on activity and stays. The ten ICGx5 gates'
own power is in the clock tree group, which as a whole fell by 0.13 mW;
that change was not split further.

Hold buffers
------------

================================= ================= =================
figure                            route-6 (1.1)     route-8 (1.2)
================================= ================= =================
hold buffers inserted: tree,      3,938, 320, 25    716, 107, 5
global route, repair round
hold buffers in the layout        4,285             828
(``hold<N>``, BUFx2_ASAP7_75t_R)
their area, um2 (0.0729 each)     312.4             60.4
their power at TT, mW             0.094             0.013
cells in the layout               61,530            58,168
cell area, um2                    8,408.9           8,169.8
================================= ================= =================

The counts in the layout are the database's ``hold<N>`` instances, as
``scripts/power_groups.tcl`` counts them; cells and area are sign-off's
(fillers and taps left out).

Everything else
---------------

Against release 1.1 (full-6), full-8 reads: setup +28.0 ps at SS
(+27.8), +179.9 ps at TT (+190.6) and +244.6 ps at FF (+251.5); hold
+27.1 ps at SS (+14.8), +14.3 ps at TT (+8.2) and +1.8 ps at FF (+5.3);
mode shift setup +707.6 ps (+725.3). The hold margin at FF is thinner
than release 1.1's: the worst path is ``u_solver/slot_phase[44]`` to
``slot_phase[45]``, a D path, not a scan path. Every solver stage lies
between +28.2 and +120.0 ps on the routed database (``make
check-stage-slack``; +33.8 to +107.8 on route-6). Latency (13 cycles),
fit rate (4.0 cycles), outline, static drop (0.96% on VDD and 1.01% on
VSS, 1.60% and 1.50% before), Vt mix (SLVT 24.6%, 23.2% before), fanout
(at most 24 loads), clock pin slew (35.1 ps at TT, limit 60), port skew
(30.0 ps at SS, limit 45.45), every mode and every project check are met
as in release 1.1. Equivalence with the RTL proves 7,812 of 7,860
registers; the other 48 rest on 64 random runs with no difference.
Coverage is 100% of lines and 99.36% of branches; mutants 28 of 30 (17
of 20 in control logic), see below.

Not run or not shown
--------------------

- The locked bench was not compared (``lock`` is not applicable in a
  clean checkout without the lock folder). The bench files (tb/, model/,
  models/) are unchanged from release 1.1 on this branch
  (``git diff a61d1ef -- tb model models`` is empty).
- Two mutants of the sign-off draw change only power or clock edges and
  no port in the locked bench: ``u_gatherer.fb_ren_q`` stuck at 1 (the
  field buffer's read gate then opens in every cycle) and the clock of
  ``u_out_buffer1``'s write gate inverted (the macro then writes at the
  falling edge, half a cycle later, which zero-delay simulation cannot
  tell from the rising one). ``mutants`` passes its bar with them, so they
  are listed here and in the README, not as pending rows.
- The power is an estimate: the macros have typical views only, and the
  activity comes from a run without cell delays.
