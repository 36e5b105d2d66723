scan_en timed in mode shift
===========================

``scan_en`` drives 7,624 scan enables on route-4: the SE pins of the 7,618
scan flip-flops and the test enables of the six clock gates. The clock-tree
stage builds its tree from the port buffer ``input_scan_en``, and on route-4
it has 802 buffers in 13 levels. Both modes held ``scan_en`` by case
analysis (0 in func, 1 in shift), so no path from it was timed in either
mode and its 4 ns budget in mode shift constrained nothing. On route-4 with
the old SDC, ``find_timing_paths -through [get_ports scan_en]`` found no
path at any corner.

Constraint
----------

Mode shift now leaves ``scan_en`` free. Its budget against ``core_clk`` was
already set with the chain ports. Chains 14 and 15 are ring registers, so
``scan_en`` also gets 4 ns (hold 0) against ``ring_clk`` from that clock's
mean arrival, added with ``-add_delay``. The functional D paths are then
timed at the 10 ns shift period too.

Each budget also launches paths into the registers of the other clock,
which fall under the 909 ps crossing bound of clocks.tcl and miss it by
about 3.9 ns. These two pairings are bounded by one shift period
(``set_max_delay 10000 -ignore_clock_latency``), ending on the SE pins of
the other clock's registers and clock gates. Hold between the clocks stays
cut by clocks.tcl. Two other forms were tried with the sign-off command and
failed::

    set_false_path -from core_clk -through scan_en -to ring_clk (and back)
    FAIL  constrained  18 of 19 items passed
            fail crossings/shift: core_clk to ring_clk: no bound on the paths to u_ring_node/cfg_carries_commit$_SDFFE_PP0P_/SE, ...

    set_max_delay 10000 -ignore_clock_latency -from core_clk -through scan_en -to ring_clk (and back)
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 11 exceptions match no path in any mode: set_max_delay at constraints/shift.sdc:34, ...

In OpenSTA both forms matched the intended paths and no others. Without
them the 909 ps bound read -3,872 ps at SS on ring SE pins, and with them
the same-clock paths were unchanged. The check counts a ``-through`` on the
port as matching nothing, so the bounds name the SE pins instead.

With ``scan_en`` free, ``crossings`` now searches mode shift, which it
skipped before ("mode shift only shifts scan chains, and was not
searched"). It found the two raw resets unlisted in that mode, so their
``[[crossing]]`` entries now name both modes. ``--only crossings`` then
passed 9 of 9 items.

Figures on route-4
------------------

Each corner was timed in an OpenROAD session of its own with the kit's
Liberty, route-4's database, a SPEF extracted with the kit's rules and
constraints/shift.sdc (``clock_tree_built`` set). The SPEF that sign-off
extracted gave the same figures.

Worst slack from ``scan_en`` in mode shift, in ps:

====== ============ ============ =========== ===========
corner setup, core  setup, ring  hold, core  hold, ring
====== ============ ============ =========== ===========
SS     +5,199.4     +5,451.5     +38.7       +71.6
TT     +5,418.2     +5,609.1     +25.3       +48.3
FF     +5,539.8     +5,697.0     +19.0       +37.3
====== ============ ============ =========== ===========

The worst hold endpoints at every corner hang on the shortest branch
(``input_scan_en``, ``fanout6650``, ``fanout6183``), for example at FF::

    144.0 v scan_en (in)
    158.5 v input_scan_en/Y (BUFx4_ASAP7_75t_L)
    170.9 v fanout6650/Y (BUFx6f_ASAP7_75t_L)
    191.2 v fanout6183/Y (BUFx5_ASAP7_75t_L)
    202.3 v u_solver/u_shear/stage08_cross_negative[0]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
     19.0   slack (MET)

The paths under the 10 ns bound had +5,195.2 ps (ring to core) and
+5,218.9 ps (core to ring) at SS. The clock gates' test enables had at
least +5,337.2 ps of setup at SS and +195.2 ps of hold at FF.

Insertion delay from the port to the SE pins, over all 7,624 pins, in ps:

====== ========================= =========================
corner late, min / mean / max    early, min / mean / max
====== ========================= =========================
SS     121.2 / 378.0 / 676.3     104.8 / 317.1 / 551.7
TT     86.2 / 271.3 / 477.7      74.4 / 228.9 / 398.6
FF     67.2 / 210.4 / 369.4      58.1 / 177.9 / 310.2
====== ========================= =========================

The worst slew on the tree is 161.4 ps at SS, on
``u_gatherer/staging[7][19]$_DFFE_PP_/SE`` (115.2 ps at TT, 96.0 ps at FF),
under the 200 ps limit.

Clock propagation in mode shift is unchanged. Under the new SDC every
one of the 7,629 register clock pins has the same early and late arrival
and slew at SS as under func.sdc, and sign-off's mean arrivals of both
clocks equal full-4's. Note that a session with the kit's own Liberty and
the old shift.sdc gave no arrival at the six gates' GCLK pins, since OpenSTA
disabled their CLK to GCLK arc with SE held at 1. That left 6,001 core
registers unclocked and 9,688 endpoints unconstrained. Sign-off's copy of
the Liberty drops the ``when`` of that arc, and its shift reports of full-4
ran through the gates. With ``scan_en`` free no constant reaches the gates.

Sign-off run
------------

``signoff run signoff/mfr.toml --only timing`` on route-4 with the new
SDC::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: period_ns=0.909 setup_slack_ns=0.027815 hold_slack_ns=0.005278 timed_endpoints=39714 exceptions=11 excepted_endpoints=23336 max_delays_ns=10.909

=============================== ======================= =======================
figure                          full-4                  new SDC
=============================== ======================= =======================
setup, shift, SS / TT / FF      +725.3 / +785.5 /       unchanged
                                +818.4 ps
hold, shift, SS / TT / FF       +14.8 / +8.3 / +5.3 ps  unchanged
setup, func, SS / TT / FF       +27.8 / +189.9 /        unchanged
                                +250.1 ps
hold, func, SS / TT / FF        +14.8 / +8.3 / +5.3 ps  unchanged
core_clk port registers, shift  343                     7,411
core_clk port skew, shift, SS   29.2 ps                 44.1 ps (limit 500)
timed endpoints                 32,090                  39,714
exceptions                      10                      11
excepted endpoints              464                     23,336
max_delays_ns                   0.909                   10.909
=============================== ======================= =======================

The worst shift paths are still a ring-to-core crossing for setup and the
chain paths for hold. ``--early`` on place-7's database and the flow's
placement check (both SDC files) also passed.

Flow
----

From the clock tree on, every stage reads func.sdc and ``scan_timing``
gives ``scan_en`` an input delay of 0 against ``core_clk`` at the mean
arrival. Against the shift constraint, on route-4 (func.sdc with
``scan_timing``, SS / FF, in ps):

=================================== ================= ==================
scan_en into                        flow before       flow after
=================================== ================= ==================
core SE pins, setup at 909 ps       +108.4 / +448.8   unchanged
ring SE pins, setup at 909 ps bound +127.9 / +472.8   unchanged
core SE pins, hold                  +38.7 / +19.0     unchanged
ring SE pins, hold                  not timed         +71.6 / +37.3
=================================== ================= ==================

Setup in the flow is tighter than in mode shift for both clocks, and hold
into core registers is the same check. Hold into the 207 ring registers
was not timed, since clocks.tcl cuts hold from ``core_clk`` to
``ring_clk``. ``scan_timing`` now also gives ``scan_en`` a minimum input
delay of 0 against ``ring_clk``, so hold repair sees those pins with the
same check as sign-off. It has no maximum, since a ring-launched late edge
would add the 909 ps crossing bound into every core register. Called twice
in one session, as the clock-tree stage does, it leaves only the
reference-pin delays. On a layout like route-4 the flow will not act on
this, because the ring pins hold by 37.3 ps at FF against a 10 ps margin.

Not checked
-----------

The flow was not run with the change to ``scan_timing``. No whole sign-off
run was made. Its ``record`` check will fail until runs/signoff.csv is
recorded again, since the timed and excepted endpoints, the exceptions and
``max_delays_ns`` have changed. Of the logic checks only ``crossings`` was
run. The timing views were not written again. The 4 ns budget assumes that
the tester changes ``scan_en`` at most 4 ns after either clock's edge.
