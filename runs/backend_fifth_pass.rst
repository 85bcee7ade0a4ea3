Fifth pass: a build from an empty folder, and the second round's midpoint buffers in clusters
============================================================================================

The build folder was empty on this machine. A clean clone of commit bdf9617 ran
``make build/backend/route_vias.spef THREADS=8`` from an empty ``build/``, that is synthesis,
placement, scan, the clock tree, routing and the routed extraction. Before its first post-route
round began, the clone was pulled to commit 16d94fa, and ``make backend views THREADS=8`` went on
from there. The machine is a 2.0 GHz Xeon with 15 cores; the stages ran one at a time.

Stages up to the routed extraction
----------------------------------

They repeat the third pass exactly, as their inputs are the same and the thread count is fixed:

.. list-table::
   :header-rows: 1

   * - stage
     - this pass
     - third pass
   * - synthesis
     - 34,131 cells, 4,181.0 um2
     - 34,131 cells, 4,181.0 um2
   * - clock tree, after repair (SS setup; hold SS / FF)
     - +9.6 ps; +12.5 / +4.6 ps; worst clock pin 63.4 ps
     - +9.6 ps; +12.5 / +4.6 ps; worst clock pin 63.4 ps
   * - detailed route, extracted (SS setup WNS, TNS; hold SS / FF)
     - -56.2 ps, -1,302.5 ps; +19.2 / +3.1 ps
     - -56.2 ps, -1,302.5 ps; +19.2 / +3.1 ps

The detailed route took 2 h 39 min at 8 threads here (64 minutes in the third pass), 20 h 17 min of
processor time, 29.7 GB at its peak. At that speed the two post-route rounds at 8 threads would
not both have ended within the session, so they now run at 14 threads (``ECO_THREADS``, commit
009e908), and the sign-off run at 14 jobs (``SIGNOFF_JOBS``, commit 16d94fa): both run alone. The
stages before them keep 8 threads.

Second round: midpoint buffers in clusters
------------------------------------------

Cause (fourth pass). The second round put one BUFx4 halfway between each resistive net's driver
and the centre of all its slow loads. On the scan-enable nets that was up to 37 loads, and the
round's repair, which times every net that it changes without wire, took the buffer for mended:
at sign-off ``midpoint_917021/Y`` read 190.1 ps at SS, and 114 scan-enable pins behind such
buffers were over 160 ps.

Fix (commits c375ee6 and a2753b8, ``flow/route_eco_wires.tcl``). The slow loads of each such net
are split, by halving at the median of the longer side of their bounding box, until a cluster
holds at most 12 loads within 40 um of half perimeter. Each cluster gets a BUFx6f (one and a half
times the BUFx4's drive, for a third of the loads) halfway between the driver and the cluster's
centre.

Trial. A scratch session on the routed database and its extraction (``route.odb``,
``route_vias.spef``) ran the selection and the insertion and wrote nothing: 86 buffers on 51 nets,
with 1 to 12 loads each; the nets with 13 to 23 slow loads were split in two. That database comes
before the first round, so it has more slow loads than the second round will see (17 nets in the
fourth pass). The figures after routing are not known yet: the second round has not run (see
below).

Hold margin
-----------

Commit c375ee6 gave the second round a hold margin of 25 ps, to cover the largest clock move after
a full detailed route that the fourth pass measured (24.8 ps). The same scratch session then
counted endpoints on the routed database at FF: 262 under 15 ps, 821 under 18, 1,497 under 20 and
3,324 under 25. After the fourth pass's first round, with 15 ps, only a few endpoints missed (TNS
-17.1 ps), so the large moves are few, and a 25 ps margin would have put in about ten times the
buffers. Commit a2753b8 set the margin back to 15 ps in both rounds before the second round began;
25 ps never ran. What moves the clock arrivals (the full detailed route routes the clock nets
again) is still open.

First round
-----------

The first round ran with the text of commit 16d94fa, whose hold margin in the first round is 15 ps
as in a2753b8. Its repair is the same as the fourth pass's, cell for cell: 4 clock drivers resized
by their loads and 6 by their own output, 2 port-register clock buffers, 153 transition buffers in
145 nets, 280 hold buffers for 234 endpoints; 40,797 cells locked during legalization, 920 nets
lost their wires, and every signal net had guides. The detailed route at 14 threads: 16,499,
2,813, 2,057, 37, 4, 4, then 0 violations, the fourth pass's counts at 8 threads, in 1 h 39 min
(21 h 21 min of processor time, 31.4 GB at its peak).

Its extraction gives the fourth pass's figures: setup +7.2 ps at SS (TNS 0), +281.6 ps at FF;
hold +12.1 ps at SS and -5.5 ps at FF (TNS -17.1 ps); 101 signal pins over 160 ps at SS; worst
clock pin 61.1 ps.

The round-1 stamp. Commit a2753b8 changed ``flow/route_eco.tcl`` after the first round had begun
(the hold margin back to 15 ps, which the first round already had, and its comment), which
changes the first round's stamp. The first round's database was kept: its stamp was written again
(``make build/backend/route_eco.sha256``) and its outputs touched, so that a later ``make`` in the
same folder does not route it again. A build from an empty folder runs both rounds with the
committed scripts.

Not run, or not finished
------------------------

* The second round began with the committed scripts on the first round's extraction. Its repair
  session had put in 29 midpoint buffers on 17 nets (the fourth pass: 17 buffers on the same
  number of nets), with 1 to 12 loads each, when this record was written; its repair, global
  route and detailed route had not finished, and the session's end stops them.
* The final views, the GDS, ``signoff run`` and the own checks did not run in this pass. Every
  sign-off figure in the README is still the fourth pass's.
* Hold at FF has 0.9 ps of margin in the fourth pass, and the clock moves are not mended.
* The own clock-skew and macro-offset targets are missed as in the fourth pass.
