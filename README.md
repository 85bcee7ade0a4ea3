# Digne-LPM

Digne-LPM is one longest-prefix-match slice of a router's forwarding table, in ASAP7 at 893 MHz. It holds up to 8,192 routes with 64-bit keys as a path-compressed binary tree in four banks of three fakeram7_2048x39 macros, answers lookups with 14 search lanes, and takes insert, delete and find commands through an update engine that changes the tree under running lookups. An AHB-Lite port on a 400 MHz fabric clock gives status and counters. The specification is in `doc/plan.rst` (tree rules, pipeline, clocking, floorplan) and `doc/interface.rst` (ports, registers, pin order).

![floorplan](runs/floorplan.png)

The picture is drawn from the final A0 database of the uninterrupted run at 4520e3b (`make floorplan-picture`): macros by bank (B) and column (C), standard cells coloured by unit (most cells lost their module names in flat synthesis and take the unit of the register they feed), pins on their edges. The routed layout is in runs/layout.png.

## Status

The base revision A0 is closed. `make signoff`, started at commit 4520e3b in a fresh clone with an empty build folder, ran A0's part (`make signoff-a0`) without interruption from the RTL to its verdict in 5 h 4 min: `SIGNOFF PASS digne_lpm: 28 passed`, and every own check and self-test passed, with `signoff/pending` empty (runs/uninterrupted_run.rst). The sixth pass's clock transition miss is gone, since the post-route trim now puts a BUFx8 in front of a macro clock pin (66.9 ps at SS at worst).

The ECO revision B0 is not signed off at that commit. The run's B0 part was stopped after its first repair session had started, because B0's two detailed routes and its sign-off run could not end within the session. On the sixth pass's A0, B0's first round touched 492 cells (1.16% against 4%), kept the supply shapes and routed clean, but left 25 scan-enable pins over 120 ps at SS, and its sign-off run ended SIGNOFF FAIL on `electrical` alone. A trial of its second round on that database left no pin over 120 ps at SS, TT or FF and hold +4.8 ps at FF with 10 ps of uncertainty, but was not signed off (runs/backend_sixth_pass.rst). Release 1.0 has not been made. A0's part alone took 5 h, so the whole run does not fit a session yet.

The RTL is frozen at commit 9559f2c: 34,131 cells and 4,181.0 um2 of standard cells after synthesis, a core of 328.27 x 262.71 um at 52% utilization and 1.25:1, and a die of 332.59 x 267.03 um (88,810 um2), which the floorplan takes as fixed figures. A later RTL change needs a reason from a report, a review or a failing test.

| target (specification) | A0, uninterrupted run at 4520e3b | run |
|---|---|---|
| 8,192 routes, full only at 8,192 | 8,192 done, then full, with and without the default route | bench `+test=full`, `+test=full_default` |
| at most 8.0 cycles per lookup at 20 reads or more | 7.04 cycles at 22.2 reads | sign-off `bench` |
| result within 3n + 4 cycles | 3n + 3 on isolated lookups | bench `+test=basic` |
| about 48,000 cells, `LANES` 10 to 14 | 34,131 at `LANES` 14 after synthesis, 42,368 placed, 29% under the estimate without padding | `make synth`, runs/synthesis_trial.rst |
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.1198 ns | +55.1 ps in func, +953.0 ps in shift | sign-off `slack` |
| hold at SS and FF, 5 ps uncertainty | +1.3 ps at FF, +10.8 ps at SS, both modes | sign-off `slack` |
| signal transition at most 160 ps | 143.6 ps at SS, 128.6 ps at TT, 128.9 ps at FF | sign-off `electrical` |
| clock nets at most 80 ps | 66.9 ps at SS, 56.0 ps at FF; sign-off's 60 ps at TT met (59.4 ps) | `make own-checks`, sign-off `clocks` |
| port registers within sign-off's skew window | 19.8 ps at SS against 56.0 ps (core clock) | sign-off `clocks` |
| core-clock spread (own, 10% of the period) | 100.2 ps at SS, 70.4 ps at FF, insertion 352.0 to 452.3 ps at SS | `make own-checks`, runs/closing_excerpts_ss.txt |
| macro clock offset (own, 30 ps) | -24.2 to +12.1 ps at SS, -15.6 to +14.4 ps at FF | `make own-checks` |
| IR drop at most 2% per rail, 3 mW per macro | 0.51% VDD, 0.44% VSS, supplies at the M7 pins (estimate: typical-only macro) | sign-off `ir` |
| power on the workload | 72.0 mW at TT (estimate) | sign-off `power` |
| DRC and LVS | both passed; LVS traces the metal to the cell pins (the kit has no LVS deck) | sign-off `drc`, `lvs` |
| SLVT at most 25% of instances | 5.2% of the logic instances | `make own-checks` |
| clock-gated share (plan: at least 80%) | 94.9% of 4,718 flops | `make own-checks` |
| no control output unknown after reset | none, on the RTL and the final netlist (Icarus, four-state) | `make own-checks` |
| 12 scan chains within 10%, shift through every chain | shift simulation passes on the final netlist | `make own-checks` |
| outline 52% utilization, 1.25:1, pins and orientation | 328.27 x 262.71 um core, 52.0%, 1.250, north pins in order | `make own-checks` (floorplan on the final database) |
| mutants (at least 85%, control at least 70%) | 26 of 30 caught (86.7%), 20 of 20 in control; the four survivors are argued or proved equivalent in doc/survivors.rst | sign-off `mutants`, `make mutant-proofs` |
| coverage of lines and branches at least 90% | 99.2% lines, 97.1% branches | sign-off `coverage`, also in CI |

The A0 figures come from the uninterrupted run at commit 4520e3b (`make signoff`, whose A0 part ran `signoff run signoff/digne_lpm.toml -j 14 --record` and `make own-checks`; figures in `runs/signoff.csv`). The stages ran at `THREADS=8`, the main route and the post-route repairs at `ECO_THREADS=14`. The macro has a typical-only Liberty view, so every timing, power and IR figure through a macro is an estimate.

Closed: the specification and review table, the reference model, the full RTL with its bench, mutant and coverage checks (coverage and the survivor proofs in CI), the constraints by mode for both revisions, the whole flow to GDS with scan, clock tree, routing, post-route repair and the core clock's spread trimmed on the extraction, the ECO stage with its own checks, the hand-off views for both revisions with stand-alone SDCs per mode and corner, the project's own post-layout checks with their self-tests, the RTL freeze, and A0's closure: SIGNOFF PASS digne_lpm with every own check passing from one uninterrupted run at commit 4520e3b.

Open:

- B0 is not signed off. Its second round has run only as a trial on the sixth pass's database, and no B0 has been built from the closed A0;
- release 1.0: the whole `make signoff` does not fit a session yet (A0's part took 5 h 4 min, the aim was 3.5 h, and its four detailed routes took 3 h of it), so there is no release run, no `--release` run and no `v1.0` tag;
- the north-edge pins against the dispatcher are pending hand-off: the top-level owner compares the abstract's pins with the written order by `make pin-order-check` (doc/integration.rst);
- the repair's wire-load estimate for the nets that it changes;
- four surviving mutants. No legal stimulus reaches a port from any of them (doc/survivors.rst). `make mutant-proofs` proves lane 1's `cover_q` mutant equivalent, proves lane 0's `leaf_step` mutant only under the cover chain rule, which it assumes, and proves that the entry 7 mutant differs for one cycle only. The four-entry quarantine bound behind entries 5 and 7 rests on an argument and simulation, not on a proof;
- the cell count stays 29% under the planned 48,000 at the largest accepted lane count.

## Tools

These must be installed: `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys (with `read_slang`), SBY with Yices, Verilator 5, Icarus Verilog, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, mutants and coverage in signoff, the survivor proofs and their self-test, the flow through global placement, the early sign-off run, the floorplan check and its self-test |
| `make signoff` | both revisions from the RTL: `make signoff-a0` (A0's back end, views, `signoff run signoff/digne_lpm.toml` with its figures written to `runs/signoff.csv`, own checks), then `make signoff-b0` (the ECO on A0's database, B0's views, `signoff run signoff/digne_lpm_eco.toml`, the ECO's own checks) |
| `make model` | the reference model's own tests |
| `make bench` | signoff's lock, design, bench, mutant and coverage checks |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, each saving a database under `build/flow` |
| `make scan`, `make cts`, `make route`, `make finish`, `make gds` | the back-end stages under `build/backend` |
| `make route-eco`, `make final-eco` | the post-route repair round and the last ECO on the routed database; each routes only the nets it changes, with every other wire kept (part of `make backend`) |
| `make backend` | the back end to GDS, the layout picture and the scan shift simulation with its self-test |
| `make eco` | B0: the hold and transition ECO on A0's routed database, its detailed route, GDS and `runs/eco_touched.txt` |
| `make views` | the hand-off views of both revisions under `build/views/a0` and `build/views/b0`: GDS, abstract LEF, SS and FF Liberty, netlist, SPEF and SDC per mode and corner, each corner written in a session of its own |
| `make pin-order-check` | compares the A0 abstract's north pins with the written order (for the top-level owner) |
| `make own-checks` | the project's own checks (four-state X check, Vt mix, clock-gated share, clock transition and skew, macro clock offset, scan shift, floorplan on the final database) and their self-tests; a miss is open while its key stands in `signoff/pending` |
| `make mutant-proofs`, `make mutant-proofs-selftest` | SBY proofs behind the surviving mutants, and their controls, which must fail |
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
