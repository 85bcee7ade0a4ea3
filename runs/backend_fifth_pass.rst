Fifth pass: a build from an empty folder, and the second round's midpoint buffers in clusters
============================================================================================

The build folder was empty on this machine. A clean clone of commit bdf9617 ran
``make build/backend/route_vias.spef THREADS=8`` from an empty ``build/``, that is synthesis,
placement, scan, the clock tree, routing and the routed extraction. Before its first post-route
round began, the clone was pulled to commit 16d94fa, and ``make backend views THREADS=8`` went on
from there. The machine is a 2.0 GHz Xeon with 15 cores; the stages ran one at a time. That
session ended in the second post-route round. In the next session the same clone, with the first
round's database and stamp kept, was pulled to commit 950b961 (its flow scripts are those of
a2753b8; the later commits change records only) and ran ``make signoff THREADS=8``: the second
round from its start, the final stage, the GDS, the views, ``signoff run`` and the own checks.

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

Second round
------------

The round ran at 14 threads on the first round's database and extraction with the committed
scripts. Its repair, in the order of the script:

* 3 clock drivers resized by their loads (two lane read-clock drivers BUFx16f to BUFx24, one
  BUFx8 to BUFx12), none by its own output, no port-register clock buffer;
* 29 midpoint buffers on 17 nets, 1 to 12 slow loads each (the largest scan-enable net,
  ``net13449``, 37 loads, 10 of them slow, took one BUFx6f for those 10);
* repair_design: 20 transition buffers in 20 nets, 2 cells resized; setup: pins swapped on 2
  cells for 2 endpoints; hold: 71 buffers for 61 endpoints at the 15 ps margin;
* 41,261 cells locked during legalization, 225 nets lost their wires, every signal net had
  guides.

Detailed route of every net from its guides: 15,983, 2,811, 2,010, 73, 7, 7, then 0 violations
in 1 h 46 min at 14 threads (22 h 31 min of processor time, 31.0 GB at its peak).

Its extraction (``route_eco2_timing.txt``): setup +25.3 ps at SS (TNS 0), +282.7 ps at FF; hold
+22.0 ps at SS and +4.1 ps at FF (TNS 0); 2 signal pins over 160 ps at SS, both 186 ps; worst
clock pin 62.1 ps. The fourth pass's second round read +24.6 ps, +0.9 ps at FF and 119 pins
over at this point.

Sign-off run
------------

``make signoff`` then wrote the final views and GDS, ran ``signoff run signoff/digne_lpm.toml -j
14 --record`` (51 minutes) and the own checks, on the flow of commit a2753b8 and the RTL of
9559f2c. It ended::

   SIGNOFF OPEN digne_lpm (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

* No check fails. routing, lvs, parasitics, drc and slack pass; no pending row is stale.
* Setup +25.3 ps at SS in both modes (``g_lane[3].u_lane.read_q[112]`` to
  ``u_request.g_slot[3].slot_q[5]``); hold +4.2 ps at FF, +10.0 ps at TT, +22.0 ps at SS in both
  modes (``g_lane[11].u_lane.read_q[41]`` to ``g_lane[12].u_lane.read_q[43]/SI``, a scan
  path). The fourth pass had +0.9 ps of hold at FF.
* Transition: 2 signal pins over 160 ps at SS (186.3 ps) and at TT (160.6 ps), none at FF
  (worst 151.5 ps); the 114 scan-enable pins of the fourth pass are gone. Open under the
  ``electrical`` row of ``signoff/pending`` (see below).
* Clock transition at TT 42.9 ps against sign-off's 60 ps; port registers within the skew
  window at every corner (core clock 33.4 ps at SS against 56.0 ps).
* IR drop 0.48% on VDD and 0.46% on VSS, power 71.8 mW at TT (estimates: typical-only macro).
* DRC, LVS's tracing, equivalence, gate-level simulation, crossings, mutants (the four
  survivors of before) and coverage pass.

Own checks (same run of ``make signoff``): clock transition passes (worst 62.1 ps at SS, 46.0 ps
at FF); the core-clock spread is 135.0 ps at SS (82.0 ps at FF) against the own 112 ps; 9 of the
12 macro clock pins are 30.8 to 56.7 ps ahead of the mean flop arrival at SS against the own
+-30 ps (8 in the fourth pass; the nearest miss, ``g_bank[3].g_column[0]``, at -31.7 ps); Vt mix (SLVT
5.5%), the gated share (94.9%), the four-state check, the scan shift simulation and the
floorplan checks pass, and each self-test fails on its bad input as it must.

The two pins over 160 ps
------------------------

Both are the loads of ``net11941``: ``_50411_/A2`` and ``place11940/A``, side by side at
(143, 145) um, 53 um from their driver, the BUFx3 ``place11941`` at (196, 140) um, with 25.6 fF
of wire. The path is a macro read (``g_bank[3].g_column[0]`` ``rd_out[28]``) through four
placement buffers, with 407 ps of setup slack. The pins read 192.5 ps before the second round
and 187.1 ps before the first (the net had 26.2, 26.7 and 25.6 fF after routing and each round).
Neither round mended them:

* The midpoint rule takes only loads whose driver's own transition is under 60% of theirs; the
  BUFx3's output is at 122.1 ps, 66% of 186 ps, so the net did not count as resistive.
* The pins are in each round's own transition report written before its repair, and
  repair_design left the net as it was. Why it did is not known; the log does not name the nets
  that it repaired. (The repair estimates the nets that it changes without wire, the open item
  of the wire-load estimate.)

A scratch session on the final database and extraction swapped the driver for the SLVT BUFx3
(the same footprint and pins, no wire changed): its output went to 105.5 ps and the loads to
175.2 and 174.9 ps, still over. The wire alone accounts for about 140 ps, so it has to be split:
a last ECO on the routed database, which needs a detailed route of a few nets with every other
wire kept; see the next section.

Detailed route on kept wires
----------------------------

Every attempt to route a few changed nets with the other wires kept has stood at several hundred
violations: about 1,000 in the third pass's first round, 700 at 70% of its first pass in the
fourth pass's hold ECO trial. A scratch session put the cause apart, on the second round's
routed database (``route_eco2.odb``, 0 violations when the router wrote it, DRC passed at
sign-off), with nothing changed: fillers off, then ``detailed_route -droute_end_iter 1`` at 14
threads.

* The router kept every wire (533,704 um before and after), took 27 minutes for its first pass
  and 25 for its second, as it goes over the whole die, and reported 752 violations after each,
  all metal spacing: 257 on M1, 494 on M2, 1 on M3. 721 of them name a clock net, 606 a rail
  (VDD or VSS), the rest a signal net or a clock gate's pins, at the points where the clock
  wires drop to the cell pins. For example::

     violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_regs.hit_clk
        bbox = (17.0950, 199.5390) - (17.1320, 199.5660) on Layer M2

* The 271 clock nets carry the clock tree's non-default rules (``CTS_NDR_*``, 133 rules), which
  ask for wider spaces. The router drew those wires with the rule and reported nothing; read
  back, they are checked against the rule's spaces where they meet the pins and rails, and the
  router does not mend them. Sign-off holds such nets to the LEF's spacing (its routing check
  notes so). The trial below, with the rules taken off, started from 16 violations, not 752.

The last ECO stage on the routed database, ``flow/final_eco.tcl`` (the fourth pass's
``flow/hold_eco.tcl``, renamed, not part of the build), therefore takes the non-default rules
off every net before its detailed route, and it now also mends transition: each net with a load
over 150 ps at SS gets one BUFx6f halfway between its driver and its slow loads, whatever the
driver's own transition (up to 12 loads; a net with more is left and reported).

Trial of the last ECO stage. A scratch session ran ``flow/final_eco.tcl`` at 14 threads on the
second round's database and extraction of this pass (``ECO_FROM=route_eco2``), writing to a
scratch folder; the build does not call it:

* transition: ``net11941`` (2 slow loads, 186.3 ps) and ``net12011`` (2 loads, 154.2 ps) took a
  BUFx6f each; ``net13470`` with 21 loads between 150 and 160 ps was left, as the stage takes at
  most 12;
* hold: no endpoint under the 3 ps target (worst +4.1 ps at FF), no buffer;
* 4 nets lost their wires, every signal net had guides, non-default rules taken off 271 nets;
* detailed route: 16 violations after the first pass (M6 shorts 7, M2 shorts 3, M3 short 1, M2
  end-of-line 1, M2 end-of-line keep-out 3, V5 cut spacing 1), then 0 after the second;
  24 min 42 s, 31.2 GB at its peak; 35 minutes for the whole stage;
* its extraction: setup +25.3 ps at SS, hold +21.9 ps at SS and +4.1 ps at FF, no pin over
  160 ps at SS (the stage report's transition list is empty), worst clock pin 62.1 ps.

Not run: the final stage, the views, the GDS, ``signoff run`` and the own checks on that
database. The stage is not yet part of the build, so every figure of this pass's sign-off above
is from the database without it.
