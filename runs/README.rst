Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) with
5 % OCV derates and 28 ps setup uncertainty, and hold is the worst of SS and FF.
Placement runs use ideal clocks and placement-estimated parasitics, so their
slack is an estimate. Routed runs give the extracted figures of their last
stage, and the DRC column gives sign-off's count of judged markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - tile-p1
     - ``wce_tile``
     - placement
     - -93.9
     - -2,998.7
     - not run
     - not run
     - not run
     - 5,463 um2 cells, 63 %
     - :doc:`tile_placement`
   * - tile-p2
     - ``wce_tile``
     - placement
     - -60.5
     - -2,104.2
     - not run
     - not run
     - not run
     - 5,078 um2 at synthesis, 62.4 %
     - :doc:`tile_placement`
   * - tile-p3
     - ``wce_tile``
     - placement
     - +6.1
     - 0.0
     - not run
     - not run
     - not run
     - 5,317 um2 with taps, 60.9 %
     - :doc:`tile_placement`
   * - top-p1
     - ``wce_top``
     - placement
     - -293.4
     - -35,598
     - not run
     - not run
     - not run
     - 3,121 um2 cells at synthesis, 53 %
     - :doc:`top_placement`
   * - top-p2
     - ``wce_top``
     - placement
     - -209.3
     - -17,453
     - not run
     - not run
     - not run
     - 174,941 um2 with macros, 53 %
     - :doc:`top_placement`
   * - top-p3
     - ``wce_top``
     - placement
     - -186.3
     - -23,274
     - not run
     - not run
     - not run
     - 174,614 um2 with macros, 53 %
     - :doc:`top_placement` (change not taken)
   * - top-p4
     - ``wce_top``
     - placement
     - -283.0
     - -64,994
     - not run
     - not run
     - not run
     - 175,188 um2 with macros, 53 %
     - :doc:`top_placement` (change not taken)
   * - top-p5
     - ``wce_top``
     - placement
     - -130.1
     - -2,448
     - not run
     - not run
     - not run
     - 175,168 um2 with macros, 53 %
     - :doc:`top_placement`
   * - top-p6
     - ``wce_top``
     - placement
     - -65.8
     - -182.6
     - not run
     - not run
     - not run
     - 175,105 um2 with macros, 53 %
     - :doc:`top_placement`
   * - top-p7
     - ``wce_top``
     - placement
     - +10.1
     - 0.0
     - not run
     - not run
     - not run
     - 175,107 um2 with macros, 53 %
     - :doc:`top_placement`
   * - tile-c1
     - ``wce_tile``
     - clock tree
     - +10.1
     - 0.0
     - +11.8, 2,514 buffers
     - not run
     - not run
     - 5,709 um2 with taps, 65.4 %
     - :doc:`tile_clock`
   * - tile-c5
     - ``wce_tile``
     - clock tree
     - +16.2
     - 0.0
     - +11.2, 3,600 buffers
     - not run
     - not run
     - 5,789 um2 with taps, 66.3 %
     - :doc:`tile_clock` (change not taken)
   * - tile-c6
     - ``wce_tile``
     - clock tree
     - +9.9
     - 0.0
     - +11.8, 2,296 buffers
     - not run
     - not run
     - 5,700 um2 with taps, 65.3 %
     - :doc:`tile_clock`
   * - tile-c28
     - ``wce_tile``
     - the project's own clock tree, routed to abstract views in a build folder of its own (not the flow's tree)
     - +9.6 extracted
     - 0.0
     - +8.1 extracted, 2,521 buffers
     - not run
     - 0 router markers
     - sign-off's timing group passes; slow view's clock tree paths 111.1 to 160.1 ps
     - :doc:`tile_clock`
   * - tile-s2
     - ``wce_tile``
     - whole sign-off run (with ``--record``) on run clean-1's tile, the project's own clock tree (17 min)
     - +9.6
     - 0.0
     - +8.1
     - 0
     - 0 judged (10,631 in rules that stock blocks break too; 36 of 100 windows)
     - SIGNOFF PASS, 26 checks; 5,616 um2 cells, 9,553 um2 die, 10.02 mW
     - :doc:`tile_clock`
   * - tile-r1
     - ``wce_tile``
     - GDS, sign-off run
     - +22.9
     - 0.0
     - +7.1
     - 0
     - 0 judged (10,694 in rules that stock blocks break too)
     - 5,695 um2 cells, 9,553 um2 die
     - :doc:`tile_route`
   * - top-r1
     - ``wce_top``
     - global routing; detailed routing stopped (out of memory)
     - -197.5 at global route
     - -43,803
     - -30.1
     - 0
     - not run
     - 514.08 x 656.91 um die
     - :doc:`top_route`
   * - tile-r2
     - ``wce_tile``
     - GDS, sign-off run
     - +34.0
     - 0.0
     - +7.9
     - 0
     - 0 judged (10,729 in rules that stock blocks break too)
     - 5,697 um2 cells, 9,553 um2 die
     - :doc:`tile_route`
   * - top-c1
     - ``wce_top``
     - clock tree (trunk), placement parasitics
     - -6.7
     - not kept
     - +3.8
     - not run
     - not run
     - 1,825 hold buffers
     - :doc:`top_route`
   * - top-c2
     - ``wce_top``
     - clock tree (trunk, own SRAM chains)
     - -8.4
     - -16.4
     - +7.4
     - not run
     - not run
     - 68,344 cells
     - :doc:`top_route`
   * - top-g1
     - ``wce_top``
     - global routing of top-c1
     - -190.1
     - -57,300
     - -94.9
     - 0
     - not run
     - far tile pins detoured on M2 and M3
     - :doc:`top_route`
   * - top-g2
     - ``wce_top``
     - global routing of top-c2, by congestion
     - -260.2
     - -93,811.7
     - -23.0
     - 0
     - not run
     - long nets on M2
     - :doc:`top_route`
   * - top-g3
     - ``wce_top``
     - global routing of top-c2, resistance-aware
     - -27.8
     - -446.5
     - -18.0
     - 0
     - not run
     - flat spread 134 ps estimated
     - :doc:`top_route`
   * - top-c3 (probe)
     - ``wce_top``
     - tree on the M5 estimate, routed as top-g3
     - -24.9
     - not kept
     - -21.1
     - 0
     - not run
     - flat spread 198 ps estimated
     - :doc:`top_route`
   * - top-c4 (probe)
     - ``wce_top``
     - tree on mixed estimates, routed as top-g3
     - -39.2
     - -419.9
     - -4.5
     - 0
     - not run
     - flat spread 140 ps estimated
     - :doc:`top_route`
   * - top-r2
     - ``wce_top``
     - detailed routing of top-g3, stopped in pass 51 of 64
     - -27.8 at global route
     - -446.5 at global route
     - -18.0 at global route
     - 0
     - 190 to 333 router markers from pass 17 on, 195 of 201 rect-only
     - 514.08 x 656.91 um die
     - :doc:`top_route`
   * - top-c5
     - ``wce_top``
     - clock tree, trunk rule at the layers' own widths
     - -8.4
     - -16.4
     - +7.4
     - not run
     - not run
     - as top-c2 (placement parasitics do not see the widths)
     - :doc:`top_route`
   * - top-g4
     - ``wce_top``
     - global routing of top-c5, resistance-aware
     - -28.6
     - -464.8
     - -16.5
     - 0
     - not run
     - flat spread 103 ps estimated
     - :doc:`top_route`

   * - top-r3
     - ``wce_top``
     - detailed routing of top-g4, 32 passes
     - -28.6 at global route
     - -464.8 at global route
     - -16.5 at global route
     - 0
     - 1 router marker (M3 spacing)
     - 514.08 x 656.91 um die
     - :doc:`top_route`

   * - top-e1
     - ``wce_top``
     - ECO on top-r3, stopped in its routing
     - -75.5 extracted before repair
     - -1,523.7 extracted before repair
     - 371 endpoints missed before repair
     - not run
     - 2.1 million router markers at 80 % of the first pass
     - 507 hold buffers, 29 delay buffers, 37 buffers removed
     - :doc:`top_route`
   * - top-e2
     - ``wce_top``
     - ECO on top-r3 with the whole top routed again (1 h 49 min, 36 GB)
     - -24.6 extracted
     - -62.7 extracted
     - -9.4 extracted
     - not run
     - 1 router marker (M3 spacing at an SRAM)
     - 507 hold buffers, 29 delay buffers, 37 buffers removed; flat spread 82.1 ps
     - :doc:`top_route`
   * - top-f2
     - ``wce_top``
     - final stage of top-e2 with its nets renamed apart from cells
     - -24.6 extracted
     - -62.7 extracted
     - -9.4 extracted
     - not run
     - sign-off stopped by the memory limit after its netlist checks
     - ``structure``, ``equiv``, ``gatesim`` and ``crossings`` passed
     - :doc:`top_route`
   * - top-e3
     - ``wce_top``
     - ECO on top-r3 at 30 ps setup and 20 ps hold margins (1 h 55 min, 36 GB)
     - -57.3 extracted
     - -204.1 extracted
     - -5.4 extracted
     - not run
     - 0 router markers
     - 3807 hold buffers, 29 delay buffers; flat spread 79.2 ps
     - :doc:`top_route`
   * - top-e4
     - ``wce_top``
     - ECO on top-r3, setup before hold, two repair rounds
     - not read
     - not read
     - not read
     - not run
     - not routed
     - crashed (signal 11) in a second ``global_route -end_incremental``
     - :doc:`top_route`
   * - top-e5
     - ``wce_top``
     - ECO on top-r3: slew and capacitance, then setup, then hold within a setup margin, two rounds
     - -124.8 extracted
     - -1,836.1 extracted
     - -14.5 extracted
     - not run
     - 0 router markers
     - 581 slew buffers, 1131 hold buffers; flat spread 80.3 ps
     - :doc:`top_route`
   * - top-e6
     - ``wce_top``
     - ECO on top-r3 as top-e5, with the changed nets' wires estimated; final stage and GDS
     - -55.4 extracted
     - -539.4 extracted
     - +1.2 extracted
     - not run
     - 0 router markers
     - 596 slew buffers, 745 hold buffers; flat spread 78.3 ps
     - :doc:`top_route`
   * - top-e7
     - ``wce_top``
     - ECO on top-r3 as top-e6, with resistance-aware routing and a second slew pass; final stage and GDS
     - -29.0 extracted
     - -135.5 extracted
     - -14.9 extracted
     - not run
     - 1 router marker
     - 1023 slew buffers, 745 hold buffers; 347 slew pins (OpenSTA, SS); flat spread 78.0 ps
     - :doc:`top_route`
   * - top-e8
     - ``wce_top``
     - ECO on top-r3 as top-e7, with hold repaired on the upper layers' wire; final stage and GDS
     - -26.5 extracted
     - -96.1 extracted
     - -6.0 extracted
     - not run
     - 0 router markers
     - 1023 slew buffers, 777 hold buffers; 327 slew pins (OpenSTA, SS); flat spread 77.9 ps
     - :doc:`top_route`
   * - top-e9
     - ``wce_top``
     - second ECO round on top-e8's layout; final stage and GDS
     - -41.2 extracted
     - -60.8 extracted
     - +3.3 extracted
     - not run
     - 0 router markers
     - 139 slew buffers, 133 hold buffers; 289 pins over slew or capacitance limits (ECO's count); rerouted nets detoured
     - :doc:`top_route`
   * - tile-s1
     - ``wce_tile``
     - sign-off run on tile-r2's layout with the ``test=exact`` bench run
     - +34.0
     - 0.0
     - +7.9
     - 0
     - 0 judged
     - SIGNOFF PASS
     - :doc:`mutants`
   * - top-s1
     - ``wce_top``
     - sign-off run on top-e3's layout (2 h 39 min, up to 38 GB)
     - -57.4
     - -205.9
     - -6.9
     - 0
     - 27,186 judged in 5 rules, and 4 wires missing from the GDS
     - open: slack, electrical, routing, drc, lvs; IR drop 1.12 %, 259.7 mW
     - :doc:`top_route`
   * - top-s2
     - ``wce_top``
     - sign-off run on top-e6's layout (2 h 35 min)
     - -55.4
     - -333.5
     - +0.6
     - 0
     - none judged; routing and lvs clean
     - open: slack, electrical (236 slew pins); IR drop 1.12 %, 259.7 mW
     - :doc:`top_route`
   * - top-s3
     - ``wce_top``
     - sign-off run on top-e9's layout (2 h 4 min)
     - -40.0 (2 outputs)
     - -58.4
     - +4.1
     - 0
     - none judged; routing and lvs clean
     - SIGNOFF OPEN: slack (output setup), electrical (283 slew pins); IR drop 1.12 %, 259.7 mW
     - :doc:`top_route`
   * - clean-1
     - both
     - ``make signoff`` from a clean clone of commit 49d9c5e (own build folder), to the top's global routing; its build folder then carried on with runs top-c6a to top-r4
     - tile +9.6; top -44.4 at global routing
     - tile 0.0; top -342.0
     - tile +8.1; top -7.0
     - not run
     - tile 0 router markers
     - tile equal to tile-c28; top flat estimate 517.8 to 590.2 ps after the tree, 509.5 to 617.1 ps at global routing
     - :doc:`top_route`
   * - top-c6a
     - ``wce_top``
     - clock tree stage on run clean-1's placement, each far tile's clock buffer moved beside its pin (one node a row)
     - -11.0
     - -22.8
     - +8.5
     - not run
     - not run
     - flat estimate 479.5 to 570.0 ps (clean-1: 517.8 to 590.2), tile pins 392.5 to 409.9 ps; far tiles still 14 ps late
     - :doc:`top_route`
   * - top-c6b
     - ``wce_top``
     - clock tree and global routing on run clean-1's placement, two row nodes a row, each tile's clock buffer beside its pin
     - -22.5 at global routing (-10.4 after the tree)
     - -357.4
     - -13.1
     - 26 gcells on M6, 1 each
     - not run
     - flat estimate 485.9 to 579.7 ps, spread 93.8 ps (clean-1: 509.5 to 617.1); tile pins 402.5 to 419.6 ps
     - :doc:`top_route`
   * - top-r4
     - ``wce_top``
     - detailed routing of top-c6b, 6 passes (12 threads, 1 h 14 min, 34.1 GB)
     - -50.9 extracted
     - -838.5 extracted
     - not read
     - 0
     - 0 router markers
     - flat estimate 452.1 to 564.2 ps on the extraction (spread 112.0 ps), tile pins 351.0 to 371.5 ps
     - :doc:`top_route`
   * - top-e10
     - ``wce_top``
     - ECO on top-r4 with the clock balanced and padded on the extraction; four starts (balance on estimates, slow global routing, crash, then running)
     - -50.9 extracted before repair
     - -838.5 extracted before repair
     - -26.3 extracted before repair
     - not run
     - not run
     - 24 tile and 5 sink delay buffers; repair on estimates +24.8 ps setup, +12.0 ps hold; the fourth start ended with the session in its detailed routing, and wrote no database
     - :doc:`top_route`
   * - top-e11
     - ``wce_top``
     - ECO on top-r4, first round routed (1 h 45 min, 38.7 GB); the second round stopped in its global routing for run top-p8
     - -106.8 extracted (``res_data[44]`` to its port)
     - -651.6 extracted
     - +1.2 extracted
     - not read
     - 0 router markers
     - 635 pins over the slew limit (457 of them scan enable pins); flat estimate 481.2 to 563.1 ps, spread 81.9 ps
     - :doc:`top_route`
   * - top-p8
     - ``wce_top``
     - placement, with every unfenced cell placed again around the fences (8 min at 12 threads)
     - -40.4 (before: -84.0)
     - -218.4 (before: -1,935.0)
     - not run
     - not run
     - not run
     - 174,896 um2, 53 %; ``res_data`` chains from register to port: median 36.0 um (before: 343.3 um)
     - :doc:`top_placement`
   * - top-c7
     - ``wce_top``
     - clock tree on top-p8, with the trunk of top-c6b
     - +10.2 after repair (-103.1 before)
     - 0.0
     - not read
     - not run
     - not run
     - flat estimate 483.5 to 565.3 ps (spread 81.8 ps), tile pins 386.4 to 405.2 ps on estimates
     - :doc:`top_route`
   * - top-r5
     - ``wce_top``
     - global routing (687 s) and detailed routing of top-c7; stopped after 19 passes (2 h 12 min, 32.3 GB), no database
     - -10.4 at global routing
     - -11.2 at global routing
     - -9.4 at global routing
     - 26 gcells over by 1
     - 71 router markers when stopped (86 from the 15th to the 17th pass)
     - 1,107,047 um of wire (top-r4: 1,559,897 um); result band bins at 98 and 99 % of their area
     - :doc:`top_route`
   * - top-p9
     - ``wce_top``
     - placement with the result band's members spread over the band (side run, 2 threads)
     - -109.4 (scan hop from ``u_tile_33`` into the band)
     - -196.5
     - not run
     - not run
     - not run
     - no 10 um bin over 70 %; ``res_data`` chains median 27.9 um; run top-r6 builds it, started at this record
     - :doc:`top_placement`
   * - top-r6
     - ``wce_top``
     - tree, global routing (663 s) and detailed routing (55 min, 12 threads, 33.0 GB) of top-p9
     - -1.3 at global routing (-51.8 after the tree)
     - -1.3 at global routing
     - -15.1 at global routing
     - 26 gcells over by 1
     - 0 router markers after 8 passes
     - 1,101,900 um of wire; flat estimate 497.9 to 584.3 ps at global routing
     - :doc:`top_route`
   * - top-e12
     - ``wce_top``
     - the ECO's two rounds (4,359 s and 3,904 s, 36.9 GB), final stage and GDS on top-r6
     - -15.7 extracted (round 1: -63.1)
     - -15.7
     - -12.0 at SS
     - not read
     - 0 router markers after each round
     - 96 pins over slew or capacitance limits (round 1: 92; top-e11: 635); flat estimate 480.5 to 563.6 ps, spread 83.1 ps
     - :doc:`top_route`
   * - top-s4
     - ``wce_top``
     - sign-off run on top-e12's layout (2 h 3 min)
     - -17.7 (1 endpoint, scan input of ``u_tile_03``)
     - -17.7
     - -10.2 SS, -0.7 FF
     - 0
     - none judged; routing and lvs clean
     - SIGNOFF FAIL: clocks (1 pin at 69.6 ps at TT), open slack and electrical (86 slew pins, 1 capacitance pin); IR drop 1.08 %, 249.7 mW
     - :doc:`top_route`
   * - top-e13
     - ``wce_top``
     - the ECO's two rounds (58 and 59 min, 37.4 GB), unchanged nets on their earlier guides, far clock sinks on a leaf of their own; final stage and GDS on top-r6
     - +7.2 extracted (round 1: +3.6)
     - 0.0
     - +4.6 at SS (round 1: -4.1)
     - not read
     - 0 router markers after each round
     - 2 pins over the slew limit (round 1: 15); flat estimate 468.3 to 546.6 ps, spread 78.3 ps; tile pins 367.9 to 386.5 ps
     - :doc:`top_route`
   * - top-s5
     - ``wce_top``
     - sign-off run on top-e13's layout (1 h 54 min)
     - +7.2
     - 0.0
     - +3.1 SS, +8.0 TT, +7.2 FF
     - 0
     - none judged; routing and lvs clean
     - SIGNOFF FAIL: slack and clocks only on stale pending rows (removed after the run), open electrical (2 slew pins at SS, 1 at TT); clock slew 48.5 ps at TT; IR drop 1.08 %, 249.3 mW
     - :doc:`top_route`
   * - top-e14
     - ``wce_top``
     - third ECO round on top-e13's second round (72 min, 37.7 GB); final stage and GDS
     - +23.8 extracted (before: +7.2)
     - 0.0
     - +7.2 at SS (before: +4.6)
     - not read
     - 0 router markers
     - 0 pins over slew or capacitance limits (before: 2); flat estimate 468.3 to 548.9 ps, spread 80.6 ps; tile pins 367.8 to 388.8 ps
     - :doc:`top_route`
   * - top-s6
     - ``wce_top``
     - sign-off run on top-e14's layout (2 h 8 min)
     - +23.8
     - 0.0
     - +8.9 SS, +15.8 TT, +7.2 FF
     - 0
     - none judged; routing and lvs clean
     - SIGNOFF FAIL only on the electrical pending row (nothing under it; removed after the run); 0 slew pins; clock slew 48.4 ps at TT; IR drop 1.08 %, 249.3 mW
     - :doc:`top_route`
   * - top-s7
     - ``wce_top``
     - sign-off run on top-e14's layout, ``signoff/pending`` empty (3 h 6 min, partly beside flat-e14)
     - +23.8
     - 0.0
     - +8.9 SS, +15.8 TT, +7.2 FF
     - 0
     - none judged; routing and lvs clean
     - SIGNOFF PASS (29 passed); 0 slew pins; clock slew 48.4 ps at TT; IR drop 1.08 %, 249.3 mW
     - :doc:`top_route`
   * - clean-2
     - both
     - ``make signoff`` from a clean clone of commit 1e35c92 (own build folder), beside top-s6; ended by the memory killer at the start of the top's detailed routing
     - not reached
     - not reached
     - not reached
     - not read
     - not reached
     - tile's final database, netlist and three Liberty views and LEF, and the top's synthesized netlist and floorplan, tree and global routing databases byte-identical to top-e14's build; the tile's GDS and SPEF differ only in their dates
     - :doc:`top_route`
   * - tile-r3
     - ``wce_tile``
     - the tile built again on a new machine from an empty build folder (commit c0a5be5's flow, the tile's RTL unchanged)
     - +9.6
     - 0.0
     - +8.1
     - not read
     - 0 router markers
     - tile-s2's figures; hand-off SDCs of both modes written
     - :doc:`top_route`
   * - tile-s3
     - ``wce_tile``
     - whole sign-off run on tile-r3 (``-j 4``, about 58 min beside the top's build)
     - +9.6
     - 0.0
     - +8.1
     - 0
     - 0 judged (36 of 100 windows)
     - SIGNOFF PASS, 27 checks; record 18 of 18; 10.02 mW
     - :doc:`top_route`
   * - top-r7
     - ``wce_top``
     - the top of commit fc7575e (ring node and kernel store changed) on tile-r3's views, to global routing; detailed routing stopped in its first minutes
     - -24.1 at global routing
     - -121.0
     - -17.8
     - none reported
     - not reached
     - 25,930 cells and 5,494 flops at synthesis; flat estimate 487.7 to 577.4 ps; the path from wgt_valid to wgt_ready found lengthened by the RTL change
     - :doc:`top_route`
   * - top-r8
     - ``wce_top``
     - the top of commit 8d9158e (wgt_ready formed from two register-fed terms), from synthesis through detailed routing (7,640 s, 12 threads, 32.7 GB); the ECO's rounds in progress when recorded
     - -56.0 at global routing; -34.0 extracted before the ECO
     - -577.3; -286.9
     - -14.4 at global routing
     - none reported
     - 0 router markers after 5 passes
     - 25,926 cells at synthesis; flat estimate 468.0 to 581.8 ps at global routing; 358 slew pins before the ECO
     - :doc:`top_route`
   * - top-e15
     - ``wce_top``
     - ECO rounds 1 to 3 on top-r8 (``make handoff``, 12 threads, alone; 10,281 s, 10,578 s and 9,176 s, 39.1 GB), final stage (584 s), GDS and hand-off views
     - +38.6 extracted after round 3 (round 2: +16.8; round 1: +21.9; before: -34.0)
     - 0.0
     - +6.3 at FF after round 3 (round 2: -14.9; round 1: -16.3; before: -25.0)
     - not read
     - 0 router markers after each round
     - 0 slew pins after round 3 (round 2: 4; round 1: 23; before: 369 slew or capacitance); flat estimate 465.0 to 536.6 ps, spread 71.5 ps; tile pins 355.4 to 376.5 ps; stall setup +166.9 ps at worst
     - :doc:`top_route`
   * - top-s8
     - ``wce_top``
     - whole sign-off run on top-e15's layout (``-j 8``); ended by the memory killer after about 68 min, in its DRC windows, with scan shift and flat timing beside it
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - no verdict; lock to grid PASS except crossings FAIL (the read data's crossing listed under its name before commit 0c26476: 128 unlisted flops); entry renamed after the run
     - :doc:`top_route`
   * - flat-e15
     - both
     - the project's scripts on top-e15's final views; flat timing beside sign-off run top-s8 (``FLAT_JOBS=1``)
     - +5,425.3 flat, shift at SS only
     - 0.0 flat, shift at SS only
     - shift +22.5 SS; func SS, func FF and shift FF ended by the memory killer
     - not run
     - not run
     - FLAT TIMING FAIL (3 sessions killed); shift SS clock 465.0 to 549.0 ps, skew 84.0 ps; scan shift 33 and 2 chains PASS; four-state check on the RTL 4 of 4 PASS; SLVT 3.6 % top, 17.6 % tile
     - :doc:`top_route`
   * - top-s9
     - ``wce_top``
     - sign-off run on top-e15's layout with ``--only lock,crossings,layout,timing,levels,goals`` (``-j 8``, own ``--out``, 3 h 15 min, alone); DRC, LVS and the function groups left out
     - +37.2
     - 0.0
     - +10.2 SS, +15.1 TT, +4.7 FF
     - 0
     - not run
     - no verdict (partial); every layout and timing item PASS, crossings 8 of 8; levels FAIL on the tile's report, stale by the kernel store; clock slew 34.1 ps, skew 55.0 ps; IR drop 1.06 %, 249.4 mW
     - :doc:`top_route`
   * - tile-s4
     - ``wce_tile``
     - whole sign-off run on tile-r3 at the present RTL (``-j 8 --record``, 28 min)
     - +9.6
     - 0.0
     - +8.1
     - 0
     - 0 judged (36 of 100 windows)
     - SIGNOFF PASS, 26 checks; ``runs/signoff.csv`` unchanged; 10.02 mW
     - :doc:`top_route`
   * - flat-e16
     - both
     - flat timing on top-e15's final views (``FLAT_JOBS=1``, 4,013 s, beside tile-s4 and top-s10's first hour)
     - +9.7 flat (inside ``u_tile_00``)
     - 0.0 flat
     - +17.0 SS, +11.3 FF; shift +22.5 SS, +8.0 FF
     - not run
     - not run
     - FLAT TIMING PASS; clock 465.0 to 549.0 ps at SS over 76,635 sinks, skew 84.0 ps SS, 75.9 ps FF; stall +92.5 ps setup, +127.9 ps hold at worst
     - :doc:`top_route`
   * - top-s10
     - ``wce_top``
     - whole sign-off run on top-e15's layout at the present RTL, after tile-s4 (``-j 8 --record``, 4 h 47 min; its first hour beside tile-s4 and flat-e16)
     - +37.2
     - 0.0
     - +10.2 SS, +15.1 TT, +4.7 FF
     - 0
     - none judged (687 of 3,432 windows); routing and lvs clean
     - SIGNOFF PASS (29 passed); 0 slew pins; clock slew 34.1 ps; skew 55.0 ps; IR drop 1.06 %, 249.4 mW
     - :doc:`top_route`
   * - flat-e14
     - both
     - flat timing on top-e14's final views with the tile's; beside sign-off run top-s7 every session was ended by the memory killer (FLAT TIMING FAIL), then alone (1,623 s)
     - +9.7 flat
     - 0.0 flat
     - +17.3 SS, +11.3 FF; shift +21.1 SS, +7.2 FF
     - not run
     - not run
     - FLAT TIMING PASS alone; clock 468.3 to 561.5 ps at SS, skew 93.2 ps; stall +210.1 ps setup, +109.3 ps hold at worst; scan shift 33 and 2 chains PASS; four-state check on the RTL 4 of 4 PASS, on the netlists not run; SLVT 4.0 %
     - :doc:`top_route`
   * - flat-e13
     - both
     - flat timing on top-e13's final views with the tile's (tile with its own clock tree)
     - +7.2 flat
     - 0.0 flat
     - +11.6 SS, +11.3 FF; shift +21.0 SS, +7.3 FF
     - not run
     - not run
     - FLAT TIMING PASS; clock 468.3 to 559.1 ps at SS, skew 90.8 ps; stall +181.9 ps setup, +128.5 ps hold at worst
     - :doc:`top_route`
   * - flat-e12
     - both
     - flat timing on top-e12's final views with the tile's (tile with its own clock tree)
     - +5.2 flat
     - 0.0 flat
     - +12.4 SS, +10.9 FF; shift +13.9 SS, +4.9 FF
     - not run
     - not run
     - FLAT TIMING PASS; clock 480.5 to 576.1 ps at SS, skew 95.5 ps; stall +155.3 ps setup, +104.7 ps hold at worst
     - :doc:`top_route`
   * - flat-e9
     - both
     - flat timing on top-e9's final views with the tile's (stock-tree tile)
     - -32.5 flat
     - -62.2 flat
     - +14.1 SS, +7.9 FF; shift -6.4 SS, -0.2 FF
     - not run
     - not run
     - flat insertion 633.3 ps, skew 96.2 ps; stall +71.9 ps setup, +110.9 ps hold; writes runs/stall_slack.rst
     - :doc:`top_route`
   * - flat-e8
     - both
     - flat timing on top-e8's final views with the tile's
     - -32.2 flat
     - -66.5 flat
     - +3.3 SS, +4.7 FF; shift -16.3 SS, -7.3 FF
     - not run
     - not run
     - flat insertion 633.9 ps, skew 96.8 ps; stall +72.2 ps; scan shift not run
     - :doc:`top_route`
   * - flat-e6
     - both
     - flat timing and scan shift on top-e6's final views with the tile's
     - -55.4 flat
     - -511.9 flat
     - +9.9 SS, +7.9 FF; shift -9.6 SS, -4.6 FF
     - not run
     - not run
     - flat insertion 632.1 ps, skew 95.0 ps; stall +67.3 ps; 33 of 33 chains shift
     - :doc:`top_route`
   * - flat-e3
     - both
     - flat timing and scan shift on top-e3's final views with the tile's
     - -70.3 flat
     - -608.7 flat
     - +4.9 SS, +7.9 FF; shift -2.7 FF, SS not run
     - not run
     - not run
     - flat insertion 632.7 ps, skew 95.3 ps; stall +86.2 ps; 33 of 33 chains shift
     - :doc:`top_route`

The mutant checks of both levels, and the bench run that answered their
survivors, are recorded in :doc:`mutants`.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run of
each level, as ``signoff run --record`` writes them. The tile's rows are from run
tile-s2, and the top's from run top-s7.

