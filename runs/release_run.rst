Release runs: make signoff at 6dcc5e6, 71b07f4 and e7e64fb
==========================================================

The release run of release 1.0 is ``make signoff`` at e7e64fb (tag ``v1.0``), recorded under
"Runs after 6dcc5e6" below with its stage times and release bars. The run at 6dcc5e6, recorded
first, passed both sign-off runs but was stopped before its end; the run at 71b07f4 failed A0's
sign-off.

Run at 6dcc5e6
--------------

``make signoff`` ran in a fresh clone of commit 6dcc5e6 with an empty build folder on a newly
laid machine (15 cores, 47 GB), from 08:54:53. Both sign-off runs passed, but the run was stopped at
13:20:17 (4 h 25 min), during B0's own checks, and so it is not the release run (below). Nothing else ran
beside it but the scratch trial of the held route in runs/held_route.rst (4 threads, 11:00 to
11:22, stopped by a watchdog if free memory fell under 6 GB; it was not stopped) and, from
12:45:43, ``signoff run signoff/digne_lpm.toml --release``. The stages ran at ``THREADS=8``, the
routes and repairs at ``ECO_THREADS=14``, the sign-off runs at ``SIGNOFF_JOBS=14``.

Verdicts::

   SIGNOFF PASS digne_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS digne_lpm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks passed or open              (A0, every check and self-test passing, signoff/pending empty)

Stage times
~~~~~~~~~~~

Read from the times of each stage's output files in the build folder; minutes from the start.

.. list-table::
   :header-rows: 1

   * - stage
     - ends at
     - wall time
     - notes
   * - synthesis, floorplan, pins, taps, grid
     - 0.9
     - 0.9 min
     - 34,131 cells
   * - global placement, placement with repair
     - 7.2
     - 6.3 min
     -
   * - scan, clock tree with repair
     - 16.0
     - 8.8 min
     -
   * - main route (global route, two repair passes, detailed route, fill, extraction)
     - 73.1
     - 57.1 min
     - detailed route 33.5 min at 14 threads, 13,319 violations after its first pass, then 0;
       peak 29.4 GB
   * - post-route round: repair
     - 76.4
     - 3.3 min
     - 130 nets without wires
   * - post-route round: detailed route
     - 104.6
     - 28.2 min
     - held route 5.8 min, 161 violations to 4 shorts on M2 that named no kept net with a wire
       (see below); full route stopped on DRT-1231 at ``g_lane\[5\].u_lane.key_q\[32\]$_DFF_P_/SE``
       after 3.0 min; full route with that flop's nets freed, 0 violations
   * - last ECO: repair
     - 108.0
     - 3.4 min
     - 38 nets without wires
   * - last ECO: detailed route
     - 131.8
     - 23.8 min
     - held route 2.5 min, one short left (``_25825_`` against a new hold buffer's net), not
       named; full route, 83 violations to 0
   * - finish, GDS, layout picture, scan shift simulation
     - 134.0
     - 2.2 min
     -
   * - A0 views
     - 138.4
     - 4.4 min
     -
   * - A0 sign-off run (beside B0's first round)
     - 174.8
     - 36.4 min
     - SIGNOFF PASS digne_lpm, 28 passed
   * - A0 own checks
     - 181.6
     - 6.8 min
     - every check and self-test passes
   * - B0 first round: repair on A0's extraction
     - 142.2
     - 10.1 min
     - 488 cells touched, 911 nets without wires
   * - B0 first round: detailed route
     - 195.1
     - 52.9 min
     - held route stopped by the kernel for want of memory after 18.4 min (over 30 GB beside
       A0's sign-off run); the full route waited on the sign-off lock until A0's sign-off run had
       ended (174.8), then its detailed route took 15.1 min to 0 violations, peak 27.4 GB
   * - B0 second round: repair on B0's extraction
     - 198.8
     - 3.7 min
     - 4 transition buffers; 492 cells touched in all (1.16% of 42,368, budget 1,694)
   * - B0 second round: detailed route
     - 223.1
     - 24.3 min
     - held route 4.9 min, 3 shorts on M2 against kept nets, not named; full route, 0
       violations
   * - B0 GDS, touched list, views
     - 229.0
     - 5.9 min
     -
   * - B0 sign-off run
     - 259.4
     - 30.4 min
     - SIGNOFF PASS digne_lpm_eco, 29 passed
   * - B0 own checks
     - 265.4
     - stopped
     - ``make views-b0`` began to build B0 again (below)

The machine ran the same flow as the uninterrupted run at 4520e3b up to A0's sign-off
(runs/uninterrupted_run.rst), at the same thread counts, and gave the same A0: every figure in
``runs/signoff.csv`` came out equal, and so did the own checks' (worst clock pin 66.9 ps at SS,
core-clock spread 100.2 ps at SS). It was faster: the main route's detailed route took 33.5 min
against 1 h 21 min with other runs sharing the cores.

The held route in this run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit's held route did not save time: every held session fell back to the route with every
net free. In each, the few violations left after 10 passes were shorts between a changed net and
a kept one, but the router's writer had taken the kept net's wire off, so the session named no
kept net to free and the recipe fell back. The fix (each held net's wire detached for the route
and attached after it) came after this run, with its trial in runs/held_route.rst; so did the
sign-off lock on every ECO route, after B0's first held route (911 nets) was stopped by the kernel
beside A0's sign-off run. The fallback is the flow's own path, so the run went on without a stop.

Why the run was stopped
~~~~~~~~~~~~~~~~~~~~~~~

B0's own checks (``scripts/own_checks.py --eco``) call ``make views-b0``, ``make eco-checks`` and
``make eco-checks-selftest``. The first of these started B0's first detailed route again. Under
``make -j 2`` the stamp rules of B0's stages (``eco_first_detail.sha256`` and the two after it)
had run beside the stages that write the databases which those stamps hash, so they hashed
missing or unfinished files; the stamp's ``sha256sum`` failure did not stop it. The later make read
the stamps as changed, rewrote them at 259.4 min and began to rebuild. The rebuild was stopped
before it had written a database (``eco_first.odb`` and ``eco.odb`` kept their times from 195.1
and 223.1 min), and with it the run (``make signoff`` exit 2).

Since then every stamp takes the built files that it hashes as prerequisites, and a stamp whose
input is missing stops with an error (seen failing on a missing file).

Then, on the same build and by hand, with B0's databases held as they were (``make -o``
through ``scripts/own_checks.py --eco --make``):

::

   views: build/views/b0, 11 files, all 314 port bits of the netlist in both timing models, 4 SDC files without source lines or at_mean_arrival
   eco_touched: passed (511 of 42368 standard cells touched, 1.21%)
   eco_hold_area: passed (3074 hold buffers, 224.09 of 5641.83 um2 of standard cells, 3.97%)
   eco_power_grid: passed (161829 supply shapes in the base revision, 161829 in the ECO)
   PASS  eco-checks-selftest
   own checks passed or open

and the clock checks of ``scripts/clock_checks.tcl`` on B0's database and extraction::

   clock_transition: passed (worst 65.8 ps at ss on g_lane[5].u_lane.key_q[13]$_DFF_P_/CLK, worst 55.0 ps at ff ...)
   clock_skew: passed (spread core_clk 99.8 ps at ss, core_clk 70.0 ps at ff, fabric_clk 23.2 ps at ss, fabric_clk 14.5 ps at ff)
   macro_clock_offset: passed (12 macros, -25.0 to +12.3 ps at ss, -15.9 to +14.7 ps at ff)

B0's sign-off figures (report of the run)::

   setup/func/SS      +54.2 ps      hold/func/FF   +4.8 ps (10 ps of uncertainty)   hold/func/SS  +17.7 ps
   slew/func/SS       110.2 ps at place11678/A (at most 120)
   slew/func/TT       103.7 ps, slew/func/FF 106.4 ps
   clocks slew/TT     58.4 ps (at most 60)
   drop/VDD 0.51%, drop/VSS 0.44% (estimates)

``runs/eco_touched.txt`` is the list that this run's make wrote (both ECO rounds).

Release bars
~~~~~~~~~~~~

On the run's build, with ``--out`` folders of their own:

::

   signoff run signoff/digne_lpm.toml --release -j 7        12:45:43 to 13:17:26, beside B0's sign-off run
   SIGNOFF PASS digne_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/digne_lpm_eco.toml --release -j 14   13:25:40 to 13:52:14, after the stop
   SIGNOFF PASS digne_lpm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check of each compared the run's figures with ``runs/signoff.csv`` as that run had
written it (B0's rows changed from the sixth pass's: setup +54.2 ps against +54.0 ps, hold
+4.8 ps against +4.9 ps). These runs pass the release bars for the build, but they do not make
the release: the release run is one uninterrupted ``make signoff``, which this was not. No
``v1.0`` tag is set.

Runs after 6dcc5e6
------------------

Two more runs of ``make signoff``, each in a fresh clone with an empty build folder on the same
machine, at the same thread counts. The second is the release run.

At 71b07f4 (stamp fix, held route with the fixes of runs/held_route.rst), from 14:05:15. A0's back
end ended at 102.0 min, both A0 rounds routed in two held sessions each. A0's sign-off run failed:
22 corner-to-corner spacing markers on M2 and M3 (each between a net drawn in an ECO route and a
kept net, runs/held_route.rst), a clock pin at 62.2 ps at TT (at most 60) and one hold endpoint
0.2 ps short at FF. The run was stopped at 136 min, during B0's first round; the held route was
made opt-in (e7e64fb).

At e7e64fb (routes with every net free by default), from 16:22:34, with nothing else beside it
but a run of ``.ci/run`` at ``nice 19`` (16:42 to about 16:57) and a rerun of ``make backend`` on
a copy of its A0 build (18:28 to 18:30):

.. list-table::
   :header-rows: 1

   * - stage
     - ends at
     - wall time
     - notes
   * - synthesis to placement with repair
     - 9.4
     - 9.4 min
     - 34,131 cells
   * - scan, clock tree with repair
     - 19.4
     - 10.0 min
     -
   * - main route (global route, two repair passes, detailed route, fill, extraction)
     - 72.8
     - 53.4 min
     - peak 29.1 GB
   * - post-route round, repair and detailed route
     - 95.6
     - 22.8 min
     - first session stopped on DRT-1231 at ``g_lane\[5\].u_lane.key_q\[32\]$_DFF_P_/SE``, as
       on the earlier runs; the second, with that flop's nets freed, 0 violations
   * - last ECO, repair and detailed route
     - 113.8
     - 18.2 min
     - one session, 0 violations
   * - finish, GDS, layout picture, scan shift simulation
     - 116.4
     - 2.6 min
     -
   * - A0 views and sign-off run (beside B0's first repair)
     - 141.9
     - 25.5 min
     - SIGNOFF PASS digne_lpm, 28 passed
   * - A0 own checks
     - 148.2
     - 6.3 min
     - every check and self-test passes

   * - B0 first round, repair and detailed route (the route waited on the sign-off lock)
     - 158.7
     - 42.3 min from A0's back end
     - one session, 0 violations
   * - B0 second round, repair and detailed route
     - 176.8
     - 18.1 min
     - one session, 0 violations
   * - B0 GDS, touched list, views, sign-off run
     - 202.4
     - 25.6 min
     - SIGNOFF PASS digne_lpm_eco, 29 passed
   * - B0 own checks
     - 205.0
     - 2.6 min
     - views, eco checks and their self-tests pass; ``make signoff`` exit 0 at 19:47:32

The run ended uninterrupted, 3 h 25 min from its start, with both verdicts and every own check of
that commit passing: it is the release run. Both ``--record`` runs wrote figures equal to those
already in ``runs/signoff.csv`` (the file was unchanged).

A0's figures came out equal to those of the runs at 4520e3b and 6dcc5e6 (setup +55.1 ps at SS,
hold +1.3 ps at FF and +10.8 ps at SS, worst clock pin 59.4 ps at TT, IR drop 0.51%); its
``--record`` wrote the same A0 rows to ``runs/signoff.csv``. After A0's back end had ended, a
second clone at the same commit with a copy of its ``build/flow`` and ``build/backend`` ran
``make backend`` again: no stage was rebuilt (only the layout picture, whose script had a newer
date in the new checkout, and the scan shift simulation, which always runs), so the stamps held
on a finished build.

Release bars of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the build of the run at e7e64fb, in its clone, with ``--out`` folders of their own and
nothing else running (a first start at 19:54 was cut off unfinished, with no verdict)::

   signoff run signoff/digne_lpm.toml --release -j 7 --out build/signoff/release_a0
   20:04:21 to 20:31:55, beside the next
   SIGNOFF PASS digne_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/digne_lpm_eco.toml --release -j 7 --out build/signoff/release_b0
   20:04:21 to 20:30:58
   SIGNOFF PASS digne_lpm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check of each (21 of 21 items) compared the build's figures with
``runs/signoff.csv``: A0 setup +55.1 ps, hold +1.26 ps, cell area 5,588.7 um2, power 71.97 mW;
B0 setup +54.2 ps, hold +4.8 ps, cell area 5,641.8 um2, power 71.99 mW (power an estimate).
Commit e7e64fb is tagged ``v1.0``.

B0's checks of A0's kind after the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The X check, Vt mix and clock-gated share, clock checks and scan shift simulation on B0's
netlist, database and extraction came after the release commit (bf3bbaa) and were not part of
the release run. They were run on its B0 after the run, from a checkout of 1dc940c whose build
folder linked the run's ``eco/eco.v``, ``eco/eco.odb``, ``eco/eco.spef`` and
``backend/chains.txt``, with make told to hold those files (``make -o``), through
``scripts/own_checks.py --eco --only xcheck-b0 layout-checks-b0 clock-checks-b0 scan-sim-b0``
(2 min)::

   xcheck: passed (rtl and netlist, no handshake output unknown after release)
   vt_mix: passed (SLVT 2205 of 42746 logic instances, 5.2%; with fillers and taps 33049 of 1370279, 2.4%)
   gated_share: passed (4479 of 4718 flip-flops gated, 94.9%; 239 ungated in 46 groups)
   clock_transition: passed (worst 65.8 ps at ss on g_lane[5].u_lane.key_q[13]$_DFF_P_/CLK, worst 55.0 ps at ff on g_lane[5].u_lane.key_q[13]$_DFF_P_/CLK, 7399 clock pins)
   clock_skew: passed (spread core_clk 99.8 ps at ss, core_clk 70.0 ps at ff, fabric_clk 23.2 ps at ss, fabric_clk 14.5 ps at ff)
   macro_clock_offset: passed (12 macros, -25.0 to +12.3 ps at ss, -15.9 to +14.7 ps at ff)
   SCAN SHIFT PASS
   own checks passed or open

The figures equal those of the same checks on the 6dcc5e6 run's B0.
