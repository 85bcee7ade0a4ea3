Fourth pass: post-route repair on sign-off's port reference
==========================================================

``make signoff THREADS=8`` in the clone of the third pass (RTL of commit 9559f2c), after ``git pull`` to commit d5b3d55. Synthesis, placement, scan, the clock tree, routing and the routed extraction were kept from the third pass, since their inputs' content did not change; both post-route rounds, the final views, the GDS, the sign-off run and the own checks ran again.

Causes
------

The third pass's sign-off run left three kinds of miss behind the post-route repair. Each was traced on that pass's databases in sessions of their own.

* Hold at FF, -6.0 ps on input ports. The SDC takes its ports' reference with ``at_mean_arrival``, which picks the register nearest the mean clock arrival in the session as it is when the SDC is read. The repair read the SDC before the extraction, so the reference was chosen on clock nets without wire. On the first round's database (``route_eco.odb`` with its extraction), ``u_dispatch.key_q[4]/D`` read +8.0 ps of hold at FF with the SDC read first and -6.4 ps with the extraction read first, as sign-off reads it (-6.0 ps). The repair therefore saw no miss on the input ports. The same session read g_lane[12].u_lane.read_q[13]/SI at +13.2 ps, where sign-off read -4.9 ps after the second round; the detailed route routes every net again, the clock nets too, and 8 ps of margin did not cover what that moves.
* Three open nets. The second round's midpoint buffers were inserted before ``global_route -start_incremental``. On the database written after that round's global route, the three open nets (``midpoint_6_net16748``, ``midpoint_7_net16749``, ``midpoint_9_net16751``) had no guides, and the other twelve midpoint nets had 13 to 54. The three buffers sat within 0.6 um of their insertion points, as did four whose nets got guides; legalization had moved the other eight by up to 20 um. Why the incremental global route took up twelve of the nets and not these three was not traced further. The repair's own edits, made between ``-start_incremental`` and ``-end_incremental``, all had guides. The detailed route reported no violation for a net without guides.
* Macro clock chains over 80 ps. ``upsize_clock_drivers`` judged each clock net by its loads. The SRAM's Liberty measures transition between other thresholds than the cells' Liberty, so ``g_bank[1].g_column[0].u_sram.u_macro/clk`` read 63.9 ps at SS while the output of the BUFx4 in front of it read 84.8 ps. The driver was left as it was.

Fixes (commits 4d0580b, d5b3d55)
--------------------------------

* Both rounds read the extraction before the SDC, as sign-off does, and the detailed-route session reads the SDC only after its own extraction, for its report.
* The midpoint buffers are inserted after ``global_route -start_incremental``. After ``-end_incremental`` the stage stops if any signal net with two pins or more has no guides (``flow/guides.tcl``). On the third pass's ``route_eco2_global.odb`` that check stops with the three nets above; on ``route_eco_global.odb`` it passes.
* Hold margin 15 ps in both rounds (8 ps before).
* A clock driver whose own output is over 66 ps at SS also takes the next size up.

First round
-----------

4 clock drivers resized by their loads and 6 by their own output (the six macro clock chain ends, 83.7 to 84.9 ps, BUFx4 to BUFx6f), 2 port-register clock buffers, 153 transition buffers in 145 nets, 16 cells resized for setup, 280 hold buffers for 234 endpoints under the 15 ps margin; 920 nets lost their wires, and every signal net had guides. Detailed route: 16,499, 2,813, 2,057, 37, 4, 4, then 0 violations, 62 minutes at 8 threads, 27.9 GB peak.

Its extraction: setup +7.2 ps at SS (TNS 0), +281.6 ps at FF; hold +12.1 ps at SS and -5.5 ps at FF (TNS -17.1 ps); 101 signal pins over 160 ps at SS (44 in the third pass's first round); worst clock pin 61.1 ps.

Why hold still missed after a 15 ps margin. The worst endpoint, ``g_lane[12].u_lane.read_q[66]/SI`` (from ``key_q[57]`` of the same lane), was timed in two sessions: the repair's state (``route.odb``, its extraction, the clock drivers resized, the extraction read again) gave +16.1 ps, the routed first round -5.5 ps. The data path is the same (34.9 ps). The launch clock arrived 24.8 ps earlier after the round: the balance buffer in front of lane 12's lookup gate took 48.3 ps with its input wire before and 25.0 ps after, because the net ``clknet_leaf_20_core_clk`` went from 29.7 fF to 19.2 fF when the round's detailed route, which takes every wire off, routed it again from its guides. So the repair times hold on the clock wires of the stage before, and the full detailed route then moves clock arrivals by up to 25 ps. A margin does not close that; keeping the clock wires, or an ECO on the routed database that keeps them, would.

A hold ECO on the routed database, tried
----------------------------------------

``flow/hold_eco.tcl`` (not part of the build; ``flow/final_eco.tcl`` since the fifth pass) reads a routed, extracted database with the constraints after the extraction, puts a BUFx2 in front of every endpoint under +3 ps of hold at either corner that keeps 40 ps of setup, legalizes only the new buffers, takes the wires off their nets only, and routes them with every other wire kept. On the first round's database it found 8 endpoints (lane 12's read registers, -5.5 to +1.8 ps) and put in 8 buffers; one pass was enough on its own timing, and every net had guides. Its detailed route on top of the kept wires went from 0 violations at 10% of the first pass to 364 at 20% and 700 at 70%, after 30 minutes, as the third pass's routes on kept wires also did not come clean.

That trial ran at 4 threads beside the second round's detailed route at 8. Together they passed the machine's 47 GB (26 GB for the trial, 29 GB for the round), and the kernel killed the round's router at 80% of its first pass (``Out of memory: Killed process ... openroad.bin``). The trial was stopped and the second round started again alone, 70 minutes later than planned. Only one detailed route runs at a time from here on.

Second round
------------

3 clock drivers resized by their loads, none by its own output; hold then read -8.3 ps at FF. 17 midpoint buffers, inserted inside the incremental global route; 20 transition buffers; 2 setup endpoints; 71 hold buffers for 61 endpoints; 41,261 cells locked during legalization; 213 nets lost their wires, and every signal net had guides. Detailed route: 16,039, 2,758, 1,895, 50, 6, 6, then 0 violations, 72 minutes at 8 threads, 27.6 GB peak.

Its extraction: setup +24.6 ps at SS (TNS 0), +281.9 ps at FF; hold +17.2 ps at SS and +0.9 ps at FF (TNS 0); 119 signal pins over 160 ps at SS; worst clock pin 60.6 ps.

Sign-off run
------------

``make signoff`` then wrote the final views and GDS and ran ``signoff run signoff/digne_lpm.toml -j 8 --record`` (31 minutes) and the own checks, on the flow of commit d5b3d55 and the RTL of 9559f2c. Later commits change comments, records and ``signoff/pending`` only; ``flow/hold_eco.tcl`` is not called by any target. It ended::

   SIGNOFF FAIL digne_lpm (not signed off): 23 passed; failed: routing, lvs, parasitics, slack; open: electrical

* routing, lvs, parasitics and slack failed only on pending rows that now match nothing: the three open nets are gone, and hold is met. Those rows are removed. ``signoff/pending`` as now written has not been through another run.
* Setup +24.6 ps at SS and hold +0.9 ps at FF, both modes (``runs/signoff.csv``). Port skew, clock transition, the scan ports' budgets, DRC, IR drop, power (71.8 mW at TT, an estimate), equivalence, gate-level simulation, crossings, mutants and coverage pass.
* electrical (open): 119 signal pins over 160 ps at SS, 25 at TT and 34 at FF, worst ``g_lane[5].u_lane.key_q[20]/SE`` at 200.2 ps. 114 are scan-enable pins of lanes 8, 5, 10, 13, 1 and 3 and the request registers, behind the second round's midpoint buffers; two of those buffers' own outputs are over too (``midpoint_917021/Y`` 190.1 ps, 37 loads). The round's repair times new nets without wire, so it took a BUFx4 with 37 loads for mended. In the third pass the three largest midpoint nets were open, so their loads were not timed.
* Own checks: clock transition passes now (worst 60.5 ps at SS). The core-clock spread is 134.9 ps at SS against the own 112 ps, and 8 of the 12 macro clock pins are 31 to 57 ps ahead of the mean flop arrival at SS, against the own +-30 ps (5 in the third pass). The three new ones are behind chain ends upsized for transition. Vt mix (SLVT 5.5%), the gated share (94.9%), the four-state check, the scan shift simulation and the floorplan checks pass, and each self-test fails on its bad input as it must.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - TNS (SS)
     - hold WNS (SS / FF)
     - other
   * - repair after routing, first round (extracted)
     - +7.2 ps
     - 0
     - +12.1 ps / -5.5 ps
     - 0 routing violations; 101 signal pins over 160 ps
   * - repair after routing, second round (extracted)
     - +24.6 ps
     - 0
     - +17.2 ps / +0.9 ps
     - 0 routing violations; 119 signal pins over 160 ps
   * - sign-off run
     - +24.6 ps
     - 0
     - FF +0.9 ps
     - no open net; 119 pins over 160 ps at SS

Not finished or not checked
---------------------------

* Transition: the midpoint buffers of the second round need a size for their loads, or a split of the scan-enable nets, with their wires counted. Not done.
* Hold at FF is met by 0.9 ps only. The repair times hold on the clock wires of the stage before, and the full detailed route moves clock arrivals by up to 25 ps (see above). The hold ECO on the routed database that keeps the clock wires did not route clean in its one trial.
* ``signoff/pending`` as now written has not been through a second run.
* The own clock-skew and macro-offset targets are missed as described.
