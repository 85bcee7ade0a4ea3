# Digne-LPM

Digne-LPM is one longest-prefix-match slice of a router's forwarding table, in ASAP7 at 893 MHz. It holds up to 8,192 routes with 64-bit keys as a path-compressed binary tree in four banks of three fakeram7_2048x39 macros, answers lookups with 14 search lanes, and takes insert, delete and find commands through an update engine that changes the tree under running lookups. An AHB-Lite port on a 400 MHz fabric clock gives status and counters. The specification is in `doc/plan.rst` (tree rules, pipeline, clocking, floorplan) and `doc/interface.rst` (ports, registers, pin order).

![floorplan](runs/floorplan.png)

The picture is drawn from the final A0 database of the run of `make signoff` at 8b03642 (`make floorplan-picture`): macros by bank (B) and column (C), standard cells coloured by unit (most cells lost their module names in flat synthesis and take the unit of the register they feed), pins on their edges. The routed layout is in runs/layout.png.

## Status

**Second freeze: RTL at commit 19cd224, signed off. One `make signoff` at commit 8b03642, from a clean checkout with an empty build folder and without a restart, built A0 and B0 from the RTL and gave `SIGNOFF PASS digne_lpm: 28 passed` and `SIGNOFF PASS digne_lpm_eco: 29 passed`, with every own check of both revisions passing and `signoff/pending` empty (runs/signoff_run.rst).**

No ECO or metal-change script or patch in the tree is tied to an earlier layout; every ECO is a stage of `make signoff`.

Release 2.0 (tag `v2.0`) is this layout: the run at 8b03642 also passed sign-off's release bars for both revisions (`--release`, SIGNOFF PASS digne_lpm: 29 passed, SIGNOFF PASS digne_lpm_eco: 30 passed; runs/signoff_run.rst). The tag stands on the commit that records it; the commits after 8b03642 change documents and run records only. Release 1.0 (commit e7e64fb, tag `v1.0`) was signed off on the first freeze's RTL (commit 9559f2c), whose AHB port held `ahb_hreadyout` low in a fabric reset that met a waiting access; its runs are in runs/release_run.rst. The layout above replaces it.

The RTL is frozen at commit 19cd224: 34,505 cells and 4,234.0 um2 of standard cells after synthesis. The floorplan keeps the core of 328.27 x 262.71 um and the die of 332.59 x 267.03 um (88,810 um2) fixed at the first freeze (51.6% utilization now). A later RTL change needs a reason from a report, a review or a failing test.

| target (specification) | A0, `make signoff` at 8b03642 | B0, same run | run |
|---|---|---|---|
| 8,192 routes, full only at 8,192 | 8,192 done, then full, with and without the default route | same RTL | bench `+test=full`, `+test=full_default` |
| at most 8.0 cycles per lookup at 20 reads or more | 7.04 cycles at 22.2 reads; the goal holds for `LANES` 11 to 14 (runs/command_times.rst) | 7.04 at 22.2 | sign-off `bench` |
| result within 3n + 4 cycles | 3n + 3 on isolated lookups | same RTL | bench `+test=basic` |
| `ahb_hreadyout` high during reset (AHB-Lite) | high from the second cycle of a fabric reset's effect, in every cycle of a waiting access | same RTL | bench `+test=reset_fabric_ready` |
| about 48,000 cells, `LANES` 10 to 14 | 34,505 at `LANES` 14 after synthesis, 43,893 placed, 28% under the estimate without padding | 43,893 + 322 added | `make synth`, runs/synthesis_trial.rst |
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.1198 ns | +52.0 ps in func, +956.2 ps in shift | +51.8 ps in func, +956.2 ps in shift | sign-off `slack` |
| hold at SS and FF, 5 ps uncertainty (B0: 10 ps) | +10.7 ps at FF, +19.0 ps at SS, both modes | +5.0 ps at FF, +14.0 ps at SS, both modes, with 10 ps | sign-off `slack` |
| signal transition at most 160 ps (B0: 120 ps) | 142.4 ps at SS, 132.3 ps at TT, 135.6 ps at FF | 110.4 ps at SS, 104.7 ps at TT, 103.0 ps at FF | sign-off `electrical` |
| clock nets at most 80 ps | 61.6 ps at SS, 55.1 ps at FF; sign-off's 60 ps at TT met (48.4 ps) | 65.0 ps at SS, 58.8 ps at FF; 48.2 ps at TT | `make own-checks`, `make clock-checks-b0`, sign-off `clocks` |
| port registers within sign-off's skew window | 15.1 ps at SS against 56.0 ps (core clock) | 15.0 ps at SS | sign-off `clocks` |
| core-clock spread (own, 10% of the period) | 99.6 ps at SS, 62.0 ps at FF, insertion 373.9 to 473.5 ps at SS | 100.1 ps at SS, 62.1 ps at FF | `make own-checks`, `make clock-checks-b0`, runs/closing_excerpts_ss.txt |
| macro clock offset (own, 30 ps) | -24.3 to -2.2 ps at SS, -16.2 to -1.6 ps at FF | -23.8 to -2.5 ps at SS, -15.8 to -1.7 ps at FF (A0's clock tree) | `make own-checks`, `make clock-checks-b0` |
| ECO: at most 4% of cells added, resized or moved | | 1.08% (474 of 43,893) | B0 own check `eco_touched`, runs/eco_touched.txt |
| ECO: hold buffers at most 8% of standard-cell area | | 4.93% (3,913 buffers, 285.26 of 5,783.58 um2) | B0 own check `eco_hold_area` |
| ECO: power grid unchanged | | 161,829 supply shapes, all A0's | B0 own check `eco_power_grid` |
| IR drop at most 2% per rail, 3 mW per macro | 0.58% VDD, 0.46% VSS, supplies at the M7 pins (estimate: typical-only macro) | 0.58% VDD, 0.46% VSS (estimate) | sign-off `ir` |
| power on the workload | 72.1 mW at TT (estimate) | 72.2 mW at TT (estimate) | sign-off `power` |
| DRC and LVS | both passed; LVS traces the metal to the cell pins (the kit has no LVS deck) | both passed | sign-off `drc`, `lvs` |
| frozen base: ports, logic, clock tree, pins, pin order, outline | | kept (6 of 6) | sign-off `frozen` |
| equivalence with the frozen RTL | netlist and RTL checks passed | proved equal to the synthesized netlist and to the RTL (4,726 registers, 79 outputs, 636 macro inputs) | sign-off `equiv`, `rtl` |
| SLVT at most 25% of instances | 7.0% of the logic instances (3,071 of 43,893) | 6.9% (3,071 of 44,215) | `make own-checks`, `make layout-checks-b0` |
| clock-gated share (plan: at least 80%) | 94.9% of 4,718 flops | same RTL and clock tree | `make own-checks` |
| no control output unknown after reset | none, on the RTL and the final netlist (Icarus, four-state) | none on B0's netlist | `make own-checks`, `make xcheck-b0` |
| 12 scan chains within 10%, shift through every chain | shift simulation passes on the final netlist | passes on B0's netlist | `make own-checks`, `make scan-sim-b0` |
| outline 52% utilization, 1.25:1, pins and orientation | 328.27 x 262.71 um core, 52.0% of the first freeze's area, 1.250, north pins in order | kept (sign-off `frozen`) | `make own-checks` (floorplan on the final database) |
| mutants (at least 85%, control at least 70%) | 26 of 30 caught (86.7%), 20 of 20 in control; the four survivors are argued or proved equivalent in doc/survivors.rst | same RTL | sign-off `mutants`, `make mutant-proofs` |
| coverage of lines and branches at least 90% | 98.7% lines, 96.6% branches | same RTL | sign-off `coverage`, also in CI |

The figures of both revisions come from `make signoff` at commit 8b03642 (runs/signoff_run.rst), run from a clean checkout with an empty build folder: `signoff run signoff/digne_lpm.toml -j 14 --record` and `make own-checks` for A0, `signoff run signoff/digne_lpm_eco.toml -j 14 --record` and B0's own checks for B0. The commits after 8b03642 change documents and run records only, and `runs/signoff.csv` holds the figures as that run wrote them. The stages ran at `THREADS=8`, the routes and repairs at `ECO_THREADS=14`. The macro has a typical-only Liberty view, so every timing, power and IR figure through a macro is an estimate.

Closed: the specification and review table, the reference model, the full RTL with its bench, mutant and coverage checks (coverage and the survivor proofs in CI), the constraints by mode for both revisions, the whole flow to GDS with scan, clock tree, routing, post-route repair with 15 ps of hold margin and the core clock's spread trimmed on the extraction, the ECO stage with its own checks and its later rounds, routed while a routed extraction misses a limit (B0 passes sign-off), the hand-off views for both revisions with stand-alone SDCs per mode and corner, the project's own post-layout checks with their self-tests, release 1.0 on the first freeze, release 2.0 on the second, the AHB port's reset mend with its bench run, the second freeze and its layout, signed off at both revisions by one `make signoff` from a clean checkout, the macro clock offset met by the clock tree stage's macro hook-up (a driver of its own for each macro, on a leaf ahead of the target), B0's checks of A0's kind inside a `make signoff`, and the interface and plan corrections on command times (short commands included), sweeps, held lookups, STATUS, the end of a core reset, scan input and the lookup rate by `LANES` (runs/command_times.rst), and B0's second-round hold target in the ECO plan.

Open:

- the held route of the ECO detailed routes (opt-in, runs/held_route.rst) does not keep the M2 and M3 corner-to-corner spacing between its new wires and the held ones, which the router reads as special wiring; it needs that spacing kept or repaired before it can serve sign-off. The default route leaves every net free;
- the north-edge pins against the dispatcher are pending hand-off: the top-level owner compares the abstract's pins with the written order by `make pin-order-check` (doc/integration.rst);
- the repair's wire-load estimate for the nets that it changes: 15 ps of hold margin in the post-route round became 7.4 ps after its route and 10.7 ps at sign-off (runs/signoff_run.rst);
- four surviving mutants. No legal stimulus reaches a port from any of them (doc/survivors.rst). `make mutant-proofs` proves lane 1's `cover_q` mutant equivalent, proves lane 0's `leaf_step` mutant only under the cover chain rule, which it assumes, and proves that the entry 7 mutant differs for one cycle only. The four-entry quarantine bound behind entries 5 and 7 rests on an argument and simulation, not on a proof;
- the cell count stays 28% under the planned 48,000 at the largest accepted lane count.

## Tools

These must be installed: `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys (with `read_slang`), SBY with Yices, Verilator 5, Icarus Verilog, KLayout, Python 3 and `flock` (util-linux).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, mutants and coverage in signoff, the survivor proofs and their self-test, the self-test of the held route's patch reader, the self-test of B0's round judge (`make eco-round-selftest`), the flow through global placement, the early sign-off run, the floorplan check and its self-test |
| `make signoff` | both revisions from the RTL: A0's back end to GDS, then two branches side by side: `make signoff-a0` (A0's views, `signoff run signoff/digne_lpm.toml` with its figures written to `runs/signoff.csv`, own checks) and `make signoff-b0` (the ECO on A0's database, B0's views, `signoff run signoff/digne_lpm_eco.toml`, the ECO's own checks); the sign-off runs and the ECO's detailed routes take turns on `build/signoff.lock`, so that no two large jobs share the memory |
| `make model` | the reference model's own tests |
| `make bench-measure` | one testbench run outside the bench list, by default the command-time measurement mode (`BENCH_TEST`, `BENCH_LANES`, `BENCH_SEED`; runs/command_times.rst) |
| `make bench` | signoff's lock, design, bench, mutant and coverage checks |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, each saving a database under `build/flow` |
| `make scan`, `make cts`, `make route`, `make finish`, `make gds` | the back-end stages under `build/backend` |
| `make route-eco`, `make final-eco` | the post-route repair round and the last ECO on the routed database, each with a detailed route with every net free to the router (part of `make backend`); `ECO_HELD_ROUTE=1` on the command line routes only the changed nets with every other wire held as special wiring (`flow/eco_route.tcl`), which is off by default since its A0 failed sign-off's corner spacing (runs/held_route.rst) |
| `make backend` | the back end to GDS, the layout picture and the scan shift simulation with its self-test |
| `make eco` | B0: the hold and transition ECO on A0's routed database, its detailed route, the later rounds on each routed extraction while it misses a limit (`flow/eco_round.py`), GDS and `runs/eco_touched.txt` |
| `make views` | the hand-off views of both revisions under `build/views/a0` and `build/views/b0`: GDS, abstract LEF, SS and FF Liberty, netlist, SPEF and SDC per mode and corner, each corner written in a session of its own |
| `make pin-order-check` | compares the A0 abstract's north pins with the written order (for the top-level owner) |
| `make own-checks` | the project's own checks on A0 (four-state X check, Vt mix, clock-gated share, clock transition and skew, macro clock offset, scan shift, floorplan on the final database) and their self-tests; a miss is open while its key stands in `signoff/pending` |
| `make xcheck-b0`, `make layout-checks-b0`, `make clock-checks-b0`, `make scan-sim-b0` | the same checks on B0's netlist, database and extraction; with `make eco-checks` (cells touched, hold-buffer area, supply shapes) they are B0's own checks in `make signoff-b0` |
| `make mutant-proofs`, `make mutant-proofs-selftest` | SBY proofs behind the surviving mutants, and their controls, which must fail |
| `make def-patches-selftest` | the (opt-in) held route's DEF patch reader on a small DEF and on two broken ones, which it must reject |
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
| `doc/` | plan, interface, design review, ECO plan, integration, surviving mutants |
| `formal/` | proof wrappers and SBY files for the surviving mutants |
| `runs/` | run table, records, the layout picture and `signoff.csv` |
| `tests/cases/` | the project's own test inputs |
