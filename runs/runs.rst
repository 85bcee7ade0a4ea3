Runs
====

One row for each run that decided something. Timing is at SS, func mode, with 5% OCV (10% on the macros) and 34 ps of setup uncertainty. Before the clock tree the clocks are ideal and the parasitics are placement estimates. The macro has a typical-only view, so every figure through a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - standard-cell area
     - record
   * - synthesis trial, LANES 10, 12, 14
     - b92776a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,193 / 3,700 / 4,136 um2
     - synthesis_trial.rst
   * - placement, LANES 12
     - working tree before 249a391
     - placement with repair
     - +5.1 ps
     - 0
     - not run
     - not run
     - not run
     - 
     - synthesis_trial.rst
   * - placement, LANES 14
     - b92776a
     - placement with repair
     - +20.6 ps
     - 0
     - not run
     - not run
     - not run
     - 4,132 um2 synthesized
     - placement_lanes14.rst
   * - scan and clock tree, LANES 14
     - ba8cac6
     - clock tree with repair
     - -69.6 ps
     - -116.5 ps
     - +11.5 ps SS, +2.9 ps FF
     - 
     - 
     - 
     - backend_first_pass.rst
   * - global and detailed route, LANES 14
     - ba8cac6
     - detailed route, finished
     - -124.3 ps
     - -2,481.6 ps
     - -7.7 ps SS, -47.7 ps FF
     - 0
     - 0
     - 
     - backend_first_pass.rst
   * - first full sign-off run (first routed database)
     - 1b24639 layout
     - signoff run, all checks
     - -467.9 ps (scan_in[11])
     - 
     - -150.7 ps (lockup latch)
     - 
     - 0 (drc passed)
     - 5,242.2 um2
     - signoff_first_full.rst
   * - bench, LANES 12
     - 249a391
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - bench.rst
   * - bench, LANES 14
     - 46dfd8f
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - bench.rst
   * - placement, frozen RTL
     - d2a25dc
     - placement with repair
     - +9.5 ps
     - 0
     - 
     - 
     - 
     - 4,181.0 um2 synthesized
     - backend_second_pass.rst
   * - clock tree, frozen RTL
     - d2a25dc
     - clock tree with repair
     - +4.3 ps
     - 0
     - +4.3 ps SS, +2.7 ps FF
     - 
     - 
     - 
     - backend_second_pass.rst
   * - detailed route, frozen RTL
     - d2a25dc
     - detailed route, finished
     - -133.8 ps
     - -4,201.2 ps
     - -10.8 ps SS, -27.0 ps FF
     - 0
     - 0
     - 
     - backend_second_pass.rst
   * - repair after routing, first round
     - d2a25dc
     - route_eco, finished
     - -35.9 ps
     - -655.3 ps
     - +20.9 ps SS, +7.6 ps FF
     - 0
     - 0
     - 
     - backend_second_pass.rst
   * - full sign-off run, frozen RTL
     - e2a2f30
     - signoff run, all checks, both modes
     - -35.9 ps
     - -655.3 ps
     - +19.6 ps SS, +4.8 ps FF
     - 0
     - 0 (drc passed)
     - 5,429.5 um2
     - backend_second_pass.rst
   * - clock tree, third pass (gates balanced on one target)
     - 1580282
     - clock tree with repair
     - +9.6 ps
     - 0
     - +12.5 ps SS, +4.6 ps FF
     - 
     - 
     - 
     - backend_third_pass.rst
   * - detailed route, third pass
     - 1580282
     - detailed route, finished
     - -56.2 ps
     - -1,302.5 ps
     - +19.2 ps SS, +3.1 ps FF
     - 0
     - 0
     - 
     - backend_third_pass.rst
   * - repair after routing, third pass, second attempt
     - 6a629c6
     - route_eco, finished with routing violations
     - +7.4 ps
     - 0
     - +9.5 ps SS, -4.7 ps FF
     - 0
     - 1,005
     - 
     - backend_third_pass.rst
   * - repair after routing, third pass, first round, full detailed route
     - c104a98
     - route_eco
     - +4.3 ps
     - 0
     - +11.8 ps SS, -5.2 ps FF
     - 0
     - 0
     - 
     - backend_third_pass.rst
   * - repair after routing, third pass, second round
     - f37b2b0
     - route_eco2
     - +11.7 ps
     - 0
     - +11.7 ps SS, -4.9 ps FF
     - 0
     - 0
     - 
     - backend_third_pass.rst
   * - sign-off run, third pass
     - f37b2b0
     - signoff, SIGNOFF FAIL (routing, lvs, parasitics: 3 open nets; hold FF)
     - +25.0 ps
     - 0
     - -6.0 ps FF
     - 
     - passed
     - 5,359.4 um2
     - backend_third_pass.rst
   * - repair after routing, fourth pass, first round
     - d5b3d55
     - route_eco
     - +7.2 ps
     - 0
     - +12.1 ps SS, -5.5 ps FF
     - 0
     - 0
     - 
     - backend_fourth_pass.rst
   * - repair after routing, fourth pass, second round
     - d5b3d55
     - route_eco2
     - +24.6 ps
     - 0
     - +17.2 ps SS, +0.9 ps FF
     - 0
     - 0
     - 
     - backend_fourth_pass.rst
   * - sign-off run, fourth pass
     - d5b3d55
     - signoff, SIGNOFF FAIL (routing, lvs, parasitics, slack on stale pending rows; electrical open, 119 pins)
     - +24.6 ps
     - 0
     - +0.9 ps FF
     - 
     - passed
     - 5,383.3 um2
     - backend_fourth_pass.rst
   * - detailed route from an empty folder, fifth pass
     - bdf9617
     - route, extracted (the third pass's figures repeated)
     - -56.2 ps
     - -1,302.5 ps
     - +19.2 ps SS, +3.1 ps FF
     - 0
     - 0
     - 
     - backend_fifth_pass.rst
   * - repair after routing, fifth pass, first round
     - 16d94fa
     - route_eco (the fourth pass's figures repeated)
     - +7.2 ps
     - 0
     - +12.1 ps SS, -5.5 ps FF
     - 0
     - 0
     - 
     - backend_fifth_pass.rst
   * - repair after routing, fifth pass, second round (midpoint buffers in clusters)
     - a2753b8
     - route_eco2
     - +25.3 ps
     - 0
     - +22.0 ps SS, +4.1 ps FF
     - 0
     - 0
     - 
     - backend_fifth_pass.rst
   * - sign-off run, fifth pass
     - a2753b8
     - signoff, SIGNOFF OPEN (electrical open, 2 pins)
     - +25.3 ps
     - 0
     - +4.2 ps FF
     - 
     - passed
     - 5,385.8 um2
     - backend_fifth_pass.rst

   * - wire estimates against the routed extraction (fifth pass's route.odb)
     - a2753b8
     - scratch session, no database written
     - -65.9 ps global route, -30.1 ps placement, -56.2 ps extracted
     - 
     - +7.5 / -5.1 / +3.1 ps FF
     - 
     - 
     - 
     - correlation.rst
   * - placement trial, density 0.40 with channel blockages
     - 0771db5 (working tree)
     - placement with repair
     - +4.0 ps
     - 0
     - not run
     - not run
     - not run
     - 
     - backend_sixth_pass.rst
   * - detailed route from an empty folder, sixth pass
     - 0771db5
     - route, extracted
     - +49.8 ps
     - 0
     - +21.9 ps SS, +3.7 ps FF
     - 0
     - 0
     - 
     - backend_sixth_pass.rst
   * - repair after routing, sixth pass, first two attempts
     - 0771db5, 6d8bc5f
     - route_eco, stopped in the detailed route (DRT-1231)
     - 
     - 
     - 
     - 
     - 
     - 
     - backend_sixth_pass.rst
   * - repair after routing, sixth pass, third and fourth attempts
     - daab285, 53e72bc
     - route_eco, in-session retry stood at 120 violations; then DRT-1231 again
     - 
     - 
     - 
     - 
     - 120
     - 
     - backend_sixth_pass.rst
   * - detail session on its own, restarted after DRT-1231, sixth pass
     - a0f189b
     - route_eco, extracted
     - +49.7 ps
     - 0
     - +21.9 ps SS, +3.6 ps FF
     - 
     - 0
     - 
     - backend_sixth_pass.rst
   * - clock tree balanced through nested gates (trial, not kept)
     - working tree at c40a834
     - cts, placement estimates
     - +4.8 ps
     - 0
     - +11.4 ps SS, +4.0 ps FF
     - 
     - 
     - 
     - backend_sixth_pass.rst
   * - post-route round with the clock trim, sixth pass
     - 75d1c69
     - route_eco, extracted
     - +53.9 ps
     - 0
     - +9.0 ps SS, -1.0 ps FF
     - 
     - 0
     - 
     - backend_sixth_pass.rst
   * - last ECO, finish and GDS, sixth pass
     - 75d1c69
     - final, extracted
     - +53.4 ps
     - 0
     - +10.8 ps SS, +1.3 ps FF
     - 
     - 0
     - 5,588.3 um2
     - backend_sixth_pass.rst
   * - sign-off of A0, sixth pass
     - 75d1c69
     - signoff run, SIGNOFF FAIL on a stale pending row only
     - +55.1 ps
     - 0
     - +10.8 ps SS, +1.3 ps FF
     - 
     - passed
     - 5,588.3 um2
     - backend_sixth_pass.rst
   * - second sign-off of A0, pending row taken out, sixth pass
     - 75d1c69
     - signoff run, SIGNOFF PASS
     - +55.1 ps
     - 0
     - +10.8 ps SS, +1.3 ps FF
     - 
     - passed
     - 5,588.3 um2
     - backend_sixth_pass.rst
   * - uninterrupted make signoff, A0 part
     - 4520e3b
     - signoff run, SIGNOFF PASS, own checks pass (B0 part stopped)
     - +55.1 ps
     - 0
     - +10.8 ps SS, +1.3 ps FF
     - 
     - passed
     - 5,588.7 um2
     - uninterrupted_run.rst
   * - make signoff, A0 and B0 (stopped at B0's own checks)
     - 6dcc5e6
     - A0: SIGNOFF PASS, own checks pass, --release PASS; B0: SIGNOFF PASS, --release PASS, own checks pass by hand
     - +55.1 ps A0, +54.2 ps B0
     - 0
     - A0 +10.8 ps SS, +1.3 ps FF; B0 +17.7 ps SS, +4.8 ps FF with 10 ps
     - 
     - passed
     - 5,588.7 um2 A0, 5,641.8 um2 B0
     - release_run.rst
   * - held route trial, last ECO's database of the run at 6dcc5e6
     - 7716082
     - detailed route, two held sessions
     - +53.4 ps
     - 0
     - +9.7 ps SS, +0.7 ps FF
     - 
     - 0 router violations
     - 
     - held_route.rst
   * - make signoff, held ECO routes (stopped in B0's first round)
     - 71b07f4
     - A0: SIGNOFF FAIL (drc: 22 M2/M3 corner-spacing markers; clocks: 62.2 ps at TT; hold -0.2 ps at FF)
     - 
     - 
     - -0.2 ps FF
     - 
     - failed
     - 
     - held_route.rst, release_run.rst
   * - make signoff, full ECO routes: the release run (3 h 25 min, uninterrupted)
     - e7e64fb
     - A0: SIGNOFF PASS, own checks pass; B0: SIGNOFF PASS, own checks pass; figures equal to 6dcc5e6
     - +55.1 ps A0, +54.2 ps B0
     - 0
     - A0 +10.8 ps SS, +1.3 ps FF; B0 +17.7 ps SS, +4.8 ps FF with 10 ps
     - 
     - passed
     - 5,588.7 um2 A0, 5,641.8 um2 B0
     - release_run.rst
   * - signoff run --release for both, on the release run's build (-j 7 each, side by side, 28 min)
     - e7e64fb
     - SIGNOFF PASS digne_lpm (29 passed), SIGNOFF PASS digne_lpm_eco (30 passed); tag v1.0
     - +55.1 ps A0, +54.2 ps B0
     - 0
     - A0 +1.3 ps FF; B0 +4.8 ps FF with 10 ps
     - 
     - passed
     - 5,588.7 um2 A0, 5,641.8 um2 B0
     - release_run.rst
   * - B0's checks of A0's kind on the release run's B0 (checkout 1dc940c, B0's files held)
     - 1dc940c
     - X check, Vt mix, gated share, clock checks, scan shift: all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - release_run.rst
   * - command times, held lookups, AHB at the end of a core reset, lookup rate at LANES 10 to 14 (``make bench-measure``)
     - 19cd224 (RTL)
     - RTL simulation: full-table sweep 28,704 to 28,828 cycles alone, 36,414 to 36,562 with lookups; 0/1 over the table 101,660 and up to 124,989; LANES + 2 lookups held; workload 8.27 to 8.33 cycles per lookup at LANES 10, 7.00 to 7.09 at 14
     - 
     - 
     - 
     - 
     - 
     - 
     - command_times.rst
   * - make signoff from an empty build, second freeze (mended AHB port, 15 ps post-route hold margin)
     - 19cd224
     - stopped in the post-route round: a port-register clock buffer's net had no guides; main route clean
     - +49.2 ps (main route, extracted)
     - 0
     - +4.4 ps FF (main route, extracted)
     - 
     - 0 router violations
     - 34,505 cells, 4,234.0 um2 synthesized
     - second_freeze_run.rst
   * - make signoff continued from the post-route round (build of the run at 19cd224)
     - 1225d38
     - A0 back end to GDS; A0 sign-off failed design, mutants, gatesim, power, ir (bench with a LANES override); every layout and timing check passed; B0's ECO to its views
     - +51.8 ps A0
     - 0
     - A0 +12.3 ps FF, +19.2 ps SS
     - 
     - passed
     - 5,770.3 um2 A0
     - second_freeze_run.rst
   * - make signoff, clean clone on the build of the run at 1225d38 (no stage rebuilt)
     - d59f4d4
     - SIGNOFF PASS digne_lpm: 28 passed, own checks pass but the macro clock offset (open); SIGNOFF PASS digne_lpm_eco: 29 passed, own checks pass but the macro clock offset (open)
     - +51.8 ps A0, +51.8 ps B0
     - 0
     - A0 +12.3 ps FF, +19.2 ps SS; B0 +3.2 ps FF with 10 ps
     - 
     - passed
     - 5,770.3 um2 A0, 5,818.5 um2 B0
     - second_freeze_run.rst
   * - clock tree stage alone with the macro hook-up mend (a BUFx8 per macro on a leaf ahead of the target), on the scan database of the run at 19cd224
     - 0571809 (flow/cts.tcl)
     - clock tree: 12 macros -24.2 to +3.5 ps from the mean flop arrival (placement estimates), against -24.1 to +104.0 ps with the old hook-up
     - 
     - 
     - 
     - 
     - 
     - 
     - clean_run.rst
   * - short command times (``make bench-measure``)
     - 0770029 (RTL of 19cd224)
     - RTL simulation: finds 3n + 6, 3n + 5 to a leaf of another class, 2 reading nothing; inserts without sweep up to 2(3n + 6) + 12
     - 
     - 
     - 
     - 
     - 
     - 
     - command_times.rst
   * - make signoff from an empty build folder in a clean clone, without a restart
     - 0770029
     - SIGNOFF PASS digne_lpm: 28 passed, own checks passed; SIGNOFF FAIL digne_lpm_eco: 28 passed, failed electrical (3 pins over 120 ps at SS)
     - +52.0 ps A0, +52.1 ps B0
     - 0
     - A0 +10.7 ps FF, +19.0 ps SS; B0 +5.0 ps FF with 10 ps
     - 0 (main route)
     - passed
     - 5,733.4 um2 A0, 5,783.0 um2 B0
     - clean_run.rst
   * - B0's later rounds, stop when a repair finds nothing (trial, stopped in round 4's detailed route), on a copy of the build folder of the run at 0770029
     - 9443c4b
     - rounds 2 and 3 routed, round 4's repair: one load at 110.4 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - b0_rounds_run.rst
   * - ``make signoff-b0``, B0's later rounds routed while a limit is missed, on a copy of the build folder of the run at 0770029
     - f6756b5
     - SIGNOFF PASS digne_lpm_eco: 29 passed, own checks passed (B0 is round 3); not one clean ``make signoff``
     - +51.8 ps B0
     - 0
     - B0 +5.0 ps FF, +14.0 ps SS with 10 ps
     - 
     - passed
     - 5,783.6 um2 B0
     - b0_rounds_run.rst
   * - ``make signoff`` from an empty build folder in a clean clone, without a restart
     - 8b03642
     - SIGNOFF PASS digne_lpm: 28 passed; SIGNOFF PASS digne_lpm_eco: 29 passed (B0 is round 3); own checks of both passed
     - +52.0 ps A0, +51.8 ps B0
     - 0
     - A0 +10.7 ps FF, +19.0 ps SS; B0 +5.0 ps FF, +14.0 ps SS with 10 ps
     - 0 (main route)
     - passed
     - 5,733.4 um2 A0, 5,783.6 um2 B0
     - signoff_run.rst
   * - release bars (``signoff run --release``) on the build of ``make signoff`` at 8b03642
     - 8b03642
     - SIGNOFF PASS digne_lpm: 29 passed; SIGNOFF PASS digne_lpm_eco: 30 passed; record 21 of 21 each
     - +52.0 ps A0, +51.8 ps B0
     - 0
     - A0 +10.7 ps FF; B0 +5.0 ps FF with 10 ps
     - 
     - passed
     - 5,733.4 um2 A0, 5,783.6 um2 B0
     - signoff_run.rst

Empty cells are figures that the stage does not produce.
