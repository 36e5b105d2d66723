Runs
====

Each row is one run of the flow on the whole design. WNS and TNS are setup
at the slow corner (SS, LVT-first netlist, ideal clocks before the tree),
hold is the worst hold slack at the fast corner, and area is the placed
standard-cell area. A dash means that the run did not reach the stage that
gives the figure.

========= ====================== ========== ========= ======== ======== ========== ========= ===== ============
run       RTL and settings       stage      cells     WNS ps   TNS ps   hold ps    overflow  DRC   area um2
========= ====================== ========== ========= ======== ======== ========== ========= ===== ============
place-1   first fit pipeline,    placement  96,126    +3.4     0        -          -         -     11,041 (a)
          ABC area script
place-2   first fit pipeline,    placement  59,444    +0.4     0        -          -         -     7,985 (a)
          ABC speed script       (b)
place-3   second fit pipeline    placement  62,034    -0.1     -0.2     -13.7      -         -     8,291
place-4   final fit pipeline     placement  57,096    +7.0     0        -12.9      -         -     7,670
place-5   place-4, supplies on   placement  57,096    +7.0     0        -12.9      -         -     7,670
          repair buffers
place-6   cand_last reset,       placement  57,650    +12.2    0        -12.9      -         -     7,793
          registers cloned
cts-1     place-5, scratch       clock tree 60,946    +8.7     0        +6.9       -         -     -
groute-1  place-5, scratch       global     61,380    -26.1    -90.1    +3.5       0         -     -
                                 route
route-1   place-6, first grid,   GDS        60,473    -0.9     -0.9     +1.9       0         0     8,334 (c)
          all-Vt fillers (d)
route-2   place-6, second grid,  GDS        60,592    +8.7     0        +3.9       0         0     8,351 (c)
          shift paths timed
place-7   ten solver stages,     placement  58,416    +10.5    0        -12.5      -         -     7,846
          frozen outline (e)
route-3   place-7, slew repair,  GDS        61,527    +27.9    0        +5.2       0         0     8,408 (c)
          repair round (e)
route-4   route-3, clock taps    GDS        61,530    +27.8    0        +5.3       0         0     8,409 (c)
          in the round (f)
route-6   route-4's flow, views  GDS        61,530    +27.8    0        +5.3       0         0     8,409 (c)
          and scan_en in shift
          (g)
gplace-1  macro clock gates      placement  58,485    +15.4    0        -12.7      -         -     7,855
gcts-2    gplace-1, ICGx5 macro  clock tree 63,319    +11.1    0        +4.8       -         -     -
          gates beside the pins
cts-3     place of a61d1ef,      clock tree 61,067    +10.5    0        +6.2       -         -     8,233
          chains restitched
route-7   gated macro clocks,    GDS        58,168    +28.0    0        +1.8       0         0     8,170 (c)
          chains restitched (h)
route-8   route-7, repair round  GDS        58,168    +28.0    0        +1.8       0         0     8,170 (c)
          sizes output slew (i)
place-8   spare cells, 6 ps      placement  59,482    +13.0    0        -12.8      -         -     7,984
          hold margin (j)
route-9   place-8                GDS        63,158    +28.3    0        +12.0      0         0     -
                                 (k)
route-10  route-9, extraction    GDS        60,136    +28.3    0        +12.0      0         0     8,373 (c)
          apart (l)
eco1-1    route-10, saturating   GDS        60,136    +28.3    0        +12.0      0         0     8,373 (c)
          counters (m)
route-11  route-10's inputs on a  GDS        60,136    +28.3    0        +12.0      0         0     8,373 (c)
          new machine (n)
eco1-2    route-11, saturating   GDS        60,136    +28.3    0        +12.0      0         0     8,373 (c)
          counters (n)
eco2-1    eco1-2, ring parser    GDS        60,136    +28.3    0        +12.0      0         0     8,373 (c)
          reset (o)
========= ====================== ========== ========= ======== ======== ========== ========= ===== ============

(a) synthesized standard-cell area.
(b) synthesized cells; the placed count was not kept.
(c) from the whole sign-off run on the layout (full-1 to full-12, eco1-full-1, eco1-full-2 and eco2-full-1), fillers left out.
(d) built with a filler setting that was not committed at the time; the
committed flow has it since route-2.
(e) ``make signoff`` on a clean checkout of commit 98920b9.
(f) the same build, with the repair round of commit 0ac6792 run again on
route-3's routed database.
(g) ``make signoff`` on a clean checkout of commit a61d1ef (release 1.1).
An earlier build of the same commit, route-5, was lost with its machine.
(h) ``make final views`` on a clean checkout of commit 9170495; its
sign-off run full-7 failed one slew pin (release 1.2's run record).
(i) the repair round of commit 369d8fe and the stages after it, run again
on route-7's routed database (release 1.2).
(j) the placement of route-9, ``make final`` on a clean checkout of commit
ffbc7dd (release 1.3), 1,008 spare cells and ties included.
(k) the flow's own figures after its repair round (stage report, fillers
left out); its repair round lost the router's patches and sign-off run
full-9 failed LVS on it (release 1.3's run record).
(l) the repair round of commit b1f4874 and the stages after it, run again
on route-9's routed database (release 1.3).
(m) ``make eco1`` on a clean checkout of commit b4c6713: release 1.4's
metal-only ECO on route-10's final database, 22 spare cells used and 65
nets routed again; figures from its sign-off run eco1-full-1.
(n) ``make final eco1`` on the checkout of commit 3a264e3 (release 1.5's
ECO stage) on a machine that held no build: every stage report of
route-11 equals route-10's, and the views of route-11 and eco1-2, written
again, equal the committed ones of route-10 and eco1-1; sign-off runs
full-12 and eco1-full-2.
(o) ``make eco2`` in the same checkout: release 1.5's metal-only ECO on
eco1-2's final database, eleven pins moved, no cell added and 7 nets
routed again; figures from its sign-off run eco2-full-1.

Records of the runs that decided something are in this folder:
``synthesis_script.rst`` (place-1 and place-2), ``first_placement.rst``
(place-4), ``flow_checks.rst`` (place-5), ``reset_x.rst`` and
``project_checks.rst`` (place-6), and
``clock_tree_and_global_route.rst`` (cts-1 and groute-1),
``first_signoff.rst`` (route-1 and full-1), ``routed_signoff.rst``
(route-2 and full-2), ``repair_round.rst`` (findings on copies of route-2)
``clean_signoff.rst`` (place-7, route-3, route-4, full-3, full-4 and the release run rel-1),
``scan_en_shift.rst`` (the ``scan_en`` tree timed in mode shift on
route-4) and ``power_analysis.rst`` (full-4's power by group, macro and
clock gate duty, and the hold buffers of route-4's scan chains),
``release_1_1.rst`` (route-6, full-6 and the release run rel-2),
``release_1_2.rst`` (route-7, route-8, full-7 and full-8),
``release_1_3.rst`` (place-8, route-9, route-10, full-9, full-10 and the
release run rel-4), ``release_1_4.rst`` (eco1-trial, eco1-1, full-11,
eco1-full-1 and the release run rel-5), ``release_1_5.rst`` (route-11,
eco1-2, eco2-1, full-12, eco1-full-2, eco2-full-1 and the release run
rel-6),
``macro_clock_gating.rst`` (gplace-1, gcts-1 and gcts-2, the gated macro
clocks) and ``scan_restitch.rst`` (cts-2 and cts-3, the chains stitched
again after the clock tree). The layout picture of route-10's cells by unit,
with the spare cell clusters framed, is ``place.png``, made by
``scripts/layout_picture.py`` from the final DEF, and the routed one of
route-10 is ``final.png``, made by
``scripts/gds_picture.py`` from the GDS; ``eco1.png`` shows the spare
cells that release 1.4 uses and its new wires, made by
``scripts/eco_picture.py`` from eco1-1's DEF, and ``eco2.png`` the gates
whose pins release 1.5 moves and the rerouted reset nets, made by the
same script from eco2-1's DEF. ``signoff.csv`` holds the main figures of
full-12 (``mfr``), eco1-full-2 (``mfr_eco1``) and eco2-full-1
(``mfr_eco2``), written by ``signoff run --record``.
