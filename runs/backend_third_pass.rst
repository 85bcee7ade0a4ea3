Third pass: clock tree balanced on the mean of all registers
============================================================

``make signoff THREADS=8`` in a fresh clone of commit d5cfcda with an empty build, continued with ``git pull`` after each fix below, last at commit c35310e. Synthesis, floorplan, placement and scan ran once from the empty build; the clock tree and every later stage ran again whenever their inputs changed. The RTL is the frozen RTL of commit 9559f2c. The clone had the requirements' lock folder beside it, as CI has.

Causes
------

* Sign-off counts port budgets and port skew from the mean clock arrival of all registers, midway between early and late (``mean_clock_arrival`` of its SDC helper), not from the mean of the port registers. The tree of the second pass lifted every port register to 25 ps under the latest one, so they sat 20 to 65 ps after that mean. Measured the way sign-off measures, on the second pass's database: mean 403.5 ps at SS, lane 10's ``read_q[22]`` at +65.3 ps, as sign-off reported.
* The chains' ends were lane read registers, behind 117-flop gates whose subtrees are two levels deep.
* Lane 3's read registers were clocked through an ICGx1 that took 87 ps on its routed net, 250 ps after the request registers that they feed.
* The scan ports had zero func budgets, which sign-off does not accept.

A first diagnosis during this pass blamed the via resistances, which it took to be missing from the flow's extraction. That was wrong: the database keeps the kit's via resistances, and the flow's extraction of the second pass's database reads -35.9 ps and 55 transition misses, as sign-off does. A later commit corrected the comments.

Fixes
-----

* Clock gates are sized by their flops before the tree: 23 ICGx1, 65 ICGx2, 13 ICGx3, 31 ICGx5.
* The 2,915 flops behind gates of more than 64 set the target of the tree, the median of their arrivals (441.1 ps at SS on placement parasitics). Every smaller gate gets a buffer chain in front of its clock pin until its flops reach it, and so do the ungated flops and the macros (113 chains). Port registers more than 20 ps ahead of the mean of all registers get chains of their own (14 registers).
* Chains start and end on ungated flops or flops behind gates of at most 34 (the lanes' ``agreement_q``, ``done_q`` and ``route_q``, the update engine's ``data_q``).
* Clock drivers with a pin over 60 ps at SS take the next size, and over 66 ps after routing.
* The post-route repair also delays port registers more than 40 ps ahead of the extracted mean, works to 10% transition margin and 15 ps setup margin, and routes again around pins that the router leaves without access (DRT-1231).
* The func SDC gives the scan ports the update and response ports' 400 ps budgets.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - TNS (SS)
     - hold WNS (SS / FF)
     - other
   * - placement (ideal clocks)
     - +17.6 ps
     - 0
     - 
     - 36,378 cells; 8 threads
   * - clock tree, after repair
     - +9.6 ps
     - 0
     - +12.5 ps / +4.6 ps
     - 1,163 hold buffers (2,485 in the second pass); worst clock pin 63.4 ps; port registers -50 to +30 ps from the mean of all registers
   * - global route, after repair
     - 
     - 
     - 
     - no overflow, 10.41% of routing resources, 616,481 um; 190 transition buffers, 1,534 hold buffers
   * - detailed route (extracted)
     - -56.2 ps
     - -1,302.5 ps
     - +19.2 ps / +3.1 ps
     - 0 violations after 4 rounds (64 minutes); port registers -42.5 to +30.8 ps from the mean

Post-route repair
-----------------

The first round resized 4 clock drivers and gave the two chain-end ``agreement_q`` registers of lanes 5 and 8, 41 to 44 ps ahead of the mean, a clock buffer each. Its repair then added 153 transition buffers, resized 29 cells and added 8 hold buffers, and 812 nets lost their wires. Its own slack read +15.5 ps with the 15 ps margin, on wire-load models for the nets that it changed.

The tool's lines that stopped the first attempt of this round::

   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.agreement_q\[4\]$_SDFF_PP0_/D does not have access point
   [ERROR DRT-1231] Pin g_lane\[7\].u_lane.key_q\[63\]$_DFF_P_/SI does not have access point

Neither net had been touched. The round now takes the wires off the nets of such pins and routes again. A placement estimate under the extraction, tried so that changed nets would not fall back to wire-load models, stopped repair_design with EST-0104 (inconsistent parasitics state) and was taken out again.

The second attempt, in the same session after the failed one, routed the whole design again and stopped improving at 1,005 violations (mostly metal spacing on M1 and M2 beside clock nets)::

   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1024.
   [INFO DRT-0195] Start 4th optimization iteration.
   [INFO DRT-0199]   Number of violations = 1005.
   [INFO DRT-0195] Start 5th optimization iteration.
   [INFO DRT-0199]   Number of violations = 1005.

Its extraction reads setup +7.4 ps at SS with no failing endpoint, hold +9.5 ps at SS and -4.7 ps at FF (one endpoint), and 17 signal pins over 160 ps (worst 314.8 ps). Worst clock pin 63.9 ps. That timing is the first positive setup figure on an extracted database of this design. The database is unusable, though, because of the routing violations, so the build was stopped at the scan shift simulation. The views, the sign-off run and the own checks did not run on it. The retry will have to route in a fresh session from the written database, or avoid the lost access points, which sit beside cells that the repair moved.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - TNS (SS)
     - hold WNS (SS / FF)
     - other
   * - repair after routing, first round, second attempt (extracted)
     - +7.4 ps
     - 0
     - +9.5 ps / -4.7 ps
     - 1,005 routing violations; 17 signal pins over 160 ps; 812 nets routed again; 43 minutes for the second route

A clean post-route database
---------------------------

The same clone continued at commits dc43e47, c104a98 and f37b2b0 (``git pull``, then ``make signoff THREADS=8``). Clock tree, routing and the routed extraction stayed as above; only the post-route stages ran again.

Diagnosis. Of the 1,005 violations left above, 694 named VDD or VSS and 870 lay on M1 or M2, spread over the die; the densest 20 um windows held clock nets (``clknet_0_*`` of the update engine's gates) at the M1 and M2 rails, beside the cell pins of clock buffers, on nets that the repair had not touched. With the repair's detailed route moved into a session of its own and the unchanged cells locked during legalization (400 nets routed again instead of 812), the router again stood near 1,000 violations after two iterations (4,287, then 1,038) and again stopped on the same two untouched pins (DRT-1231). The router's own check (``drt::check_drc``) of the routed database, in the densest 20 um window of those violations (80 to 100 um, 140 to 160 um), found 18 end-of-line and corner items and no rail spacing, the same on the database written after the repair's global route. So the violations came from routing on top of the kept wires, not from the kept wires themselves.

Fix. The repair's detailed route takes every wire off and routes all 41,275 nets again from their guides (the routed stage's guides for untouched nets, the incremental global route's for the rest), and the stage fails if any violation is left. On the 1,005-violation report of the run above that check stops the stage. The repair also reads the extraction again after resizing clock drivers (same cells, places and wires), so that those nets are no longer timed without wire.

First round. 4 clock drivers resized, 2 port-register clock buffers, 153 transition buffers in 145 nets, 29 cells resized for setup, 8 hold buffers; 40,791 cells locked while the others were legalized. Detailed route: 16,285, 2,691, 2,245, 60, 3, 3, then 0 violations, 60 minutes at 8 threads, 27.4 GB peak, no DRT-1231.

Extraction of the first round: setup +4.3 ps at SS (TNS 0), +267.1 ps at FF; hold +11.8 ps at SS and -5.2 ps at FF (TNS -17.0 ps); 44 signal pins over 160 ps at SS, worst 302.9 ps at ``wire14928/A``; worst clock pin 63.9 ps (a macro clock pin).

Resistive wires. The worst of those pins sit at the end of long wires from drivers whose own output is fast: ``wire14928/A`` is 56 um from a BUFx6f, with 36.9 fF of wire, and read 333.6 ps before the first round and 302.9 ps after it, because the repair sees the nets it changes without wire. The second round therefore first puts one buffer halfway between such a driver and its slow loads (a load over 150 ps whose driver is under 60% of that), on the first round's extraction: 15 buffers, among them one taking 25 of the 51 scan-enable loads of lane 9's flops. Its repair then found 20 transition misses (19 buffers), 10 setup endpoints (11 cells resized) and 20 hold endpoints (22 buffers); 156 nets lost their wires before the full detailed route.

The round-1 stamp. Commit f37b2b0 changed ``flow/route_eco.tcl`` by a block that runs in the second round only, which changes the first round's stamp. The first round's database was kept: its stamp was written again (``make build/backend/route_eco.sha256``) and its outputs touched, so that make did not route it a third time. A build from an empty folder runs both rounds with the committed scripts.

Second round. Detailed route: 15,986, 2,742, 1,995, 57, 2, 2, then 0 violations, 55 minutes, 27.7 GB peak. Its extraction: setup +11.7 ps at SS (TNS 0), +271.2 ps at FF; hold +11.7 ps at SS and -4.9 ps at FF (TNS -13.4 ps); 3 signal pins over 160 ps; worst clock pin 63.9 ps.

Sign-off run. ``make signoff`` then wrote the final views and GDS and ran ``signoff run signoff/digne_lpm.toml -j 8 --record`` (25 minutes) and the own checks, on the flow of commit f37b2b0 and the RTL of 9559f2c. It ended::

   SIGNOFF FAIL digne_lpm (not signed off): 21 passed; failed: routing, lvs, parasitics, slack, clocks, sdc; open: electrical

* Setup is met: +25.0 ps at SS in both modes (``runs/signoff.csv``). Port skew, clock transition and the scan ports' budgets pass as well. slack, clocks and sdc fail only because their pending rows of the second pass now match nothing; those rows are removed.
* Hold at FF misses by 6.0 ps at 20 of 10,111 endpoints (worst ``lookup_key[4]`` to ``u_dispatch.key_q[4]``), both modes.
* Three nets made by the second round's midpoint buffers (``midpoint_6``, ``midpoint_7`` and ``midpoint_9``) are open, which fails routing, lvs and parasitics. The router reported 0 violations; the cause is not yet found.
* 2 signal pins over 160 ps at SS, worst 180.6 ps (electrical, under its pending row).
* DRC, IR drop (VDD and VSS within 2%), power (71.8 mW at TT, an estimate), equivalence, gate-level simulation, crossings, mutants and coverage pass.
* Own checks: 6 macro clock chain outputs at 83.7 to 84.9 ps against 80 ps, a core-clock spread of 133.9 ps at SS against 112 ps, and 5 macro clock pins 31 to 57 ps ahead of the mean flop arrival against the own +-30 ps. Vt mix (SLVT 5.6%), the gated share (94.9%), the four-state check, the scan shift simulation and the floorplan checks pass, and each self-test fails on its bad input as it must.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - TNS (SS)
     - hold WNS (SS / FF)
     - other
   * - repair after routing, first round (extracted)
     - +4.3 ps
     - 0
     - +11.8 ps / -5.2 ps
     - 0 routing violations; 44 signal pins over 160 ps
   * - repair after routing, second round (extracted)
     - +11.7 ps
     - 0
     - +11.7 ps / -4.9 ps
     - 0 routing violations; 3 signal pins over 160 ps
   * - sign-off run
     - +25.0 ps
     - 0
     - FF -6.0 ps
     - 3 open nets; 2 pins over 160 ps

Not finished or not checked
---------------------------

* The recorded sign-off run ran with the second pass's pending rows; ``signoff/pending`` was updated after it from its report and has not been through a second run.
* The three open midpoint nets were not diagnosed; the route that made them reported 0 violations.
* The hold misses at FF: the repair keeps 8 ps of margin and times the nets it changes without wire, which was not enough by 6 ps.
* The first post-route round's database was kept across commit f37b2b0 by writing its stamp again (see above), so this clone did not run the committed first round in full from its own inputs; its code path is unchanged.
* The port-register figures of the detailed-route row above were measured with sign-off's ``mean_clock_arrival`` helper in a session of the flow; the sign-off run passes port skew.
