# Charadrius-MFR

Charadrius-MFR is a VP9-to-AV1 motion field reuse engine. It reads the VP9
decoder's per-8x8 motion field and writes, for every candidate block of a
chosen size, an AV1 local warp model with its shear parameters and an
overlapped-prediction neighbour list, so that the AV1 encoder skips most of
its motion search. It is one flat ASAP7 hard macro (`mfr`) at 1.1 GHz at the
slow corner (SS, 0.63 V, 100 C), with seven SRAM macros.

![routed layout](runs/final.png)

The routed layout of run route-2, M2 to M7 (scripts/gds_picture.py on the
GDS). runs/place.png shows the placed cells of run place-6 coloured by unit.

The design is **not signed off**. Run full-2, a whole `signoff run` on the
routed and streamed layout in both modes, passed 25 checks and failed
three: `rtl`, `electrical` (five pins over the slew limit on one net)
and `gatesim`. The last was a bench fault: the bench took a beat during
the core reset from a random start. With the bench fixed,
`signoff run --only bench,gatesim` passes on the same layout. The routed solver
stages miss the stage-slack target. Each miss stands in signoff/pending.

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| core clock at SS | 0.909 ns, setup and hold met in both modes at every corner | setup +8.7 ps (SS), hold +3.9 ps (FF); shift hold +21.3 ps (SS), +3.9 ps (FF) | full-2 |
| fit rate, S = 8 and 16 | at most 4.0 cycles a fit | 4.000 at both | bench runs `test=workload`, `test=sustained16`, full-2 |
| latency, bank read to first beat | fixed, at most 34 cycles | 14 on the final netlist for every candidate; the bench's port figure is 17 (the latency plus up to 3 cycles of slot phase) | `make check-latency` on route-2, full-2 |
| static IR drop | at most 3% a rail | 1.6% (11.2 mV) | full-2 |
| DRC, LVS | clean | 0 markers; LVS passes | full-2 |
| clock pin slew | 60 ps at TT | 56.0 ps | full-2 |
| slew, capacitance, fanout | Liberty and SDC limits | 5 pins over 200 ps (worst 215.1 ps), all on one net; capacitance and fanout met | full-2, signoff/pending |
| RTL equivalence | final netlist matches the RTL | 466 of 8,071 registers unproved | full-2, signoff/pending |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | full-2, and in CI |
| cells | about 50,000 planned | 54,353 synthesized, 60,592 placed and routed | full-2 |
| outline at 54% | rectangle about 1.2:1 | core 168.048 x 140.400 um, die 172.368 x 144.720 um (24,945.1 um2) | `make check-floorplan` |
| utilization, keep-out, pin edges, macro orientation, scan chains, layers | as specified | all hold on the routed database (0.599 with fillers left out) | `make check-floorplan` on route-2 |
| register fanout | at most 24 loads | at most 24 | `make check-fanout` on route-2 |
| Vt mix | SLVT at most 35% | 22.3% | `make check-vt-mix` on route-2 |
| no control output unknown after reset | four-state simulation | passes | `make check-reset-x` |
| scan shift through 16 chains | every chain | passes on the final netlist | `make check-scan-shift` on route-2 |
| routed stage slack | every solver stage 0 to 150 ps | stages 00, 01, 02, 05, 08 at +558.5, +377.5, +276.5, +208.6, +335.1 ps | `make check-stage-slack` on route-2, signoff/pending |

Flat timing is the `mfr` level's own timing: the design has one level.
Figures marked full-2 come from `signoff run signoff/mfr.toml --record`
on the route-2 layout (runs/routed_signoff.rst). Paths through the SRAM
macros are estimates, since their timing views are typical only.

## Status

The RTL is frozen at its state of commit c2d350b (see the specification,
Floorplan and sizes). A later RTL change needs a reason from a report, a
review finding or a failing test.

Closed:
- specification, interface and unit documents; design review table (doc/);
- full RTL at `LANES` = 2, reference model and self-checking bench;
- constraints by mode; the flow from synthesis to GDS (`make final`), with scan, register cloning, clock trees for both clocks with the macros on the register tree, routing, fill, a scripted repair round and the stream;
- a whole sign-off run on the routed layout in both modes (full-2), and the project's checks on the routed database, each seen to fail on a broken copy;
- `make signoff`: the whole design to GDS, the sign-off command and the project's checks with their broken twins.

Open (each in signoff/pending):
- `rtl`: synthesis merges and ties some gatherer registers and placement clones unnamed unpacker registers, so the check pairs 466 registers with none; the fix is known for two of the three causes (runs/first_signoff.rst);
- `electrical`: five pins over 200 ps on one net; the scripted repair round that sizes its driver up stopped in the router (DRT-1231) and now runs only on negative slack;
- stage slack: five routed solver stages lie above 150 ps, and twelve stages cannot meet the bar with the logic they hold;
- `make signoff` has run in parts (the stages, then the command and the checks), not end to end from a clean checkout.

The last run of `signoff run --only mutants` caught 29 of the 30 mutants
drawn over all modules and 19 of the 20 in control logic. The two survivors,
each with the reason no port shows it:
- `u_gatherer.band_size[1]` stuck at 0 in the top-right decode-order rule: at S = 32 and 64 the rule gives the same answer for the smaller superblock grid, so the mutant changes no candidate;
- `u_gatherer.fb_ren_q` stuck at 1: the field buffer is read in every cycle, and the extra reads are never used.

The ring node's capture condition stuck at 1 survived earlier runs. The core
then copies the ring node's held set in every cycle, so a new set reaches it
about a ring cycle before its request does. Bench run `test=commit_sweep`
places a frame start in each core cycle around a commit and catches it.

The SDC sets no clock-path slew limit of its own. Clock pins are held to
the design's 200 ps at every corner by the sign-off command's `electrical`
check and to 60 ps at TT by its `clocks` check, so the project has no
script of its own for clock slew.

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
database. It took 18 minutes on a clean checkout with an empty HOME
(commit 4819250), and its placement repeated run place-6's figures
exactly.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, unit interfaces, design review |
| rtl/ | SystemVerilog RTL, one module per file; top `mfr` |
| models/ | simulation models of the three SRAM macros |
| model/ | reference model (SystemVerilog) |
| tb/ | self-checking top-level testbench |
| tests/ | unit benches |
| constraints/ | SDC by mode (func, shift) |
| flow/ | synthesis configuration and the OpenROAD stages |
| scripts/ | the project's own checks and database scripts |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | table of runs, run records, layout pictures |
| tools/ | generators of committed files |

`make place` builds the placed database in build/flow/ and `make final`
the routed one with its GDS in build/mfr/ (keep build/ a link to a folder
outside the checkout), each stage rebuilt only when the content of its
inputs changes. `make signoff` rebuilds everything and then runs the
sign-off command and the project's checks; it takes about two hours on
eight threads.
