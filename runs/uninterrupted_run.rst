Uninterrupted run at commit 4520e3b
===================================

``make signoff`` was started in a fresh clone of commit 4520e3b with an empty build folder, at
00:48:18, and nothing else was started beside it. A0's part (``make signoff-a0``: back end, views, sign-off run with
``--record``, own checks) ran to its end at 05:51:50 and ended with ``SIGNOFF PASS digne_lpm: 28
passed`` and every own check passing. The run's B0 part had started its first repair session when
it was stopped at 05:51:57, because B0's two detailed routes and its sign-off run (about three
hours) could not end within the session. B0 has not been built at this commit.

The stages ran at ``THREADS=8``, the main route and both ECO rounds at ``ECO_THREADS=14`` and the
sign-off run at ``SIGNOFF_JOBS=14``. Wall times and memory were sampled every 10 s from the
process table. During the main route's first two detailed-route passes a bench run
(``signoff run --only lock,design,bench -j 2``) and the survivor proofs of ``make mutant-proofs``
shared the cores, and those two passes took 24.5 and 30.6 minutes against 20.1 and 25.5 on the
sixth pass. Every figure of the stages equals the sixth pass's up to the post-route round, as it
should at fixed thread counts.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis
     - 1.5 min
     - 3.1 GB
     - 34,131 cells
   * - floorplan, pins, taps, grid
     - 2.5 min
     - 4.2 GB
     - 
   * - global placement
     - 5.0 min
     - 3.3 GB
     - 
   * - placement with repair
     - 3.5 min
     - 2.2 GB
     - 
   * - scan
     - 3.3 min
     - 2.3 GB
     - 
   * - clock tree with repair
     - 12.6 min
     - 2.8 GB
     - setup +5.0 ps; hold +11.4 ps SS, +3.9 ps FF; worst clock pin 63.2 ps
   * - route (global route, two repair passes, detailed route, fill, extraction)
     - 122.2 min
     - 30.0 GB
     - detailed route 13,319 violations after its first pass, then 0, in 1 h 21 min
   * - routed extraction with vias
     - 3.5 min
     - 3.4 GB
     - setup +49.8 ps SS; hold +21.9 ps SS, +3.7 ps FF
   * - post-route round: repair
     - 4.3 min
     - 4.9 GB
     - 7 clock drivers resized, 48 trim buffers, 8 midpoint and 4 transition buffers, 3 hold buffers, 130 nets without wires
   * - post-route round: detailed route
     - 38.9 min
     - 27.8 GB
     - stopped once on DRT-1231, then 410 violations to 0 in 25.1 min
   * - last ECO: repair
     - 2.3 min
     - 3.7 GB
     - 15 trim buffers, 7 hold buffers, 38 nets without wires
   * - last ECO: detailed route
     - 35.3 min
     - 27.8 GB
     - 83 violations to 0 in 24.8 min
   * - finish, GDS, layout picture, scan shift simulation
     - 3.5 min
     - 1.3 GB
     - 
   * - A0 views
     - 9.2 min
     - 3.1 GB
     - 
   * - sign-off run
     - 42.0 min
     - 19.5 GB
     - SIGNOFF PASS digne_lpm, 28 passed
   * - own checks
     - 11.2 min
     - 3.1 GB
     - every check and self-test passes
   * - A0 in all
     - 5 h 3.5 min
     - 30.0 GB
     - 

The issue's aim for A0 was 3.5 hours. The four detailed routes took 3 h 0 min of the 5 h 4 min.

The post-route round stopped once on the pin that stopped it on the sixth pass::

   [ERROR DRT-1231] Pin g_lane\[5\].u_lane.key_q\[32\]$_DFF_P_/SE does not have access point
   route_eco: detailed route 1 stopped on DRT-1231 at g_lane\[5\].u_lane.key_q\[32\]$_DFF_P_/SE; routed again with its cell's nets

and the second session took the wires off that flop's four signal nets and routed clean.

Results
-------

The clock transition miss of the sixth pass is gone. The post-route round's trim now puts a BUFx8
in front of a macro clock pin (commit 8991240), and the worst clock pin reads 66.9 ps at SS and
56.0 ps at FF, against 84.8 ps at SS before. The last ECO found no clock driver over 66 ps on its
own output, so it resized none.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass (75d1c69)
     - this run (4520e3b)
   * - setup at SS, func
     - +55.1 ps
     - +55.1 ps
   * - hold at FF, SS
     - +1.3 ps, +10.8 ps
     - +1.3 ps, +10.8 ps
   * - worst signal pin, SS / TT / FF
     - 143.6 / 128.6 / 128.9 ps
     - 143.6 / 128.6 / 128.9 ps
   * - worst clock pin, SS / FF (own check)
     - 84.8 / 56.0 ps
     - 66.9 / 56.0 ps
   * - worst clock pin at TT (sign-off, 60 ps)
     - 59.4 ps
     - 59.4 ps
   * - core-clock spread, SS / FF
     - 100.2 / 70.4 ps
     - 100.2 / 70.4 ps
   * - macro clock offset at SS
     - -24.7 to +12.1 ps
     - -24.2 to +12.1 ps
   * - IR drop, VDD / VSS (estimate)
     - 0.62% / 0.44%
     - 0.51% / 0.44%
   * - power at TT on the workload (estimate)
     - 72.0 mW
     - 72.0 mW
   * - placed cells, standard-cell area
     - 42,367, 5,588.3 um2
     - 42,368, 5,588.7 um2

The sign-off run's lines::

   PASS  electrical   13 of 13 items passed, 1171 s
   PASS  slack        36 of 36 items passed, 1175 s
   PASS  clocks       16 of 16 items passed, 1485 s
   PASS  routing      5 of 5 items passed, 2522 s
   SIGNOFF PASS digne_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the own clock checks::

   clock_transition: passed (worst 66.9 ps at ss on g_lane[5].u_lane.key_q[13]$_DFF_P_/CLK, worst 56.0 ps at ff ...)
   clock_skew: passed (spread core_clk 100.2 ps at ss, core_clk 70.4 ps at ff, fabric_clk 23.2 ps at ss, fabric_clk 14.5 ps at ff)
   macro_clock_offset: passed (12 macros, -24.2 to +12.1 ps at ss, -15.6 to +14.4 ps at ff)

``runs/signoff.csv`` is recorded from this run. The hold margin at FF (+1.3 ps) and the worst
clock pin at TT (59.4 ps against 60 ps) stay thin.

Why the detailed routes take so long
------------------------------------

The main route's first pass ended at 13,319 violations, although the global route had used only
21.1% of M2 and 21.4% of M3 with no overflow. By kind and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   1078      0    115      0     44
   Metal Spacing       24    316      0    695      0    233
   Recheck              9   1639      0   1002      0    235
   Short                0   1412     41    256      3    210
   eolKeepOut           0   5013      0    420      0    224

Two thirds are on M2, and most of those are end-of-line keep-outs, where the router drops from M2
to the cells' M1 pins. The global route sees none of this, because it keeps the same quarter of
every layer back. The router held 13.8 GB at a tenth of its first pass, before any violation,
and about 24 GB after it. Each ECO route costs two full passes over the die (about 12 minutes each
here), however few nets it has, so the two ECO rounds spent 74 minutes on 168 nets.

Two changes follow from this, and trials of both were still running when this record was
written. Neither is in the flow yet.

* More of M2 and M3 kept back at global route (0.60 on M2, 0.45 on M3, 0.25 on M4, 0.15 above, in
  place of 0.25 everywhere), from this run's clock-tree database. Its first global route used
  25.4% of M2 and 25.5% of M3 with no overflow, for 595,443 um of wire against 593,627 um, and the
  first repair pass started from -26.4 ps of setup at SS against -40.4 ps. Its detailed route has
  not run yet.
* The router with jemalloc in place of the C library's allocator, on the B0 second-round trial's
  global-route database of the sixth pass (its glibc route is the baseline). The first pass found
  the same 256 violations in 12 min 52 s against 14 min 5 s, and its memory peaked at 25.0 GB
  against 28.0 GB but fell back to 5.2 GB after the pass, where the glibc route kept 24.9 GB. The
  trial shared the cores with the global route above.

B0's second-round trial at TT
-----------------------------

The sixth pass's trial of B0's second round (``flow/final_eco.tcl`` on B0's own extraction,
commit 7d706cc) had been timed at SS and FF only. Its database was timed at TT and in shift mode
too, with B0's constraints (10 ps of hold uncertainty), one corner a session:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup
     - hold
     - signal pins over 120 ps
     - worst signal pin
   * - TT, func
     - +203.6 ps
     - +10.9 ps
     - 0
     - 104.0 ps
   * - TT, shift
     - +1,035.8 ps
     - +12.6 ps
     - 0
     - 104.0 ps
   * - SS, shift
     - +995.0 ps
     - +20.9 ps
     - 0
     - 110.1 ps
   * - FF, shift
     - +1,056.3 ps
     - +5.9 ps
     - 0
     - 106.4 ps

No clock pin read over 80 ps. This is a scratch timing of a database that was neither streamed nor
signed off.
