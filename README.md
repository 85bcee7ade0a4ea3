# Digne-LPM

Digne-LPM is one longest-prefix-match slice of a router's forwarding table, in ASAP7 at 893 MHz. It holds up to 8,192 routes with 64-bit keys as a path-compressed binary tree in four banks of three fakeram7_2048x39 macros, answers lookups with 14 search lanes, and takes insert, delete and find commands through an update engine that changes the tree under running lookups. An AHB-Lite port on a 400 MHz fabric clock gives status and counters. The specification is in `doc/plan.rst` (tree rules, pipeline, clocking, floorplan) and `doc/interface.rst` (ports, registers, pin order).

![floorplan](runs/floorplan.png)

The floorplan picture is drawn from the fifth pass's final database (`make floorplan-picture`): macros by bank (B) and column (C), standard cells coloured by unit (most cells lost their module names in flat synthesis and take the unit of the register they feed), pins on their edges. The routed layout of the same pass is in runs/layout.png.

## Status

The design is not signed off. Its last full sign-off run (fifth pass, flow of commit a2753b8, runs/backend_fifth_pass.rst) ends SIGNOFF OPEN with 27 checks passing and none failing: setup is met at SS (+25.3 ps) and hold at FF (+4.2 ps) in both modes, and DRC, LVS's tracing, routing, parasitics, IR drop, power, equivalence, gate-level simulation, crossings, port skew and clock transition pass. What stays open from that run: 2 signal pins over 160 ps at SS (186.3 ps), the two loads of one 53 um net from a BUFx3 (`electrical`, open in `signoff/pending`). The flat block is timed flat by sign-off, so no separate flat-timing script is needed.

The flow has changed since (sixth pass, runs/backend_sixth_pass.rst, from commit 0771db5 on): the outline is fixed at the freeze's figures, the pin channels carry soft placement blockages, setup is repaired at global route on the estimate that follows the routed extraction (runs/correlation.rst), and one post-route round and a last ECO route only the nets they change, with every other wire kept, in place of two rounds that routed every net again. Its main route took 1 h 42 min in all (detailed route 1 h 7 min at 14 threads, against 2 h 39 min at 8 threads in the fifth pass), and its routed extraction reads +49.8 ps of setup at SS and +3.7 ps of hold at FF before any post-route repair. Its post-route round has not yet routed clean: four attempts stopped on the same pin without access (DRT-1231, `g_lane[5].u_lane.key_q[32]/SE`, a pin of a kept net that the router's rip-up reached), or, retried in the same session, stood at 120 violations. The sixth pass therefore has no sign-off run, and the figures in the table below still come from the fifth pass.

The RTL is frozen at commit 9559f2c: 34,131 cells and 4,181.0 um2 of standard cells after synthesis, a core of 328.27 x 262.71 um at 52% utilization and 1.25:1, and a die of 332.59 x 267.03 um (88,810 um2), which the floorplan now takes as fixed figures. A later RTL change needs a reason from a report, a review or a failing test.

| target (specification) | measured | run |
|---|---|---|
| 8,192 routes, full only at 8,192 | 8,192 done, then full, with and without the default route | bench `+test=full`, `+test=full_default` |
| at most 8.0 cycles per lookup at 20 reads or more | 7.04 cycles at 22.2 reads | sign-off run of the frozen design |
| result within 3n + 4 cycles | 3n + 3 on isolated lookups | bench `+test=basic` |
| about 48,000 cells, `LANES` 10 to 14 | 34,131 at `LANES` 14 after synthesis, 29% under the estimate without padding | `make synth`, runs/synthesis_trial.rst |
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.1198 ns | +25.3 ps, both modes | sign-off run (fifth pass), `slack` |
| hold at SS and FF, 5 ps uncertainty | +4.2 ps at FF, +22.0 ps at SS, both modes | sign-off run (fifth pass), `slack` |
| signal transition at most 160 ps | 2 pins over at SS, 186.3 ps (2 at TT, 160.6 ps; none at FF) | sign-off run (fifth pass), `electrical` (pending) |
| clock nets at most 80 ps | 62.1 ps at SS, 46.0 ps at FF; sign-off's 60 ps at TT met (42.9 ps) | `make own-checks` (fifth pass), sign-off `clocks` |
| port registers within sign-off's skew window | met at every corner (core clock 33.4 ps at SS against 56.0 ps) | sign-off run (fifth pass), `clocks` |
| IR drop at most 2% per rail, 3 mW per macro | 0.48% VDD, 0.46% VSS, supplies at the M7 pins (estimate: typical-only macro) | sign-off run (fifth pass), `ir` |
| power on the workload | 71.8 mW at TT (estimate) | sign-off run (fifth pass), `power` |
| DRC and LVS | both passed; LVS traces the metal to the cell pins (the kit has no LVS deck) | sign-off run (fifth pass), `drc`, `lvs` |
| SLVT at most 25% of instances | 5.5% of 41,386 logic instances | `make own-checks` (fifth pass) |
| clock-gated share (plan: at least 80%) | 94.9% of 4,718 flops | `make own-checks` |
| no control output unknown after reset | none, on the RTL and the final netlist (Icarus, four-state) | `make own-checks` |
| 12 scan chains within 10%, shift through every chain | 393 to 394 flops, shift simulation passes on the final netlist | `make scan`, `make own-checks` (fifth pass) |
| outline 52% utilization, 1.25:1, pins and orientation | 328.27 x 262.71 um core, 52.0%, 1.250, 198 north pins in order | `make own-checks` (floorplan on the final database) |
| mutants 26 of 30 caught, 14 of 20 in control | passed (survivors listed below) | sign-off run (fifth pass), `mutants` |
| coverage of lines and branches at least 90% | 99.2% lines, 97.1% branches | sign-off run, `coverage`, also in CI |

Figures in the table marked fifth pass come from the fifth pass (runs/backend_fifth_pass.rst): a clean clone built from an empty folder with the flow of commit a2753b8 and the frozen RTL of 9559f2c, `make build/backend/route_vias.spef THREADS=8`, then `make backend views THREADS=8` through the first post-route round, then `make signoff THREADS=8` at commit 950b961 for the second round, the views, the GDS, `signoff run -j 14` and the own checks. The post-route rounds ran at `ECO_THREADS=14`. Its sign-off figures are in `runs/signoff.csv`. Commits after a2753b8 change records and `signoff/pending` only. The other rows come from the second pass (the frozen RTL 9559f2c built by the stages of commit d2a25dc, sign-off at commit e2a2f30). The macro has a typical-only Liberty view, so every timing, power and IR figure through a macro is an estimate.

Closed: the specification and review table, the reference model, the full RTL with its bench, mutant and coverage checks (coverage in CI), the constraints by mode, the whole flow to GDS with scan, clock tree, routing and post-route repair, the hand-off views, the project's own post-layout checks with their self-tests (the clock checks' self-test again sees clock skew fail on the fabric clock, and the floorplan check's routed-layer test is seen to fail on a pin, a strap and a wire on M8), the RTL freeze, and a full sign-off run in both modes on the routed, streamed design with every miss in `signoff/pending` (fifth pass).

Open (the rows of `signoff/pending` come from the fifth pass's run):

- transition: 2 signal pins over 160 ps at SS in the fifth pass. The post-route round now buffers every load over 150 ps in clusters of at most 12, whatever its driver (runs/backend_sixth_pass.rst), which takes in the fifth pass's 53 um net and the 21-load net that the last ECO's trial left; not yet measured at sign-off;
- hold at FF was met by 4.2 ps in the fifth pass, after full reroutes that moved clock arrivals by up to 25 ps. The sixth pass keeps every clock wire after its main route, so its post-route repair at a 15 ps margin is no longer undone by the route; not yet measured at sign-off;
- the own clock checks: a core-clock spread of 135.0 ps against the own target of 112 ps, and 9 of 12 macro clock pins more than 30 ps ahead of the mean flop arrival (fifth pass). The macro chains now grow to the mean flop arrival; the spread between gated and free branches has not been worked on;
- no single uninterrupted `make signoff` from an empty folder has been made: the fifth pass ran across two sessions, and the sixth pass's post-route round was started three times (runs/backend_sixth_pass.rst);
- the ECO revision B0 and release 1.0: the ECO script, its sign-off configuration, its own checks and the hand-off views for both revisions are being written and have not run on a routed base database of the current flow;
- the repair's wire-load estimate for the nets that it changes;
- surviving mutants: `leaf_step` stuck at 1 (argued equivalent under the tree rules), quarantine entries 5 and 7 (not reachable with at most four valid entries), and lane 1's `cover_q` inverted while not loaded (its value is unused in idle and after a found route, so the mutant is equivalent);
- the cell count stays 29% under the planned 48,000 at the largest accepted lane count.

## Tools

These must be installed: `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, mutants and coverage in signoff, the flow through global placement, the early sign-off run, the floorplan check and its self-test |
| `make signoff` | everything from the RTL to the GDS and the hand-off views, `signoff run` with its figures written to `runs/signoff.csv`, and the own checks |
| `make model` | the reference model's own tests |
| `make bench` | signoff's lock, design, bench, mutant and coverage checks |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, each saving a database under `build/flow` |
| `make scan`, `make cts`, `make route`, `make finish`, `make gds` | the back-end stages under `build/backend` |
| `make route-eco`, `make final-eco` | the post-route repair round and the last ECO on the routed database; each routes only the nets it changes, with every other wire kept (part of `make backend`) |
| `make backend` | the back end to GDS, the layout picture and the scan shift simulation with its self-test |
| `make views` | the hand-off views under `build/views`: GDS, abstract LEF, SS and FF Liberty, netlist, SPEF, SDC |
| `make own-checks` | the project's own checks (four-state X check, Vt mix, clock-gated share, clock transition and skew, macro clock offset, scan shift, floorplan on the final database) and their self-tests; a miss is open while its key stands in `signoff/pending` |
| `make trial` | synthesis at `LANES` 10, 12 and 14 |
| `make bitcount` | bits between top-level instances |

The stages run at `THREADS=8` (the default), the three stages with a detailed route (route, route-eco, final-eco) at `ECO_THREADS=14` and the sign-off run at `SIGNOFF_JOBS=14`, since those run alone; pass the same counts to repeat a recorded run exactly. Up to the fifth pass the main route ran at 8 threads. `build/` is a scratch folder. A stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `digne_lpm` |
| `tb/` | testbench, four-state reset bench, the macro's simulation model, a clock-gate stand-in for quick simulations |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | ORFS synthesis settings, the project's own Tcl stages, the view and check targets |
| `scripts/` | floorplan, layout and clock checks, X check, scan shift simulation, bit counts, synthesis report |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, design review |
| `runs/` | run table, records, the layout picture and `signoff.csv` |
| `tests/cases/` | the project's own test inputs |
