B0's later rounds on the clean run's A0
=======================================

In the run of ``make signoff`` at 0770029 (runs/clean_run.rst) A0 passed sign-off and B0 failed
on three signal pins at SS over its 120 ps. Commits 9443c4b and f6756b5 mend B0's ECO, and
``make signoff-b0`` at f6756b5 built B0 again on that run's A0 and signed it off. It is not one
``make signoff`` from a clean checkout: see "What this run is not" below.

The cause
---------

The three pins (``_61355_/A`` 132.8 ps, ``_60582_/A`` 132.5 ps, ``place11509/A`` 129.7 ps) are
loads of one net, ``net11510``, driven by a ``BUFx5``. B0's second round, then its last, read the
first round's extraction, found one load of that net at 110.1 ps and gave it a midpoint buffer
(``slew_eco_14``). The rest of the net lost its wires with the new buffer's pin, and the detailed
route after the repair, with every net free, drew it again longer: three of its loads came out at
129.7 to 132.8 ps. The flow's own report after that route already showed them.

The mend
--------

* 9443c4b: the round of ``flow/final_eco.tcl`` runs again on the routed extraction of the round
  before (``eco_round2``, ``eco_round3`` and on, up to the fifth) until a repair finds nothing.
* f6756b5: a round's detailed route runs only while the extraction that its repair read misses a
  limit of B0's, which ``flow/eco_round.py`` reads from the repair's log. A limit is missed when
  the repair finds a load over 120 ps or buffers an endpoint at negative hold. The repair's
  110 ps and 3 ps leave room for a route that follows it, and the last extraction has none to
  follow. Each round keeps a stamp of its inputs. ``make eco-round-selftest`` (in ``make ci``)
  runs the judge on four written logs and three broken ones. The ECO plan's section Later rounds
  describes it.

A trial of 9443c4b in the same way (a clone of that commit on a copy of the clean run's build
folder, from 23:35:34) ran rounds 2 and 3 and the repair of round 4, which found one load at
110.4 ps. It was stopped at 00:40 during round 4's detailed route, when f6756b5's judge replaced
the stop rule, and gave no database that this record uses.

The run
-------

``make signoff-b0`` at f6756b5 ran in a fresh clone, with an empty ``HOME``, on the same machine
(15 cores, 47 GB), at ``THREADS=8``, ``ECO_THREADS=14`` and ``SIGNOFF_JOBS=14``, from 00:42:24 to
02:50:58 without a restart. Its build folder was a copy of the build folder of ``make signoff``
at 0770029, with B0's later files taken out (everything after ``eco_first.odb`` and
``eco_first.spef``). Make rebuilt no stage of A0 and not B0's first round, since their stamps
hash inputs that f6756b5 does not change (``flow/eco.mk`` and ``flow/eco_round.py`` are hashed
only by the later rounds' stamp). Round 2's database came out byte for byte the same as B0's
database of the run at 0770029 (``cmp``), so the rounds repeat exactly at 14 threads.

.. list-table::
   :header-rows: 1

   * - round
     - ended
     - the repair on the round before's extraction
     - judge
     - after its detailed route
   * - 2 (on the first round)
     - 01:13:58
     - 18 midpoint buffers on 18 nets, worst load 137.7 ps; no hold buffer
     - route
     - ``net11510``'s loads at 129.7 to 132.8 ps at SS, as at 0770029
   * - 3
     - 01:48:57
     - 4 midpoint buffers on 3 nets (two on ``net11510``), worst load 132.8 ps; no hold buffer
     - route
     - no load over 120 ps; setup +52.1 ps at SS, hold +5.0 ps at FF and +14.0 ps at SS with 10 ps
   * - 4
     - 01:51:20
     - 1 midpoint buffer on 1 net, worst load 110.4 ps; no hold buffer
     - stop
     - not routed: round 3 is B0

Each detailed route took one session (no DRT-1231 stop) and ended with 0 violations. The make
log gives each round's judgement, for example::

   B0 round 4: stop: 1 midpoint buffers on 1 nets (worst load 110.4 ps), 0 hold buffers (worst hold none), 0 clusters over 120.0 ps, 0 endpoints under 0 ps
   B0 round 4: eco_round3's extraction meets the limits, so eco_round3 is B0 and this repair is not routed

Results
-------

B0's sign-off run (``signoff run signoff/digne_lpm_eco.toml -j 14 --record``) ended with::

   SIGNOFF PASS digne_lpm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and B0's own checks with ``own checks passed or open``: ``eco_touched`` 474 of 43,893 standard
cells (1.08%, at most 4%), ``eco_hold_area`` 4.93% (3,913 hold buffers, 285.26 of 5,783.58 um2),
``eco_power_grid`` 161,829 supply shapes, all A0's, the self-tests of those three checks, the
X check on B0's netlist, the Vt mix (SLVT 6.9%) and clock-gated share (94.9%), the clock checks
and the scan shift simulation of B0's netlist. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - B0 at 0770029 (runs/clean_run.rst)
     - B0, this run
   * - setup at SS, func / shift
     - +52.1 / +956.2 ps
     - +51.8 / +956.2 ps
   * - hold at FF / SS, 10 ps uncertainty, both modes
     - +5.0 / +14.0 ps
     - +5.0 / +14.0 ps
   * - worst signal pin at SS / TT / FF (120 ps)
     - 132.8 (3 pins over) / 119.9 / 115.8 ps
     - 110.4 (``place7995/A``) / 104.7 / 103.0 ps
   * - worst clock pin at TT (sign-off, 60 ps)
     - 48.2 ps
     - 48.2 ps
   * - clock pins at SS / FF (own, 80 ps)
     - 65.0 / 58.8 ps
     - 65.0 / 58.8 ps
   * - macro clock offset at SS / FF (own, 30 ps)
     - -23.7 to -2.6 / -15.8 to -1.7 ps
     - -23.8 to -2.5 / -15.8 to -1.7 ps
   * - core-clock spread at SS / FF (own)
     - 100.1 / 62.1 ps
     - 100.1 / 62.1 ps
   * - port-register skew at SS (core clock, 56.0 ps)
     - 15.0 ps
     - 15.0 ps
   * - IR drop VDD / VSS (estimate)
     - 0.58% / 0.46%
     - 0.58% / 0.46%
   * - power on the workload at TT (estimate)
     - 72.2 mW
     - 72.2 mW
   * - cells touched: added, resized (of them moved)
     - 470: 318, 152 (60)
     - 474: 322, 152 (60)
   * - standard-cell area
     - 5,783.0 um2
     - 5,783.6 um2

The 60 moved cells are resized cells that the legalization also moved, and are listed in
``runs/eco_touched.txt`` under both words; the counts of the run at 0770029 come from that file
as it was written then. Figures through a macro rest on its typical-only model and are
estimates.

What this run is not
--------------------

The requirements sign a design off when one ``make signoff`` from a clean checkout gives SIGNOFF
PASS at every level and the project's scripts pass. Here A0's SIGNOFF PASS and own checks come
from ``make signoff`` at 0770029 from a clean checkout, and B0's from ``make signoff-b0`` at
f6756b5 on a copy of that run's build folder. No single ``make signoff`` has given both.

At f6756b5 the stages that A0's stamps hash are those of 0770029, and round 2 repeated byte for
byte, so one clean run at f6756b5 is expected to give these results. It has not been run. Its
length is that of the run at 0770029 (5 h 47 min) plus round 3 (35 min) and round 4's repair
(2.4 min), about 6 h 25 min.

Not run
-------

* ``make signoff`` from a clean checkout at f6756b5 or later.
* No ``--release`` run and no new tag on this layout.
