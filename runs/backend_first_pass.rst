First pass through scan, clock tree and routing
===============================================

``make route`` on the placed LANES 14 database (``build/flow/placed.odb`` of commit b92776a's flow), 6 threads, with the stages in ``flow/backend.mk``. The run decided that the placed design routes globally without overflow and that the clock tree leaves one RTL path and the gated clock branches to fix. Detailed routing had not converged when the session ended, so there is no routed database, GDS or sign-off run yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - TNS (SS)
     - hold WNS (SS / FF)
     - other
   * - scan (12 chains stitched, ideal clocks)
     - +5.6 ps
     - 0
     - +15.4 ps (ideal clocks)
     - chains of 393 and 394 flops, 4,722 in all
   * - clock tree, after repair
     - -69.6 ps
     - -116.5 ps
     - +11.5 ps / +2.9 ps
     - worst clock-pin transition 165.7 ps against 80 ps
   * - global route
     - not reported
     - 
     - 
     - no overflow, 10.9% of routing resources used, 646,781 um of wire on 40,024 nets
   * - detailed route
     - not finished
     - 
     - 
     - first pass 11,077 violations; 6,239 at 80% of the first optimization round, about 3,000 in the second

From the clock-tree stage's report (``build/backend/cts_timing.txt``)::

   ss      setup WNS    -69.6 ps  TNS     -116.5 ps  hold WNS     11.5 ps  TNS        0.0 ps
   ff      setup WNS    219.0 ps  TNS        0.0 ps  hold WNS      2.9 ps  TNS        0.0 ps
   worst transition at a clock pin 165.7 ps (g_lane[12].u_lane.tag_q[11]$_DFF_P_/CLK)

   Startpoint: result_ready (input port clocked by core_clk)
   Endpoint: u_result.u_priority_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
     417.2  latest register clock arrival (mean taken for the budget)
     450.0  867.2 v input external delay
    1335.6  data arrival time at ENA
    1266.0  data required time (clock gate at 348 ps, 34 ps uncertainty, 48 ps setup)
     -69.6  slack (VIOLATED)

Diagnosis
---------

* The worst setup path starts at ``result_ready``. The port budget counts from the mean register clock arrival (417 ps), and the path ends at a clock gate that sits near the root of the tree (348 ps), so the gate loses the 69 ps of insertion difference on top of 470 ps of logic: the collector's take, its round-robin enable and the quarantine masks all follow ``result_ready`` in one cycle. The fix is in the RTL: a two-entry result buffer, so that ``result_ready`` drives only the output register, with the collector and the allocator working from registered state.
* The clock-pin transition of 165.7 ps is on the lane tag registers behind their clock gate. The tree builder left a long branch below the gate. The next run needs the gated nets in the tree's net list and a tighter leaf transition target.
* Global route is far from congested, so the channel cells seen in the placement picture do not block the macro pin wires at this density.
* The detailed router's first passes leave thousands of violations, which fall by about half in each round. Its run had not ended after about 45 minutes at 6 threads.

Not checked
-----------

Routed timing, antennas, fill, GDS, the scan shift simulation on the final netlist, IR drop, DRC, LVS and every sign-off check after placement.

Completion of the same run
--------------------------

The run went on after the figures above, with the clock-tree and route stages as now committed, and finished: detailed routing went from 17,827 violations to 0 in six rounds (about 105 minutes at 6 threads, 29 GB peak), and the final database, netlist and GDS were written (the macro is an empty cell, since the kit ships no GDS for it). With extracted parasitics, setup at SS is -124.3 ps (TNS -2,481.6 ps), hold is -7.7 ps at SS and -47.7 ps at FF (mostly scan-in paths between lanes), 249 signal pins exceed 160 ps (worst 271 ps) and the worst clock pin reaches 172 ps. The worst setup paths end on clock-gate enables, whose gates sit about 130 ps ahead of their flops in the tree. The scan shift simulation on the final netlist passes and fails, as it must, on a chain list with two flops swapped. ``signoff`` was not run on these files, and no timing repair ran after routing.
