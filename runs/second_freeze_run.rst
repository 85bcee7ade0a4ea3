Layout of the second freeze
===========================

Commit 19cd224 mends the AHB port, which held ``ahb_hreadyout`` low with ``ahb_hresp`` high in
the second cycle of a fabric reset that met an access still waiting for its response, and makes
the post-route round and A0's last ECO repair hold with the plan's 15 ps in place of 3 ps. The RTL
change reopened the freeze, so both revisions were built again from the RTL. The core and die are
those of the first freeze.

Runs
----

All runs were in fresh clones on the same machine (15 cores, 47 GB), at ``THREADS=8``,
``ECO_THREADS=14`` and ``SIGNOFF_JOBS=14``, with ``HOME`` empty.

* ``make signoff`` at 19cd224, empty build folder, from 10:40:29. Synthesis gave 34,505 cells and
  4,234.0 um2 (34,131 and 4,181.0 at the first freeze). The main route ended clean, and its
  extraction read setup +49.2 ps at SS and hold +4.4 ps at FF. The post-route round put a clock
  buffer on each of 9 port registers and 536 hold buffers in, then stopped at its own guide check
  (12:05:52, exit 2)::

     Error: route_eco.tcl, 208 1 signal nets have no global-route guides,
     u_update_state_q_5___SDFFE_PP0P__port_clock_0_net among them

  The port-register clock buffers were made before ``global_route -start_incremental``, so the
  incremental route never saw their nets. The fifth pass, the last record that counts them, had
  needed none. Fixed at
  1225d38 by starting the incremental route before the first new cell.

* ``make signoff`` at 1225d38, from 12:12:43, in a fresh clone whose build folder was a copy of the
  run at 19cd224. The stamps kept every stage up to the main route's extraction, whose inputs are
  unchanged, and the run started at the post-route round. A0's back end ended at 13:23:35, and
  A0's sign-off run passed every layout and timing check but failed ``design``, ``mutants``,
  ``gatesim``, ``power`` and ``ir``: commit 23e5d40 had given the testbench top a LANES parameter
  for the lookup-rate measurements, and sign-off allows no parameter override in the bench and
  builds it on netlists, where it stopped on PINNOTFOUND. Fixed at 9518096, which takes the
  parameter out of the testbench. A0's own checks passed except the macro clock offset (below).
  B0's ECO ran to its views in the same run.

* ``make signoff`` at d59f4d4 (the testbench fix, the open row for the macro clock offset in
  ``signoff/pending`` and B0's touched-cell list), from 14:41:08, in a fresh clone whose build
  folder was a copy of the run at 1225d38 without its sign-off folder. No stage of either layout
  was rebuilt: only the layout picture, the scan shift simulation and the views' SDC files, whose
  scripts are newer in a fresh checkout, ran again. A0's sign-off run gave ``SIGNOFF PASS
  digne_lpm: 28 passed`` (15:22), and A0's own checks ``own checks passed or open``, the macro
  clock offset open. B0's sign-off run gave ``SIGNOFF PASS digne_lpm_eco: 29 passed``
  (15:53), with its netlist proved equal to the synthesized netlist and to the RTL and A0's
  ports, logic, clock tree, pins, pin order and outline kept, and B0's own checks, its checks of
  A0's kind among them, ``own checks passed or open``. ``make signoff`` exited 0 at 15:58:20.
  ``--record`` wrote the figures of both revisions to ``runs/signoff.csv``.

B0 on this A0 needed no hold buffer in either round: A0 leaves +12.3 ps at FF with 5 ps of
uncertainty, and B0 reads +3.2 ps at FF with its 10 ps. Its two rounds put in 307 cells
(midpoint buffers) and resized or moved 158, 465 cells touched by the own check (1.05%, against
4%), and no signal pin is over 110.2 ps.

Post-route hold
---------------

Every figure is from the flow's own extraction with via resistance, which reads the same slack
as sign-off, at SS for setup and at FF for hold, func mode.

.. list-table::
   :header-rows: 1

   * - step
     - release run (e7e64fb), 3 ps
     - this layout, 15 ps
   * - main route, extracted
     - 
     - setup +49.2 ps, hold +4.4 ps
   * - post-route round
     - 
     - 536 hold buffers, 9 port-register clock buffers, 498 clock trim buffers; setup +52.3 ps, hold +6.6 ps after its route
   * - last ECO
     - 
     - 155 hold buffers for 155 endpoints under 15 ps (none left), 1 midpoint buffer; setup +52.2 ps, hold +12.3 ps after its route
   * - sign-off
     - setup +55.1 ps, hold +1.3 ps at FF, +10.8 ps at SS
     - setup +51.8 ps, hold +12.3 ps at FF, +19.2 ps at SS

The repair times the nets that it changes without wire, and the detailed route that follows
leaves every net free, so 15 ps of repair margin became 6.6 ps after the post-route round's
route and 12.3 ps after the last ECO's. The last ECO's buffers are judged on the post-route
round's extraction, which is closer to the final wires than the round's own estimate was.

Macro clock offset
------------------

The project's own check wants every macro clock within 30 ps of the mean flop arrival. One macro
misses it on A0 and on B0, which keeps A0's clock tree::

   MISS macro_clock_offset g_bank[3].g_column[2].u_sram.u_macro/clk +63.1 ps from the mean flop arrival at ss, outside +-30 ps
   MISS macro_clock_offset g_bank[3].g_column[2].u_sram.u_macro/clk +56.5 ps from the mean flop arrival at ff, outside +-30 ps

The clock tree stage hung each macro on its nearest top-tree leaf and grew a chain of buffers
until the macro reached the mean arrival. In this placement the four macros at the east end all
hung on one leaf net (its driver's output at 322.5 ps), whose 80 um of wire and four heavy macro
clock pins made them arrive late at their pins, and a chain can only add delay::

   g_bank_2__g_column_2__u_sram_u_macro_clock    1 sinks  0 buffers, arrival 514.2 ps for 410.7
   g_bank_3__g_column_0__u_sram_u_macro_clock    1 sinks  0 buffers, arrival 544.2 ps for 410.7
   g_bank_3__g_column_1__u_sram_u_macro_clock    1 sinks  0 buffers, arrival 603.3 ps for 410.7
   g_bank_3__g_column_2__u_sram_u_macro_clock    1 sinks  0 buffers, arrival 612.2 ps for 410.7

The post-route trims, which delay early flops, brought three of them within 30 ps. Sign-off's
clock, slack and macro checks pass with this offset: the macro's paths keep setup +51.8 ps and
hold +12.3 ps or more, as all paths do. The mend (a driver of its own for each macro, on a leaf
ahead of the target) and the layout built with it are in runs/clean_run.rst.

Not run or not met
------------------

* No uninterrupted ``make signoff`` from an empty build folder at the final commit. The layout
  came from the run at 19cd224 continued at 1225d38 from the post-route round, and the closing
  sign-off runs from a clean checkout of the final commit on that build.
* The macro clock offset above.
* No ``--release`` run on this layout.
