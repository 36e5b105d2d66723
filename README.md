# Charadrius-MFR

Charadrius-MFR is a VP9-to-AV1 motion field reuse engine. It reads the VP9
decoder's per-8x8 motion field and writes, for every candidate block of a
chosen size, an AV1 local warp model with its shear parameters and an
overlapped-prediction neighbour list, so that the AV1 encoder skips most of
its motion search. It is one flat ASAP7 hard macro (`mfr`) at 1.1 GHz at the
slow corner (SS, 0.63 V, 100 C), with seven SRAM macros.

![routed layout](runs/final.png)

The routed layout of run route-4, M2 to M7 (scripts/gds_picture.py on the
GDS). runs/place.png shows the placed cells of run place-6 coloured by unit.

**Release 1.0** is layout route-4, built by `make signoff` from commit
764e13b. The design is **signed off** at level `mfr`: sign-off run full-4
ended `SIGNOFF PASS mfr: 27 passed` with no pending item, every project
check passed on the routed database with each broken twin rejected, and
the release run rel-1 (`signoff run --release`) ended `SIGNOFF PASS mfr:
28 passed` (runs/clean_signoff.rst).

## Targets and results

Every figure below comes from layout route-4 and its sign-off run full-4
(`make signoff` on a clean checkout of commit 98920b9, with the repair
round of commit 764e13b run again on its routed database; runs/clean_signoff.rst),
unless the last column says otherwise.

| target | specification | measured | where |
|---|---|---|---|
| core clock at SS | 0.909 ns, setup and hold met in both modes at every corner | setup +27.8 ps (SS), +189.9 ps (TT), +250.1 ps (FF); hold +14.8 ps (SS), +8.3 ps (TT), +5.3 ps (FF); shift mode setup +725.3 ps and hold +5.3 ps at worst | full-4 |
| fit rate, S = 8 and 16 | at most 4.0 cycles a fit | 4.000 at both | bench runs `test=workload`, `test=sustained16`, full-4 |
| latency, bank read to first beat | fixed, at most 34 cycles | 13 on the final netlist for every candidate; the bench's port figure is 16 (the latency plus up to 3 cycles of slot phase) | `make check-latency` on route-4, full-4 |
| routed stage slack | every solver stage 0 to 150 ps | all ten between +33.8 and +111.8 ps (stages 01 to 10); the read port's registers show +377.3 ps and are not a stage | `make check-stage-slack` on route-4 |
| static IR drop | at most 3% a rail | 1.60% (11.2 mV) on VDD, 1.50% on VSS | full-4 |
| DRC, LVS | clean | 0 markers outside the 17 rules that stock blocks break too (deck on 54 of 270 windows); LVS passes (metal and vias traced, no device extraction in the kit) | full-4 |
| clock pin slew | 60 ps at TT | 32.9 ps at worst | full-4 |
| slew, capacitance, fanout | Liberty and SDC limits | all met; worst slew 188.4 ps at SS (limit 200), capacitance 10.8 of 23.0 fF, fanout 32 of 32 | full-4 |
| RTL equivalence | final netlist matches the RTL | passes: 7,800 of 7,849 registers proved and every output, clock, reset and macro input; 49 compare points rest on 64 random runs of 20,000 cycles with no difference | full-4 |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | full-4, and in CI |
| cells | about 50,000 planned | 55,969 synthesized (51,013 logic), 61,530 placed and routed, 8,408.9 um2 of cells | full-4 |
| outline, frozen at RTL freeze | core 168.048 x 140.400 um, die 172.368 x 144.720 um | die 24,945.1 um2, as frozen | full-4 goals, `make check-floorplan` |
| utilization, keep-out, pin edges, macro orientation, scan chains, layers | as specified | all hold on the routed database (54.5% at the floorplan, 58.7% placed in sign-off's measure) | `make check-floorplan` on route-4 |
| register fanout | at most 24 loads | at most 24 | `make check-fanout` on route-4 |
| Vt mix | SLVT at most 35% | 23.2% | `make check-vt-mix` on route-4 |
| no control output unknown after reset | four-state simulation | passes | `make check-reset-x` on route-4's synthesized netlist |
| scan shift through 16 chains | every chain | passes on the final netlist | `make check-scan-shift` on route-4 |
| power | recorded | 64.7 mW in the workload at TT, 52.6 mW of it in the macros | full-4 |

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

Open:
- the timing models read 40 to 48 ps more slack than the block on the input arcs at SS (runs/clean_signoff.rst), cause not found;
- the stage reports of the route and repair stages count fillers in their cell count and utilization (a report fault; sign-off's figures are used).

The last run of `signoff run --only mutants` (in full-4) caught 29 of the 30 mutants drawn over all modules and 17 of the 20 in control logic. The
survivors, each with the reason no port shows it:
- `u_gatherer.band_size[1]` stuck at 0 in the top-right decode-order rule: at S = 32 and 64 the rule gives the same answer for the smaller superblock grid, so the mutant changes no candidate;
- `u_gatherer.fb_ren_q` stuck at 1: the field buffer is read in every cycle, and the extra reads are never used;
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

`make views` (also run by `make signoff`) writes into build/views/ from the
final layout: the GDS, the LEF abstract, the netlist with and without
supplies, the routed parasitics, the SDC of each mode and the timing models
at SS and FF in mode func, one corner a session. It reads the abstract back
into OpenROAD, where the keep-out and its channels to the north and east die
edges must be free of obstruction on every layer except the M8 and M9 straps
(a copy that obstructs them must fail, `make check-abstract-broken`), and
each model into OpenSTA, where the model's slacks on five
record and candidate ports are printed beside the block's own. On route-4
the SS model read 40 to 48 ps more slack than the block on the record and candidate input arcs, setup and hold alike, and 11 to 15 ps less on output setup (24 to 29 ps and 6 ps at FF); the cause is not found, so chip timing of
these ports should use the netlist and parasitics. doc/integration.rst
describes the views and the block's integration.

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
| tools/ | generators of committed files |

`make place` builds the placed database in build/flow/ and `make final`
the routed one with its GDS in build/mfr/ (keep build/ a link to a folder
outside the checkout), each stage rebuilt only when the content of its
inputs changes. `make signoff` rebuilds everything and then runs the
sign-off command, the project's checks and the views; from a clean
checkout it took 98 minutes on eight threads (runs/clean_signoff.rst).
