Release 1.1: clean build route-6, sign-off run full-6, release run rel-2
========================================================================

Release 1.1 keeps release 1.0's RTL and fixes the hand-off views (timing
models, abstract, ``scan_en`` in mode shift, committed views). Its layout
was built twice from clean checkouts of commit a61d1ef. The first build,
route-5, was signed off with the views committed at c86d764 and its
``rebuilt`` check failed on the two SDCs only, because ``write_sdc`` listed
the macros' derate lines in a different order in each session (11 of 13
views equal); a61d1ef sorts those lines in the written and the committed
SDCs. route-5 and its run folders were then lost with the machine that
held them, so release 1.1 was built again from a61d1ef as route-6, on a
new machine.

Build
-----

``make final views`` was run on a fresh clone of a61d1ef, with build/
linked to an empty folder and an empty HOME (``env -i``). A second clean
build (the release 1.2 branch) ran beside it on the same 15 cores, so the
times below are longer than a build alone would take (release 1.0's clean
build, alone, reached its GDS in 76 minutes; Clean-checkout sign-off, in
these run records):

============= =============== ==========================================
stage         ended (minutes)  figures
============= =============== ==========================================
synthesis     4
placement     26              58,416 cells, setup +10.5 ps at SS, hold
                              -12.5 ps at FF (before the tree)
clock tree    48              3,938 hold buffers; setup +10.5 ps, hold
                              +5.3 ps at FF
global route  57, repair 66   no overflow (16.28% usage); +2.4 ps setup,
                              -0.8 ps hold at FF after 320 hold buffers
detailed      123             52 minutes, peak 22.2 GB, 0 markers;
route                         +27.9 ps setup, -4.7 ps hold at FF
repair round  155             25 hold buffers, 27 cells changed, 22
                              minutes of routing, 0 markers; setup
                              +27.8 ps (SS), hold +14.8 ps (SS), +5.3 ps
                              (FF); 64,552 cells without fillers, 60.2%
GDS           159
views         176             see below
============= =============== ==========================================

Every stage report's figure above comes from ``build/flow/*.txt`` of the
build (``5_place.txt``, ``6_cts.txt``, ``7_global.txt``,
``7_global_repair.txt``, ``7_route.txt``, ``8_eco.txt``); the cell counts
and the utilization of the route and repair stages leave fillers out.

Views
-----

Every committed view (the abstract, the SDC of both modes and the twelve
timing models) came out byte for byte equal to the one that ``make views``
wrote from route-6, so the views of commit a61d1ef stand unchanged. The
read-back lines::

    abstract check: all passed on .../build/views/mfr.lef
    views check mfr_func_SS: 948 arcs compared, worst difference +0.00 ps, tolerance 3.0 ps
    views check mfr_func_TT: 948 arcs compared, worst difference -0.00 ps, tolerance 3.0 ps
    views check mfr_func_FF: 948 arcs compared, worst difference +0.00 ps, tolerance 3.0 ps
    views check mfr_shift_SS: 1084 arcs compared, worst difference +0.00 ps, tolerance 3.0 ps
    views check mfr_shift_FF: 1084 arcs compared, worst difference +0.00 ps, tolerance 3.0 ps
    abstract check rejected the broken copy, as it must
    model check rejected the broken copy, as it must

The abstract's opening (146.208 to 172.368 um by 118.560 to 144.720 um)
is free on M1 to M7 and the Vt layers, and M8 and M9 are obstructed there
only over their four and five straps.

A third clean build of a61d1ef, made in an earlier session on another
machine, wrote timing models that differed from these by up to 0.7 ps
(442.20 against 441.54 ps on one arc) with an equal abstract, so a
rebuild does not always repeat the committed views exactly. Its cause was
not found; that build was lost with its machine before it was studied.

Sign-off run full-6
-------------------

``make signoff SIGNOFF_ARGS=--record`` was then run in the same clean tree
and build: the layout stamps left every stage as built, ``make views``
wrote the views again (equal to the committed ones once more), and the
sign-off command ran in 25 minutes::

    PASS  rebuilt      13 of 13 items passed, 2 s
    ...
    PASS  rtl          7 of 7 items passed, 1509 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mfr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable because the clean checkout holds no lock
folder, so the locked bench was not compared in this run. full-6's
figures are close to full-4's. Equal: setup +27.8 ps at SS, hold +14.8 ps
(SS) and +5.3 ps (FF), mode shift setup +725.3 ps, 61,530 placed cells and
8,408.9 um2 of cells. Within 1.5 ps: setup +190.6 and +251.5 ps at TT and
FF (full-4: +189.9 and +250.1), hold +8.2 ps at TT (+8.3); wire
284,869 um (284,871), and 64.697 mW on the workload at TT (64.698). Also: static drop 1.60% on
VDD and 1.50% on VSS, clock pin slew 32.9 ps at TT, port skew 29.2 ps at
SS (limit 45.45 ps), equivalence with the RTL on 7,800 of 7,849 registers
with 64 random runs for the other 49, coverage 100% of lines and 99.36% of
branches, and 29 of 30 mutants (17 of 20 in control logic).

The project's checks then passed on the routed database, and every broken
twin was rejected by its own failure::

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

Release run rel-2
-----------------

``signoff run signoff/mfr.toml --release --out build/signoff/rel -j 8`` in
the same tree, with an empty environment and HOME, compared the figures of
runs/signoff.csv that full-6 had just written::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its figures equal full-6's, static drop included (1.5991% on VDD, 1.5009%
on VSS).

scan_en in mode shift
---------------------

Sign-off times mode shift with ``scan_en`` free; full-6's shift mode
passed at every corner with setup +725.3 ps (SS) and hold +14.8 ps (SS)
and +5.3 ps (FF). The figures of the ``scan_en`` tree itself (worst setup
+5,199.4 ps against core_clk at SS, hold +19.0 ps at FF, insertion 121 to
676 ps and worst slew 161.4 ps at SS) were measured on route-4 (run record
"scan_en timed in mode shift"); route-6 comes from the same flow steps and
has the same sign-off figures, but that analysis was not repeated on it.

Not run
-------

- No monitor was placed in the keep-out against the abstract, and no
  chip-level or flat timing of the block with the models was run.
- The locked bench was not compared (``lock`` not applicable in a clean
  checkout).
