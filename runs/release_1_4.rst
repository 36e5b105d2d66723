Release 1.4: saturating counters as a metal-only ECO, eco1
===========================================================

Release 1.4 changes one behaviour of the configuration registers.
DROP_COUNT and ERROR_COUNT hold at 0xFFFF instead of wrapping, and
CAND_COUNT and FRAME_COUNT keep wrapping. Core reset still clears every
counter (interface, Registers; specification, Counter saturation). The
change is made on release 1.3's routed layout in the metal layers alone,
with its spare cells, so that the chip's floorplan around the macro stays
as it is. Release 1.3's RTL, bench, model, constraints and flow are
unchanged, and ``make`` still builds its layout route-10 from them.

The change as patches
---------------------

``eco/`` holds four patches, which ``make eco1-source`` applies to a copy
under build/eco1/source/, whose design description it then points at the
copy's own files:

============== ================================================================
patch          change
============== ================================================================
rtl.patch      ``config_ring_node``: each increment of the two counters is
               gated by ``count != 16'hFFFF``
model.patch    the reference model counts drops and framing errors up to 65,535
bench.patch    two saturation tests, a ``+then=`` plusarg that runs a second
               test after the first, and a ``power_up`` that clears the bench's
               and the model's state, so that a second test starts clean
design.patch   the runs ``test=malformed`` and ``test=frames`` carry the
               saturation tests as second tests
============== ================================================================

Sign-off's design check allows at most twelve bench runs, and the bench
already has twelve, so the two saturation tests run as second tests of
two existing runs (``test=malformed,then=saturate_drop`` and
``test=frames,then=saturate_error``) instead of as runs of their own.
Each drives its counter past 65,535 events, one a cycle (rec_tuser beats
under a zero width for drops, beats after the frame's last superblock for
errors), checks that it reads 0xFFFF, that the other counters count as
the model does, and that core reset then clears it::

    drops to 0xFFFE: 65532 beats taken in 65533 core cycles
    errors to 0xFFFE: 65531 beats taken in 65532 core cycles

The interface document names a drop as a rec_tuser beat under an invalid
size and a framing error as a beat before the first rec_tuser or after
the frame's end, and the tests follow it. With release 1.3's RTL under the
patched bench, model and design description, sign-off's bench check
(``--only bench``) fails only on the two chained runs, with the wrapped
count::

    ERROR drops past 0xFFFF: register 0x0c reads 0x03e6, expected 0xffff
    ERROR errors past 0xFFFF: register 0x0d reads 0x03e6, expected 0xffff

On the patched copy the sign-off command's design, bench, coverage and
mutants checks passed (``--only``): 12 runs, 16 of 16 bench items,
100% of lines and 99.36% of branches, and 28 of 30 mutants over all
modules and 17 of 20 in control logic, none of the survivors in
``config_ring_node``. The draw put no mutant on the two changed lines; eight
mutants of them made by hand were all caught by the saturation runs. Two
of those remove the reset of one counter, which only the saturation runs
catch.

The netlist difference
----------------------

``make eco1-synth`` synthesizes the patched RTL with release 1.3's
synthesis settings, and ``eco/netlist_diff.py`` compares it with release
1.3's synthesized netlist. Modules that differ beyond their source
attributes go to Yosys with the kit's cell functions, registers matched by
name, and every register input that ``equiv_simple`` cannot prove equal
marks a changed register::

    module \config_ring_node$mfr.u_ring_node u_ring_node: 1581 matched points, 32 differ; 1908 cells in the base, 1963 patched
    # 71 modules compared, 1 differ

The 32 are ``drop_count[0..15]`` and ``error_count[0..15]``, and nothing
else. The patched synthesis adds 55 cells to the module. The ECO does not
copy them, since a metal-only change has only the spares' cell types; it
maps the same function onto spares, and sign-off's equivalence check
proves the result against the patched synthesis.

The mapping
-----------

Each counter's incrementer takes the event register's QN, and the counter
bits are read at their QN (SDFHx1 has no Q). The full state is therefore
the NOR of sixteen QNs, and the gated event's QN is the event's QN forced
high while the count is full. ``eco/eco1_spares.txt`` lists every spare
pin and the net it joins; ``eco/eco1.tcl`` moves the four event inputs of
each incrementer (scan inputs stay) to the new NAND2, connects the
spares, and stops unless the moved loads reach exactly the registers that
the netlist difference names. Each cluster has one NOR4, so each counter
takes two clusters, and the four clusters around the ring node's counters
were shared out: spare_2_1 (north) and spare_3_0 (east) for the drop
counter, whose bits lie at x 40 to 59 um and y 13 to 16 um, and spare_1_0
(west) and spare_2_0 for the error counter at x 39 to 46 um and y 2 to
11 um, which lies nearest spare_2_0.

================= ========= ============= =============================== ========================
spare cell        cell      place (um)    inputs                          output
================= ========= ============= =============================== ========================
spare_2_1_inv_0   INVx2     42.390 29.160 evt_drop_q QN                   eco1_drop_event
spare_2_1_nor4_0  NOR4xp75  45.252 28.890 drop_count[0..3] QN             eco1_drop_ones_0_3
spare_2_1_nor2_0  NOR2x1    43.740 29.160 drop_count[4,5] QN              eco1_drop_ones_4_5
spare_2_1_nor2_1  NOR2x1    44.064 29.160 drop_count[6,7] QN              eco1_drop_ones_6_7
spare_3_0_nor4_0  NOR4xp75  63.396 11.610 drop_count[8..11] QN            eco1_drop_ones_8_11
spare_3_0_nor2_0  NOR2x1    60.534 11.880 drop_count[12,13] QN            eco1_drop_ones_12_13
spare_3_0_nor2_1  NOR2x1    60.858 11.880 drop_count[14,15] QN            eco1_drop_ones_14_15
spare_3_0_nand4_0 NAND4xp75 61.884 11.610 the three terms above, the last eco1_drop_not_ones_8_15
                                          twice
spare_3_0_inv_0   INVx2     59.184 11.880 eco1_drop_not_ones_8_15         eco1_drop_ones_8_15
spare_2_1_nand4_0 NAND4xp75 43.740 28.890 the four terms of bits 0 to 15  eco1_drop_not_full
spare_2_1_nand2_0 NAND2x1   43.092 29.160 eco1_drop_event and _not_full   eco1_drop_event_n
spare_1_0_inv_0   INVx2     25.596 11.880 evt_error_q QN                  eco1_error_event
spare_1_0_nor4_0  NOR4xp75  28.458 11.610 error_count[0..3] QN            eco1_error_ones_0_3
spare_1_0_nor2_0  NOR2x1    26.946 11.880 error_count[4,5] QN             eco1_error_ones_4_5
spare_1_0_nor2_1  NOR2x1    27.270 11.880 error_count[6,7] QN             eco1_error_ones_6_7
spare_2_0_nor4_0  NOR4xp75  45.252 11.610 error_count[8..11] QN           eco1_error_ones_8_11
spare_2_0_nor2_0  NOR2x1    43.740 11.880 error_count[12,13] QN           eco1_error_ones_12_13
spare_2_0_nor2_1  NOR2x1    44.064 11.880 error_count[14,15] QN           eco1_error_ones_14_15
spare_2_0_nand4_0 NAND4xp75 43.740 11.610 the three terms above, the last eco1_error_not_ones_8_15
                                          twice
spare_2_0_inv_0   INVx2     42.390 11.880 eco1_error_not_ones_8_15        eco1_error_ones_8_15
spare_1_0_nand4_0 NAND4xp75 26.946 11.610 the four terms of bits 0 to 15  eco1_error_not_full
spare_1_0_nand2_0 NAND2x1   26.298 11.880 eco1_error_event and _not_full  eco1_error_event_n
================= ========= ============= =============================== ========================

The moved loads are the incrementers' first gates (``_2687_``, ``_2685_``,
``_2682_`` and ``_2644_`` of the drop counter, ``_2731_``, ``_2729_``,
``_2726_`` and ``_2690_`` of the error counter). Each event register's QN
keeps its scan-chain load (the next register's SI) and gains the spare
inverter. 22 of the 56 spares in the four clusters are used; no spare
register is used, so the clock tree is unchanged.

Routing
-------

``eco/eco1.tcl`` reads route-10's final database, connects the spares
between ``global_route -start_incremental`` and ``-end_incremental``, and
destroys the wires of the 64 nets whose pins changed: the 22 new nets, the
32 counter QNs that gained a load, the two event QNs that lost four, and
the eight tie nets of the four clusters. Fill and taps stay, and no cell
is placed, resized or moved. The detailed router then ran four passes over
the die, 32 minutes on 8 threads with a peak of 22 GB::

    [INFO DRT-0199]   Number of violations = 107.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

No pin lost its access point (DRT-1231), so the retry that the repair
rounds use was not needed. The database is written before extraction,
which runs in a session of its own, as in release 1.3's repair rounds.
The worst paths through the new nets, with the flow's extraction, have
+312.5 ps of setup at SS (``error_count[15]`` through five spares and the
incrementer into ``error_count[14]``) and +58.5 ps of hold at FF; the
counter bits' QN slew rose to 113.9 ps at SS with the added load (limit
200 ps).

The layout is eco1-1: ``make eco1`` on a clean clone of commit b4c6713,
whose build folder held route-10, so that no stage of release 1.3 ran
again. Its final DEF is the same as that of a trial run of the script on
route-10 in a scratch folder (eco1-trial), lines of date and version
aside. ``make eco1-broken`` gives the script a map that moves the frame
counter's event in place of the drop counter's, and the script stops
before it routes::

    Error: eco1.tcl, 167 eco1: the moved loads reach 32 registers, the netlist difference changes 32: u_ring_node/error_count[0]$_SDFF_PP0_ ...

Sign-off
--------

``make signoff`` on a clean clone of commit 64a976f ran both
configurations in turn, each with ``--record``, and the project's checks
on each routed database::

    SIGNOFF PASS mfr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS mfr_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record

full-11 (``mfr``, route-10) repeated every figure of full-10, and its
``rebuilt`` check found release 1.3's views, written again, equal to the
committed ones. eco1-full-1 (``mfr_eco1``, eco1-1) passed ``frozen`` (6 of
6, no change to placement, base layers, pins, pin order, outline or clock
tree), the goals ``cells_added``, ``cells_removed`` and ``cells_moved`` at
0 (``cells_resized`` 0 as well, ``nets_rerouted`` 65), ``equiv`` against
the patched RTL's synthesis (7,798 of 7,798 registers' next states, 148
outputs and 1,118 macro inputs proved), ``rtl`` against the patched RTL,
the patched bench on the RTL (16 of 16) and on both netlists from four
starts each (``gatesim`` 24 of 24, the two saturation runs included), 28
of 30 and 17 of 20 mutants, DRC, LVS, timing of both modes at every
corner, slew, clocks, IR drop, power and the hold goal (+12.03 ps at FF,
at least 6). Its ``rebuilt`` check found views/eco1/ equal to the views
just built.

The project's checks passed on both routed databases, each broken twin
rejected (``make check-floorplan check-floorplan-broken checks
checks-broken`` on route-10, ``make eco1-checks`` on eco1-1). On eco1-1:
register fanout at most 24, stage slack +30.0 to +124.9 ps, SLVT 23.7%,
latency 13 cycles for every candidate, all 16 chains shifted, no control
output unknown after reset on the patched synthesis, and the spare check::

    pass  cells      882 spare cells and 126 ties in 63 clusters, 130.4 um2; ... 22 used
    pass  distance   7622 registers: 6656 in the open within 18.3 um (limit 20, ...), 966 in pin channels within 54.7 um (limit 60, ...)

The trial sign-off run eco1-trial, on the trial layout before views were
committed, had already passed 28 checks and failed only ``rebuilt`` (no
views) and ``record`` (no row). Its ``frozen`` check::

    PASS  frozen       6 of 6 items passed
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes

with the figures ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized``
0, ``cells_moved`` 0 and ``nets_rerouted`` 65: the 64 nets above and
``u_ring_node/_1102_``, whose wires the detailed router changed as well (a
comparison of the nets' routing in route-10's and eco1-1's DEF names
exactly these 65).

The release run rel-5 (``signoff run signoff/mfr_eco1.toml --release``, in
the same clean tree after ``make signoff``, with the new rows of
runs/signoff.csv) passed every release bar::

    SIGNOFF PASS mfr_eco1: 30 passed; not applicable: lock, antenna, levels, faults

Before and after
----------------

Release 1.3 is sign-off run full-10 on route-10 (full-11 gave the same
figures), release 1.4 is eco1-full-1 on eco1-1. Slack is the worst over
both modes unless a mode is named.

=================================== =============== ===============
figure                              full-10         eco1-full-1
=================================== =============== ===============
setup SS / TT / FF (ps)             +28.3 / +179.9  +28.3 / +177.6
                                    / +243.3        / +243.2
hold SS / TT / FF (ps)              +34.6 / +21.8   +34.6 / +21.8
                                    / +12.0         / +12.0
shift setup SS (ps)                 +723.3          +723.3
power on the workload at TT (mW)    40.047          40.047
leakage at TT (mW)                  1.1244          1.1244
static drop VDD / VSS               1.92% / 1.88%   1.92% / 1.88%
wire length (um)                    294,336         294,863
vias                                564,095         564,505
wire capacitance (pF)               46.88           46.97
synthesized cells (files.synth)     55,979          56,034
placed cells                        60,136          60,136
=================================== =============== ===============

The worst setup at SS and the worst hold at FF lie on paths that the
change does not touch. Power moves by under 1 uW, since the spares toggle
only with the counters and the event registers.

The picture runs/eco1.png shows the four clusters, the counter registers
in blue and the wires of every net on the used spares::

    python3 scripts/eco_picture.py build/eco1/mfr/final.def runs/eco1.png eco1_ 'u_ring_node/(drop|error)_count' 22 1 68 33 20

Views
-----

``make eco1-views`` writes release 1.4's views into build/eco1/views/
from eco1-1, through a root whose ``build/mfr`` is the ECO's layout, and
they are committed in views/eco1/. The abstract equals release 1.3's but
for its first line. ``tools/compare_models.py`` compared every arc of the
ten timing models with release 1.3's::

    mfr_func_SS_max.lib       1366 tables, largest difference 1.237 (ps or fF) at ... pin(scan_out[15]) timing()[ring_clk,rising_edge] cell_rise
    mfr_func_FF_max.lib       1366 tables, largest difference 0.624 (ps or fF) at ... pin(scan_out[15]) timing()[ring_clk,rising_edge] cell_fall
    mfr_shift_FF_max.lib      1438 tables, largest difference 0.644 (ps or fF) at ... pin(scan_in[6]) timing()[core_clk,setup_rising] fall_constraint
    largest difference over 10 libraries: 1.237

``scan_out[15]`` leaves the block on the south edge near the clusters that
the error counter uses, and its wire now runs beside new ones. The SDCs
keep every budget, but each budget now refers to another register:
``u_ring_node/cand_count[28]`` for the core_clk ports (was
``u_solver/stage07_translation[14]``) and ``u_ring_node/serve_addr[5]``
for the ring_clk ports (was ``u_ring_node/shadow[14]``). The SDC takes the
register nearest the mean clock arrival, which moved by 0.03 ps on
core_clk and 0.65 ps on ring_clk at SS with the new wires' coupling. Release 1.3's views were written again at b4c6713 and equal the
committed ones but for the commit in their headers.

Not run
-------

- The spare cell check counts the 22 used spares as used and no longer
  judges their connections. It still counts the four clusters that
  release 1.4 used as complete in its distance rule, though each has lost
  its only NOR4, so a later change near the ring node finds fewer spares
  than that rule suggests; no check of its own proves that the mapping
  is the one in ``eco/eco1_spares.txt``, beyond the sign-off equivalence
  with the patched synthesis and the script's cone check.
- The ECO repeats the repair rounds' detailed-route retry and rule
  handling in ``eco/eco1.tcl`` instead of sharing them, because
  ``flow/eco.tcl`` belongs to release 1.3 and stays unchanged
  (``duplicates --change``).
- No chip-level timing with the new views was run.
