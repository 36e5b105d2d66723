# Charadrius-MFR

Charadrius-MFR is a VP9-to-AV1 motion field reuse engine. It reads the VP9
decoder's per-8x8 motion field and writes, for every candidate block of a
chosen size, an AV1 local warp model with its shear parameters and an
overlapped-prediction neighbour list, so that the AV1 encoder skips most of
its motion search. It is one flat ASAP7 hard macro (`mfr`) at 1.1 GHz at the
slow corner (SS, 0.63 V, 100 C), with seven SRAM macros.

![routed layout](runs/final.png)

The routed layout of run route-10, M2 to M7 (scripts/gds_picture.py on the
GDS). runs/place.png shows route-10's cells coloured by unit, with the 63
spare cell clusters framed in red (scripts/layout_picture.py on the final
DEF), runs/eco1.png the four clusters that release 1.4 uses, with the
counter registers in blue and the wires of every net on the used spares
(scripts/eco_picture.py on eco1-1's DEF), and runs/eco2.png the eleven
gates whose reset pins release 1.5 moves, with the ring parser's
registers in blue and the two rerouted reset nets (the same script on
eco2-1's DEF, with its map).

**Release 1.5** is release 1.4's layout with one more metal-only change,
the ECO layout eco2-1: after a ring reset the ring node's packet parser
leaves reset with the ring's handshake register, so a ring word at the
fifth `ring_clk` edge after the release leaves no trace instead of
misframing every later packet (specification, Resets). The RTL change and
the new bench test `ring_early_word` are patches in eco/ applied after
release 1.4's, and `make eco2` moves eleven gate pins of release 1.4's
final database from the ring reset leaf to the handshake reset, with no
cell added, and routes only the seven touched nets again
(runs/release_1_5.rst). The test fails on release 1.4's RTL (`make
eco2-test-on-1.4`) and passes on the patched RTL and on the ECO netlist.
`make signoff SIGNOFF_ARGS=--record` in a checkout of commit 88f4fcc with
no uncommitted change, whose build folder held the three layouts so that
no layout stage ran again, signed off every configuration, the three side
by side: full-12 at `mfr` (release 1.3's layout route-11, a rebuild of
route-10 on this machine with equal stage reports and views) ended
`SIGNOFF PASS mfr: 29 passed`, eco1-full-2 at `mfr_eco1` (release 1.4's
eco1-2) `SIGNOFF PASS mfr_eco1: 30 passed`, and eco2-full-1 at `mfr_eco2`
(release 1.5's eco2-1) `SIGNOFF PASS mfr_eco2: 30 passed`, with no cell
added, moved or removed, 7 nets routed again, the new test passing on the
ECO netlist, and the project's checks passing on all three routed
databases. The release run rel-6 (`signoff run signoff/mfr_eco2.toml
--release`, same checkout) ended `SIGNOFF PASS mfr_eco2: 31 passed`. Release 1.3's RTL, bench, model, constraints and
flow and release 1.4's patches are unchanged, so `make final` and `make
eco1` still build route-10 and eco1-1; release 1.4's ECO script
`eco/eco1.tcl` became the shared `eco/eco.tcl` (commit 3a264e3), and every
script and patch in eco/ is still used by `make`.

**Release 1.4** is release 1.3's layout route-10 with one metal-only
change, the ECO layout eco1-1: DROP_COUNT and ERROR_COUNT hold at 0xFFFF
instead of wrapping (interface, Registers). The change is kept as patches
in eco/ that `make` applies to a copy of the RTL, model, bench and design
description, and `make eco1` maps it onto 22 spare cells of four clusters
on route-10's final database and routes only the touched nets again
(runs/release_1_4.rst). Its sign-off runs eco1-full-1 and eco1-full-2
and its release run rel-5 passed (`SIGNOFF PASS mfr_eco1`).

Release 1.3 is layout route-10: the clean build of commit ffbc7dd
(route-9) with its repair round run again at commit b1f4874, whose views
were then committed (b8e41ca). The design is **signed off** at level
`mfr`: sign-off run full-10 (`--record`) ended `SIGNOFF PASS mfr: 28
passed` with no pending item and the committed views equal to the ones just built
(`rebuilt`, 13 of 13), every project check passed on the routed database
with each broken twin rejected, the spare cell check included, and the
release run rel-4 (`signoff run --release`) ended `SIGNOFF PASS mfr: 29 passed`
(runs/release_1_3.rst). The parts of `make signoff` (views, the sign-off
command, the checks) ran one by one in that clean tree, so that the views
could be committed between them. Release 1.3 places 63 clusters of spare cells in
the base layers for metal-only changes (882 spares and 126 ties, 1.6% of
the cell area) and keeps at least 6 ps of hold at FF in both modes
(+12.0 ps on full-10, +1.8 ps on release 1.2). Function, bench, outline,
constraints, latency and throughput are those of release 1.2.

Release 1.2 (layout route-8, sign-off run full-8 and release run rel-3,
runs/release_1_2.rst) is built from commit 9170495 with its repair round
at 369d8fe and its views at da61f2e. Release 1.1 (layout route-6,
sign-off run full-6 and release run rel-2, runs/release_1_1.rst) is built
from commit a61d1ef, with its documents at commit 1010410, and release 1.0
(layout route-4) from commit 764e13b; each stays buildable from its
commits.

## Targets and results

Every figure below comes from layout route-10 and its sign-off run full-10
(runs/release_1_3.rst), unless the last column says otherwise. Sign-off
runs full-11 and full-12 (on route-11, the rebuild of route-10) gave the
same figures. Release 1.4's ECO layout eco1-1 (sign-off runs eco1-full-1
and eco1-full-2) gives the same figures except those in
runs/release_1_4.rst, Before and after: setup +177.6 ps at TT and +243.2
ps at FF, and the wire, via and synthesized cell counts. Release 1.5's
eco2-1 (eco2-full-1) gives release 1.4's figures except the wire (294,930
um), via and synthesized cell counts (runs/release_1_5.rst, Before and
after).

| target | specification | measured | where |
|---|---|---|---|
| core clock at SS | 0.909 ns, setup and hold met in both modes at every corner | setup +28.3 ps (SS), +179.9 ps (TT), +243.3 ps (FF); hold +34.6 ps (SS), +21.8 ps (TT), +12.0 ps (FF); shift mode setup +723.3 ps and hold +12.0 ps at worst | full-10 |
| saturating counters, release 1.4 | DROP_COUNT and ERROR_COUNT hold at 0xFFFF, the other counters wrap, core reset clears all (interface, Registers) | bench runs `test=malformed,then=saturate_drop` and `test=frames,then=saturate_error` pass on the patched RTL and on the ECO netlist, and fail on release 1.3's RTL | eco1-full-1 (`bench`, `gatesim`) |
| metal-only ECO, release 1.4 | no cell added, moved or removed; placement, base layers, pins, outline and clock tree as release 1.3's | `frozen` 6 of 6 passed; cells added, removed, resized and moved 0; 65 nets routed again; 22 spares of four clusters used | eco1-full-1 |
| port timing, release 1.4 against 1.3 | the chip's floorplan and timing take release 1.4 as they are | abstract identical; every budget unchanged; every timing model arc within 1.24 ps (`scan_out[15]` from `ring_clk` at SS) | `tools/compare_models.py` on views/ and views/eco1/ |
| ring parser reset, release 1.5 | after `ring_rst_n` rises, a ring word before the sixth `ring_clk` edge leaves no trace; the parser leaves reset with `ring_out_valid`'s register (specification, Resets) | bench run `test=reset,seed=1,then=ring_early_word` passes on the patched RTL and on the ECO netlist, and fails on release 1.4's RTL with the reported words | eco2-full-1 (`bench`, `gatesim`), `make eco2-test-on-1.4` |
| metal-only ECO, release 1.5 | no cell added, moved or removed; placement, base layers, pins, outline and clock tree as release 1.4's | `frozen` 6 of 6 passed; cells added, removed, resized and moved 0; 11 pins moved, 7 nets routed again, no spare used | eco2-full-1 |
| port timing, release 1.5 against 1.4 | the chip's floorplan and timing take release 1.5 as they are | abstract identical; every budget unchanged; timing model arcs within 6.1 ps (`ring_out_data[15]` from `ring_clk` at SS), `core_clk` arcs within 0.03 ps | `tools/compare_models.py` on views/eco1/ and views/eco2/ |
| hold margin, release 1.3 | at least 6 ps at FF in both modes (specification, Hold margin) | +12.0 ps in func and in shift | full-10 goal `hold_slack_ns` |
| spare cells, release 1.3 | clusters on a grid, every register within the stated distance (specification, Spare cells) | 63 complete clusters, 882 spares and 126 ties, 130.4 um2; 6,656 registers in the open within 18.3 um (limit 20), 966 in pin channels within 54.7 um (limit 60) | `make check-spares` on route-10 |
| fit rate, S = 8 and 16 | at most 4.0 cycles a fit | 4.000 at both | bench runs `test=workload`, `test=sustained16`, full-10 |
| latency, bank read to first beat | fixed, at most 34 cycles | 13 on the final netlist for every candidate; the bench's port figure is 16 (the latency plus up to 3 cycles of slot phase) | `make check-latency` on route-10, full-10 |
| routed stage slack | every solver stage 0 to 150 ps | all ten between +30.0 and +124.9 ps (stages 01 to 10) | `make check-stage-slack` on route-10 |
| static IR drop | at most 3% a rail | 1.92% (13.4 mV) on VDD, 1.88% (13.1 mV) on VSS | full-10 |
| DRC, LVS | clean | 0 markers outside the 16 rules that stock blocks break too (deck on 54 of 270 windows); LVS passes (metal and vias traced, no device extraction in the kit) | full-10 |
| clock pin slew | 60 ps at TT | 33.9 ps at worst | full-10 |
| slew, capacitance, fanout | Liberty and SDC limits | all met; worst slew 184.4 ps at SS (limit 200), capacitance 10.7 of 23.0 fF, fanout 32 of 32 | full-10 |
| RTL equivalence | final netlist matches the RTL | passes: 7,816 of 7,863 registers proved and every output, clock, reset and macro input; 47 compare points rest on 64 random runs of 20,000 cycles with no difference | full-10 |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | full-10, and in CI |
| cells | about 50,000 planned | 55,979 synthesized (51,023 logic), 60,136 placed and routed with the 1,008 spare cells and ties, 8,372.7 um2 of cells | full-10 |
| outline, frozen at RTL freeze | core 168.048 x 140.400 um, die 172.368 x 144.720 um | die 24,945.1 um2, as frozen | full-10 goals, `make check-floorplan` |
| utilization, keep-out, pin edges, macro orientation, scan chains, layers | as specified | all hold on the routed database (54.5% at the floorplan, 58.6% placed in sign-off's measure) | `make check-floorplan` on route-10 |
| register fanout | at most 24 loads | at most 24 | `make check-fanout` on route-10 |
| Vt mix | SLVT at most 35% | 23.7% | `make check-vt-mix` on route-10 |
| no control output unknown after reset | four-state simulation | passes | `make check-reset-x` on route-10's synthesized netlist |
| scan shift through 16 chains | every chain | passes on the final netlist | `make check-scan-shift` on route-10 |
| power, release 1.2's goal | macros' Liberty power at most 15.25 mW, total at most 43.9 mW on the workload at TT (specification, Power) | macros' Liberty power 5.82 mW; total 40.05 mW (39.78 mW on release 1.2), 27.8 mW of it in the macros with the 22.0 mW of the macro rule; both met | full-10, `scripts/power_groups.tcl` |

Power on the workload at TT by group, release 1.2 (full-8) against
release 1.3 (full-10), from `scripts/power_groups.tcl` on each run's power
inputs:

| group | full-8 cells | full-8 mW | full-10 cells | full-10 mW |
|---|---|---|---|---|
| macro clock pins | 7 | 4.862 | 7 | 4.862 |
| macro data pins, outputs, leakage |  | 0.959 |  | 0.959 |
| macro per-instance figures (limits) |  | 22.000 |  | 22.000 |
| register clock pins | 7,622 | 4.277 | 7,622 | 4.277 |
| register data pins, outputs, leakage |  | 0.768 |  | 0.760 |
| clock tree: buffers, gates, dummy loads | 531 | 3.428 | 545 | 3.571 |
| hold buffers | 828 | 0.013 | 1,745 | 0.061 |
| logic gates | 43,918 | 2.643 | 43,923 | 2.627 |
| repair buffers | 4,339 | 0.789 | 4,363 | 0.798 |
| port buffers | 254 | 0.043 | 254 | 0.045 |
| spare cells and ties | | | 1,008 | 0.088 |
| total | | 39.782 | | 40.047 |

Flat timing is the `mfr` level's own timing: the design has one level.
Paths through the SRAM macros, the power and the IR drop are estimates,
since the macros' views are typical only.

## Status

The RTL was frozen at commit c2d350b. Three changes were made after it,
each with its reason in the specification (Floorplan and sizes): the
equivalence fixes in the gatherer and unpacker, the solver regrouped into
ten stages (latency 14 to 13 cycles), and the configuration set kept with
each accepted record beat. The outline is a fixed setting of the floorplan.

Closed:
- specification, interface, unit and integration documents; design review table (doc/);
- full RTL at `LANES` = 2, reference model and self-checking bench;
- constraints by mode; the flow from synthesis to GDS (`make final`), with scan, register cloning, clock trees for both clocks with the macros on the register tree, routing, fill, a scripted repair round and the stream;
- `make signoff` from a clean checkout: the whole design to GDS, the sign-off command, the project's checks with their broken twins and the hand-off views (`make views`);
- the stage-slack target, after the solver was regrouped into ten stages;
- equivalence with the RTL, slew and clock-pin slew, which full-2 and full-3 missed;
- the repair round on a routed database, which starts on every class that sign-off judges.

Closed in release 1.5:
- the ring node's packet parser resets with the ring's handshake reset, so that no register acts on a port input without a handshake before that port's handshake register does (specification, Resets), as patches in eco/ applied after release 1.4's by `make eco2-source`, with the bench test `ring_early_word` chained after `test=reset,seed=1` and `make eco2-test-on-1.4`, which requires the bench to fail on release 1.4's RTL, on that run alone;
- the metal-only ECO as a scripted stage on release 1.4's layout (`make eco2`): the netlist difference against release 1.4's synthesis (11 registers), eleven pins moved by `eco/eco2_map.txt` with no cell added, the cone check (which counts a register copy made by placement as its original) and its broken map (`make eco2-broken`), and the sign-off configuration `mfr_eco2`; one ECO script for both releases (`eco/eco.tcl`, was `eco/eco1.tcl`) and shared make recipes (`eco/eco.mk`);
- `make signoff` builds and signs off all three configurations, the views and sign-off runs side by side; the views of release 1.5 in views/eco2/, compared by `mfr_eco2` and arc by arc with release 1.4's.

Closed in release 1.4:
- DROP_COUNT and ERROR_COUNT saturate, as patches in eco/ applied by `make eco1-source` to a copy, with two saturation tests chained after existing runs (sign-off allows twelve runs);
- the metal-only ECO as a scripted stage (`make eco1`): the patched RTL's synthesis, the netlist difference (`eco/netlist_diff.py`), the mapping onto spare cells (`eco/eco1_spares.txt`, then `eco/eco1.tcl`) with a check that stops a wrong map (`make eco1-broken`), incremental routing of the touched nets, and its own sign-off configuration `mfr_eco1` with a `[frozen]` table and the cell goals;
- `make signoff` builds and signs off both configurations, with the project's checks on both routed databases (`make eco1-checks` counts the used spares as used; `make eco2-checks` counts the same 22);
- the views of release 1.4 in views/eco1/, compared by `mfr_eco1`, and an arc-by-arc comparison with release 1.3's (`tools/compare_models.py`).

Closed in release 1.3:
- 63 clusters of spare cells fixed in the base layers before global placement, tied, unloaded and `dont_touch`, with every register within 20 um of a complete cluster (60 um in a pin channel), and `make check-spares` with its broken twin (specification, Spare cells; runs/release_1_3.rst);
- hold at FF at least 6 ps in both modes, held by the repair rounds and by a sign-off goal (specification, Hold margin);
- the repair round's output-slew sizing shares `upsize_slew_drivers` with the other stages, and the chain stitch, restitch and floorplan check share one clock trace (scripts/clock_trace.tcl);
- the `scan_en` tree measured again on the release layout (`make scan-en-figures`).

Closed in release 1.2:
- every macro clock pin gated by its port's enable, with a lost-access assertion per pin, and the field buffer read only when its word is used (runs/macro_clock_gating.rst);
- the scan chains stitched again by clock gate and leaf after the clock tree, which removed the cause of most hold buffers (runs/scan_restitch.rst);
- the repair round sizes drivers whose own output is over the slew limit, which full-7 missed (runs/release_1_2.rst).

Closed in release 1.1:
- timing models that agree with the block within 3 ps on every port arc of both modes, as max and min libraries (runs/timing_models.rst);
- an abstract that leaves the keep-out and its channels to the north and east die edges free on M1 to M7;
- `scan_en` timed in mode shift, with the flow repairing hold on every scan multiplexer (runs/scan_en_shift.rst);
- the views committed in views/ and compared by the sign-off run;
- the stage reports count fillers out.

Open:
- mutants that only change power or clock edges are invisible to the locked bench, which cannot change: `u_gatherer.fb_ren_q` stuck at 1 and the inverted write clock of `u_out_buffer1` (below); `mutants` passes its bar with them, so no pending row was written;
- the enable of the output buffers' read gates starts at the `cand_ready` port, so the chip's `cand_ready` budget also bounds the gate's setup (+116.3 ps after the tree on gcts-2, runs/macro_clock_gating.rst);
- a rebuild does not always repeat the committed timing models exactly: one clean build of a61d1ef on another machine gave arcs up to 0.7 ps away from them. The views step repeated route-8's func SS views byte for byte at 1, 4 and 8 threads, so the difference lies in the layout or the tools; `make views` now records the tool versions and the hashes of the final DEF and the kit files in build/views/inputs.txt, and the cause is still open;
- no monitor has been placed in the keep-out against the abstract, and no chip-level or flat timing of the block has been run;
- the ECO script repeats the repair rounds' detailed-route retry and rule handling (`eco/eco.tcl` against `flow/eco.tcl`, `duplicates --change`), because release 1.3's flow stays unchanged so that `make` rebuilds route-10;
- release 1.5's test offers the early ring word only at the fifth edge after a minimum-length ring reset; no run offers words at the edges before it;
- the spare cell check still counts the four clusters that release 1.4 used as complete, though each has lost its only NOR4, so a later change near the ring node has fewer spares than the distance rule suggests;
- a register in a pin channel can lie up to 60 um from a complete cluster (54.7 um on route-10), where a change adds about 107 ps at SS instead of about 41.5 ps.
- repeated code: the list of one corner's Liberty files is read by the same lines in flow/views_timing.tcl, scripts/scan_hold.tcl and scripts/scan_en_figures.tcl, and each project check has its own small pass/FAIL printer (`duplicates --change` on release 1.3).

The mutants check of full-10 caught 28 of the 30 mutants drawn over all modules and 17 of the 20 in control logic. The
survivors, each with the reason no port shows it:
- `u_gatherer.band_size[1]` stuck at 0 in the top-right decode-order rule: at S = 32 and 64 the rule gives the same answer for the smaller superblock grid, so the mutant changes no candidate;
- `u_gatherer.fb_ren_q` stuck at 1: the field buffer's read gate then opens in every cycle instead of in the 14.6% of cycles whose word is used, and the extra reads are never used, so only power changes (runs/power_analysis.rst);
- the clock of `u_out_buffer1`'s write gate inverted (`u_above_row0.u_gate.clk` at pin CLK of `u_out_buffer1.u_write_gate.u_icg`, new in release 1.2's draw): the macro then writes at the falling edge, half a cycle later, with the same address and data, which a simulation without delays cannot tell apart; the locked bench cannot change to show it;
- `u_solver.stage05_enable_translation` stuck at 1 or inverted on one copy (`stage06_mid_two`, `stage06_mv_row`): the register then loads at another edge of the same slot, which samples the same candidate's context, so every value that reaches a port is unchanged.

Bench run `test=commit_sweep` commits a new set around a frame start, on
an idle and on a full engine; it caught the ring node's capture mutant and
the late sampling of the set that the third RTL change fixed. `test=corners`
ends with two superblocks read in consecutive slots behind a full output
buffer, which catches a mutant of the solver's context load.

The SDC sets no clock-path slew limit of its own. Clock pins are held to
the design's 200 ps at every corner by the sign-off command's `electrical`
check and to 60 ps at TT by its `clocks` check, so the project has no
script of its own for clock slew.

## Hand-off views

Three sets of views are committed. views/ holds release 1.3's, written by
`make views` from route-10 and compared by `signoff/mfr.toml`; views/eco1/
holds release 1.4's, written by `make eco1-views` from the ECO layout
eco1-1 and compared by `signoff/mfr_eco1.toml`; views/eco2/ holds release
1.5's, written by `make eco2-views` from eco2-1 and compared by
`signoff/mfr_eco2.toml`. All three are rebuilt by `make signoff`, and each
release stays buildable from the same commit.

`make views` (also run by `make signoff`, ahead of the sign-off command)
writes into build/views/ from the final layout: the GDS, the LEF abstract,
the netlist with and without supplies, the routed parasitics, the SDC of
each mode, and the timing models of mode func at SS, TT and FF and of mode
shift at SS and FF, each as a max and a min library, one corner a session.
The abstract, the SDCs and the models are committed in views/, each naming
its generator and the layout's commit, and the sign-off run compares them
with the ones just built (`[[rebuilt]]` in signoff/mfr.toml).

The step reads the abstract back into OpenROAD, where the keep-out and its
channels must be free below M8 and a copy that obstructs them must fail
(`make check-abstract-broken`). It reads every model back under a
chip-level wrapper with the block's own external arrivals, where every arc
must agree with the block within 3 ps and a copy with one arc moved by
10 ps must fail (`make check-models-broken`). On route-6 all 948 arcs of
mode func and 1,084 of mode shift agreed within 0.01 ps at every corner
(runs/timing_models.rst). doc/integration.rst describes the views and the
block's integration.

## Tools

The project needs the machine's `signoff` command (version 1.6), which is
the project's sign-off, together with OpenROAD, OpenROAD-flow-scripts with
its asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
OpenSTA, KLayout (with its Python module for scripts/gds_picture.py),
Python 3 with NumPy, and Tcl 8.6.

## Test command

    .ci/run

It runs `make ci`: `signoff run signoff/mfr.toml --only lock,design,bench,coverage,mutants`;
`signoff run signoff/mfr_eco1.toml --only design,bench` and `signoff run
signoff/mfr_eco2.toml --only design,bench` on the patched copies of
releases 1.4 and 1.5;
the flow from synthesis through placement, which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply pin; the floorplan check (`make check-floorplan`) and
its deliberate failure on a copy with a macro and a wire in the keep-out
(`make check-floorplan-broken`); `signoff run --early` on the placed
database; and the project's checks (`make checks`) on the placed
database. On a clean clone of commit 3a264e3 with an empty HOME it took 24 minutes, beside release 1.5's ECO and sign-off runs on the same 15 cores (39 minutes on commit 64a976f).

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, unit interfaces, integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file; top `mfr` |
| models/ | simulation models of the three SRAM macros |
| model/ | reference model (SystemVerilog) |
| tb/ | self-checking top-level testbench |
| tests/ | unit benches |
| constraints/ | SDC by mode (func, shift) |
| flow/ | synthesis configuration, the OpenROAD stages and the view scripts |
| scripts/ | the project's own checks and database scripts |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | table of runs, run records, layout pictures |
| views/ | committed hand-off views: abstract, SDC of each mode, timing models (written by `make views`); views/eco1/ and views/eco2/ hold releases 1.4's and 1.5's (`make eco1-views`, `make eco2-views`) |
| eco/ | the changes of releases 1.4 and 1.5: patches of the RTL, model, bench and design description, the shared ECO script, the maps (`eco1_spares.txt`, `eco2_map.txt`), the netlist difference and the make rules (`eco.mk`, `eco2.mk`); every one is used by `make`, since release 1.5 is built on release 1.4's layout |
| tools/ | generators of committed files |

`make place` builds the placed database in build/flow/ and `make final`
the routed one with its GDS in build/mfr/ (keep build/ a link to a folder
outside the checkout), each stage rebuilt only when the content of its
inputs changes. `make signoff` rebuilds everything, release 1.4's ECO on
release 1.3's layout (`make eco1`, build/eco1/) and release 1.5's on
release 1.4's (`make eco2`, build/eco2/) included, and then writes the
views and runs the sign-off command for the three layouts side by side
(`mfr`, `mfr_eco1`, `mfr_eco2`, each logged in build/signoff/), with the
project's checks on each layout in turn beside them. On a machine with no
build, `make final` reached route-11 in 75 minutes, `make eco1` and `make
eco2` took 14 minutes each, and `make signoff` on the built layouts 42
minutes (runs/release_1_5.rst).
