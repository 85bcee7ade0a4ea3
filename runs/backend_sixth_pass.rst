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
