Timing models against the block on route-4
==========================================

Release 1.0's check read the SS model of mode func under a chip-level
wrapper and compared five port slacks with the block's own. The model read
40 to 48 ps more slack than the block on the record and candidate inputs
(setup and hold alike) and on output hold, and 11 to 15 ps less on output
setup, about 60% of that at FF. These experiments were run on route-4's
final database and its extracted parasitics, one variable at a time, with
every port of mode func compared (948 arcs: rec_*, cand_*, ring_* against
their own clocks, setup and hold, rise and fall).

Causes
------

Two faults on the model's side and one on the wrapper's side add up to the
1.0 figures.

The port budgets count from a reference register near the mean clock
arrival (``-reference_pin``). The timer takes that register's late clock
arrival for input setup and output setup, and its early one for input hold
and output hold. At SS the register chosen for core_clk
(``u_gatherer/own_hold[161]``) sees 250.70 ps late and 207.09 ps early, and
the mean is 228.89 ps, so the block's external arrivals sit 21.8 ps away from
the plain mean that the 1.0 wrapper applied.

OpenSTA's model writer sets the SDC's derating factors aside while it
computes the arcs, so every setup, hold and clock-to-output arc of the model
is nominal. At SS the rec_tvalid setup arc read 108.51 ps where the block's
own figure (data delay 326.69 ps late, capture clock 211.13 ps early, setup
19.63 ps) is 135.19 ps, which is exactly the 5% on the data and on the
capture clock.

The writer also keeps a single clock-to-output table per output, taken from
the late arrival, which the chip's hold analysis then reads as the early
one. At SS cand_valid's model arc was 491 ps against the block's early
arrival of 428 ps.

Experiments
-----------

Each row changes one thing from the row above. E0 is release 1.0's check
(five ports). E1 to E3 compare all 948 arcs with ``flow/views_check.tcl``,
whose wrapper takes the block's own external arrivals and delays, port by
port, from the block session (``VIEW_LIBS`` names the libraries).

==== ========================================== ==================== ====================
run  model and wrapper                          SS difference, ps    FF difference, ps
==== ========================================== ==================== ====================
E0   nominal model, wrapper at the mean         in +40 to +48,       in +24 to +29,
                                                out setup -11 to -15 out setup -6
E1   nominal model, block's external arrivals   in +6 to +27,        in +4 to +16,
                                                out setup -4 to +11, out setup +5 to +8,
                                                out hold +36 to +65  out hold +19 to +36
E2   derated arcs in one library                out hold +33 to +75, out hold +18 to +43,
                                                all else within 3    all else within 3
E3   derated arcs, max and min libraries        948 arcs, worst 0.00 948 arcs, worst 0.00
==== ========================================== ==================== ====================

E1 removes the reference register's 21.8 ps from every input arc, and what
is left is the derate (largest on the longest data paths). E2 leaves only
output hold, where the single late table stands in for the early arrival.
E3 is the delivered form.

Fix
---

Both sides were wrong. The wrapper's budgets were not the block's, so the
check now applies the block's own external arrivals and delays, port by
port, side by side and edge by edge, as the block session measured them
(``flow/views_timing.tcl``). The model was wrong too, because a chip reads
it without the block's derates: the session now writes the nominal model,
measures every port's derated setup and hold arc and its late and early
clock-to-output arrival, and ``flow/views_model.tcl`` puts them into a max
library (setup checks, late clock-to-output) and a min library (hold
checks, early clock-to-output). A chip reads the pair with
``read_liberty -max`` and ``-min`` and must not derate the instance again.
The clock-to-output tables keep the writer's load dependence, moved so that
they meet the block's arrival at the block's own output load. The clock
tree paths carry the block's early and late insertion.

Arcs that the block bounds with ``set_max_delay`` instead of a budget keep
the writer's nominal figure: the setup arcs of core_rst_n and ring_rst_n.
scan_out in mode func has no budget there and gets its late and early
arrival, not compared.

Broken twin
-----------

``make check-models-broken`` moves the rec_tvalid setup arc of the SS max
library by 10 ps. On route-4 the check failed as it must::

    views check mfr_func_SS: 948 arcs compared, worst difference -10.00 ps, tolerance 3.0 ps
    FAIL  rec_tvalid core_clk max rise: model +80.01 ps, block +90.01 ps, difference -10.00 ps
    FAIL  views check mfr_func_SS: 1 arcs differ by more than 3.0 ps

Release layout route-6
----------------------

``make views`` on route-6 (release 1.1, the clean build of commit a61d1ef)
wrote models, abstract and SDCs byte for byte equal to the committed views,
and read every model back under the wrapper:

============ ====== ====================
view         arcs   worst difference, ps
============ ====== ====================
func SS      948    +0.00
func TT      948    -0.00
func FF      948    +0.00
shift SS     1,084  +0.00
shift FF     1,084  +0.00
============ ====== ====================

The broken twin failed there as well (``model check rejected the broken
copy, as it must``). Mode shift's arcs cover ``scan_in``, ``scan_out`` and
``scan_en`` against their budgets.

Not checked here
----------------

The comparison sets each arc from the block's own figures, so it shows that
the figures reach the chip's timer intact (Liberty write and read, the min
and max libraries, the load, edges and clocks), not that a different timer
would read the block the same way. Other output loads than the block's
10 fF follow the writer's nominal slope. No chip-level or flat timing of the
block with the models was run.
