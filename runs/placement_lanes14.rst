Placement at 14 lanes
=====================

``make place`` at commit b92776a, 8 threads. The run takes the synthesized netlist (33,910 cells) through the floorplan, pins, taps, grid, timing-driven global placement, electrical repair, detailed placement and setup repair at SS. It decided that the floorplan and the walk step meet timing at 14 lanes before the clock tree, so the trial netlist could go on to the back end without RTL changes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - LANES 12
     - LANES 14
   * - cells after repair (taps left out)
     - 31,711
     - 35,971
   * - WNS
     - +5.1 ps
     - +20.6 ps
   * - TNS
     - 0
     - 0
   * - SLVT share
     - 5.4%
     - 5.2%
   * - worst stage R path (request register to macro pin)
     - 1,031 ps arrival
     - 904 ps arrival, +131.8 ps

The LANES 12 row comes from the working tree before commit 249a391, one update-engine revision earlier.

From the report (``build/flow/placed_timing.txt``)::

   worst slack max 20.6
   tns max 0.0
   standard cells 35971 (taps left out)
     L     9895   27.5%
     R    24205   67.3%
     SL    1871    5.2%

   worst paths by unit (slack ps, endpoints among the 1000 worst)
       20.6  result_ready -> u_update           144  result_ready -> u_update.u_alloc.g_entry[6].quiet_q/D
       83.9  result_ready -> u_result             3  result_ready -> u_result.valid_q/D
      131.8  u_request -> g_bank[*]             152  u_request.g_slot[4].slot_q[0]/QN -> g_bank[3].g_column[2].u_sram.u_macro/addr_in[10]
      146.5  result_ready -> g_lane[*]           28  result_ready -> g_lane[4].u_lane.done_q/D
      181.9  g_lane[*] -> u_request             193  g_lane[11].u_lane.read_q[112]/QN -> u_request.g_slot[11].slot_q[2]/D
      251.9  g_bank[*] -> g_lane[*]              94  g_bank[0].g_column[0].u_sram.u_macro/rd_out[1] -> g_lane[3].u_lane.read_q[79]/D

Diagnosis
---------

* Stage R (DR-7) has 131.8 ps left. The path is request register, bank match and rotating priority, the one-hot address multiplexer, and buffers up to bank 3's column C address pin. Decoding the bank match into registered per-bank candidate bits when the request is loaded, and driving the macro enable from the candidates rather than from the grant, would take the priority chain off the enable.
* The grant path (request registers to the registered grant) has +395.9 ps and the grant register to the lanes +389.5 ps.
* The worst path starts at ``result_ready``. It reaches the quarantine masks through the collector's take and the allocator's mask ageing in one cycle. Registering the take before the allocator would hold slots one cycle longer and cost nothing else.

Layout
------

.. image:: placed.png

Macros are dark grey, lanes blue, request registers and arbiters red, the update engine green, the crossbar yellow, dispatcher and result collector purple, the register port cyan, other cells light grey (``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``). The picture shows what the timing alone does not:

* The logic packs into the west and middle of the band at the target density of 0.60, and the east third of the band stays nearly empty, so bank 3's address wires are the longest of stage R.
* Lane cells run down two pin channels to the macro bottoms, following the read data pins. The plan's 13.3 um channels have rows, and the placer uses them. These cells will compete with the 184 pin wires of each channel at global route, which is the first thing to check there. Soft placement blockages over the lower channels, or a lower density, are the candidate fixes.
* The arbiters sit in one cluster at the west end of the macro row rather than in a strip above their banks.

Not checked
-----------

Clock tree, hold, extracted parasitics, routing, IR drop and DRC. The placement density of 0.60 was not studied.
