# Charadrius-MFR

Charadrius-MFR is a VP9-to-AV1 motion field reuse engine. It reads the VP9
decoder's per-8x8 motion field and writes, for every candidate block of a
chosen size, an AV1 local warp model with its shear parameters and an
overlapped-prediction neighbour list, so that the AV1 encoder skips most of
its motion search. It is one flat ASAP7 hard macro (`mfr`) at 1.1 GHz at the
slow corner (SS, 0.63 V, 100 C), with seven SRAM macros.

![routed layout](runs/final.png)

The routed layout of run route-6, M2 to M7 (scripts/gds_picture.py on the
GDS). runs/place.png shows route-6's cells coloured by unit
(scripts/layout_picture.py on the final DEF).

**Release 1.1** is layout route-6, built by `make signoff` from a clean
checkout of commit a61d1ef. The design is **signed off** at level `mfr`:
sign-off run full-6 ended `SIGNOFF PASS mfr: 28 passed` with no pending
item, the committed views equal the ones just built (`rebuilt`, 13 of 13),
every project check passed on the routed database with each broken twin
rejected, and the release run rel-2 (`signoff run --release`) ended
`SIGNOFF PASS mfr: 29 passed` (runs/release_1_1.rst). Release 1.1 keeps release 1.0's RTL.
It fixes the hand-off: timing models that agree with the block, an
abstract that leaves the keep-out to the chip, `scan_en` timed in mode
shift, and the views committed in views/. Release 1.0 (layout route-4,
commit 764e13b) stays buildable from its commit. An earlier build of the
same commit, route-5, failed only the `rebuilt` comparison of the two SDCs
(fixed by a61d1ef) and was lost with the machine that held it.

## Targets and results

Every figure below comes from layout route-6 and its sign-off run full-6
(`make signoff` on a clean checkout of commit a61d1ef;
runs/release_1_1.rst), unless the last column says otherwise. Release 1.1
changed no RTL and no layout step, and its figures are release 1.0's
(route-4 and full-4, runs/clean_signoff.rst) to within 1.5 ps of slack at
TT and FF and 2 um of wire; the SS slacks, cells, area and drop are equal.

| target | specification | measured | where |
|---|---|---|---|
| core clock at SS | 0.909 ns, setup and hold met in both modes at every corner | setup +27.8 ps (SS), +190.6 ps (TT), +251.5 ps (FF); hold +14.8 ps (SS), +8.2 ps (TT), +5.3 ps (FF); shift mode setup +725.3 ps and hold +5.3 ps at worst | full-6 |
| fit rate, S = 8 and 16 | at most 4.0 cycles a fit | 4.000 at both | bench runs `test=workload`, `test=sustained16`, full-6 |
| latency, bank read to first beat | fixed, at most 34 cycles | 13 on the final netlist for every candidate; the bench's port figure is 16 (the latency plus up to 3 cycles of slot phase) | `make check-latency` on route-6, full-6 |
| routed stage slack | every solver stage 0 to 150 ps | all ten between +33.8 and +107.8 ps (stages 01 to 10); the read port's registers show +377.3 ps and are not a stage | `make check-stage-slack` on route-6 |
| static IR drop | at most 3% a rail | 1.60% (11.2 mV) on VDD, 1.50% on VSS | full-6 |
| DRC, LVS | clean | 0 markers outside the 17 rules that stock blocks break too (deck on 54 of 270 windows); LVS passes (metal and vias traced, no device extraction in the kit) | full-6 |
| clock pin slew | 60 ps at TT | 32.9 ps at worst | full-6 |
| slew, capacitance, fanout | Liberty and SDC limits | all met; worst slew 188.4 ps at SS (limit 200), capacitance 10.8 of 23.0 fF, fanout 32 of 32 | full-6 |
| RTL equivalence | final netlist matches the RTL | passes: 7,800 of 7,849 registers proved and every output, clock, reset and macro input; 49 compare points rest on 64 random runs of 20,000 cycles with no difference | full-6 |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | full-6, and in CI |
| cells | about 50,000 planned | 55,969 synthesized (51,013 logic), 61,530 placed and routed, 8,408.9 um2 of cells | full-6 |
| outline, frozen at RTL freeze | core 168.048 x 140.400 um, die 172.368 x 144.720 um | die 24,945.1 um2, as frozen | full-6 goals, `make check-floorplan` |
| utilization, keep-out, pin edges, macro orientation, scan chains, layers | as specified | all hold on the routed database (54.5% at the floorplan, 58.7% placed in sign-off's measure) | `make check-floorplan` on route-6 |
| register fanout | at most 24 loads | at most 24 | `make check-fanout` on route-6 |
| Vt mix | SLVT at most 35% | 23.2% | `make check-vt-mix` on route-6 |
| no control output unknown after reset | four-state simulation | passes | `make check-reset-x` on route-6's synthesized netlist |
| scan shift through 16 chains | every chain | passes on the final netlist | `make check-scan-shift` on route-6 |
| power | recorded | 64.7 mW in the workload at TT, 52.6 mW of it in the macros | full-6 |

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

Closed in release 1.1:
- timing models that agree with the block within 3 ps on every port arc of both modes, as max and min libraries (runs/timing_models.rst);
- an abstract that leaves the keep-out and its channels to the north and east die edges free on M1 to M7;
- `scan_en` timed in mode shift, with the flow repairing hold on every scan multiplexer (runs/scan_en_shift.rst);
- the views committed in views/ and compared by the sign-off run;
- the stage reports count fillers out.

Open:
- power recovery (macro clock gating and the scan hold buffers) for release 1.2: the analysis is done (runs/power_analysis.rst), the specification's Power section gives the prediction (about 39.9 mW from 64.7 mW) and the targets, and the gating and chain restitch are not yet on main;
- a rebuild does not always repeat the committed timing models exactly: one clean build of a61d1ef on another machine gave arcs up to 0.7 ps away from them (cause not found; route-6 repeated them byte for byte);
- no monitor has been placed in the keep-out against the abstract, and no chip-level or flat timing of the block has been run.

The last run of `signoff run --only mutants` (in full-6) caught 29 of the 30 mutants drawn over all modules and 17 of the 20 in control logic. The
survivors, each with the reason no port shows it:
- `u_gatherer.band_size[1]` stuck at 0 in the top-right decode-order rule: at S = 32 and 64 the rule gives the same answer for the smaller superblock grid, so the mutant changes no candidate;
- `u_gatherer.fb_ren_q` stuck at 1: the field buffer is then read in every cycle instead of in the 14.6% of cycles whose word is used, and the extra reads are never used (runs/power_analysis.rst);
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
the flow from synthesis through placement, which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply pin; the floorplan check (`make check-floorplan`) and
its deliberate failure on a copy with a macro and a wire in the keep-out
(`make check-floorplan-broken`); `signoff run --early` on the placed
database; and the project's checks (`make checks`) on the placed
database. It took 20 to 21 minutes on clean checkouts with an empty HOME (commits c8e426c and d9672e0).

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
| views/ | committed hand-off views: abstract, SDC of each mode, timing models (written by `make views`) |
| tools/ | generators of committed files |

`make place` builds the placed database in build/flow/ and `make final`
the routed one with its GDS in build/mfr/ (keep build/ a link to a folder
outside the checkout), each stage rebuilt only when the content of its
inputs changes. `make signoff` rebuilds everything and then writes the
views and runs the sign-off command and the project's checks; from a clean
checkout the flow reached the final layout of route-6 in 159 minutes with
a second build beside it on the same 15 cores, the views took 17 minutes and the sign-off run 25 (runs/release_1_1.rst).
