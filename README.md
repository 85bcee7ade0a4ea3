# Digne-LPM

Digne-LPM is one longest-prefix-match slice of a router's forwarding table, in ASAP7 at 893 MHz. It holds up to 8,192 routes with 64-bit keys as a path-compressed binary tree in four banks of three fakeram7_2048x39 macros, answers lookups with 14 search lanes, and takes insert, delete and find commands through an update engine that changes the tree under running lookups. An AHB-Lite port on a 400 MHz fabric clock gives status and counters. The specification is in `doc/plan.rst` (tree rules, pipeline, clocking, floorplan) and `doc/interface.rst` (ports, registers, pin order).

![placed layout](runs/placed.png)

## Status

The base revision is not signed off. The RTL, model and testbench are complete at full size, and the flow runs through placement in CI. Scan insertion, the clock tree and global routing have run once; detailed routing had not converged when the last run was stopped, so there is no GDS and no full sign-off run yet.

| target (specification) | measured | run |
|---|---|---|
| 8,192 routes, full only at 8,192 | 8,192 done, then full, with and without the default route | bench `+test=full`, `+test=full_default` |
| at most 8.0 cycles per lookup at 20 reads or more | 7.04 cycles at 22.2 reads | signoff `--only lock,design,bench`, commit 46dfd8f |
| result within 3n + 4 cycles | 3n + 3 on isolated lookups | bench `+test=basic` |
| about 48,000 cells, `LANES` 10 to 14 | 33,910 at `LANES` 14 (synthesis), 35,971 after placement repair | `make trial`, `make place` |
| core clock 1.1198 ns at SS with 5% OCV | placed WNS +20.6 ps, TNS 0 (ideal clocks) | `make place`, commit b92776a |
| SLVT at most 25% of instances | 5.2% after placement | `make place` |
| outline 52% utilization, 1.25:1 | 328.10 x 262.44 um core, 52.0%, 1.250 | `make floorplan` |
| mutants 26 of 30 caught, 14 of 20 in control | 27 of 30 and 20 of 20 | signoff `--only lock,design,bench,mutants,coverage`, commit dc5646b |
| coverage of lines and branches at least 90% | passed | the same run |
| setup at SS after the clock tree | -69.6 ps, TNS -116.5 ps (from `result_ready`) | `make cts`, runs/backend_first_pass.rst |
| hold at SS and FF after the clock tree | +11.5 ps, +2.9 ps | the same run |
| clock nets at most 80 ps transition | 165.7 ps at one gated branch | the same run |
| 12 scan chains within 10% | 393 to 394 flops each | `make scan` |
| routing without overflow | global route: no overflow; detailed route not finished | `make route` |
| routed setup and hold in both modes, IR drop, DRC, LVS | not run | |

Figures come from the commits named in the table, and the back-end figures from the first run of the stages in `flow/backend.mk` as committed with them. The macro has a typical-only Liberty view, so every timing figure through a macro is an estimate.

Closed: the specification and review table, the reference model, the full RTL with its bench and mutant check, the constraints and the flow through placement, and the five cases of the second review (doc/design_review.rst, R-1 to R-5).

Open (nothing stands in `signoff/pending` yet, since no full sign-off run has been made):

- detailed routing, GDS and the full `signoff run` in modes func and shift, with the project's own post-layout scripts (scan shift simulation, four-state check, Vt mix, clock-gated share, outline and pins, clock skew);
- the RTL change for the `result_ready` path and the clock tree's gated branches (runs/backend_first_pass.rst);
- coverage joins CI at RTL freeze, which is not declared yet;
- the cell count stays 29% under the planned 48,000 at the largest accepted lane count, without padding (`runs/synthesis_trial.rst`).

## Tools

These must be installed: `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench and mutants in signoff, the flow through global placement, the early sign-off run, the floorplan check and its self-test |
| `make model` | the reference model's own tests |
| `make bench` | signoff's lock, design, bench and mutant checks |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, each saving a database under `build/flow` |
| `make trial` | synthesis at `LANES` 10, 12 and 14 |
| `make scan`, `make cts`, `make route`, `make finish`, `make gds` | the back-end stages under `build/backend` (first pass, not complete) |
| `make bitcount` | bits between top-level instances |

`build/` is a scratch folder. A stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `digne_lpm` |
| `tb/` | testbench, the macro's simulation model, a clock-gate stand-in for quick simulations |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | floorplan check, bit counts, synthesis report |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, design review |
| `runs/` | run table and records |
| `tests/cases/` | the project's own test inputs |
