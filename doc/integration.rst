Digne-LPM integration
=====================

Digne-LPM reaches the chip as one hard block, ``digne_lpm``, of 332.586 x 267.03 um. The lookup dispatcher of the packet pipeline abuts its north edge. Twelve fakeram7_2048x39 macros stand in a row along the south edge, and the logic fills the band above them. Signals use M1 to M7, and the block's supply pins are its M7 straps (VDD and VSS, 0.544 um wide at 10.8 um pitch), so the level above reaches the block on M8 and M9 only.

Two revisions of the block are delivered. A0 is the base design and B0 the hold and transition ECO made on a copy of A0's routed database. The ports themselves are described in ``doc/interface.rst`` and the design in ``doc/plan.rst``.

Views
-----

``make views`` writes the views of both revisions, A0 into ``build/views/a0`` and B0 into ``build/views/b0``. ``make views-a0`` and ``make views-b0`` write one revision each. B0's views are made from the ECO's outputs in ``build/eco``, which the ECO's own rules build.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``digne_lpm.gds``
     - layout, streamed from the routed database
   * - ``digne_lpm.lef``
     - abstract
   * - ``digne_lpm.v``
     - netlist
   * - ``digne_lpm_ss.lib``, ``digne_lpm_ff.lib``
     - timing models at SS and FF
   * - ``digne_lpm_ss.spef``, ``digne_lpm_ff.spef``
     - parasitics of the routed database
   * - ``digne_lpm_func_ss.sdc``, ``digne_lpm_func_ff.sdc``
     - functional constraints at SS and FF
   * - ``digne_lpm_shift_ss.sdc``, ``digne_lpm_shift_ff.sdc``
     - scan shift constraints at SS and FF

Each timing model is written in an openroad session that has only its own corner's libraries loaded, because with both corners loaded the fast model takes the slow corner's clock-to-output. The models are written from the functional SDC of their corner without its driving cells, which would otherwise add the driver's slew at the clock ports to every arc.

A check runs at the end of each target. It fails unless every file is present and not empty, the abstract holds ``MACRO digne_lpm``, both timing models contain every port bit of the netlist, and no SDC sources a file, calls ``at_mean_arrival`` or names a reference pin. ``make views-check`` runs it again on both folders as they stand, and ``make views-check-selftest`` shows it failing on a copy of A0's views whose functional SDC sources the sign-off command's library.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's SDC counts every port budget from the mean clock arrival at the block's registers. It does so through ``at_mean_arrival``, from the sign-off command's library, which gives each delay a reference pin on the register nearest that mean. The clock's arrival at that register differs by corner, and a plain SDC cannot say so, so each mode has one hand-off SDC for each corner. These files source nothing and hold only figures.

Each file is written in openroad on the routed database with its extraction, after the project SDC has been read there as sign-off reads it. An input's ``-max`` figure is its budget plus the clock's late arrival at the reference register, and its ``-min`` figure is the budget plus the early arrival. Output figures subtract the same arrivals. Everything else is copied from the project SDC as it stands, with the written reasons of its exceptions: clocks (propagated), uncertainties, derates, transition limits, case analysis, loads, drivers and exceptions. The times are in ps and the loads in fF.

Before a file is kept it is read back in a new session, and every port's setup and hold slack must equal the project SDC's within 0.01 ps. Every signal port but ``core_clk`` and ``fabric_clk`` must also have a delay. On the sixth pass's A0 database the files agreed within 0.002 ps. The reference arrivals were these:

.. list-table:: Clock arrival at the reference registers, A0, sixth pass
   :header-rows: 1

   * - clock
     - corner
     - reference register
     - late
     - early
   * - ``core_clk``
     - SS
     - ``g_lane[2].u_lane.done_q$_SDFF_PP0_/CLK``
     - 372.695 ps
     - 327.888 ps
   * - ``core_clk``
     - FF
     - ``g_lane[8].u_lane.read_q[54]$_DFF_P_/CLK``
     - 223.678 ps
     - 196.156 ps
   * - ``fabric_clk``
     - SS
     - ``u_ahb_port.u_acknowledge_sync.sync_q$_DFF_P_/CLK``
     - 145.705 ps
     - 126.878 ps
   * - ``fabric_clk``
     - FF
     - ``u_ahb_port.u_acknowledge_sync.sync_q$_DFF_P_/CLK``
     - 85.471 ps
     - 74.942 ps

Both modes use the same registers and arrivals.

Pins
----

The four data interfaces leave the block on the north edge, on M5, in the order that the dispatcher's pins dictate (Digne-LPM requirements, Outline and pins). From west to east they are the update command, the update response, the lookup and the result. The order is written in ``flow/pins.txt``, which the pin placement and the floorplan check both read. Pins follow each other at 1.584 um. The table below was printed by ``scripts/views_pin_table.tcl`` (``make pin-table``) from the sixth pass's routed A0 database (``build/backend/final.odb``), the same table as the fifth pass's. B0 keeps A0's pins. Offsets are measured from the west edge of the block to the centre of the pin.

.. table:: North edge, west to east

   ====  ====================  =====  ===========
   #     pin                   layer  offset (um)
   ====  ====================  =====  ===========
   1     update_valid          M5     10.236
   2     update_ready          M5     11.820
   3     update_op[0]          M5     13.404
   4     update_op[1]          M5     14.988
   5     update_key[0]         M5     16.572
   6     update_key[1]         M5     18.156
   7     update_key[2]         M5     19.740
   8     update_key[3]         M5     21.324
   9     update_key[4]         M5     22.908
   10    update_key[5]         M5     24.492
   11    update_key[6]         M5     26.076
   12    update_key[7]         M5     27.660
   13    update_key[8]         M5     29.244
   14    update_key[9]         M5     30.828
   15    update_key[10]        M5     32.412
   16    update_key[11]        M5     33.996
   17    update_key[12]        M5     35.580
   18    update_key[13]        M5     37.164
   19    update_key[14]        M5     38.748
   20    update_key[15]        M5     40.332
   21    update_key[16]        M5     41.916
   22    update_key[17]        M5     43.500
   23    update_key[18]        M5     45.084
   24    update_key[19]        M5     46.668
   25    update_key[20]        M5     48.252
   26    update_key[21]        M5     49.836
   27    update_key[22]        M5     51.420
   28    update_key[23]        M5     53.004
   29    update_key[24]        M5     54.588
   30    update_key[25]        M5     56.172
   31    update_key[26]        M5     57.756
   32    update_key[27]        M5     59.340
   33    update_key[28]        M5     60.924
   34    update_key[29]        M5     62.508
   35    update_key[30]        M5     64.092
   36    update_key[31]        M5     65.676
   37    update_key[32]        M5     67.260
   38    update_key[33]        M5     68.844
   39    update_key[34]        M5     70.428
   40    update_key[35]        M5     72.012
   41    update_key[36]        M5     73.596
   42    update_key[37]        M5     75.180
   43    update_key[38]        M5     76.764
   44    update_key[39]        M5     78.348
   45    update_key[40]        M5     79.932
   46    update_key[41]        M5     81.516
   47    update_key[42]        M5     83.100
   48    update_key[43]        M5     84.684
   49    update_key[44]        M5     86.268
   50    update_key[45]        M5     87.852
   51    update_key[46]        M5     89.436
   52    update_key[47]        M5     91.020
   53    update_key[48]        M5     92.604
   54    update_key[49]        M5     94.188
   55    update_key[50]        M5     95.772
   56    update_key[51]        M5     97.356
   57    update_key[52]        M5     98.940
   58    update_key[53]        M5     100.524
   59    update_key[54]        M5     102.108
   60    update_key[55]        M5     103.692
   61    update_key[56]        M5     105.276
   62    update_key[57]        M5     106.860
   63    update_key[58]        M5     108.444
   64    update_key[59]        M5     110.028
   65    update_key[60]        M5     111.612
   66    update_key[61]        M5     113.196
   67    update_key[62]        M5     114.780
   68    update_key[63]        M5     116.364
   69    update_length[0]      M5     117.948
   70    update_length[1]      M5     119.532
   71    update_length[2]      M5     121.116
   72    update_length[3]      M5     122.700
   73    update_length[4]      M5     124.284
   74    update_length[5]      M5     125.868
   75    update_length[6]      M5     127.452
   76    response_valid        M5     129.036
   77    response_ready        M5     130.620
   78    response_slot[0]      M5     132.204
   79    response_slot[1]      M5     133.788
   80    response_slot[2]      M5     135.372
   81    response_slot[3]      M5     136.956
   82    response_slot[4]      M5     138.540
   83    response_slot[5]      M5     140.124
   84    response_slot[6]      M5     141.708
   85    response_slot[7]      M5     143.292
   86    response_slot[8]      M5     144.876
   87    response_slot[9]      M5     146.460
   88    response_slot[10]     M5     148.044
   89    response_slot[11]     M5     149.628
   90    response_slot[12]     M5     151.212
   91    response_status[0]    M5     152.796
   92    response_status[1]    M5     154.380
   93    lookup_valid          M5     155.964
   94    lookup_ready          M5     157.548
   95    lookup_key[0]         M5     159.132
   96    lookup_key[1]         M5     160.716
   97    lookup_key[2]         M5     162.300
   98    lookup_key[3]         M5     163.884
   99    lookup_key[4]         M5     165.468
   100   lookup_key[5]         M5     167.052
   101   lookup_key[6]         M5     168.636
   102   lookup_key[7]         M5     170.220
   103   lookup_key[8]         M5     171.804
   104   lookup_key[9]         M5     173.388
   105   lookup_key[10]        M5     174.972
   106   lookup_key[11]        M5     176.556
   107   lookup_key[12]        M5     178.140
   108   lookup_key[13]        M5     179.724
   109   lookup_key[14]        M5     181.308
   110   lookup_key[15]        M5     182.892
   111   lookup_key[16]        M5     184.476
   112   lookup_key[17]        M5     186.060
   113   lookup_key[18]        M5     187.644
   114   lookup_key[19]        M5     189.228
   115   lookup_key[20]        M5     190.812
   116   lookup_key[21]        M5     192.396
   117   lookup_key[22]        M5     193.980
   118   lookup_key[23]        M5     195.564
   119   lookup_key[24]        M5     197.148
   120   lookup_key[25]        M5     198.732
   121   lookup_key[26]        M5     200.316
   122   lookup_key[27]        M5     201.900
   123   lookup_key[28]        M5     203.484
   124   lookup_key[29]        M5     205.068
   125   lookup_key[30]        M5     206.652
   126   lookup_key[31]        M5     208.236
   127   lookup_key[32]        M5     209.820
   128   lookup_key[33]        M5     211.404
   129   lookup_key[34]        M5     212.988
   130   lookup_key[35]        M5     214.572
   131   lookup_key[36]        M5     216.156
   132   lookup_key[37]        M5     217.740
   133   lookup_key[38]        M5     219.324
   134   lookup_key[39]        M5     220.908
   135   lookup_key[40]        M5     222.492
   136   lookup_key[41]        M5     224.076
   137   lookup_key[42]        M5     225.660
   138   lookup_key[43]        M5     227.244
   139   lookup_key[44]        M5     228.828
   140   lookup_key[45]        M5     230.412
   141   lookup_key[46]        M5     231.996
   142   lookup_key[47]        M5     233.580
   143   lookup_key[48]        M5     235.164
   144   lookup_key[49]        M5     236.748
   145   lookup_key[50]        M5     238.332
   146   lookup_key[51]        M5     239.916
   147   lookup_key[52]        M5     241.500
   148   lookup_key[53]        M5     243.084
   149   lookup_key[54]        M5     244.668
   150   lookup_key[55]        M5     246.252
   151   lookup_key[56]        M5     247.836
   152   lookup_key[57]        M5     249.420
   153   lookup_key[58]        M5     251.004
   154   lookup_key[59]        M5     252.588
   155   lookup_key[60]        M5     254.172
   156   lookup_key[61]        M5     255.756
   157   lookup_key[62]        M5     257.340
   158   lookup_key[63]        M5     258.924
   159   lookup_tag[0]         M5     260.508
   160   lookup_tag[1]         M5     262.092
   161   lookup_tag[2]         M5     263.676
   162   lookup_tag[3]         M5     265.260
   163   lookup_tag[4]         M5     266.844
   164   lookup_tag[5]         M5     268.428
   165   lookup_tag[6]         M5     270.012
   166   lookup_tag[7]         M5     271.596
   167   lookup_tag[8]         M5     273.180
   168   lookup_tag[9]         M5     274.764
   169   lookup_tag[10]        M5     276.348
   170   lookup_tag[11]        M5     277.932
   171   result_valid          M5     279.516
   172   result_ready          M5     281.100
   173   result_tag[0]         M5     282.684
   174   result_tag[1]         M5     284.268
   175   result_tag[2]         M5     285.852
   176   result_tag[3]         M5     287.436
   177   result_tag[4]         M5     289.020
   178   result_tag[5]         M5     290.604
   179   result_tag[6]         M5     292.188
   180   result_tag[7]         M5     293.772
   181   result_tag[8]         M5     295.356
   182   result_tag[9]         M5     296.940
   183   result_tag[10]        M5     298.524
   184   result_tag[11]        M5     300.108
   185   result_slot[0]        M5     301.692
   186   result_slot[1]        M5     303.276
   187   result_slot[2]        M5     304.860
   188   result_slot[3]        M5     306.444
   189   result_slot[4]        M5     308.028
   190   result_slot[5]        M5     309.612
   191   result_slot[6]        M5     311.196
   192   result_slot[7]        M5     312.780
   193   result_slot[8]        M5     314.364
   194   result_slot[9]        M5     315.948
   195   result_slot[10]       M5     317.532
   196   result_slot[11]       M5     319.116
   197   result_slot[12]       M5     320.700
   198   result_hit            M5     322.284
   ====  ====================  =====  ===========

The west edge carries the register port, the clocks and the resets on M4, from north to south: the AHB requests (``ahb_hsel`` to ``ahb_hready``), ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n`` and the AHB responses (``ahb_hrdata[0]`` to ``ahb_hresp``). They sit at 1.008 um pitch between 259.740 um (``ahb_hsel``) and 170.028 um (``ahb_hresp``) above the south edge, beside the logic band and clear of the macros.

The south edge carries the scan ports on M5 under the logic column at the south-west corner, at 0.144 um pitch from 2.364 um (``scan_en``) to 5.964 um (``scan_out[11]``) east of the west edge. After ``scan_en`` and ``scan_mode`` come ``scan_in[n]`` and ``scan_out[n]`` in pairs, chain 0 first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - period in scan shift
     - mean register arrival at SS
     - at FF
   * - ``core_clk``
     - 1,119.8 ps (893 MHz)
     - 10 ns
     - 374.8 ps
     - 224.0 ps
   * - ``fabric_clk``
     - 2,500 ps (400 MHz)
     - 10 ns
     - 147.1 ps
     - 85.8 ps

The two clocks are asynchronous. The arrivals are the block's own clock insertion on the sixth pass's A0 database, measured from the clock pin, and the timing models carry them. The level above must balance its own registers against these figures.

Both resets, ``core_rst_n`` and ``fabric_rst_n``, are active low and asynchronous at the pin. Each enters its domain through a two-flop synchronizer, so its effect starts and ends two cycles after the pin changes, and a pulse must last at least four cycles of the slower clock. The pins are bounded to one core period (1,119.8 ps, ignoring clock latency) and have no hold check. The domains can be reset alone and in any order.

* A core reset alone empties the table (no routes, no default route, counters and SCRATCH at zero) and drops lookups in flight and the command in progress without results or responses. ``lookup_ready``, ``update_ready``, ``result_valid`` and ``response_valid`` are held low while the core is in reset, so no transfer completes then. An AHB access during the reset ends with ERROR and has no effect, but one whose request reaches the core side after the reset has ended (an address phase in about the last 7.2 ns of the reset) is carried out normally. The first lookup or command after the reset ends is taken normally, and a lookup then misses.
* A fabric reset alone returns the AHB side to idle. An access in progress is either done entirely or not at all and is never repeated. An access still waiting for its response gets none, and ``ahb_hreadyout`` is high from the second cycle of the reset's effect until the reset ends. The table, the register file and the lookup and update ports are not affected. For four core cycles after the reset ends the core side of the register bridge still acts on nothing. The first access after the reset ends is carried out normally.

In scan shift ``scan_mode`` bypasses the synchronizers, and the tester holds both resets inactive.

Port budgets
------------

A budget is the time taken outside the block, counted from the mean clock arrival at the block's registers. Every input and output is registered at the boundary. The functional budgets are these, each with a ``-min`` of 0:

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - budget each way
   * - lookup
     - ``lookup_valid``, ``lookup_key[63:0]``, ``lookup_tag[11:0]``
     - ``lookup_ready``
     - ``core_clk``
     - 420 ps
   * - result
     - ``result_ready``
     - ``result_valid``, ``result_tag[11:0]``, ``result_slot[12:0]``, ``result_hit``
     - ``core_clk``
     - 450 ps
   * - update command
     - ``update_valid``, ``update_op[1:0]``, ``update_key[63:0]``, ``update_length[6:0]``
     - ``update_ready``
     - ``core_clk``
     - 400 ps
   * - update response
     - ``response_ready``
     - ``response_valid``, ``response_slot[12:0]``, ``response_status[1:0]``
     - ``core_clk``
     - 400 ps
   * - register port
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``fabric_clk``
     - 1,250 ps
   * - scan
     - ``scan_in[10:0]``, ``scan_en``, ``scan_mode``, and ``scan_in[11]`` on ``fabric_clk``
     - ``scan_out[11:0]``
     - ``core_clk``
     - 400 ps

In operation both scan controls are held low and the scan ports carry nothing. In scan shift every port but the clocks and resets has 2,000 ps each way against the 10 ns clocks. Every input is assumed to be driven by a BUFx4_ASAP7_75t_R. The outputs on ``core_clk`` carry 5 fF, the AHB and scan outputs 10 fF, and every output 10 fF in shift. The block's signal transition limit is 160 ps (120 ps in B0) and its clock limit 80 ps.

Power and IR drop
-----------------

The sign-off runs of ``make signoff`` at 8b03642 found a static IR drop of 0.58% VDD, 0.46% VSS on A0 and 0.58% VDD, 0.46% VSS on B0, with the supplies at the block's M7 pins and 3 mW for each macro at one access a cycle (the release run at e7e64fb read 0.51% and 0.44%). These figures are estimates, because the macro has a typical-only model. The specification's limit is 2% per rail (Digne-LPM requirements, Targets). In the chip the block's drop adds to the drop of the level above, so the limit is shared between the two. The block takes 0.7% per rail, which covers both passes, so the level above keeps 1.3% per rail from its bumps to the block's M7 pins. The margin inside the block's share is small, so a rise in the block's figure must be taken from the level above by agreement.

What the views leave out
------------------------

* The macro has a typical view only, and it stands in at SS and FF with 10% derates. Every arc through a macro in the timing models is therefore an estimate.
* The kit has one set of extraction rules, so one extraction serves both corners, and ``digne_lpm_ss.spef`` and ``digne_lpm_ff.spef`` are the same file.
* The kit ships no layout for the macro, so it is an empty cell in the GDS.
* The abstract blocks M1 to M7 from the west edge to the east edge of the core (330.426 um) over the full height, and shows no routing inside the block.
* The timing models carry no driving cell at the clock ports. The level above times the clock's slew at the pins itself.
* The timing models cover the functional mode only. Scan shift at the level above is timed with the shift SDC on the netlist and the SPEF.

A0 and B0
---------

B0 answers a raised hold uncertainty and a tighter signal transition limit for the production stepping (Digne-LPM requirements, ECO revision). Its ECO adds and resizes cells on a copy of A0's routed database and changes no function. Both revisions have the same outline, macros, pins, power grid and clock tree, so the abstracts agree and only the timing views and the layout inside differ.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum signal transition
     - 160 ps
     - 120 ps
   * - clock transition, setup uncertainty, port budgets
     - as above
     - as A0
   * - database
     - routed base design
     - A0's routed database with hold and transition repair
   * - setup and hold slack at sign-off
     - +52.0 ps at SS, +10.7 ps hold at FF (``make signoff`` at 8b03642)
     - +51.8 ps at SS, +5.0 ps hold at FF with 10 ps of uncertainty (same run)
   * - worst signal pin, SS / TT / FF
     - 142.4 / 132.3 / 135.6 ps
     - 110.4 / 104.7 / 103.0 ps
   * - IR drop
     - 0.58% VDD, 0.46% VSS (estimates)
     - 0.58% VDD, 0.46% VSS (estimates)

The ECO may add, resize or move at most 4% of the standard cells, and its hold buffers may take at most 8% of the standard-cell area. One ``make signoff`` at 8b03642 from a clean checkout built both revisions of the second freeze (RTL of 19cd224) and gave SIGNOFF PASS for A0 (``digne_lpm``) and B0 (``digne_lpm_eco``) with every own check passing (runs/signoff_run.rst). B0 touched 1.08% of the cells (474 of 43,893; the list is ``runs/eco_touched.txt``), its hold buffers took 4.93% of the area and its supply shapes were A0's. Release 1.0 (commit e7e64fb, tag ``v1.0``) was the layout of the first freeze.

Pending
-------

The top-level owner has not yet accepted the north-edge pins against the dispatcher. The owner can compare the A0 abstract with the written order by ``make pin-order-check``, which runs ``scripts/views_pin_order.py`` on ``build/views/a0/digne_lpm.lef`` and ``flow/pins.txt``. It fails on any pin whose order, layer or edge differs from the list. ``make pin-order-check-selftest`` shows it failing on a copy of the abstract with ``lookup_valid`` and ``lookup_ready`` swapped.
