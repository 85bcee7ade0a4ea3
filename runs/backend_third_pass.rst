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

Not finished or not checked
---------------------------

* No database of this pass is clean after the post-route repair, so its GDS, views, full sign-off run and own checks are not recorded. The table in the README gives the second pass.
* The second post-route round (``make route-eco2``) was not run.
* The port-register figures above were measured with sign-off's own ``mean_clock_arrival`` helper in a session of the flow, not by a sign-off run.
* The retry after DRT-1231 in the same session is a listed weakness of the flow as committed. It produced the violations above.
