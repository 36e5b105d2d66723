Release 1.3: spare cells and a 6 ps hold margin, route-9 and route-10
=====================================================================

Release 1.3 keeps release 1.2's RTL, bench, outline, constraints, latency
and throughput and changes the layout in two ways (specification, Spare
cells and Hold margin):

- 63 clusters of spare cells sit in the base layers, so that a small logic
  change can be made in metal alone;
- the released layout keeps at least 6 ps of hold at FF in both modes,
  for the 4 to 6 ps that flat timing at the chip level reads worse.

It also shares two pieces of repeated code while the layout is rebuilt
anyway (the repair round's output-slew sizing now uses the flow's own
``upsize_slew_drivers``, and the chain stitch, the restitch after the tree
and the floorplan check use one clock trace, ``scripts/clock_trace.tcl``),
and measures the ``scan_en`` tree again on the release layout.

Spare cells
-----------

``scripts/spare_cells.tcl`` runs at the start of the global placement
stage, before the placer, and places the clusters as fixed cells on the
16.8 x 17.28 um grid::

    spare cells: 63 clusters on a 16.80 x 17.28 um grid, 1008 cells with their ties, 130.4 um2

Of the 80 grid points, 17 fall on the north macros, the output buffers or
the keep-out and were dropped, and 12 moved by up to half a pitch to a
clear place (integration notes, Spare cells). Each cluster holds 14 LVT
spares and two TIELOx1, 882 spares and 126 ties in all. The spare register
joins the core_clk net before placement, so the tree builder takes it as
a sink.

Before the layout was built, the structure, equivalence, RTL, crossing and
constraint checks of the sign-off command were run (``--only``) on a copy
of route-8's final database with the clusters added by the same script,
to see whether unloaded spares with tied inputs and an extra register
would need an ``[[allow]]`` entry::

    PASS  structure    7 of 7 items passed, 45 s
    PASS  crossings    9 of 9 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  rtl          7 of 7 items passed, 668 s
    PASS  constrained  19 of 19 items passed, 1125 s

None was needed, so the sign-off configuration lists nothing for the
spares. That copy's ``electrical`` check failed on the fanout of the
``core_clk`` port net (65 of 32), because the copy hung all 63 spare
registers on the port with no tree; in the flow the tree builder clocks
them from its leaves.

The spare cell check (``make check-spares``) on the clean build's placed
database::

    pass  cells      882 spare cells and 126 ties in 63 clusters, 130.4 um2; by type tie 126 sdff 63 nand4 126 nor4 63 inv 126 buf 63 nand2 126 nor2 126 aoi22 63 oai22 63 xor2 63; by Vt L 1008; 0 used
    pass  unlisted   0 spare-named cells not on the list
    pass  grid       63 clusters on a 16.80 x 17.28 um grid of 10 x 8 points, 63 complete
    pass  distance   7622 registers: 6656 in the open within 18.3 um (limit 20, worst u_packer/second_beat\[13\]$_DFFE_PP_), 966 in pin channels within 54.6 um (limit 60, worst u_solver/read_bank_copy\[22\]$_DFF_P_)
    spare cell check: all passed

Its broken twin removes the middle cluster of the list and moves input A
of ``spare_0_0_nand2_0`` onto a register's output net; the check rejects
it::

    break: cluster spare_5_1 removed, spare_0_0_nand2_0/A moved onto _015_
    FAIL  cells      868 spare cells and 124 ties in 63 clusters, 128.4 um2; ...: spare_0_0_nand2_0 is not dont_touch; spare_0_0_nand2_0/A is on _015_, not its tie net; spare_5_1_tie_0 is missing; spare_5_1_sdff_0 is missing; ...
    pass  grid       63 clusters on a 16.80 x 17.28 um grid of 10 x 8 points, 61 complete

The first version of the twin stopped on ``ODB-0364`` and ``ODB-0370``
(a dont_touch net or instance cannot be destroyed or disconnected); it
now clears dont_touch on the cluster it removes first.

Build route-9
-------------

``make final`` was run on a fresh clone of commit ffbc7dd, with build/
linked to an empty folder and an empty HOME (``env -i``). The later
commits change only the checks' scripts, the Makefile's recipes, the
repair round (below) and documents, so later runs in the same tree found
every stage before the repair round up to date.

============ ========================================== ==========================================
stage        route-9 (release 1.3)                      route-7 and route-8 (release 1.2)
============ ========================================== ==========================================
placement    59,482 cells with the 1,008 spares and     58,485 cells, setup +15.4 ps, hold -12.7
             ties, 7,984.1 um2; setup +13.0 ps, hold    ps at FF
             -12.8 ps at FF (before the tree)
clock tree   1,524 hold buffers (margin 15 ps; 1,114    716 hold buffers (margin 10 ps); estimated
             endpoints under it); chains restitched     1,348 on 1,040 links before, 46 on 35
             (estimated 1,443 hold buffers on 1,155     after; setup +9.3 ps, hold +4.8 ps at FF
             links before, 38 on 36 after); setup +12.9
             ps, hold +9.0 ps at FF
global route no overflow (16.88% usage); 178 hold       no overflow (16.73%); 107 hold buffers;
             buffers; setup +4.2 ps, hold +10.5 ps at   setup +4.8 ps, hold +6.0 ps at FF
             FF
routing      45 minutes, peak 21.9 GB, 0 markers; setup 48 minutes, peak 22.1 GB, 0 markers; setup
             +28.3 ps, hold +3.9 ps at FF               +28.0 ps, hold +2.6 ps at FF
repair round one round: 1 slew and 1 clock-pin driver,  one round: 5 hold buffers, 7 cells; setup
             43 hold buffers, 45 cells changed, 0       +28.0 ps, hold +1.8 ps at FF
             markers (28 minutes); setup +28.3 ps, hold
             +12.0 ps at FF; 63,158 cells
============ ========================================== ==========================================

Figures are those of the stage reports (``build/flow/*.txt``), fillers
left out. The repair round started on hold (3.9 ps, under its trigger of
9 ps), one slew pin and one register on an upper tree level::

    routed (round 0): setup 28.3 ps, hold 3.9 ps, 1 slew, 0 capacitance and 0 fanout violations, 1 clock drivers over 60 ps, 1 registers on upper tree levels
    slew (input): u_solver/read_bank_copy\[22\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L
    clock tap: u_solver/read_bank_copy\[22\]$_DFF_P_ gets a buffer of its own
    [INFO RSZ-0032] Inserted 43 hold buffers.
    routed (round 1): setup 28.3 ps, hold 12.0 ps, 0 slew, 0 capacitance and 0 fanout violations, 0 clock drivers over 60 ps, 0 registers on upper tree levels

A second round was not needed. The spare cells kept their places, masters
and ties through every repair (the spare cell check on the final
database passes with the same figures as on the placed one, 54.7 um in
the channels).

Sign-off run full-9 and the lost patches
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on route-9 (views committed at
338fbe7) failed LVS early in the run, and the run was then stopped::

    FAIL  lvs          6 of 7 items passed, 320 s
            fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 37.056 10.755 um, on M2 at 146.496 45.477 um, ...

Each place lies inside a scan register, where the router leaves small
patches on M2 at the pin access. route-9's final DEF held 11 patches
(``RECT`` entries) against route-8's 91,471. The repair rounds of commit
ffbc7dd extracted each round's result in the same session before writing
the database, and extraction drops the router's patches from the
database in memory; route-8's single round wrote the database first. Commit
b1f4874 writes each round's database and extracts it in a session of its
own (``flow/extract.tcl``), reading its parasitics back for the next
judgement. Only the repair round and what follows were run again on
route-9's routed database, which gave route-10.

The repair round on route-10 repeated route-9's exactly (the same 43 hold
buffers and 45 changed cells, setup +28.3 ps and hold +12.0 ps at FF),
and its final DEF holds 92,623 patches. Its views equal route-9's but for
the commit in their header lines.

Sign-off run full-10 and release run rel-4
------------------------------------------

The parts of ``make signoff`` were run one by one in the same clean tree,
so that the views could be committed between them: ``make final views``
at b1f4874, the views committed (b8e41ca), then ``signoff run
signoff/mfr.toml --record -j 8`` at b8e41ca with ``make -k
check-floorplan check-floorplan-broken checks checks-broken`` beside it::

    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 375 s
    PASS  power        4 of 4 items passed, 767 s
    PASS  drc          3 of 3 items passed, 1229 s
    PASS  ir           2 of 2 items passed, 1256 s
    PASS  mutants      2 of 2 items passed, 1302 s
    PASS  rtl          7 of 7 items passed, 1458 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mfr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The new goal reads ``hold_slack_ns: 0.01203 (at least 0.006)``. No
``[[allow]]`` entry was needed for the spares: ``structure`` passed with
the unloaded spare outputs, and ``equiv``, ``rtl`` and ``constrained``
passed with the 63 spare registers.

The project's checks passed on route-10's routed database, each broken
twin rejected by its own failure::

    floorplan check: all passed
    fanout check: all passed
    stage slack check: all passed
    Vt mix check: all passed
    latency: all passed
    reset x: all passed
    scan shift: all passed
    spare cell check: all passed
    floorplan check rejected the broken copy, as it must
    fanout check rejected the broken copy, as it must
    stage slack check rejected the broken copy, as it must
    Vt mix check rejected the broken copy, as it must
    latency check rejected the broken copy, as it must
    reset x check rejected the broken copy, as it must
    scan shift check rejected the broken copy, as it must
    spare cell check rejected the broken copy, as it must

The release run rel-4 (``signoff run --release --out build/signoff/rel
-j 8``) followed in the same tree, with full-10's record (committed as
b8cfe68)::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The tree still held b8e41ca with full-10's record uncommitted, whose
content equals b8cfe68's.

What the spares changed
-----------------------

Against release 1.2 (route-8 and full-8), from full-10, the stage reports
and ``scripts/power_groups.tcl`` on each run's power inputs (workload at
TT):

=================================== ================= =================
figure                              route-8 (1.2)     route-10 (1.3)
=================================== ================= =================
cells in the layout                 58,168            60,136
cell area, um2                      8,169.8           8,372.7
utilization (sign-off's measure)    57.7%             58.6%
spare cells and ties                none              882 and 126,
                                                      130.4 um2
setup, SS / TT / FF, ps             +28.0 / +179.9 /  +28.3 / +179.9 /
                                    +244.6            +243.3
hold, SS / TT / FF, ps              +27.1 / +14.3 /   +34.6 / +21.8 /
                                    +1.8              +12.0
mode shift, setup / hold at worst   +707.6 / +1.8     +723.3 / +12.0
hold buffers inserted: tree,        716, 107, 5       1,524, 178, 43
global route, repair round
hold buffers in the layout          828               1,745
power at TT, mW                     39.782            40.047
spare cells' power at TT, mW        none              0.088 (0.087 the
                                                      spare registers'
                                                      clock pins, 0.0011
                                                      leakage)
hold buffers' power at TT, mW       0.013             0.061
static drop, VDD / VSS              0.96% / 1.01%     1.92% / 1.88%
SLVT share                          24.6%             23.7%
=================================== ================= =================

The hold buffers doubled with the tree's hold margin of 15 ps (1,114
endpoints under it after the tree, against 501 under 10 ps on route-7).
The spare gates draw only leakage, since their inputs are tied; the
spare registers take every core clock edge. Power stays under both of
release 1.2's targets: the macros' Liberty power is 5.82 mW (limit
15.25) and the total 40.05 mW (limit 43.9).

The worst static drop moved to a clock buffer of the core tree,
``clkbuf_3_6__f_core_clk_regs`` at (110.2, 95.3) um, just below the
south edge of ``u_psum_bank1``, at 13.4 mV on VDD (1.92%, limit 3%). On
route-8 the worst point lay elsewhere at 7.1 mV. Its cause was not
studied further: the grid is unchanged, and the figure holds under the
limit.

Every solver stage lies between +30.0 and +124.9 ps (``make
check-stage-slack``; +28.2 to +120.0 on route-8). Latency (13 cycles on
the final netlist), fit rate (4.0 cycles), outline, clock pin slew
(33.9 ps at TT), port skew (17.2 ps at SS on core_clk), fanout (32 of
32 at worst, registers at most 24 loads) and every mode are met as in
release 1.2. Equivalence with the RTL proves 7,816 of 7,863 registers
(the spare registers among them); the other 47 rest on 64 random runs
with no difference. Coverage is 100% of lines and 99.36% of branches, and
mutants 28 of 30 (17 of 20 in control logic), the survivors of release
1.2.

scan_en tree on the release layout
----------------------------------

``make scan-en-figures`` (``scripts/scan_en_figures.tcl``) times the tree
in mode shift on the final database with the sign-off run's parasitics,
one corner a session, with the kit's own Liberty. On route-8 with full-8's
parasitics it read the same worst slacks and endpoints as full-8's shift
reports at all three corners. It stops on a missing SPEF and on a copy
with the ``scan_en`` port disconnected (both seen to fail). On route-10
with full-10's parasitics, in ps:

====== ============ ============ =========== =========== ======================== ==========
corner setup, core  setup, ring  hold, core  hold, ring  insertion, late min /    worst slew
                                                         mean / max
====== ============ ============ =========== =========== ======================== ==========
SS     +5,227.5     +5,271.9     +52.6       +86.4       141.4 / 395.8 / 638.9    157.2
TT     +5,447.0     +5,482.0     +36.3       +57.1       100.0 / 280.5 / 451.1    114.2
FF     +5,565.5     +5,595.0     +24.7       +43.1       76.7 / 215.1 / 345.7     97.4
====== ============ ============ =========== =========== ======================== ==========

The tree has 807 buffers and reaches 7,634 enables (7,618 scan registers
and 16 clock gates; the spare registers' enables are tied and left out).
The worst setup of each clock's enables comes from the other clock's
budget, under its one-period bound; route-4's figures in the earlier run
record counted same-clock paths only. The worst hold at FF is +24.7 ps on core_clk,
at ``u_solver/u_shear/stage09_delta_generate[13]``; route-8 read +8.9 ps
there with the same script.

Code shared while the layout was rebuilt
----------------------------------------

The repair round's output-slew sizing was a copy of the load-side sizing
of ``flow/load.tcl``; ``upsize_slew_drivers`` now takes the side (input
or output), and both skip macros, clock gates and ``dont_touch`` cells.
The chain stitch after placement, the restitch after the tree and the
floorplan check each traced clock nets through gates and buffers in a copy
of their own; ``scripts/clock_trace.tcl`` now does it for all three. The
chains of route-10 are the same length as route-8's (``make
check-floorplan``).

Repeatability of the views
--------------------------

One clean build of a61d1ef on another machine gave timing model arcs up to
0.7 ps off the committed ones. The views step (``flow/views.tcl``,
``views_timing.tcl`` and ``views_model.tcl``) was run on route-8's final
layout twice at 4 threads and once each at 1 and 8 threads, for mode func
at SS. Extraction, netlists, abstract, SDC, block figures and both
libraries came out byte for byte equal to each other and to the committed
views. The script reads no unordered collection into the models and
formats every figure with fixed decimals. The reference register that the
SDC picks for each clock's port budgets is nearly tied at SS (0.0014 against
0.0016 ps from the mean arrival); forcing the second choice moved one of
1,024 tables by 0.001 ps. The difference must therefore come from a
different layout or different tools. ``make views`` now writes the tool
versions and the hashes of the final DEF and of the kit files it reads to
build/views/inputs.txt, so that the next difference can be placed. Not
tried: TT and FF and mode shift, another machine or OpenROAD build, and a
second clean build of the layout on this machine.

Not run or not shown
--------------------

- No spare cell has been used yet; release 1.4's change is the first
  metal-only ECO on this layout.
- The static drop's new worst point (a clock buffer below
  ``u_psum_bank1``, 1.92%) was not analysed further.
- No chip-level or flat timing was run, so the 6 ps margin is held against
  the figure that flat timing has read elsewhere, not measured here.
- ``lock`` was not applicable in the clean tree, which has no lock folder.
