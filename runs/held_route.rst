Held route: ECO detailed routes that draw only the changed nets
================================================================

Why
---

On the uninterrupted run at 4520e3b (runs/uninterrupted_run.rst) each ECO detailed route cost two
full passes of the router over the die, about 12 minutes each at 14 threads and near 28 GB,
whatever the number of nets to route: the post-route round routed 130 nets in 25.1 min (after a
first session stopped on DRT-1231), the last ECO 38 nets in 24.8 min. With B0's two rounds that
makes four such routes after the main route, and the whole ``make signoff`` could not fit a
session.

What the stage does now (commit 6dcc5e6)
----------------------------------------

``flow/eco_route.tcl``, ``route_changed_nets``: every regular net that keeps its wires becomes a
special net for the route, with its wire's segments and vias (read with the database's path
iterator) and the router's patches (read from a DEF by ``flow/def_patches.py``, since the path
iterator leaves them out) as special wires. The router then sees them as fixed metal and draws
only the nets without wires. Their guides are kept aside during the route and put back after it;
the stored access points of earlier routes are taken off first. The route ends after 10 passes.
After it, the nets are made regular again and each kept wire is compared with what was read
(entries of its wire data, shapes, length); a lost or changed wire ends the session with an
error.

A held wire cannot move. Where violations are left on kept nets, the session writes their names
to ``<stage>_rerouted.txt`` and fails; the make recipe (``eco_detail`` in ``flow/backend.mk``)
starts it again on the same global-route database, with those nets' wires taken off. Any other
failure is followed by one session with ``ECO_PLAIN_ROUTE=1``, the route with every net free that
the stage ran before (40 passes), which takes the sign-off lock since it peaks near 28 GB.

Trials
------

All on the databases of the uninterrupted run at 4520e3b, in a scratch folder, at the commit's
working tree before 6dcc5e6. None of these databases was streamed or signed off.

.. list-table::
   :header-rows: 1

   * - trial
     - nets to route
     - result
   * - prototype in Python, last ECO's database, 4 threads
     - 38
     - first pass 44 violations in 2 min, 5.4 GB
   * - held route, last ECO's database, session 1, 14 threads with other runs on the cores
     - 38
     - 1 violation left after 10 passes, about 7 min: a short on M2 between the held net
       ``_25825_`` and ``hold_eco_5_net17495``, whose new hold buffer sits under that net's M2
       wire
   * - same, session 2 with ``_25825_`` freed
     - 39
     - 53 violations after the first pass, 0 at the end, route 257 s, peak 8.6 GB; the check of
       the kept wires then crashed (signal 11 in ``dbWirePathItr::begin``)
   * - held route, post-route round's database, session 1
     - 130
     - 161 violations after the first pass; not finished when the machine was replaced
   * - baseline (uninterrupted run), last ECO
     - 38
     - 83 violations to 0 in 24.8 min, 27.8 GB

On the run of ``make signoff`` at 6dcc5e6 the held route ran in both A0 rounds and fell back both
times. The post-route round's first session (130 nets, 161 violations after the first pass)
ended after 10 passes with 4 shorts on M2, which named no kept net that still had a wire; the
fallback session stopped on DRT-1231 at ``g_lane\[5\].u_lane.key_q\[32\]$_DFF_P_/SE``, as on
the uninterrupted run, and the third routed clean. The last ECO's first session (38 nets) ended
with the short between ``_25825_`` and ``hold_eco_5_net17495`` again, in 138 s, but did not name
``_25825_``, and the stage fell back to the route with every net free. The held sessions peaked at
17.4 GB at 14 threads.

The reason: the router's writer takes the wires off the nets that it read, held ones included,
so after the route ``_25825_`` had no wire and was not listed. Since then (the commit after
f0c571c) each held net's wire is detached from the net for the route and attached again after
it. On a copy of that run's last-ECO global-route database at 4 threads:

.. list-table::
   :header-rows: 1

   * - session
     - result
     - wall time, peak
   * - 1, 38 nets
     - 54 violations after the first pass, 1 left after 10 (the same short); ``_25825_`` listed
     - 11 min, 12.2 GB
   * - 2, 39 nets (``_25825_`` freed)
     - 53 violations after the first pass, 0 after the second; 43,019 held nets given their
       wires back, none changed; antenna check, fill and extraction to the end
     - 11 min 19 s, 12.2 GB

Its timing against the run's own last ECO (route with every net free): setup +53.4 ps at SS and
+281.6 ps at FF on both; hold +9.7 ps at SS and +0.7 ps at FF against +10.8 ps and +1.3 ps (a
clock trim buffer's new net drawn a little differently). Neither database of this trial was
streamed or signed off.

Where a session's violations name no kept net and are 20 or fewer, it now lists the kept nets
within reach of them instead (signal nets of the cells under a violation, and kept nets with a
shape within 0.1 um of it). This has not run yet.

After the earlier crash the check was rewritten so that it no longer walks the wires after the route
(it compares entry count, shape count and length), and an empty wire is taken for no wire. The
rewritten check has not run on those databases: the machine that held them was replaced before
the rerun.

Dropped alternatives, each tried on the last ECO's database:

* freeing the kept nets with M2 metal near a changed cell's pins in the same session, for the
  router to mend: 142 to 734 freed nets took the first pass to 145 to 210 violations, against 54
  with none freed;
* freeing a kept net after a first route in the same session: the router stopped with DRT-0218,
  since the first route had stored pin access without the pins of the held nets;
* taking the masters' stored pin access off as well: about a thousand pins without guides;
* ``detailed_route -no_pin_access``: an assertion stopped the router.

Other trials on the same run's databases
----------------------------------------

* Per-layer global-route adjustments (0.60 on M2, 0.45 on M3, 0.25 on M4, 0.15 above, in place of
  0.25 everywhere), from the clock-tree database, with jemalloc in the router and 14 threads: the
  global route with its two repair passes took 28.5 min with other runs on the cores and ended at
  -21.5 ps of setup at SS against +6.8 ps on the baseline (the hold repair of the first pass cost
  setup); the detailed route's first pass found 9,088 violations against 13,319, in 27 min 7 s
  with other runs on the cores (baseline 20.1 to 24.5 min). Not adopted, for the setup loss; the
  trial's route did not end before the machine was replaced.
* jemalloc in place of the C library's allocator in the router, B0 second-round trial of the sixth
  pass: first pass 12 min 52 s against 14 min 5 s, peak 25.0 GB against 28.0 GB. Not adopted:
  with the held route the ECO routes are small, and the main route's time did not change enough to
  add a library to the tool list.

The run of make signoff at 71b07f4
----------------------------------

``make signoff`` ran in a fresh clone of 71b07f4 with an empty build folder, from 14:05:15 on the
same machine, with the fixes above. The held route worked as designed in both A0 rounds, each in
two sessions, and the kept wires came back unchanged:

.. list-table::
   :header-rows: 1

   * - route
     - session 1
     - session 2
     - peak
   * - post-route round, 130 nets
     - 4 violations after 10 passes, 348 s; four kept nets named
       (``g_lane\[12\].u_lane.granted``, ``_26058_``, ``net13266``, ``net9283``)
     - 0 violations, 250 s; 42,902 held nets checked, 0 changed
     - 17.3 GB at 14 threads
   * - last ECO
     - 7 violations, 143 s; ``net10817``, ``net15598``, ``net10098``, ``net8437`` named
     - 0 violations, 114 s; 43,011 held nets checked, 0 changed
     - 14.4 GB

A0's back end ended at 102.0 min from the start (final database), against 134.0 min on the run
at 6dcc5e6 with routes with every net free. But A0's sign-off run failed (``signoff run
signoff/digne_lpm.toml -j 14 --record``, in the run; its last checks were stopped once the
verdicts below were in):

::

   FAIL  drc     fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm'
                 fail rule/M3.S.6: 15 of 'Min. corner-to-corner spacing between two M3 : 20nm'
                 (the deck ran on 184 of the die's 918 windows)
   FAIL  clocks  fail slew/func/TT: 62.174 ps (at most 60), g_lane[5].u_lane.key_q[13]$_DFF_P_/CLK
   FAIL  slack   fail hold/func/FF: -0.000168 ns, u_update.u_alloc.head_q[5]$_SDFF_PP0_/QN to
                 u_update.link_q[1]$_DFF_P_/SI (and the same in shift)

The router had reported 0 violations in both routes. A scratch OpenROAD script read the final
database and listed, for each of the 22 markers, the M2 or M3 wire shapes within 60 nm of it,
and marked each net as drawn in an ECO route (no wire in that route's global-route database, or
named for a second session) or kept. Every marker lies between a net drawn in an ECO route
(post-route round, last ECO, or a kept net routed again in a second session) and a kept net's
shape. The technology LEF gives M2 and M3 a corner-to-corner spacing rule
(``LEF58_CORNERSPACING``, ``CONVEXCORNER ... SPACING 0.02``), which the router keeps between the
wires that it draws; against the held wires, which it reads as special wiring, it did not keep it
here. No marker lay between two kept nets.

The clock pin at 62.2 ps at TT and the hold miss of 0.2 ps at FF are not markers of the held
route as such: the held route drew the changed nets differently, the last ECO repaired a
different extraction, and A0's margins there are thin (hold +1.3 ps at FF and a worst clock pin of
59.4 ps at TT in the passing runs at 4520e3b and 6dcc5e6).

So the held route is now off by default (``ECO_HELD_ROUTE=1`` on make's command line turns it on,
flow/backend.mk), and ``make signoff`` builds with the route with every net free, which gave a
passing A0 on both earlier full runs. The held route would need the corner spacing to the held
wires kept by the router, or a repair step for it, before it can be used for sign-off; that has
not been tried.
