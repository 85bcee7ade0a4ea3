Wire estimates against the routed extraction
============================================

This record compares the two parasitic estimates that the flow repairs on with the extraction of a routed
database. The database is the fifth pass's main route (``route.odb``, flow of commit a2753b8)
with its extraction ``route_vias.spef``. A scratch session at 4 threads read it once, timed it on
the extraction, then on ``estimate_parasitics -placement`` and on ``estimate_parasitics
-global_routing`` after a fresh ``global_route`` with the flow's layer settings. For each estimate
the kit's layer resistance and capacitance were also scaled by 1.15 and 1.3. Functional mode,
scan controls at 0.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS at SS
     - setup TNS at SS
     - hold WNS at SS
     - hold WNS at FF
     - signal pins over 160 ps at SS
     - over 120 ps at SS
   * - extraction (``route_vias.spef``)
     - -56.2 ps
     - -1,302.5 ps
     - +19.2 ps
     - +3.1 ps
     - 453
     - 3,538
   * - placement estimate
     - -30.1 ps
     - -233.9 ps
     - +19.6 ps
     - -5.1 ps
     - 0
     - 520
   * - global-route estimate
     - -65.9 ps
     - -1,736.4 ps
     - +23.7 ps
     - +7.5 ps
     - 237
     - 2,950
   * - global route, layer RC x 1.15
     - -113.0 ps
     - -8,101.5 ps
     - +23.2 ps
     - +3.8 ps
     - 734
     - 4,926
   * - global route, layer RC x 1.3
     - -172.4 ps
     - -23,538.7 ps
     - +23.0 ps
     - -8.4 ps
     - 1,788
     - 8,278

* The placement estimate uses one wire resistance and capacitance for every layer
  (``set_wire_rc -signal``), so the layer scaling left it unchanged. It is 26 ps optimistic on
  setup and sees no pin over 160 ps, against 453 at the extraction.
* The global-route estimate with the kit's figures is the closest. It is 9.7 ps pessimistic on
  setup and 4.4 ps optimistic on hold at FF, and finds about half of the pins over 160 ps. Scaling
  the layers overshoots setup at once, so the kit's figures stay.
* Pins over 120 ps, which the ECO revision needs, are found within 17% by the global-route
  estimate.

What the flow takes from this (commit 0771db5): setup is repaired on the global-route estimate
with 10 ps of margin, hold with 15 ps, which covers the 4.4 ps, and transition with 20% of the
limit. The sixth pass then read +6.8 ps of setup and +7.4 ps of hold at FF on its own global-route
estimate, and +49.8 ps and +3.7 ps on its routed extraction (runs/backend_sixth_pass.rst). On that
design the global-route estimate was 43 ps pessimistic on setup and 3.7 ps optimistic on hold.

Not done: a per-net comparison of capacitance and resistance. The session's endpoint comparison
mixed units and was discarded.
