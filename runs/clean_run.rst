Clean run of the second freeze
==============================

The layout of the second freeze (RTL of commit 19cd224) missed the project's macro clock offset
of 30 ps on A0 and B0 (runs/second_freeze_run.rst), and it had not been built by one
``make signoff`` from a clean checkout. Commit 0571809 mends the clock tree stage's macro hook-up,
and one ``make signoff`` from a clean checkout with an empty build folder built both revisions
again. It signed A0 off; B0 failed on three signal pins at SS.

The mend
--------

The clock tree stage (``flow/cts.tcl``) takes the macro clock pins off before the tree is built
and hangs them on the top tree's leaves afterwards. It used to hang each pin on its nearest leaf
net directly. In this placement the four macros at the east end (bank 2 column 2 and bank 3) all
had the same nearest leaf, ``clkbuf_leaf_13_core_clk``, whose driver's output arrived at 322.5 ps,
well ahead of the target of 410.7 ps. The four heavy macro clock pins on the leaf's 80 um of wire
made them arrive at 514 to 612 ps at their pins, and a buffer chain can only add delay.

Since 0571809 each macro gets a BUFx8 of its own at its clock pin (``*_clock_driver``), the
size that the post-route trim gives a macro. The driver hangs on the nearest leaf whose output
arrives at least 60 ps ahead of the target. A macro that still arrives after the mean flop
arrival moves to the nearest leaf that arrives earlier than its own by its excess and 15 ps, in
up to three rounds. The long wires to the drivers are then repaired, and each macro grows a
BUFx4 chain in front of its driver while it is more than 20 ps early. The chain stops early
rather than late, because the post-route trim can delay a macro but nothing can speed one up.

In this run the three bank 3 macros arrived 1 to 8 ps after the mean behind leaf 13 (315.8 ps)
and moved to leaf 14 (232.2 ps), 92 to 146 um away, with two repeaters on the way::

   g_bank\[3\].g_column\[0\].u_sram.u_macro: 406.7 ps for 405.5, moves from clknet_leaf_13_core_clk (315.8 ps) to clknet_leaf_14_core_clk (232.2 ps)
   g_bank\[3\].g_column\[1\].u_sram.u_macro: 412.9 ps for 405.5, moves from clknet_leaf_13_core_clk (315.8 ps) to clknet_leaf_14_core_clk (232.2 ps)
   g_bank\[3\].g_column\[2\].u_sram.u_macro: 413.5 ps for 405.5, moves from clknet_leaf_13_core_clk (315.8 ps) to clknet_leaf_14_core_clk (232.2 ps)

The run
-------

``make signoff`` at commit 0770029 (the mend, an empty ``signoff/pending`` and the measurement
mode's short commands, which are not in the bench list) ran in a fresh clone with an empty build
folder and an empty ``HOME``, on the same machine (15 cores, 47 GB), at ``THREADS=8``,
``ECO_THREADS=14`` and ``SIGNOFF_JOBS=14``, from 17:19:59 without a restart. The commits after
it change documents and run records only.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis
     - 17:21:16
     - 34,505 cells, 4,234.0 um2, the netlist of the 19cd224 run but for source paths
   * - floorplan to placement
     - 17:30:36
     - 
   * - scan, clock tree
     - 17:42:06
     - 12 macros -24.2 to +3.5 ps from the mean flop arrival (placement estimates)
   * - main route
     - 18:55:46
     - clean; extraction: setup +42.5 ps, hold +5.9 ps at FF; spread 149.7 ps, macros -29.7 to +11.0 ps at SS
   * - post-route round
     - 19:49:14
     - 496 hold buffers, 8 port-register clock buffers, 362 clock trim buffers (five macros lifted, 33.5 to 41.4 ps early); setup +50.3 ps, hold +7.4 ps at FF; spread 106.4 ps, macros -24.0 to -1.9 ps at SS and -16.1 to -1.4 ps at FF
   * - last ECO
     - 20:18:05
     - 125 hold buffers for the endpoints under 15 ps (none left), 8 clock trim buffers; setup +52.0 ps, hold +10.7 ps at FF
   * - GDS, A0
     - 20:20:42
     - 

The post-route round's first detailed route stopped on DRT-1231 (a pin without an access point,
``g_lane[6].u_lane.key_q[48]/SI``), and the stage's own loop routed again with that cell's nets
freed, as it is written to; make was not restarted. The macro figures of the main route and the
post-route round are the project's clock check (``scripts/clock_checks.tcl``) run by hand on
those stages' databases and extractions outside the build.

Results
-------

A0's sign-off run (``signoff run signoff/digne_lpm.toml -j 14 --record``) ended with::

   SIGNOFF PASS digne_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and A0's own checks with ``own checks passed or open``, with ``signoff/pending`` empty, so every
check passed. The project's clock check on A0::

   clock_transition: passed (worst 61.6 ps at ss on u_request.bank_q[27]$_DFF_P_/CLK, worst 55.1 ps at ff on clkbuf_3_4_0_g_lane[13].u_lane.lookup_clk/A, 8055 clock pins)
   clock_skew: passed (spread core_clk 99.6 ps at ss, core_clk 62.0 ps at ff, fabric_clk 12.0 ps at ss, fabric_clk 7.8 ps at ff)
   macro_clock_offset: passed (12 macros, -24.3 to -2.2 ps at ss, -16.2 to -1.6 ps at ff)

B0's ECO on this A0 put in 318 cells (midpoint buffers, no hold buffer in either round) and
resized or moved others, 470 cells touched by the own check (1.07%, against 4%). Its sign-off run
(``signoff run signoff/digne_lpm_eco.toml -j 14 --record``) ended with::

   SIGNOFF FAIL digne_lpm_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
   fail slew/func/SS: 3 pins over; worst _61355_/A 0.1328 ns (at most 0.12), _60582_/A 0.1325 ns (at most 0.12)

so B0 is not signed off, and ``make signoff`` fails on B0's part. B0's own clock check passed (macro clock offset -23.7 to -2.6 ps at SS, -15.8 to -1.7 ps at FF). Its equivalence with the
synthesized netlist and the RTL, the frozen base, timing, clocks, DRC and LVS passed. The three
pins (the third is ``place11509/A`` at 129.7 ps) are already over 120 ps in the flow's own report
after B0's last route (``build/eco/eco_timing.txt``). B0's second round repairs the loads over
110 ps that the first round's extraction shows (three nets in two rounds), and the detailed route
after it, with every net free, lengthened these nets. On the layout at 1225d38 the same two rounds
left 110.2 ps. B0's later rounds (f6756b5) mend it: runs/b0_rounds_run.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - layout at 1225d38 (runs/second_freeze_run.rst)
     - this run, A0
     - this run, B0
   * - setup at SS, func
     - +51.8 ps
     - +52.0 ps
     - +52.1 ps
   * - hold at FF / SS
     - +12.3 / +19.2 ps
     - +10.7 / +19.0 ps
     - +5.0 / +14.0 ps (10 ps uncertainty)
   * - worst signal pin at SS / TT / FF
     - 145.9 / 130.6 / 133.5 ps
     - 142.4 / 132.3 / 135.6 ps
     - 132.8 (3 pins over 120) / 119.9 / 115.8 ps
   * - worst clock pin at TT (sign-off, 60 ps)
     - 51.6 ps
     - 48.4 ps
     - 48.2 ps
   * - macro clock offset at SS (own, 30 ps)
     - -24.3 to +63.1 ps
     - -24.3 to -2.2 ps
     - -23.7 to -2.6 ps
   * - core-clock spread at SS (own, 112 ps)
     - 99.9 ps
     - 99.6 ps
     - 100.1 ps
   * - IR drop VDD / VSS (estimate)
     - 0.46% / 0.43%
     - 0.58% / 0.46%
     - 0.58% VDD, 0.46% VSS
   * - power on the workload at TT (estimate)
     - 72.2 mW
     - 72.1 mW
     - 72.2 mW
   * - placed cells, standard-cell area
     - 44,290, 5,770.3 um2
     - 43,893, 5,733.4 um2
     - 44,211, 5,783.0 um2

The repair's 15 ps of hold margin again does not survive whole: the post-route round's route left
+7.4 ps at FF and the last ECO's +10.7 ps, since the repair times the nets that it changes
without wire. The IR drop on VDD rose from 0.46% to 0.58% (worst at
``g_bank_2__g_column_1__u_sram_u_macro_clock_0``, a chain buffer above the macro row), within
the block's 0.7% share of the 2% limit (doc/integration.rst).

Not run
-------

* No ``--release`` run and no new tag on this layout.
