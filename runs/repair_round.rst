Repair round, slew and timing correlation on route-2
====================================================

These findings were made on copies of route-2's databases after sign-off
run full-2, and each led to a change of the flow. None of them changes the
route-2 layout itself.

Router stop in the repair round
-------------------------------

The repair round on route-2 stopped in three attempts, one of them with
nothing moved. The router, run again on the saved routed database, first
reported spacing markers on M1 and M2 and then a pin without access::

    [INFO DRT-0199]   Number of violations = 74.   (Metal Spacing M1 11, M2 50)
    [INFO DRT-0199]   Number of violations = 59.   (Metal Spacing M1 11, M2 48)
    [ERROR DRT-1231] Pin u_gatherer/own_fill\[114\]$_DFFE_PP_/D does not have access point
    violation type: Metal Spacing  srcs: net:VDD net:delaynet_4_core_clk
        bbox = (49.8460, 17.5590) - (49.8830, 17.5860) on Layer M2

Every one of the 59 markers lies on one of the 27 clock root nets that carry
the tree's non-default rules (``CTS_NDR_0`` to ``CTS_NDR_8``, 36 nm spacing
on M1 to M3 against the layers' 18 nm). The first detailed route tapers the
pin vias and their patches of these nets to the default rule, and the DEF
keeps the mark::

    - delaynet_4_core_clk ( delaybuf_5_core_clk A ) ( delaybuf_4_core_clk Y ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
          NEW M1 TAPER ( 49869 17595 ) VIA12
          NEW M2 TAPER ( 49869 17595 ) VIA23

The router reads saved wiring back without the taper, so it checks these
shapes at the rule's double spacing. The markers stood 27 nm (43), 18 nm
(14) and 7 nm (2) from a rail or a signal wire, all legal at the default
spacing, which is why the first route ended clean and sign-off DRC passed.
Routing layers, pin access (no pin without an access point in either
stage), fillers (removed before the round) and the router's patches (kept
in the database) were compared between the route stage and the round and
were the same.

The round now lifts the rule from every net that keeps its wiring for the
detailed route and sets it again afterwards; rerouted nets keep their rule.
A rerouted neighbour can then pass a kept clock wire at the default
spacing, which is legal but adds coupling. The round also starts on every
class that sign-off judges (setup, hold, slew, capacitance and fanout),
not only on negative slack.

On a copy of route-2, with the SDC read before the parasitics as the flow
then did, the round sized the lane driver up and added one hold buffer:

====================================== ============ ==================
figure                                 route-2      after the round
====================================== ============ ==================
pins over 200 ps (flow's extraction)   5            0
lane net slew at its loads             211 to 215   117 to 125 ps
hold WNS at FF                         +3.9 ps      +5.8 ps
setup WNS at SS                        +24.2 ps     +24.2 ps
router markers                         stopped      0 (18 min 25 s)
====================================== ============ ==================

That layout was not run through sign-off; the round's first use in a
signed run is in the clean-checkout run.

Slew on the copied lane registers
---------------------------------

The five pins over the limit in full-2 were on the net of
``u_accumulator/_09107_`` (AO21x1), which drives ``s1_lane[60]`` and its
three placement copies. The repair after global routing saw all four loads
but left the driver as it was::

    repair_design: Found 45 slew violations ... 91 buffers in 45 nets

with ten pins of that net still over 200 ps. The estimates were not low on
this net:

========================== ============ ===============
parasitics                 driver       four D pins
========================== ============ ===============
placement estimate         230.8 ps     233.0 to 235.3
global-route estimate      242.4 ps     243.6 to 246.3
flow's routed extraction   211.1 ps     212.3 to 215.1
sign-off SS (full-2)       211.1 ps     212.3 to 215.1
========================== ============ ===============

Over the whole design the sign-off slew exceeded the global-route estimate
by up to 11.7% on pins over 180 ps, and the sign-off load exceeded it by up
to 13.7% on 99% of the drivers over 10 fF. The repair after global routing
now keeps 12% slew and 15% capacitance margin, and any driver still over
the target afterwards is sized up in its family and Vt, after placement and
twice after the global-route repairs. Replayed from route-2's clock-tree
database, the lane net reached 124 to 130 ps at global route and no pin was
over 200 ps.

Flow and sign-off setup
-----------------------

The flow read +24.2 ps of setup on route-2 and sign-off +8.7 ps, both on
the record input path from ``rec_tvalid`` to ``rec_tready``. The port
budgets are measured from a reference register at the mean clock arrival,
which the SDC picks when it is read. The flow read the SDC before any wire
parasitics, so it picked a register early in the loaded tree:

===================== ================================== ========== ========
SDC read              reference register                 arrival    slack
===================== ================================== ========== ========
before parasitics     ``u_gatherer/first_mv_col[10]``     270.8 ps   +24.16
after parasitics      ``u_gatherer/left_column[1][33]``   286.2 ps   +8.72
sign-off (full-2)                                                   +8.68
===================== ================================== ========== ========

With the SDC read last, the flow's own extraction of route-2 gave the same
slacks as sign-off's SS extraction on the five worst setup paths of each
clock, so the extraction adds no gap of its own and no further margin was
set. The route and repair stages and the stage-slack check now
load the parasitics before the SDC.
