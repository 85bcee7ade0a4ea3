# Digne-LPM

Digne-LPM is one longest-prefix-match slice of a router's forwarding table, in ASAP7 at 893 MHz. It holds up to 8,192 routes with 64-bit keys as a path-compressed binary tree in four banks of three fakeram7_2048x39 macros, answers lookups with 14 search lanes, and takes insert, delete and find commands through an update engine that changes the tree under running lookups. An AHB-Lite port on a 400 MHz fabric clock gives status and counters. The specification is in `doc/plan.rst` (tree rules, pipeline, clocking, floorplan) and `doc/interface.rst` (ports, registers, pin order).

![routed layout](runs/layout.png)

## Status

The design is not signed off. Its last full sign-off run (fifth pass, flow of commit a2753b8, runs/backend_fifth_pass.rst) ends SIGNOFF OPEN with 27 checks passing and none failing: setup is met at SS (+25.3 ps) and hold at FF (+4.2 ps) in both modes, and DRC, LVS's tracing, routing, parasitics, IR drop, power, equivalence, gate-level simulation, crossings, port skew and clock transition pass. What stays open: 2 signal pins over 160 ps at SS (186.3 ps) and TT (160.6 ps), the two loads of one 53 um net from a BUFx3 (`electrical`, open in `signoff/pending`); the fourth pass's 114 scan-enable pins over the limit are gone with the second round's clustered midpoint buffers. The flat block is timed flat by sign-off, so no separate flat-timing script is needed.

The fifth pass built the design from an empty folder with the committed files, across two sessions: synthesis, placement, scan, the clock tree, routing and the first post-route round in one (repeating the third and fourth passes figure for figure), and the second round, the GDS, the views, the sign-off run and the own checks in the next, in the same build folder with the first round's database kept.

The RTL is frozen at commit 9559f2c: 34,131 cells and 4,181.0 um2 of standard cells after synthesis, a core of 328.27 x 262.71 um at 52% utilization and 1.25:1, and a die of 332.59 x 267.03 um (88,810 um2). A later RTL change needs a reason from a report, a review or a failing test.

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

Open (the rows of `signoff/pending`, from the fifth pass's run):

- transition: 2 signal pins over 160 ps at SS (186.3 ps) and TT (160.6 ps), the two loads of `net11941`, 53 um of wire from a BUFx3 whose own transition (122 ps) is over the midpoint rule's 60%, and which the rounds' repair_design left as it was. The last ECO stage on the routed database, `flow/final_eco.tcl` (not yet part of the build), splits such wires with a BUFx6f and routes only the changed nets with every other wire kept; in a scratch trial on the fifth pass's database it routed clean (16 violations, then 0, in 25 minutes) with no pin over 160 ps in its own extraction, setup and hold as before. Its sign-off run has not been made. The earlier ECO routes had stood at hundreds of violations because the router reads the kept clock wires against the clock tree's non-default rules; the stage takes those rules off first (runs/backend_fifth_pass.rst);
- hold at FF is met by 4.2 ps (0.9 ps in the fourth pass): the post-route repair times hold on the clock wires of the stage before, and its full detailed route moves clock arrivals by up to 25 ps (runs/backend_fourth_pass.rst); a margin wide enough to cover the moves (25 ps) would take about 3,300 endpoints at FF instead of 262 (fifth pass), and the same ECO stage, which keeps the clock wires, buffers endpoints under 3 ps of hold (none in the fifth pass);
- the own clock checks: a core-clock spread of 135.0 ps against the own target of 112 ps, and 9 of 12 macro clock pins more than 30 ps ahead of the mean flop arrival;
- `make signoff` from a clean checkout ran through in the fifth pass across two sessions in one build folder; the first round's stamp was written again after a change to the second round's part of its script (runs/backend_fifth_pass.rst), so no single uninterrupted run from an empty folder has been made;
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
| `make scan`, `make cts`, `make route`, `make route-eco`, `make finish`, `make gds` | the back-end stages under `build/backend` |
| `make route-eco2` | both post-route repair rounds; the second works on the first round's extracted database and gives the final views (part of `make backend`) |
| `make backend` | the back end to GDS, the layout picture and the scan shift simulation with its self-test |
| `make views` | the hand-off views under `build/views`: GDS, abstract LEF, SS and FF Liberty, netlist, SPEF, SDC |
| `make own-checks` | the project's own checks (four-state X check, Vt mix, clock-gated share, clock transition and skew, macro clock offset, scan shift, floorplan on the final database) and their self-tests; a miss is open while its key stands in `signoff/pending` |
| `make trial` | synthesis at `LANES` 10, 12 and 14 |
| `make bitcount` | bits between top-level instances |

The stages run at `THREADS=8` (the default), the two post-route rounds at `ECO_THREADS=14` and the sign-off run at `SIGNOFF_JOBS=14`, since those run alone; pass the same counts to repeat a recorded run exactly. The fourth pass ran its post-route rounds and its sign-off run at 8. `build/` is a scratch folder. A stage is redone when the content of its inputs changes.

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
