Fourth pass: post-route repair on sign-off's port reference
==========================================================

``make signoff THREADS=8`` in the clone of the third pass (RTL of commit 9559f2c), after ``git pull`` to commit d5b3d55. Synthesis, placement, scan, the clock tree, routing and the routed extraction were kept from the third pass, since their inputs' content did not change; both post-route rounds, the final views, the GDS, the sign-off run and the own checks ran again.

Causes
------

The third pass's sign-off run left three kinds of miss behind the post-route repair. Each was traced on that pass's databases in sessions of their own.

* Hold at FF, -6.0 ps on input ports. The SDC takes its ports' reference with ``at_mean_arrival``, which picks the register nearest the mean clock arrival in the session as it is when the SDC is read. The repair read the SDC before the extraction, so the reference was chosen on clock nets without wire. On the first round's database (``route_eco.odb`` with its extraction), ``u_dispatch.key_q[4]/D`` read +8.0 ps of hold at FF with the SDC read first and -6.4 ps with the extraction read first, as sign-off reads it (-6.0 ps). The repair therefore saw no miss on the input ports. The same session read g_lane[12].u_lane.read_q[13]/SI at +13.2 ps, where sign-off read -4.9 ps after the second round; the detailed route routes every net again, the clock nets too, and 8 ps of margin did not cover what that moves.
* Three open nets. The second round's midpoint buffers were inserted before ``global_route -start_incremental``. On the database written after that round's global route, the three open nets (``midpoint_6_net16748``, ``midpoint_7_net16749``, ``midpoint_9_net16751``) had no guides, and the other twelve midpoint nets had 13 to 54. The three buffers sat within 0.6 um of their insertion points, as did four whose nets got guides; legalization had moved the other eight by up to 20 um. Why the incremental global route took up twelve of the nets and not these three was not traced further. The repair's own edits, made between ``-start_incremental`` and ``-end_incremental``, all had guides. The detailed route reported no violation for a net without guides.
* Macro clock chains over 80 ps. ``upsize_clock_drivers`` judged each clock net by its loads. The SRAM's Liberty measures transition between other thresholds than the cells' Liberty, so ``g_bank[1].g_column[0].u_sram.u_macro/clk`` read 63.9 ps at SS while the output of the BUFx4 in front of it read 84.8 ps. The driver was left as it was.

Fixes (commits 4d0580b, d5b3d55)
--------------------------------

* Both rounds read the extraction before the SDC, as sign-off does, and the detailed-route session reads the SDC only after its own extraction, for its report.
* The midpoint buffers are inserted after ``global_route -start_incremental``. After ``-end_incremental`` the stage stops if any signal net with two pins or more has no guides (``flow/guides.tcl``). On the third pass's ``route_eco2_global.odb`` that check stops with the three nets above; on ``route_eco_global.odb`` it passes.
* Hold margin 15 ps in both rounds (8 ps before).
* A clock driver whose own output is over 66 ps at SS also takes the next size up.
