# Digne-LPM

Digne-LPM is one longest-prefix-match slice of a router's forwarding table, in ASAP7 at 893 MHz. It holds up to 8,192 routes with 64-bit keys as a path-compressed binary tree in four banks of three fakeram7_2048x39 macros, answers lookups with 14 search lanes, and takes insert, delete and find commands through an update engine that changes the tree under running lookups. An AHB-Lite port on a 400 MHz fabric clock gives status and counters. The specification is in `doc/plan.rst` (tree rules, pipeline, clocking, floorplan) and `doc/interface.rst` (ports, registers, pin order).

![floorplan](runs/floorplan.png)

The picture is drawn from the final A0 database of the uninterrupted run at 4520e3b (the run at 6dcc5e6 gave the same A0) (`make floorplan-picture`): macros by bank (B) and column (C), standard cells coloured by unit (most cells lost their module names in flat synthesis and take the unit of the register they feed), pins on their edges. The routed layout is in runs/layout.png.

## Status

**Release 1.0: commit e7e64fb, tag `v1.0`.** Both revisions are signed off. `make signoff` at commit e7e64fb, in a fresh clone with an empty build folder, ran uninterrupted from 16:22:34 to 19:47:32 (3 h 25 min) and exited 0: `SIGNOFF PASS digne_lpm: 28 passed` and `SIGNOFF PASS digne_lpm_eco: 29 passed`, every own check and self-test of that commit passing for A0 and for B0, `signoff/pending` empty, and `--record` writing figures equal to those in `runs/signoff.csv` for both revisions. On that build, `signoff run signoff/digne_lpm.toml --release` gave `SIGNOFF PASS digne_lpm: 29 passed` and `signoff run signoff/digne_lpm_eco.toml --release` gave `SIGNOFF PASS digne_lpm_eco: 30 passed` (side by side at `-j 7`, 20:04 to 20:32). B0's checks of A0's kind on B0's netlist, database and extraction (`make xcheck-b0`, `layout-checks-b0`, `clock-checks-b0`, `scan-sim-b0`) came after the release commit (bf3bbaa); they were run on the release run's B0 build from a checkout of 1dc940c with B0's files held, after the run, and all passed (runs/release_run.rst).

Before the release run: the uninterrupted run at 4520e3b closed A0 (runs/uninterrupted_run.rst); the run at 6dcc5e6 passed both sign-off runs and both `--release` runs but was stopped at B0's own checks by a stamp race (fixed at 71b07f4); the run at 71b07f4 built A0 with the held ECO routes, whose A0 failed sign-off on 22 corner-to-corner spacing markers on M2 and M3 between new and held wires, which the router had not reported, with a clock pin at 62.2 ps at TT and 0.2 ps of hold short at FF (runs/held_route.rst); the held route is now opt-in (`ECO_HELD_ROUTE=1`). A0 came out equal, figure for figure, in the runs at 4520e3b, 6dcc5e6 and e7e64fb, and B0 equal in the runs at 6dcc5e6 and e7e64fb. B0's ECO touched 1.21% of A0's cells (511 of 42,368 against 4%), its hold buffers take 3.97% of the standard-cell area (against 8%), the supply shapes are A0's, and no signal pin reads over 120 ps at any corner.

The RTL is frozen at commit 9559f2c: 34,131 cells and 4,181.0 um2 of standard cells after synthesis, a core of 328.27 x 262.71 um at 52% utilization and 1.25:1, and a die of 332.59 x 267.03 um (88,810 um2), which the floorplan takes as fixed figures. A later RTL change needs a reason from a report, a review or a failing test.

| target (specification) | A0, release run at e7e64fb | B0, release run at e7e64fb | run |
|---|---|---|---|
| 8,192 routes, full only at 8,192 | 8,192 done, then full, with and without the default route | same RTL | bench `+test=full`, `+test=full_default` |
| at most 8.0 cycles per lookup at 20 reads or more | 7.04 cycles at 22.2 reads | 7.04 at 22.2 | sign-off `bench` |
| result within 3n + 4 cycles | 3n + 3 on isolated lookups | same RTL | bench `+test=basic` |
| about 48,000 cells, `LANES` 10 to 14 | 34,131 at `LANES` 14 after synthesis, 42,368 placed, 29% under the estimate without padding | 42,368 + 359 added | `make synth`, runs/synthesis_trial.rst |
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.1198 ns | +55.1 ps in func, +953.0 ps in shift | +54.2 ps in func, +953.1 ps in shift | sign-off `slack` |
| hold at SS and FF, 5 ps uncertainty (B0: 10 ps) | +1.3 ps at FF, +10.8 ps at SS, both modes | +4.8 ps at FF, +17.7 ps at SS, both modes, with 10 ps | sign-off `slack` |
| signal transition at most 160 ps (B0: 120 ps) | 143.6 ps at SS, 128.6 ps at TT, 128.9 ps at FF | 110.2 ps at SS, 103.7 ps at TT, 106.4 ps at FF | sign-off `electrical` |
| clock nets at most 80 ps | 66.9 ps at SS, 56.0 ps at FF; sign-off's 60 ps at TT met (59.4 ps) | 65.8 ps at SS, 55.0 ps at FF (`make clock-checks-b0` on the release run's B0, after the run); 58.4 ps at TT | `make own-checks`, sign-off `clocks` |
| port registers within sign-off's skew window | 19.8 ps at SS against 56.0 ps (core clock) | 19.7 ps at SS | sign-off `clocks` |
| core-clock spread (own, 10% of the period) | 100.2 ps at SS, 70.4 ps at FF, insertion 352.0 to 452.3 ps at SS | 99.8 ps at SS, 70.0 ps at FF (after the run, as above) | `make own-checks`, runs/closing_excerpts_ss.txt |
| macro clock offset (own, 30 ps) | -24.2 to +12.1 ps at SS, -15.6 to +14.4 ps at FF | -25.0 to +12.3 ps at SS, -15.9 to +14.7 ps at FF (after the run, as above) | `make own-checks` |
| ECO: at most 4% of cells added, resized or moved | | 1.21% (511 of 42,368) | B0 own check `eco_touched`, runs/eco_touched.txt |
| ECO: hold buffers at most 8% of standard-cell area | | 3.97% (3,074 buffers, 224.09 of 5,641.83 um2) | B0 own check `eco_hold_area` |
| ECO: power grid unchanged | | 161,829 supply shapes, all A0's | B0 own check `eco_power_grid` |
| IR drop at most 2% per rail, 3 mW per macro | 0.51% VDD, 0.44% VSS, supplies at the M7 pins (estimate: typical-only macro) | 0.51% VDD, 0.44% VSS (estimate) | sign-off `ir` |
| power on the workload | 72.0 mW at TT (estimate) | 72.0 mW at TT (estimate) | sign-off `power` |
| DRC and LVS | both passed; LVS traces the metal to the cell pins (the kit has no LVS deck) | both passed | sign-off `drc`, `lvs` |
| frozen base: ports, logic, clock tree, pins, pin order, outline | | kept (6 of 6) | sign-off `frozen` |
| SLVT at most 25% of instances | 5.2% of the logic instances | 5.2% (2,205 of 42,746), on the release run's B0, after the run | `make own-checks`, `make layout-checks-b0` |
| clock-gated share (plan: at least 80%) | 94.9% of 4,718 flops | same RTL and clock tree | `make own-checks` |
| no control output unknown after reset | none, on the RTL and the final netlist (Icarus, four-state) | none on B0's netlist (release run's B0, after the run) | `make own-checks`, `make xcheck-b0` |
| 12 scan chains within 10%, shift through every chain | shift simulation passes on the final netlist | passes on B0's netlist (release run's B0, after the run) | `make own-checks`, `make scan-sim-b0` |
| outline 52% utilization, 1.25:1, pins and orientation | 328.27 x 262.71 um core, 52.0%, 1.250, north pins in order | kept (sign-off `frozen`) | `make own-checks` (floorplan on the final database) |
| mutants (at least 85%, control at least 70%) | 26 of 30 caught (86.7%), 20 of 20 in control; the four survivors are argued or proved equivalent in doc/survivors.rst | same RTL | sign-off `mutants`, `make mutant-proofs` |
| coverage of lines and branches at least 90% | 99.2% lines, 97.1% branches | same RTL | sign-off `coverage`, also in CI |

The figures come from the release run, `make signoff` at commit e7e64fb (runs/release_run.rst): A0's part ran `signoff run signoff/digne_lpm.toml -j 14 --record` and `make own-checks`, B0's `signoff run signoff/digne_lpm_eco.toml -j 14 --record` and B0's own checks of that commit; figures in `runs/signoff.csv`, which that run left unchanged. A0's equal those of the runs at 4520e3b and 6dcc5e6, B0's those of the run at 6dcc5e6. The B0 figures marked "after the run" come from B0's checks of A0's kind, run on that build after the run (see above). The stages ran at `THREADS=8`, the routes and repairs at `ECO_THREADS=14`. The macro has a typical-only Liberty view, so every timing, power and IR figure through a macro is an estimate.

Closed: the specification and review table, the reference model, the full RTL with its bench, mutant and coverage checks (coverage and the survivor proofs in CI), the constraints by mode for both revisions, the whole flow to GDS with scan, clock tree, routing, post-route repair and the core clock's spread trimmed on the extraction, the ECO stage with its own checks, the hand-off views for both revisions with stand-alone SDCs per mode and corner, the project's own post-layout checks with their self-tests, the RTL freeze, A0's closure and B0's sign-off, and release 1.0: the release run at e7e64fb (SIGNOFF PASS digne_lpm and digne_lpm_eco, every own check of that commit passing) with both `--release` runs passing on its build, and the tag `v1.0`.

Open:

- the held route of the ECO detailed routes (opt-in, runs/held_route.rst) does not keep the M2 and M3 corner-to-corner spacing between its new wires and the held ones, which the router reads as special wiring; it needs that spacing kept or repaired before it can serve sign-off. On A0 it saved 15 min of the back end (102 against 117 min);
- B0's checks of A0's kind on B0's netlist and database (`xcheck-b0`, `layout-checks-b0`, `clock-checks-b0`, `scan-sim-b0`, part of `make signoff-b0` since bf3bbaa, after the release commit) have passed on the builds of the runs at 6dcc5e6 and e7e64fb, but not yet inside a `make signoff`;
- A0's margins are thin: hold +1.3 ps at FF and a worst clock pin of 59.4 ps at TT against sign-off's 60 ps. The same flow gives the same A0 at the pinned thread counts, but a different route (the held route's) gave -0.2 ps and 62.2 ps;
- the north-edge pins against the dispatcher are pending hand-off: the top-level owner compares the abstract's pins with the written order by `make pin-order-check` (doc/integration.rst);
- the repair's wire-load estimate for the nets that it changes;
- four surviving mutants. No legal stimulus reaches a port from any of them (doc/survivors.rst). `make mutant-proofs` proves lane 1's `cover_q` mutant equivalent, proves lane 0's `leaf_step` mutant only under the cover chain rule, which it assumes, and proves that the entry 7 mutant differs for one cycle only. The four-entry quarantine bound behind entries 5 and 7 rests on an argument and simulation, not on a proof;
- the cell count stays 29% under the planned 48,000 at the largest accepted lane count.

## Tools

These must be installed: `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys (with `read_slang`), SBY with Yices, Verilator 5, Icarus Verilog, KLayout, Python 3 and `flock` (util-linux).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, mutants and coverage in signoff, the survivor proofs and their self-test, the self-test of the held route's patch reader, the flow through global placement, the early sign-off run, the floorplan check and its self-test |
| `make signoff` | both revisions from the RTL: A0's back end to GDS, then two branches side by side: `make signoff-a0` (A0's views, `signoff run signoff/digne_lpm.toml` with its figures written to `runs/signoff.csv`, own checks) and `make signoff-b0` (the ECO on A0's database, B0's views, `signoff run signoff/digne_lpm_eco.toml`, the ECO's own checks); the sign-off runs and the ECO's detailed routes take turns on `build/signoff.lock`, so that no two large jobs share the memory |
| `make model` | the reference model's own tests |
| `make bench-measure` | one testbench run outside the bench list, by default the command-time measurement mode (`BENCH_TEST`, `BENCH_LANES`, `BENCH_SEED`; runs/command_times.rst) |
| `make bench` | signoff's lock, design, bench, mutant and coverage checks |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, each saving a database under `build/flow` |
| `make scan`, `make cts`, `make route`, `make finish`, `make gds` | the back-end stages under `build/backend` |
| `make route-eco`, `make final-eco` | the post-route repair round and the last ECO on the routed database, each with a detailed route with every net free to the router (part of `make backend`); `ECO_HELD_ROUTE=1` on the command line routes only the changed nets with every other wire held as special wiring (`flow/eco_route.tcl`), which is off by default since its A0 failed sign-off's corner spacing (runs/held_route.rst) |
| `make backend` | the back end to GDS, the layout picture and the scan shift simulation with its self-test |
| `make eco` | B0: the hold and transition ECO on A0's routed database, its detailed route, GDS and `runs/eco_touched.txt` |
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
