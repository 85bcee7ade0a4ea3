First full sign-off run
=======================

``signoff run signoff/digne_lpm.toml`` (all checks, both modes, 6 cores) ran on the first routed database and its GDS, the one recorded in backend_first_pass.rst (RTL and flow of commit 1b24639). It took 23 minutes and ended SIGNOFF FAIL: 20 checks passed and 9 failed. The RTL-level checks (bench, mutants, coverage) read the working tree while the RTL changes below were being made, so only the netlist and layout results of this run are used.

Passed: lock, size, design, equiv, crossings, coverage, lvs, bench, grid, rtl, placement, macros, parasitics, corners, constrained, exceptions, routing, drc, goals. The DRC and LVS passes are the first on this layout (LVS on ASAP7 traces metal and vias to the cell pins, with the macros as their LEF pins).

Failed, with the tool's lines:

.. code-block:: text

   FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_11
                      fail unread_input: ... ahb_htrans[0]
   FAIL  gatesim      0 of 22 items passed
                      CHECK FAILED at 58.451 ns, core cycle 53: idle AHB slave must show HREADYOUT high
                      and OKAY (HREADYOUT 0 HRESP 0)
   ERROR power, ir    the workload test=workload fails on the final netlist
   FAIL  slack        setup/func/SS: -0.46792 ns, scan_in[11] to u_ahb_port.response_data[13]/SI
                      hold/func/SS: -0.15066 ns, scan_lockup_11/Q to u_regs.answer_data[13]/SI
                      hold/shift/FF: -0.047742 ns, g_lane[10].u_lane.read_q[86]/QN to
                      g_lane[11].u_lane.read_q[91]/SI; 60 of 10119 endpoints miss
   FAIL  clocks       port_skew/func/SS/core_clk: 0.1011 ns (at most 0.05599), u_update.op_q[1]/CLK
                      at 0.4625, mean 0.3614; 133 of 397 port registers over
                      slew/func/TT: 88.058 ps (at most 60), u_result.hit_q/CLK; 1 of 4722 pins over
   FAIL  electrical   slew/func/SS: 246 pins over; worst _40004_/A1 0.2709 ns (at most 0.16)
   FAIL  sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   ERROR record       runs/signoff.csv has no row for digne_lpm

Causes and fixes
----------------

* Gate-level simulation: synthesis had recoded the AHB port's three-bit state into seven one-hot flops. With random or all-ones power-up values the state held a code that no transition leaves, and since the port's state logic takes the reset as an input, reset did not clear it. Synthesis now keeps state encodings (``synth -nofsm``). The synthesized netlist then passed all 11 gate-level runs with seeds 1 to 3 and all ones (``signoff --only gatesim`` on that netlist). The workload for power and IR runs on the same netlist, so both checks wait for the new layout.
* ``scan_in[11]`` was timed against ``core_clk`` into a fabric flop, and the lockup latch into the core domain as a synchronous path. The functional SDC now gives ``scan_in[11]`` the fabric clock and bounds the latch's path like the bridge crossings. The latch and the unread ``HTRANS[0]`` are listed under ``[[allow]]``, and the scan ports get a zero budget in func in the configuration.
* Port skew: the gated register groups sit about 100 ps later in the tree than the ungated flops that also meet the ports. The clock-tree stage now finds the registers on port paths and gives each early one a buffer chain until it is within 35 ps of the latest port register of its clock.
* Signal transitions and the shift-mode hold misses between lanes were never repaired after detailed routing. A new stage (``flow/route_eco.tcl``) reads the extracted parasitics, repairs transitions, setup and hold, and routes the changed nets again.
* The worst setup paths of the routed database ended on clock-gate enables (runs/backend_first_pass.rst). Those groups now have early-opening gates and a data enable (commit 2d3d739), which needs a new netlist, so these fixes are judged on the next full run.
