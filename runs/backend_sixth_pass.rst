Sixth pass: one post-route round on kept wires, setup repaired at global route
=============================================================================

A clean clone of commit 0771db5 ran ``make signoff`` from an empty ``build/`` at 11:03. The
machine is a 2.0 GHz Xeon with 15 cores and 47 GB. The stages ran one at a time, at
``THREADS=8``, and the main route and the post-route round at ``ECO_THREADS=14``. Wall times and
peak memory were sampled every 10 s from the process table.

What changed against the fifth pass
-----------------------------------

* The outline is fixed at the RTL freeze's figures (core 328.266 x 262.71 um, die 332.586 x
  267.03 um, 88,810.4 um2), no longer derived from the arriving netlist.
* Soft placement blockages over the six pin channels, and a placement density of 0.40 in place of
  0.60. A placement trial at 4 threads on the frozen netlist kept the channels free of lane cells
  and spread the logic over the west and middle of the band, with +4.0 ps at SS after placement
  repair (+17.6 ps at 0.60) and 37,295 cells (36,378).
* The macro clock chains are grown to the mean flop arrival, after the other branches.
* Setup is repaired at global route too: two passes of repair on the estimate of a full global
  route, each followed by legalization and a new global route (runs/correlation.rst gives the
  margins).
* One post-route round (``flow/route_eco.tcl``) that routes only the nets it changes, with every
  other wire kept and the clock tree's non-default rules taken off, then the last ECO
  (``flow/final_eco.tcl``), in place of two rounds that routed every net again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis
     - 1.7 min
     - 0.5 GB
     - 34,131 cells, 4,181.0 um2 (the frozen RTL, as before)
   * - floorplan, pins, taps, grid
     - 2.6 min
     - 1.6 GB
     - 52.0%, core 328.27 x 262.71 um
   * - global placement
     - 5.0 min
     - 0.8 GB
     - 
   * - placement with repair
     - 3.5 min
     - 2.2 GB
     - +4.0 ps at SS
   * - scan
     - 3.4 min
     - 2.3 GB
     - 
   * - clock tree with repair
     - 11.5 min
     - 2.8 GB
     - setup +5.0 ps; hold +11.4 ps SS, +3.9 ps FF; worst clock pin 63.2 ps
   * - route (global route, two repair passes, detailed route, fill)
     - 101.9 min
     - 28.9 GB
     - see below
   * - routed extraction
     - 2.0 min
     - 3.2 GB
     - setup +49.8 ps SS; hold +21.9 ps SS, +3.7 ps FF; 5 signal pins over 160 ps at SS

Main route
----------

The first global route used 21.1% of M2 and 21.4% of M3 with no overflow. The repair passes on its
estimate::

   repair pass 0: worst slack max -40.4, min -0.3
     Inserted 462 buffers in 295 nets (transition), resized 36 instances,
     inserted 2 buffers (setup), inserted 1549 hold buffers
   repair pass 1: worst slack max 7.0, min 10.8
     Inserted 27 buffers in 17 nets, inserted 61 hold buffers
   after the last global route: worst slack max 6.8, min 7.4

The detailed route went from 13,319 violations after its first pass to 1,889, 957, 35, 6, 5, 5
and 0, in 1 h 7 min at 14 threads (13 h 56 min of processor time, 29.7 GB at its peak). The fifth
pass's main route went from 15,992 to 0 in 2 h 39 min at 8 threads (20 h 17 min of processor
time). The routed extraction reads +49.8 ps of setup at SS, where the fifth pass read -56.2 ps
before its rounds, and hold +3.7 ps at FF. The five pins over 160 ps at SS are loads of placement
buffers (``place12460/A`` at 214.9 ps the worst).

Post-route round
----------------

The round's repair, on the routed extraction: 4 clock drivers resized by their loads and 6 by
their own output, 8 midpoint buffers on 8 nets, 4 transition buffers, no setup violation, 161
hold buffers for 153 endpoints; 42,277 cells locked, 351 nets lost their wires.

Its detailed route stopped twice, 2 minutes in, with::

   [ERROR DRT-1231] Pin g_lane\[5\].u_lane.key_q\[32\]$_DFF_P_/SE does not have access point

The flop and every net on it kept their wires and places (read from ``route_eco_global.odb``), so
the pin's access was lost to the kept wiring around it when the router's rip-up reached that net,
not to a moved cell.

* The second attempt (commit 6d8bc5f) padded the moving cells by a site and retried on the error,
  but the retry did not run: the error that reaches Tcl holds only the message code.
* The third attempt (commit daab285) caught the router's output to find the pin, took the wires off
  the flop's other four nets and routed again in the same session. That route ran through, but its
  first pass ended at 120 violations (88 shorts, 27 end-of-line keep-outs, 3 end-of-line spacings,
  2 metal spacings, on M2 to M4, on the midpoint buffers' nets among others), and its 39 later
  passes took no time and left all 120. The stage stopped on them after 25 minutes.
* The fourth attempt (commit 53e72bc) lowers the round's hold margin from 15 ps to 3 ps and drops
  the retry. The routed database already meets hold at FF by 3.7 ps, and the round keeps every
  clock wire, so the 15 ps margin, which was set against the clock moves of full reroutes, only
  added 161 buffers and 351 rerouted nets.

* A scratch session then read the fourth attempt's global-route database
  (``route_eco_global.odb``, 38 nets without wires), took the wires off the blocked flop's four
  signal nets as well, and ran the same detailed route at 14 threads in a fresh session. It went
  past the point where every attempt had stopped and routed clean: 232, 4, 2, 2, then 0
  violations in 27 min 55 s (26.9 GB at its peak). That database was neither filled, extracted nor
  signed off; the flow does not yet make this second session by itself.

Interruptions
-------------

This run is not the uninterrupted one that closes the base revision:

* The post-route round was started four times, with the scripts of 0771db5, 6d8bc5f, daab285 and
  53e72bc (its stamp follows ``flow/route_eco.tcl`` and ``flow/eco_route.tcl``).
* Commit daab285 also carried two new ECO-revision SDCs, which the base stages' constraint list
  took in by wildcard, so ``make`` started global placement again. It was stopped within a minute
  (its database was kept, its log was overwritten), commit 236e49d names the base constraint
  files, and the placement stamp was written again and the outputs up to the routed extraction
  touched (``make -t``) before the run went on.

Detailed route in a session of its own
--------------------------------------

The router cannot go on after DRT-1231 in the session where it stopped, so every ECO's detailed
route now runs in a session of its own (``flow/eco_detail.tcl``, commit a0f189b). The repair
stage writes its global-route database and ends. The make recipe (``eco_detail`` in
``flow/backend.mk``) starts the detail session, and when that stops on DRT-1231 it reads the pin
from the log, adds it to ``<stage>_blocked.txt`` and starts the session again on the same
database. Each start takes the wires off every signal net of the listed pins' cells, the clock
net excepted. Three stops end the stage. The post-route round, the last ECO and B0's ECO all use
it. The stops cost about six minutes each (pin access, then the router's first minutes).

The same clone went on from the round's global-route database of commit 53e72bc, whose repair
part is unchanged in a0f189b. Its stamp was written again by hand and the database touched, so
that ``make route-eco`` ran the detail session only. It stopped once, at the same pin
(``g_lane\[5\].u_lane.key_q\[32\]$_DFF_P_/SE``), and the second session routed clean: 232, 4,
2, 2, then 0 violations. That database read setup +49.7 ps at SS and hold +3.6 ps at FF on its
own extraction.

Clock spread
------------

The own clock check on the routed extraction of the main route (``route.odb``,
``route_vias.spef``) read a core-clock spread of 161.0 ps at SS (311.0 to 472.0 ps, mean 369.8)
and 97.7 ps at FF, against 112 ps. The flops' arrivals at SS, by 10 ps bins, were:

.. list-table::
   :header-rows: 1

   * - arrival at SS
     - flops
     - where
   * - 310 to 339 ps
     - 100
     - short branches near the clock port (``u_regs``, reset synchronizers, ``u_update`` state)
   * - 340 to 399 ps
     - 4,125
     - the bulk
   * - 400 to 449 ps
     - 403
     - lane read and lookup subtrees (420 to 440 ps), the update engine's nested gate (445 ps)
   * - 472 ps
     - 1
     - ``g_lane[5].u_lane.key_q[13]``, alone behind ``wire13858``, which the clock net repair put
       in front of it after ``max_length13859``

The update engine's walk gate had two balance buffers in front of it, chosen by its own flops,
and the gate nested under it (``_60828_``) put its 54 flops 60 ps later than the rest. A trial of
the tree stage on the sixth pass's scan database balanced each gate by every flop below it,
nested gates included, and grew chains in front of every early leaf. On placement estimates the
nested flops were no longer the latest (470 to 468 ps at the top), the spread went from 160.0 to
156.9 ps, and hold repair at the tree stage took 1,247 buffers instead of 680. Seven picoseconds
for 567 hold buffers was not worth it, and the tree stage was left as it was.

The spread is therefore trimmed on the extraction, where the arrivals are exact, in the
post-route round ahead of its repair and again in the last ECO (``flow/clock_trim.tcl``, commits
c40a834 and 75d1c69). A buffer that drives one flop is taken out when that flop is the latest by
more than 10 ps. Every group of flops on one clock net more than 100 ps ahead of the latest flop
gets a buffer in front of it (up to three rounds), and so does each macro clock pin more than
25 ps ahead of the mean flop arrival.

Post-route round and last ECO at commit 75d1c69
-----------------------------------------------

With the trim in it, the round ran again on the main route's database (its stamp followed
``flow/route_eco.tcl``), then the last ECO, the finish, the GDS and the scan shift simulation.

* Round: 1 clock driver resized by its loads and 6 by their own output, no port register buffer,
  ``wire13858`` taken out (472.0 to 429.7 ps), 47 trim buffers on 35 clock nets and in front of 3
  macros (bank 3 column 0 at -60.4 ps, bank 3 column 1 at -36.5 ps, bank 2 column 2 at -43.4 ps),
  8 midpoint buffers, 4 transition buffers, 3 hold buffers. 129 nets lost their wires.
* Its detailed route stopped on DRT-1231 at the same flop 5.5 minutes in, and the second session
  routed clean in 26 min 32 s at 14 threads (423, 18, 8, then 0 violations, 27.3 GB at its peak).
  The round took 46 minutes in all.
* Its extraction: setup +53.9 ps at SS, hold +9.0 ps at SS and -1.0 ps at FF (one path,
  -1.7 ps of TNS), worst clock pin 66.9 ps.
* Last ECO: the flops then spread from 345.7 to 452.2 ps at SS (106.5 ps), and 15 more trim
  buffers brought the floor to 352.2 ps. No load was over 150 ps. Seven endpoints under 3 ps of
  hold at FF, all scan inputs, took a ``BUFx2``. 38 nets were routed again, clean
  in one session (83, 1, 1, then 0 violations, 30 min 37 s, 26.9 GB).
* Its extraction: setup +53.4 ps at SS, hold +10.8 ps at SS and +1.3 ps at FF, worst clock pin
  66.9 ps (the flop that lost its buffer).

Sign-off of A0
--------------

``make signoff-a0`` then wrote A0's views, ran ``signoff run signoff/digne_lpm.toml -j 14
--record`` and the own checks. B0's ECO ran beside it. The sign-off run took 63 minutes, its
routing check the longest at 3,805 s, and ended::

   SIGNOFF FAIL digne_lpm (not signed off): 27 passed; failed: electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

``electrical`` failed on one item only: ``pending/slew/*: nothing fails under the pending row
digne_lpm:electrical:slew/*: remove the row``. The row was the fifth pass's transition miss, and
every signal pin now lies under 160 ps (143.6 ps at SS on ``place8625/A``). The row was taken out
and the sign-off run made again on the same database (see below).

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - sixth pass
   * - setup at SS, func
     - +25.3 ps
     - +55.1 ps
   * - hold at FF
     - +4.2 ps
     - +1.3 ps
   * - hold at SS
     - +22.0 ps
     - +10.8 ps
   * - worst signal pin at SS
     - 186.3 ps
     - 143.6 ps
   * - worst clock pin at TT (sign-off, 60 ps)
     - 42.9 ps
     - 59.4 ps
   * - port register skew at SS, core clock
     - 33.4 ps
     - 19.8 ps
   * - core-clock spread at SS and FF (own, 112 ps)
     - 135.0 ps, 82.0 ps
     - 100.2 ps, 70.4 ps
   * - macro clock offset at SS (own, 30 ps)
     - -56.7 ps at worst
     - -24.7 to +12.1 ps
   * - IR drop, VDD and VSS (estimate)
     - 0.48%, 0.46%
     - 0.62%, 0.44%
   * - power at TT (estimate)
     - 71.8 mW
     - 72.0 mW
   * - placed standard cells, area
     - 41,386, 5,385.8 um2
     - 42,367, 5,588.3 um2

The second sign-off run, on the same database with the row taken out, ran beside B0's detailed
route and took 71 minutes (routing 4,266 s). It ended::

   SIGNOFF PASS digne_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

Its figures are those of the first run and are recorded in ``runs/signoff.csv``.

The worst clock pin at TT is ``g_lane[5].u_lane.key_q[13]/CLK``, the flop whose lone buffer the
trim took out: it is 0.6 ps under sign-off's 60 ps. The hold at FF is +1.3 ps, on a scan input
(``u_request.bank_q[11]/SI``). Both margins are small. The excerpts of the worst paths and the
clock insertion per clock are in runs/closing_excerpts_ss.txt and runs/closing_excerpts_ff.txt.

The own checks passed except the clock checks. Clock skew and macro offset passed, but
``clock_transition`` missed on three pins at SS: ``clock_trim_4417456/Y`` 84.8 ps,
``clock_trim_4617458/Y`` 84.5 ps and ``clock_trim_4517457/Y`` 83.8 ps, the BUFx4 trim buffers in
front of the macros of bank 3 column 0, bank 3 column 1 and bank 2 column 2. The macro's Liberty
loads a BUFx4 harder than a flop does (the same was seen in the third pass). Commit 8991240 gives a
macro a BUFx8 in the trim and makes the last ECO upsize every clock driver over 66 ps on its own
output. It has not run yet.

B0's ECO on this A0
-------------------

``make eco`` ran ``flow/eco.tcl`` on A0's final database and extraction at commit 75d1c69. On
B0's constraints (10 ps of hold uncertainty, 120 ps of signal transition) A0 read 813 signal pins
over 120 ps at SS (768 loads and 45 driver outputs on 120 nets, worst 143.6 ps), 35 at TT and 46
at FF, and nine hold misses in func at FF (worst -3.7 ps), all with more than 900 ps of setup.

* Repair: 133 drivers resized, 292 midpoint buffers on 163 nets and 4 more on 3 nets in the
  second round, 63 hold buffers. 492 cells touched (359 added, 133 resized, 46 of them moved),
  1.16% of 42,367 against the 4% budget. 873 nets lost their wires. On global-route estimates: no
  signal pin over 120 ps (worst 110.0 ps), hold +5.1 ps at FF, setup +53.4 ps at SS.
* Its detailed route ran in one session but was stopped once, 20 minutes in, because it and A0's
  sign-off run together left 2 GB of the machine's memory free. Started again alone on the same
  global-route database, it routed clean in 54 min 43 s at 14 threads beside A0's second
  sign-off run: 4,466, 111, 2, then 0 violations (27.5 GB at its peak). The first pass's
  violations were shorts (2,123), end-of-line keep-outs (1,216) and spacing on M2 to M4.
* Its extraction: setup +53.7 ps at SS, hold +17.7 ps at SS and +4.9 ps at FF with 10 ps of
  uncertainty, and 25 signal pins over 120 ps at SS, all on scan-enable nets (``tag_q`` flops'
  ``SE`` pins in the lanes, worst ``g_lane[2].u_lane.tag_q[2]/SE`` at 134.4 ps). The repair timed
  the midpoint buffers' new nets on global-route estimates, and the routed wires on those nets
  came out longer. B0 needs a second round on its own extraction, as A0 has.
* The ECO's own checks, run by hand on the two databases: ``eco_touched`` passed (492 of 42,367,
  1.16%), ``eco_hold_area`` passed (3,074 hold buffers, 224.09 of 5,638.67 um2, 3.97%) and
  ``eco_power_grid`` passed (161,829 supply shapes in both). ``runs/eco_touched.txt`` lists the
  touched cells.

B0's second round, trial
------------------------

``flow/final_eco.tcl`` with B0's constraints, a 110 ps target and the clock tree kept (commit
7d706cc) ran in a scratch folder on the first round's B0 (``eco.odb`` and ``eco.spef`` taken as
``eco_first``). Its repair took 3 minutes: 19 midpoint buffers on 15 nets (``net13733`` with 31
slow loads up to 134.4 ps took four), no hold buffer, 34 nets to route, 511 cells touched in all
(1.21%). Its detailed route, started beside B0's sign-off run, was killed by the kernel for memory
18 minutes in, at 220 violations in its first pass (the router held 26.5 GB and the sign-off run
had grown meanwhile). Started again alone once that run had ended, it routed clean in 29 min 26 s
at 14 threads (256, 8, 4, then 0 violations, 29.0 GB at its peak). Its extraction, timed with
B0's constraints at SS and FF, shows no pin over 120 ps (``report_check_types -max_slew
-violators`` lists none), setup +53.6 ps at SS, hold +17.7 ps at SS and +4.8 ps at FF with 10 ps
of uncertainty, and a worst clock pin of 65.8 ps. That database is in the scratch folder only; it
was not streamed, given views or signed off, and TT was not timed.

B0's sign-off run on the first round's database (``make signoff-b0``) passed ``frozen`` (ports,
logic, clock tree, pins, pin order and outline kept from A0), ``slack`` in both modes at every
corner with 10 ps of hold uncertainty, ``drc``, ``bench``, ``crossings``, ``coverage`` and
``rtl``, and failed ``electrical``, as its extraction had shown: 25 pins over 120 ps at SS (worst
``g_lane[2].u_lane.tag_q[2]$_DFF_P_/SE`` 134.4 ps), 20 at TT and 23 at FF. It took 51 minutes and
ended::

   SIGNOFF FAIL digne_lpm_eco (not signed off): 28 passed; failed: electrical; not applicable:
   antenna, rebuilt, levels, faults, record

The ECO's own checks then passed (``views-b0``, ``eco-checks`` and its self-test, each self-test
missing under its own key on its bad input).

