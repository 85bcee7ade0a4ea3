Sign-off run of the second freeze
=================================

One ``make signoff`` at commit 8b03642, from a clean checkout with an empty build folder, built
both revisions of the second freeze (RTL of commit 19cd224) from the RTL to GDS, ECOs included,
and gave SIGNOFF PASS for ``digne_lpm`` (A0) and ``digne_lpm_eco`` (B0), with every own check of
both revisions passing and ``signoff/pending`` empty. The design is signed off by this run.

The run
-------

``make signoff`` at 8b03642 ran in a fresh clone of main, with an empty build folder (a new
folder under ``/var/cache``) and an empty ``HOME``, on the same machine as the earlier runs
(15 cores, 47 GB), at ``THREADS=8``, ``ECO_THREADS=14`` and ``SIGNOFF_JOBS=14``, from 04:24:31 to
10:46:45 (6 h 22 min) without a restart, and ended with exit status 0. Nothing else ran on the
machine beside it until 10:40:29, when the release bars (below) started during B0's last own
checks.
At 8b03642 the flow is that of 0770029 (runs/clean_run.rst) with B0's later rounds of 9443c4b and
f6756b5 (runs/b0_rounds_run.rst); the commits in between change documents and run records only.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis
     - 04:25:40
     - 34,505 cells, 4,234.0 um2
   * - floorplan to placement
     - 04:34:55
     - 
   * - scan, clock tree
     - 04:46:37
     - 
   * - main route
     - 05:56:52
     - clean after one detailed-route session
   * - post-route round
     - 06:47:17
     - first detailed route stopped on DRT-1231 at ``g_lane[6].u_lane.key_q[48]/SI``, routed again by the stage's loop with that cell's nets freed; setup +50.3 ps, hold +7.4 ps at FF
   * - last ECO
     - 07:16:26
     - setup +52.0 ps, hold +10.7 ps at FF
   * - GDS, A0
     - 07:19:57
     - 
   * - A0: views, sign-off run, own checks
     - about 08:14
     - SIGNOFF PASS digne_lpm: 28 passed; own checks passed
   * - B0: first round (after A0's sign-off run, on the lock)
     - 08:47:32
     - first detailed route stopped on DRT-1231 at ``g_lane[0].u_lane.hit_q/SI``, routed again with that cell's nets freed
   * - B0: round 2
     - 09:13:44
     - 18 midpoint buffers on 18 nets, worst load 137.7 ps; judged route
   * - B0: round 3
     - 09:43:29
     - 4 midpoint buffers on 3 nets, worst load 132.8 ps; judged route
   * - B0: round 4's repair
     - 09:49:15
     - 1 midpoint buffer on 1 net, worst load 110.4 ps; judged stop, so round 3 is B0
   * - B0: GDS, views, sign-off run, own checks
     - 10:46:45
     - SIGNOFF PASS digne_lpm_eco: 29 passed; own checks passed

Each stage's timing report of A0 (``scan_timing.txt`` to ``final_eco_timing.txt`` under
``build/backend``) came out byte for byte the same as that of the run at 0770029, and the
synthesized netlist the same but for the clone's path in its source attributes (``cmp`` and
``diff`` after the run). B0's first round and the timing reports of rounds 2 and 3 came out the same as in
``make signoff-b0`` at f6756b5, and so did the routed databases but for the build folder's path
in them.

Results
-------

A0's sign-off run (``signoff run signoff/digne_lpm.toml -j 14 --record``) ended with::

   SIGNOFF PASS digne_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

B0's (``signoff run signoff/digne_lpm_eco.toml -j 14 --record``) with::

   SIGNOFF PASS digne_lpm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and both revisions' own checks with ``own checks passed or open``, with ``signoff/pending`` empty,
so every own check passed. The project's clock check on A0 and on B0::

   A0: clock_transition: passed (worst 61.6 ps at ss on u_request.bank_q[27]$_DFF_P_/CLK, worst 55.1 ps at ff on clkbuf_3_4_0_g_lane[13].u_lane.lookup_clk/A, 8055 clock pins)
   A0: clock_skew: passed (spread core_clk 99.6 ps at ss, core_clk 62.0 ps at ff, fabric_clk 12.0 ps at ss, fabric_clk 7.8 ps at ff)
   A0: macro_clock_offset: passed (12 macros, -24.3 to -2.2 ps at ss, -16.2 to -1.6 ps at ff)
   B0: clock_transition: passed (worst 65.0 ps at ss on clkbuf_3_4_0_g_lane[13].u_lane.lookup_clk/A, worst 58.8 ps at ff on clkbuf_3_4_0_g_lane[13].u_lane.lookup_clk/A, 8055 clock pins)
   B0: clock_skew: passed (spread core_clk 100.1 ps at ss, core_clk 62.1 ps at ff, fabric_clk 12.0 ps at ss, fabric_clk 7.8 ps at ff)
   B0: macro_clock_offset: passed (12 macros, -23.8 to -2.5 ps at ss, -15.8 to -1.7 ps at ff)

B0's ECO checks::

   eco_touched: passed (474 of 43893 standard cells touched, 1.08%)
   eco_hold_area: passed (3913 hold buffers, 285.26 of 5783.58 um2 of standard cells, 4.93%)
   eco_power_grid: passed (161829 supply shapes in the base revision, 161829 in the ECO)

.. list-table::
   :header-rows: 1

   * - figure
     - A0, this run
     - B0, this run
   * - setup at SS, func / shift
     - +52.0 / +956.2 ps
     - +51.8 / +956.2 ps
   * - hold at FF / SS, both modes
     - +10.7 / +19.0 ps (5 ps uncertainty)
     - +5.0 / +14.0 ps (10 ps uncertainty)
   * - worst signal pin at SS / TT / FF
     - 142.4 / 132.3 / 135.6 ps (160 ps)
     - 110.4 / 104.7 / 103.0 ps (120 ps)
   * - worst clock pin at TT (sign-off, 60 ps)
     - 48.4 ps
     - 48.2 ps
   * - port-register skew at SS (core clock, 56.0 ps)
     - 15.1 ps
     - 15.0 ps
   * - IR drop VDD / VSS (estimate)
     - 0.58% / 0.46%
     - 0.58% / 0.46%
   * - power on the workload at TT (estimate)
     - 72.1 mW
     - 72.2 mW
   * - Vt mix: SLVT of the logic instances
     - 7.0% (3,071 of 43,893)
     - 6.9% (3,071 of 44,215)
   * - standard-cell area
     - 5,733.4 um2
     - 5,783.6 um2

Every figure of both sign-off reports (``report.json``) equals that of the run at 0770029 (A0)
and of ``make signoff-b0`` at f6756b5 (B0) but for the RTL simulation's time, so both
``--record`` runs left ``runs/signoff.csv`` unchanged. ``runs/eco_touched.txt`` and the layout
picture came out unchanged too, and so did the floorplan picture, drawn after the run by
``make floorplan-picture`` on the run's A0 database (10:47). Figures through a macro rest on its
typical-only model and are estimates.

Release bars
------------

On the build of this run, in its clone, with ``--out`` folders of their own, side by side from
10:40:29 (during B0's last own checks, then alone)::

   signoff run signoff/digne_lpm.toml --release -j 7 --out build/signoff/release_a0
   10:40:29 to 11:40:28
   SIGNOFF PASS digne_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/digne_lpm_eco.toml --release -j 7 --out build/signoff/release_b0
   10:40:29 to 11:41:51
   SIGNOFF PASS digne_lpm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check of each (21 of 21 items) compared the build's figures with
``runs/signoff.csv``. This run is the release run of release 2.0 (tag ``v2.0``, on the commit
that records it; the commits after 8b03642 change documents and run records only).
