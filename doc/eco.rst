Digne-LPM ECO revision B0
=========================

B0 is the production stepping of Digne-LPM. Correlation on the previous generation's silicon
raised the chip's hold uncertainty and tightened its limit on signal transitions (Digne-LPM
requirements, section 7), so B0 is A0's routed database with a hold and transition ECO on it.
The function, the macros, the pins, the power grid and the clock tree are A0's, and both
databases are delivered.

Targets
-------

The ECO figures are the specification's (Digne-LPM requirements, section 6). Everything else is
signed off as for A0.

.. list-table::
   :header-rows: 1

   * - target
     - A0
     - B0
   * - hold uncertainty, SS and FF, func and shift
     - 5 ps
     - 10 ps
   * - signal transition, every corner
     - 160 ps
     - 120 ps
   * - clock transition, every corner
     - 80 ps
     - 80 ps
   * - setup uncertainty at SS (core, fabric)
     - 34 ps, 75 ps
     - 34 ps, 75 ps
   * - hold buffers
     -
     - at most 8% of standard-cell area
   * - cells added, resized or moved
     -
     - at most 4% of A0's standard cells

B0 has its own constraints, ``constraints/digne_lpm_eco_func.sdc`` and
``constraints/digne_lpm_eco_shift.sdc``. Each sources A0's file for its mode and then sets the
hold uncertainty and the design's transition limit again. The clock paths keep A0's 80 ps,
because the timer takes the lower of the design and clock-path limits on a clock pin. The early
sign-off run of ``signoff/digne_lpm_eco.toml`` on A0's database passed its sdc, constrained and
exceptions checks with these files, and its effective SDC shows 10 ps of hold uncertainty and
120 ps on the design.

Misses on A0
------------

A0's final database was measured from the sixth pass (``final.odb`` with its extraction, via
resistance included, flow of commit 75d1c69) against B0's constraints, with one corner's Liberty
loaded in each OpenROAD session, in a scratch session outside the flow. The platform ships TT
Liberty, so TT was measured too.

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - setup WNS
     - hold WNS
     - hold misses
     - signal pins over 120 ps
     - worst signal pin
     - worst clock pin
   * - SS
     - func
     - +55.1 ps
     - +5.8 ps
     - 0
     - 813
     - 143.6 ps
     - 66.9 ps
   * - SS
     - shift
     - +995.0 ps
     - +17.3 ps
     - 0
     - 813
     - 143.6 ps
     - 66.9 ps
   * - TT
     - func
     - +204.9 ps
     - -1.1 ps
     - 1
     - 35
     - 128.6 ps
     - 59.4 ps
   * - TT
     - shift
     - +1,035.8 ps
     - +9.7 ps
     - 0
     - 35
     - 128.6 ps
     - 59.4 ps
   * - FF
     - func
     - +281.7 ps
     - -3.7 ps
     - 9
     - 46
     - 128.9 ps
     - 56.0 ps
   * - FF
     - shift
     - +1,056.3 ps
     - +4.8 ps
     - 0
     - 46
     - 128.9 ps
     - 56.0 ps

Transitions are the main work. At SS, 768 loads and 45 driver outputs on 120 nets are over
120 ps, the worst at ``place8625/A`` (143.6 ps). The worst clock pin is
``g_lane[5].u_lane.key_q[13]$_DFF_P_/CLK``, whose own clock buffer the post-route round took out
to trim the clock spread. Nine endpoints miss hold in func at FF with 10 ps of uncertainty, the
worst ``u_request.bank_q[11]$_DFF_P_/SI`` at -3.7 ps, seven of them on scan inputs, and each has
more than 900 ps of setup at SS.

The hold buffers are the cells that hold repair put in. ``repair_timing -hold`` names them
``hold<n>`` and the ECOs name their own ``hold_eco_<n>``; only buffers and delay cells with those
names count. A0 has 3,011 of them with 219.50 um2 of the 5,588.28 um2 of standard-cell area
(3.93%). The standard cells are the 42,367 instances that are neither macros, fillers nor taps.

Repair
------

``flow/eco.tcl`` reads A0's routed database and extraction, named by ``ECO_ODB`` and
``ECO_SPEF``, and writes the first round's global-route database into ``FLOW_BUILD``
(``eco_first_global.odb``); its detailed route, extraction and stage report run in a session of
their own (``flow/eco_detail.tcl``), and the later rounds below make B0 (``eco.odb``, ``eco.def``,
``eco.v``, ``eco.spef`` and ``eco_timing.txt``). The session times both corners on the extraction with scan_en
free, as A0's repair rounds do, so that shift paths get hold repair too. Every edit is made
inside one incremental global route.

* Transitions are judged at SS against 110 ps, 10 ps under the limit, for the rerouted wires.
* A driver whose own output is at least 75% of its slowest load is limited by its drive. It takes
  a larger cell of the same kind and Vt, up to four sizes, and keeps the first that brings every
  load under the target without pushing one of its own inputs over it. Swapping the master keeps
  the net's extraction, so the choice is made on extracted wire.
* The loads that are left sit at the end of resistive wire, behind a flip-flop, or behind a gate
  at its largest size (``AOI211x1``, ``OA211x2``). They get midpoint buffers as in A0's post-route
  rounds, in clusters of at most 8 loads within 30 um, each behind a ``BUFx6f`` halfway to the
  driver.
* Hold is judged once these cells are legal, on placement estimates for the nets that they
  changed. Every endpoint under 5 ps at SS or FF gets a ``BUFx2_ASAP7_75t_R`` in front of it where
  its setup slack keeps 40 ps. The 5 ps cover the global-route estimate, which read hold at FF
  4.4 ps better than the extraction of the fifth pass's main route. No cell is resized for hold.
* The changed nets are routed globally and timed on global-route estimates, with the extraction
  on every other net. Loads still over the target and endpoints still under the hold target get
  buffers in up to two more incremental rounds.

Flip-flops, clock gates and every cell on a clock net keep their size and place, so no clock
wire is routed again. The script stops with an error when a changed cell sits on a clock net.

The timer keeps the parasitics of one SPEF only, so the estimates and the extraction are merged
into one file for each timing step. The estimator writes names with fewer escapes and in other
units (fF and kohm) than the extractor (pF and ohm), and the merge converts them.

Legalization
------------

Fillers come out first. For each legalization, every placed cell except the new and resized ones
is locked, so detailed placement can only move those, and each of them keeps a site clear on both
sides, so that it takes no pin access from its locked neighbours. The locks come off after. Only
the nets of new, resized or moved cells lose their wires. Then the detailed route starts from
the kept wires with every net free to the router (``route_changed_nets`` of
``flow/eco_route.tcl``; the route that holds the kept wires fixed is off, runs/held_route.rst),
antennas are checked (the kit's LEF has no antenna rules, so no diode is expected), and fillers go back
before ``global_connect``.

Budget
------

The budget counts every standard cell that is added, resized or moved once, against A0's 42,367
standard cells, fillers and taps left out of both counts: 4% is 1,694 cells. The script stops
before the detailed route when the count is over.

Hold buffers are 0.0729 um2 each. At B0's standard-cell area the 8% limit leaves room for about
3,200 more, so the touched-cell budget binds long before the area limit.

Trial on the fifth pass's database
----------------------------------

``flow/eco.tcl`` ran on the fifth pass's A0 final database at 3 threads, stopped after the
incremental global route (``ECO_STOP_BEFORE_ROUTE=1``). It took 7 min 43 s and 4.5 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
   * - drivers resized
     - 287
   * - midpoint buffers
     - 582 on 293 nets, and 28 on 20 nets in the second round
   * - hold buffers
     - 3
   * - cells touched
     - 900 (613 added, 287 resized, 156 of them moved), 2.17% of 41,386
   * - nets routed again
     - 1,535
   * - hold buffers' share of area
     - 3,051 cells, 222.42 of 5,481.29 um2, 4.06%

The first round on global-route estimates buffered 20 more nets, and the next found nothing to
mend. The trial's database was then timed as at the start, one corner a session with B0's
constraints, on the merged file of the last round: global-route estimates for the changed nets
and A0's extraction for the others.

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - setup WNS
     - hold WNS
     - signal pins over 120 ps
     - worst signal pin
     - worst clock pin
   * - SS
     - func
     - +29.5 ps
     - +18.4 ps
     - 0
     - 109.9 ps
     - 62.1 ps
   * - SS
     - shift
     - +984.5 ps
     - +35.0 ps
     - 0
     - 109.9 ps
     - 62.1 ps
   * - TT
     - func
     - +194.7 ps
     - +12.6 ps
     - 0
     - 102.0 ps
     - 42.9 ps
   * - TT
     - shift
     - +1,028.8 ps
     - +21.4 ps
     - 0
     - 102.0 ps
     - 42.9 ps
   * - FF
     - func
     - +281.7 ps
     - +5.8 ps
     - 0
     - 103.4 ps
     - 38.5 ps
   * - FF
     - shift
     - +1,053.1 ps
     - +11.0 ps
     - 0
     - 103.4 ps
     - 38.5 ps

These are estimates until B0 is routed and extracted. The own checks on the trial's database
against A0 passed, with 900 cells touched, hold buffers at 4.06% and all 161,829 supply shapes
unchanged.

Not run in the trial: the detailed route of the changed nets, the antenna check, fillers, the
extraction of B0, its GDS and the sign-off run of ``signoff/digne_lpm_eco.toml``. ``make eco``
runs them on the current A0.

Run on the sixth pass's database
--------------------------------

``make eco`` on the sixth pass's A0 (flow of commit 75d1c69) resized 133 drivers, put in 296
midpoint buffers on 166 nets over two rounds and 63 hold buffers, and touched 492 cells (1.16% of
42,367). On global-route estimates it left no signal pin over 120 ps (worst 110.0 ps) and hold at
+5.1 ps at FF. Its 873 changed nets routed clean with every other wire kept, in 55 minutes at 14
threads. The routed extraction then read setup +53.7 ps at SS and hold +4.9 ps at FF with 10 ps
of uncertainty, but 25 scan-enable pins of the lanes' ``tag_q`` flops over 120 ps at SS (worst
134.4 ps), on nets whose midpoint buffers were judged on estimated wire. B0 therefore has a
second round on its own extraction (``flow/final_eco.tcl``, as A0's last ECO, with B0's
constraints, loads over 110 ps, a 3 ps hold target and the clock tree kept). On the first round's
database its repair put 19 midpoint buffers on 15 nets and no hold buffer, which brings the count
to 511 cells (1.21%), and left 34 nets to route. The own checks passed on that database: 1.16%
touched, hold buffers 3.97% of the standard-cell area, the supply shapes unchanged.

Later rounds
------------

Each detailed route frees every net to the router, and a net that a round buffers is routed
again whole, so each round's own extraction can show loads that its repair did not see. In the
run of ``make signoff`` at 0770029 the second round took one load over 110 ps off ``net11510``
(``slew_eco_14``), and the new route of the rest of that net left three of its loads at 129.7 to
132.8 ps at SS, over B0's 120 ps. ``flow/eco.mk`` therefore runs the round of
``flow/final_eco.tcl`` again on the routed extraction of the round before (``eco_round2``,
``eco_round3`` and on, up to the fifth). A round's repair always runs. Its detailed route and
extraction run only while the extraction that the repair read misses one of B0's limits, which
``flow/eco_round.py`` reads from the repair's log: a load over 120 ps at SS, or an endpoint that
the repair buffers at negative hold. The repair's own targets, 110 ps and 3 ps, leave room for
the detailed route that follows it. When the extraction that it read is within the limits, no
route follows, that repair is not kept, and the round before it is B0. The second round always
routes, since the first round judged its new nets on estimates. Only the sign-off run judges a
fifth round. Each round keeps a stamp of its inputs and is reused while they are unchanged.
``make eco-round-selftest`` (part of ``make ci``) runs the judge on four logs written for the
test and on three broken ones, which it must reject.

In ``make signoff`` at 8b03642 rounds 2 and 3 were routed. Round 4's repair found one load at
110.4 ps and nothing over the limits, so round 3 is B0 (runs/signoff_run.rst).

Checks
------

``make signoff-b0`` runs the sign-off command on B0, whose ``[frozen]`` table starts from A0's
database and keeps its ports, logic, clock tree, pins, pin order and outline. The equivalence
checks compare B0's netlist with the frozen RTL and with the frozen synthesized netlist. The own
checks (``scripts/eco_checks.tcl``) then compare B0 with A0, each under its own key:

.. list-table::
   :header-rows: 1

   * - key
     - rule
   * - ``eco_touched``
     - at most 4% of A0's standard cells added, resized, moved or removed
   * - ``eco_hold_area``
     - hold buffers at most 8% of standard-cell area
   * - ``eco_power_grid``
     - every shape and via of the supply nets' special wiring as in A0

``make eco-checks-selftest`` runs the same checks on A0 against copies of itself with one cell in
twenty resized, with three in a hundred added as ``BUFx24`` hold buffers, and with one VDD strap
taken out. Each must miss under its own key. ``make eco`` also writes ``runs/eco_touched.txt``,
the list of added, resized and moved cells with their old and new masters and locations.
