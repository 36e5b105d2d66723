Release 1.5: the ring parser's reset as a metal-only ECO, eco2
===============================================================

Release 1.5 changes one behaviour of the configuration ring node. After
``ring_rst_n`` rises, a ring word that arrives at the fifth ``ring_clk``
edge leaves no trace: it is neither forwarded nor parsed, and the node
takes the first word from the sixth edge as a header (specification,
Resets; Ring parser reset, release 1.5). The change is made on release
1.4's routed layout in the metal layers alone. Release 1.3's RTL, bench,
model, constraints and flow and release 1.4's patches are unchanged, and
``make`` still builds both earlier layouts from them.

The fault
---------

The ring node's packet parser (``expect_data``, ``serve``,
``serve_write``, ``serve_addr``) took its reset from the ring reset leaf,
which releases at the fourth edge after the rise, so the parser acted on
``ring_in_valid`` from the fifth edge. ``out_valid_q`` takes the handshake
reset ``ring_rst_hs``, which releases one edge later, so the node forwarded
words only from the sixth. A word at the fifth edge, which a neighbour
whose own reset synchronizer resolves the release one edge sooner can
send, was parsed as a header without being forwarded, and every later
packet through the node had header and data swapped until the next ring
reset. The RTL change resets the parser with ``ring_rst_hs``. No other
register acts on a port input without a handshake: the unpacker's control
registers see ``rec_tvalid`` only through ``rec_tready`` (``push``), and
the packer's see ``cand_ready`` only through ``cand_valid`` (``take``);
the ring node's write strobe needs ``expect_data``, ``serve`` and
``serve_write`` set, so the shadow and committed registers follow the
parser.

The change as patches
---------------------

``eco/`` holds three patches of release 1.5, which ``make eco2-source``
applies to a copy under build/eco2/source/ after release 1.4's four:

================== ==============================================================
patch              change
================== ==============================================================
eco2_rtl.patch     ``config_ring_node``: the parser's reset term is
                   ``ring_rst_hs`` in place of ``ring_rst``
eco2_bench.patch   test ``ring_early_word``; the bench's ring monitor takes a
                   word only from the sixth edge after the release
                   (``RING_ACTS_EDGE``), and expects none forwarded before
eco2_design.patch  the run ``test=reset,seed=1`` carries ``ring_early_word`` as
                   its second test
================== ==============================================================

Sign-off's design check allows at most twelve bench runs, so the new test
rides on an existing run, as release 1.4's saturation tests do. It powers
up, commits a set, holds ``ring_rst_n`` low for its minimum of four
``ring_clk`` edges, and then offers one word (0x0001) at the fifth edge
after the rise and, from the sixth, a read of ID, a write of FRAME_WIDTH =
240 and a read of FRAME_WIDTH. It checks the edge at which the node
samples each word (5 to 11), and every word that comes back against the
expected 0x4000, 0x4D46, 0xC002, 0x00F0, 0x4002, 0x00F0, and nothing for
the early word. It then reads the shadow registers, commits a set and runs
a frame. On the patched copy it returns those words::

    ring_early_word: word 0 returned 0x4000
    ring_early_word: word 1 returned 0x4d46
    ring_early_word: word 2 returned 0xc002
    ring_early_word: word 3 returned 0x00f0
    ring_early_word: word 4 returned 0x4002
    ring_early_word: word 5 returned 0x00f0

``make eco2-test-on-1.4`` builds a copy with release 1.4's patches and
release 1.5's bench and design description but not its RTL patch, and
runs sign-off's bench check on it; the target passes only if the bench
fails, and fails on that run alone. It did, with the words of the fault::

    fail run/test=reset,seed=1,then=ring_early_word: BENCH FAIL, after: 12658.470 ns ERROR ring word 0x4000 returned as 0x0000, expected 0x4000
    ERROR ring_early_word: word 0 returned 0x0000, expected 0x4000
    ERROR ring_early_word: word 1 returned 0x1134, expected 0x4d46
    ERROR ring_early_word: word 2 returned 0x8002, expected 0xc002
    ERROR ring_early_word: word 3 returned 0x40f0, expected 0x00f0
    ERROR ring_early_word: word 4 returned 0x0000, expected 0x4002
    runs that failed: test=reset,seed=1,then=ring_early_word

On the patched copy sign-off's design and bench checks passed (14 of 14,
16 of 16), in CI too. The target was also seen to fail on the wrong input:
the same bench check, run by hand on a scratch copy of the patched
sources, passes, which is the case in which the target stops with an
error.

The netlist difference
----------------------

``make eco2-synth`` synthesizes the patched RTL with the same settings,
and ``eco/netlist_diff.py`` compares it with release 1.4's synthesis
(build/eco1/synth.v)::

    module \config_ring_node$mfr.u_ring_node u_ring_node: 1581 matched points, 11 differ; 1963 cells in the base, 1966 patched
    # 71 modules compared, 1 differ

The eleven are ``expect_data``, ``serve``, ``serve_write`` and
``serve_addr[0..7]``.

The mapping
-----------

The parser's reset enters its next-state logic in release 1.4's layout at
eleven gate pins, each of which reaches one parser register and no other.
Two take the reset leaf itself (true), through the leaf register's
inverter ``u_ring_reset/rst$_DFF_P__invert3``: the AOI21 ``_3237_`` of
``expect_data`` and the NOR2 ``_3240_`` of ``serve``. Nine take its
inverse through repair buffers (nets ``net6710``, ``net6711``,
``net6712``, ``net8510``): the OA211 ``_1915_``, ``_1918_``, ``_1921_``,
``_1926_``, ``_1931_``, ``_1937_`` and ``_1943_`` of ``serve_addr[6..0]``,
``_3245_`` of ``serve_addr[7]`` and ``_3242_`` of ``serve_write``. The
handshake reset exists in both senses beside the ring reset synchronizer:
``ring_rst_hs`` on the inverter ``u_ring_reset/_5_``, and its inverse on
the QN of ``u_ring_reset/rst_hs$_DFF_P_``. ``eco/eco2_map.txt`` moves each
pin to the net of the same sense, with no cell added, and the pins lie
within about 30 um of the handshake register (x 48 to 55 um against
76.5 um, all at y 2 to 8 um).

``eco/eco.tcl``, the ECO script of both releases (release 1.4's
``eco/eco1.tcl``, made general: ``ECO_NAME``, ``ECO_START``, ``ECO_MAP``
and map lines ``pin INSTANCE/PIN REF``), moves the pins and stops unless
the moved pins reach exactly the registers that the netlist difference
names. Placement had copied four of the parser registers
(``serve_addr[0]`` three times, ``serve_addr[1]`` twice, ``serve_addr[2]``
and ``serve_addr[3]`` once), so the check counts a copy (``$cloneN``) as
its original; the first dry run, before that, stopped on the 18 registers
that it reached. ``make eco2-broken`` adds the OA211 of a shadow register
to the map, and the script stops before it routes::

    Error: eco.tcl, 204 eco2: the moved loads reach 12 registers, the netlist difference changes 11: ...

``make eco1-broken`` still stops release 1.4's broken map with the shared
script.

Routing
-------

The script destroys the wires of the seven nets whose pins changed (the
five old nets, ``ring_rst_hs`` and ``u_ring_reset/_4_``) between
``global_route -start_incremental`` and ``-end_incremental``, and the
detailed router ran two passes, 10 minutes on 8 threads with a peak of
21.8 GB::

    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 0.

The handshake register's QN now drives ten loads: its slew is 161.6 ps at
SS (limit 200 ps). The worst paths through the moved pins, with the flow's
extraction, have +9,655 ps of setup at SS and +79.9 ps of hold at FF (from
``u_ring_reset/rst_hs$_DFF_P_`` to ``expect_data`` and
``serve_addr[4]``). The stage report::

    eco2: setup_wns_slow_ps 28.3, hold_wns_slow_ps 34.6, setup_wns_fast_ps 246.9, hold_wns_fast_ps 11.3, placed_cells 63158, ..., router_markers 0, spares_used 0, pins_moved 11, nets_touched 7

Layouts
-------

This session's machine held no build, so ``make final eco1 eco2`` ran
from the start on the checkout of commit 3a264e3, with 8 threads for the
tree, routing, repair round and ECOs and 4 elsewhere:

========== ======================================================== ================================
layout     what                                                     compared with
========== ======================================================== ================================
route-11   ``make final``: release 1.3, 75 minutes to GDS           route-10: every stage report
                                                                    equal (placement 59,482 cells,
                                                                    1,524 hold buffers at the tree,
                                                                    routing +28.3 / +3.9 ps, repair
                                                                    round +28.3 / +12.0 ps, 63,158
                                                                    cells); views equal
eco1-2     ``make eco1`` on route-11: release 1.4, 14 minutes       eco1-1: the router's passes
                                                                    (107, 2, 1, 0), views and
                                                                    runs/eco1.png equal
eco2-1     ``make eco2`` on eco1-2: release 1.5, 14 minutes         new
========== ======================================================== ================================

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` then ran in the same checkout at
commit 88f4fcc, with no uncommitted change and the build folder holding
the three layouts, so that no layout stage ran again (``make final eco1
eco2`` found every stamp unchanged). It wrote the views of the three
layouts and ran the sign-off command on each side by side, 4 jobs each,
and the project's checks on each layout in turn beside them; the whole
target took 42 minutes and exited 0::

    SIGNOFF PASS mfr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mfr_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS mfr_eco2: 30 passed; not applicable: antenna, levels, faults, record

full-12 (``mfr``, route-11) and eco1-full-2 (``mfr_eco1``, eco1-2)
recorded every figure of full-11 and eco1-full-1 again (their rows of
runs/signoff.csv are unchanged), and their ``rebuilt`` checks found the
views, written again, equal to the committed ones. eco2-full-1
(``mfr_eco2``, eco2-1) passed ``frozen`` (6 of 6, no change to placement,
base layers, pins, pin order, outline or clock tree), the goals
``cells_added``, ``cells_removed`` and ``cells_moved`` at 0
(``cells_resized`` 0, ``nets_rerouted`` 7, the seven nets that the script
touched and no other), ``equiv`` against the patched RTL's synthesis
(7,798 of 7,798 registers' next states, 7,671 clocks and resets, 148
outputs and 1,118 macro inputs proved), ``rtl`` against the patched RTL,
the patched bench on the RTL (16 of 16) and on both netlists from four
starts each (``gatesim`` 24 of 24, ``ring_early_word`` included),
coverage (100% of lines, 99.36% of branches), 28 of 30 and 17 of 20
mutants (none drawn in ``config_ring_node``'s parser), DRC, LVS, timing
of both modes at every corner, slew, clocks, IR drop, power and the hold
goal (+12.03 ps at FF, at least 6). Its ``rebuilt`` check found
views/eco2/ equal to the views just built.

The project's checks passed on all three routed databases, each broken
twin rejected (``make check-floorplan check-floorplan-broken checks
checks-broken`` on route-11, ``make eco1-checks`` and ``make
eco2-checks``). On eco2-1: register fanout at most 24, stage slack +30.0
to +124.9 ps, SLVT 23.7%, latency 13 cycles for every candidate, all 16
chains shifted, no control output unknown after reset on the patched
synthesis, and the spare check with release 1.4's 22 spares counted as
used::

    pass  cells      882 spare cells and 126 ties in 63 clusters, 130.4 um2; ... 22 used
    pass  distance   7622 registers: 6656 in the open within 18.3 um (limit 20, ...), 966 in pin channels within 54.7 um (limit 60, ...)

The release run rel-6 (``signoff run signoff/mfr_eco2.toml --release``,
in the same checkout after ``make signoff``, with the new rows of
runs/signoff.csv)::

    SIGNOFF PASS mfr_eco2: 31 passed; not applicable: antenna, levels, faults

with ``record`` 18 of 18 and ``lock`` 2 of 2.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
3a264e3 in 24 minutes, beside the views and sign-off runs above.

Before and after
----------------

Release 1.4 is sign-off run eco1-full-2 on eco1-2 (the same figures as
eco1-full-1), release 1.5 is eco2-full-1 on eco2-1. Slack is the worst
over both modes unless a mode is named.

=================================== =============== ===============
figure                              eco1-full-2     eco2-full-1
=================================== =============== ===============
setup SS / TT / FF (ps)             +28.3 / +177.6  +28.3 / +177.6
                                    / +243.2        / +243.2
hold SS / TT / FF (ps)              +34.6 / +21.8   +34.6 / +21.8
                                    / +12.0         / +12.0
shift setup SS (ps)                 +723.3          +723.3
power on the workload at TT (mW)    40.047          40.047
leakage at TT (mW)                  1.1244          1.1244
static drop VDD / VSS               1.92% / 1.88%   1.92% / 1.88%
wire length (um)                    294,863         294,930
vias                                564,505         564,560
wire capacitance (pF)               46.97           46.99
synthesized cells (files.synth)     56,034          56,037
placed cells                        60,136          60,136
nets routed again                   65              7
=================================== =============== ===============

The worst setup and hold paths lie away from the change, and the ring
domain's paths through the moved pins keep over 9.6 ns of setup at SS.

The picture runs/eco2.png shows the eleven gates whose pins moved in red,
the parser registers and their copies in blue, and the wires of the two
handshake reset nets, which run east along the south edge to the reset
synchronizer::

    python3 scripts/eco_picture.py build/eco2/mfr/final.def runs/eco2.png @eco/eco2_map.txt 'u_ring_node/(expect_data|serve)' 40 0 84 18 20

Views
-----

``make eco2-views`` writes release 1.5's views from eco2-1 into
build/eco2/views/, committed in views/eco2/. The abstract equals release
1.4's but for its first line, and the SDCs keep every budget, but the
ring_clk ports' budgets now refer to ``u_ring_node/shadow[8]`` (was
``u_ring_node/serve_addr[5]``), the register nearest the mean clock
arrival after the change. ``tools/compare_models.py`` compared every arc
of the ten timing models with release 1.4's::

    mfr_func_SS_max.lib       1366 tables, largest difference 6.098 (ps or fF) at ... pin(ring_out_data[15]) timing()[ring_clk,rising_edge] cell_fall(template_1)
    mfr_func_TT_max.lib       1366 tables, largest difference 4.303 (ps or fF) at ... pin(ring_out_data[15]) timing()[ring_clk,rising_edge] cell_fall(template_1)
    mfr_func_FF_max.lib       1366 tables, largest difference 3.296 (ps or fF) at ... pin(ring_out_data[12]) timing()[ring_clk,rising_edge] cell_fall(template_1)
    largest difference over 10 libraries: 6.098

The moved arcs are the clock-to-output arcs of ``ring_out_data``, whose
wires leave on the south edge beside the rerouted handshake nets; no
arc moved by more than 2.85 ps once ``ring_out_data`` is left out
(``scan_in[14]`` setup to ``ring_clk`` in mode shift at SS), and no
``core_clk`` arc by more than 0.03 ps (``tools/compare_models.py
views/eco1 views/eco2 ring_clk``). Release 1.3's and 1.4's views,
written again at 3a264e3, equal the committed ones but for the commit in
their headers.

Not run
-------

- No chip-level timing with the new views was run.
- ``make eco2-test-on-1.4`` itself was not run on an input where the
  bench passes; only the bench check it relies on was run there (above).
- The bench checks the early word at the fifth edge only with the
  minimum ring reset; no run offers a word at the edges 2 to 4, which the
  synchronizer and tree hold in reset in the same way.
- The ECO still repeats the repair rounds' detailed-route retry and rule
  handling (``eco/eco.tcl`` against ``flow/eco.tcl``), since release 1.3's
  flow stays unchanged (``duplicates --change``).
