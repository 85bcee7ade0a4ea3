Second pass to GDS on the frozen RTL
====================================

``make backend THREADS=8`` and the steps before it, on the frozen RTL (commit 9559f2c) with the flow of commit d2a25dc, from synthesis to GDS. It decided the hand-off database of the base revision. Global and detailed placement ran at 4 threads in this pass (an overlapping run of the own-checks targets rewrote them), every later stage at 8.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - TNS (SS)
     - hold WNS (SS / FF)
     - other
   * - synthesis
     - 
     - 
     - 
     - 34,131 cells, 4,181.0 um2, 4,718 flops, 132 clock gates
   * - placement (ideal clocks)
     - +9.5 ps
     - 0
     - 
     - 36,412 cells, SLVT 5.2%; stage R +95.6 ps, grant +437.0 ps
   * - scan
     - 
     - 
     - 
     - 12 chains of 393 and 394 flops
   * - clock tree, after repair
     - +4.3 ps
     - 0
     - +4.3 ps / +2.7 ps
     - worst clock-pin transition 70.1 ps; 475 core port registers, 73 chains bring them to 477.6 to 502.5 ps; 2,485 hold buffers
   * - global route, after repair
     - -84.8 ps (estimate)
     - 
     - -23.9 ps (estimate)
     - no overflow, 10.4% of routing resources, 614,612 um on 41,060 nets; 170 transition buffers, 1,511 hold buffers
   * - detailed route (extracted)
     - -133.8 ps
     - -4,201.2 ps
     - -10.8 ps / -27.0 ps
     - 0 violations after 7 rounds (70 minutes); worst clock pin 139.8 ps; 54 signal pins over 160 ps
   * - repair after routing (``route_eco``, extracted)
     - -35.9 ps
     - -655.3 ps
     - +20.9 ps / +7.6 ps
     - 72 transition buffers, 46 resized, 129 hold buffers, 714 nets routed again, 0 violations after 8 rounds (35 minutes); design area 46,415 um2 with the macros, 54% of the core

Sign-off
--------

``make signoff THREADS=8`` at commit e2a2f30 ran the whole build (every stage up to date), the views, ``signoff run signoff/digne_lpm.toml --record`` and the own checks. The run took 24 minutes at 8 cores: 24 checks passed and slack, clocks, electrical and sdc failed. With those items in ``signoff/pending`` a second full run (``signoff run signoff/digne_lpm.toml -j 8 --record``, 27 minutes, the same figures) ended ``SIGNOFF OPEN digne_lpm (not signed off): 24 passed; open: slack, clocks, electrical, sdc``. ``make own-checks`` then reported clock transition and clock skew as open and every other check passed, except the clock checks' self-test (see below).

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed   (184 of 918 windows)
   PASS  ir           2 of 2 items passed   VDD 0.54286 %, VSS 0.556 % (at most 2)
   PASS  power        4 of 4 items passed   71.44 mW on the run test=workload, corner TT
   FAIL  electrical   slew/func/SS: 55 pins over; worst _50614_/A2 0.3083 ns (at most 0.16)
   FAIL  slack        setup/func/SS: -0.035869 ns, g_lane[3].u_lane.read_q[112]/QN to
                      u_request.g_slot[3].slot_q[5]/D; 27 of 10195 endpoints miss, by 0.6553 ns in all
   FAIL  clocks       port_skew/func/SS/core_clk: 0.065304 ns (at most 0.05599); 30 of 475 over
                      slew/func/TT: 68.771 ps (at most 60), g_lane[12].u_lane.read_q[83]/CLK; 2 pins
   FAIL  sdc          input_delay/func: scan_in[0] ... [0, 0] ns (max above 0)

The own checks: the four-state check, Vt mix (5.3%), clock-gated share (94.9%), macro clock offset (-23.5 to +8.0 ps at SS), the scan shift simulation and the floorplan check pass. Clock transition (20 pins over 80 ps) and clock skew (core spread 251.8 ps at SS against 112 ps) miss and stand in ``signoff/pending``. The floorplan check first stopped on the routed database, since its routed-layer test called a method that the database's wire object lacks; it was fixed to decode the wires and then passed.

Diagnosis and fixes
-------------------

* The gate-enable paths of the first pass are gone: the worst setup path after the tree ends on a flop, and the port registers lie within 25 ps of each other at SS with placement parasitics.
* Hold repair after the tree needed 2,485 buffers, mostly on scan shift paths into the port registers, whose clocks the chains moved 60 to 90 ps later than their neighbours in the chain.
* The global-route estimate reads setup 85 ps worse than the clock-tree stage. The first pass saw the same (-347 ps at global route, -124 ps after extraction), so setup is judged after detailed routing.

* The repair after routing took setup from -133.8 to -35.9 ps and hold from -27.0 to +7.6 ps at FF. Its own estimate had setup at +0.2 ps and no transition misses, but the extracted result kept 55 pins over 160 ps and 27 setup endpoints. The repair sees new nets by estimate only, so one round does not close.
* The worst path after the repair, from the sign-off run's worst setup path and the stage report::

     Startpoint: g_lane[3].u_lane.read_q[112]$_DFF_P_
     Endpoint: u_request.g_slot[3].slot_q[5]$_DFFE_PP_
       86.6  352.9 ^ g_lane[3].u_lane.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        1.5  531.6 ^ g_lane[3].u_lane.read_q[112]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            1396.1   data arrival time
       29.8 1352.7 ^ u_request.g_slot[3].u_slot_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        0.5 1401.4 ^ u_request.g_slot[3].slot_q[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
            1360.2   data required time
             -35.9   slack (VIOLATED)

  Lane 3's read registers are clocked 250 ps after the request register that they feed. Their clock gate is the smallest ICG and drives a 117-flop subtree through a routed net with 107 ps transition, so the gate alone takes 87 ps. The same holds for the lanes 10 to 12 read registers that miss the port skew window. The fix is a larger clock gate (ICGx2 or ICGx3) on the wide groups, in the clock-tree stage where the buffers are sized, and a setup margin in the post-route repair.
* A second post-route round that upsizes the drivers of clock nets with a pin over 75 ps was started on this database. It resized two buffers, since the slow pins are driven by clock gates and macro clock chains, which it did not size, and it was stopped in detailed routing (776 violations in its second round) to free memory for the sign-off run. Its script is not committed.
* Hold closes at every corner in both modes after the repair (sign-off: +4.8 ps at FF, +19.6 ps at SS), with 2,485 + 1,511 + 129 hold buffers over the three repairs.

Not checked
-----------

* The hold buffers' area was not counted separately (the ECO revision's 8% budget applies to the next revision, not to this one).
* Placement ran at 4 threads in this pass. A rebuild at ``THREADS=8`` places with 8 and may differ in detail; the later stages ran at 8.
* The clock checks' self-test no longer fails the way it expects on this database: the weakened fabric branch spreads 100.5 ps, under the 112 ps target, so no clock_skew miss on fabric_clk appears (the macro offset and transition misses do). It stays in and fails, as a listed miss.
* The floorplan check's routed-layer test has not been seen to fail on a bad input.
* ``make signoff`` ran in the working build, where every stage was up to date; it has not been run from a clean checkout, which takes about 3.5 hours.
* The layout picture (``runs/layout.png``) is the GDS drawn by KLayout; the macros have no layout in the kit and show as their pin shapes.
