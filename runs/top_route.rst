Top to layout
=============

Run top-r1 takes ``wce_top`` from the frozen RTL through placement with the
scan chains stitched through the tiles, the clock tree, global and detailed
routing, fill and the merged GDS (``make top-gds``, 8 threads). The tiles enter
as the abstract of the routed tile of run tile-r1, whose Liberty views were
written one corner a session from the extracted tile.

Clock tree
----------

The SRAM clock pins are taken off the net while the tree is built and put back
after it. Each SRAM's clock gate is then moved to the tree net that clocks the
SRAM closest to 25 ps ahead of the registers that launch its address and data.
The tree builder puts the sixteen tile clock pins on a macro tree and the top's
5,279 registers on a register tree. It counts each tile's own insertion from
its view (152 to 215 ps at SS) and delays the register tree to match, with a
chain of 13 delay buffers ahead of it:

.. code-block:: text

     1   20.2   52.9   52.9 ^ clk (in)
     1   19.0   28.6   81.5 ^ wire20377/Y (BUFx12f_ASAP7_75t_SL)
     1   20.5   43.1  124.6 ^ wire20376/Y (BUFx12f_ASAP7_75t_SL)
     2   16.8   54.4  179.1 ^ wire20375/Y (BUFx24_ASAP7_75t_SL)
     1    2.9   26.3  205.4 ^ delaybuf_101_clk/Y (BUFx16f_ASAP7_75t_L)
   ...
     1    3.2   20.5  472.9 ^ delaybuf_113_clk/Y (BUFx16f_ASAP7_75t_L)
     1    2.4   20.3  493.1 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
   ...
     3   12.9   38.0  729.2 ^ clkbuf_3_4_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     1   18.7   26.9  756.2 ^ max_length20396/Y (BUFx12f_ASAP7_75t_SL)
   ...
                46.4  971.6 ^ u_config.u_sync_ring_reset.meta$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement parasitics
     - top-r1 clock tree
   * - tile clock pins
     - 517 to 557 ps
   * - top registers
     - up to 972 ps (limit 595 ps for every flop, tiles included)
   * - setup WNS and TNS after repair
     - -190.4 ps and -950 ps
   * - hold WNS after repair
     - +9.7 ps
   * - stall setup slack into the tiles
     - +30.6 ps (``u_tile_03``) to +206.0 ps
   * - ``ring_clk`` registers
     - 159 to 167 ps
   * - SRAM clock lead over their launch registers
     - -76 to +32 ps, five of ten within 0 to 50 ps

Three things make the tree too slow. The wire from the south-edge clock pin to
the tree's root costs 125 ps in repeaters before any branch. The macro tree
reaches the tile pins 517 ps after the pin, so the tile flops sit near 730 ps,
and the register tree is delayed to match them. A few fenced registers far
from their cluster (the tile reset copies, the configuration's synchronizers)
hang behind another 200 ps of long-wire repeaters.

The fix is a trunk of the project's own: a balanced buffer tree from the clock
pin up the spine with one tap for each tile row, the tile pins and the row's
registers on each tap, and the stock builder only below the taps, so that the
tile pins see about 200 ps and every flop about 400 ps. That needs another run
of the top from its clock tree stage.

Global routing
--------------

Repair on the global routes was tried twice and given up for the top. With the
routes' parasitics every repair move reran the global router over the whole top
(``GlobalRouter::updateDirtyRoutes`` inside ``repair_design``, 25 minutes in
without an end), and with placement estimates the incremental router crashed
in the legalization after it (``GlobalRouter::addDirtyNet``, signal 11). The
top's repair therefore stays in the clock tree stage, and global routing runs
once. It had no overflow, and its report:

.. code-block:: text

   WNS                    -197.5 ps
   TNS                    -43803.3 ps
   hold WNS               -30.1 ps
   insertion              526.4 to 1006.4 ps

The worst setup path is the raw ``rst_n`` into its synchronizer, whose clock
arrives 1 ns late. The hold misses are at the SRAM and synchronizer sinks that
the tree clocks early or late.

Detailed routing
----------------

Detailed routing was stopped by the machine's out-of-memory killer 30 minutes
into its first pass, at 60 % of the die with 5,404 markers, when the router
held 29 GB beside a sign-off run and CI. It was not run again in this session.
The next run routes the top alone, after the clock trunk.

Clock trunk (runs top-c1, top-c2, top-g1 and probes top-t1 to top-t3)
----------------------------------------------------------------------

These runs took the top from its placement on the views of the routed tile of
run tile-r2 (setup WNS -111.2 ps there with ideal clocks, at the ``res_valid``
output budget). Their build folders were on a machine that was replaced before
their reports were committed, so only the figures below, noted from the
reports when they were read, remain.

The clock stage builds its own trunk (``build_clock_trunk``): BUFx16f
repeaters from the ``clk`` pin up the spine, at most 120 um apart, to an H of
two levels with one node for each tile row; each row node drives one BUFx12f
for each of its four tile clock pins, and a BUFx12f tap beside every trunk
node takes the registers and clock gates nearest to it. The clock gates are
sized to ICGx4 first. ``clock_tree_synthesis -clk_nets`` then grows trees only
below the taps, the gated nets and the ``ring_clk`` port. After the tree the
constraints are read again, clock wires are estimated on M7, and
``balance_clock_groups`` pads each tile pin group (counted with the tile's
mean insertion of 170.1 ps at SS from its view), each tap's direct registers
and each clock gate to the latest group with BUFx2 delay chains (measured at
19.3 to 19.6 ps a buffer). Each SRAM's clock gate then gets a chain of its own
until the SRAM leads its launch registers by 0 to 50 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - top-c1
     - trunk as above, clock wires estimated on M5; SRAM gates moved onto
       shared chains
     - groups 573 to 597 ps after balancing, then 406 to 645 ps once the SRAM
       gates loaded the chains (+60 ps on one tap's groups); WNS -6.7 ps,
       hold +3.8 ps, 1,825 hold buffers (placement parasitics)
   * - top-c2
     - clock wires estimated on M7; each SRAM gate on a chain of its own
     - insertion 405.1 to 604.9 ps (tile pins about 406 to 426 ps, top
       registers 540 to 605 ps); SRAM leads 11.5 to 34.5 ps, all ten within 0
       to 50 ps; WNS -8.4 ps, hold +7.4 ps, 68,344 cells, 1,773 hold buffers
   * - top-g1
     - global routing of top-c1 with the trunk rule on M4 to M7 only
     - WNS -190.1 ps, TNS -57.3 ns, hold -94.9 ps at FF, insertion 429.7 to
       719.9 ps. The far tile pins' nets were routed around the near tiles on
       M2 and M3 (180 ps to the pin at FF, seen in their route guides)
   * - top-t1 (probe)
     - global routing of the trunk alone, with and without the rule
     - without the rule the far tile pins came at 426 to 537 ps with slews
       near 330 ps; with a rule as wide on every layer at 359 to 396 ps, the
       far pins' nets crossing the near tile on M6 (13 to 30 ps after their
       buffers). Clock layers held to M6 and M7 did not lift them
   * - top-t2 (probe)
     - a fishbone trunk in place of the H
     - 18 ps slower to the tile pins than the H; the H was kept
   * - top-t3 (probe)
     - global routing of top-c2's tree
     - confirmed the detour of top-g1 on M2 and M3

From these the rule ``clock_trunk`` now also covers M2 and M3 at four times
their width, so that the router keeps the trunk's nets on M4 to M7 as in
top-t1.

Global routing and the clock after it (runs top-g2, top-g3, probes top-c3, top-c4)
--------------------------------------------------------------------------------------

On the machine that replaced the earlier one, the build folder started empty
and every stage of both levels was built again from the committed flow. The
tile came out as run tile-r2 (WNS +34.0 ps, hold +7.9 ps, the same figures),
and the top's clock tree stage repeated top-c2 to the figure (WNS -8.4 ps,
hold +7.4 ps, 68,344 cells).

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - At global route (SS, routes' parasitics)
   * - top-g2
     - global routing of top-c2, routed by congestion alone
     - WNS -260.2 ps, TNS -93.8 ns, hold -23.0 ps; tile pins 413.7 to 437.7
       ps, top registers 590.7 to 667.5 ps, flat spread 112.7 ps estimated
   * - top-g3
     - ``-resistance_aware``, the worst 10 % of nets critical
     - WNS -27.8 ps, TNS -446.5 ps, hold -18.0 ps; tile pins 346.6 to 398.8
       ps, top registers 548.1 to 622.0 ps, flat spread 134.3 ps estimated;
       28 minutes in place of 10
   * - top-c3 (probe)
     - tree balanced on the M5 estimate, routed as top-g3
     - after the tree WNS -19.7 ps and tile pins estimated at 475 to 496 ps;
       at global route WNS -24.9 ps, hold -21.1 ps, flat spread 197.7 ps
   * - top-c4 (probe)
     - tree balanced with the trunk on the M7 estimate and the trees below the
       taps on M5
     - after the tree WNS -6.0 ps, hold +7.4 ps; routed as top-g3: WNS
       -39.2 ps, hold -4.5 ps, flat spread 139.5 ps; routed as top-g2: WNS
       -204.2 ps, hold -45.7 ps, flat spread 92.3 ps

In top-g2 the worst paths run from the activation buffer's ``access_set``
register into the crossbar. The repair buffers' nets on them ran up to 120 um
on M2, whose 46 ohm/um is four times M6's, and one such net of 41 fF cost 257
ps:

.. code-block:: text

     4   11.0  116.3  117.9  767.8 v u_act_buffer.access_set$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   41.2   37.9   74.7  842.5 v place14438/Y (BUFx5_ASAP7_75t_L)
     3    4.1   36.9  256.8 1099.3 v place14437/Y (BUFx5_ASAP7_75t_L)
   ...
     3   42.3  104.7   37.9 1346.7 v place11990/Y (BUFx3_ASAP7_75t_L)
     1    0.8   39.2  339.8 1686.5 v _39558_/Y (OA211x2_ASAP7_75t_R)
   ...
                            -260.2   slack (VIOLATED)

Resistance-aware layer assignment (top-g3) moves such nets up and takes the
worst path to the ``res_data`` output budget (-27.8 ps). It also routes the
trunk's nets to the tile pins faster than the tree stage estimates them, and
unevenly, so that the tiles' flops come early against the top's registers.
Balancing on other estimates (top-c3, top-c4) did not mend that at global
route. The top therefore routes top-g3, and the ECO after detailed routing
delays each early tile on the extracted clock (``eco_balance_tiles``) before
it repairs setup and hold.

Detailed routing (run top-r2)
-----------------------------

The placement that runs top-c2 to top-e2 share, from the placement stage's picture
(tiles blue, SRAMs orange, standard cells green):

.. image:: top_place_r2.png
   :width: 360

Run top-r2 routes top-g3 in detail alone on the machine (8 threads, 28 GB held
and 34 GB at peak). Router markers after each pass, from its log:

.. code-block:: text

   pass      0      1     2    3    4    5    6    7    8    9   10   11   12
   markers 14769  3223  2571  805  544  502  448  377  365  344  280  252  248
   pass     13     14    15   16   17   18   19   20   21   22   23   24   25
   markers  241    227   215  209  333  286  272  263  252  251  236  234  312
   pass     26     27    28   29   30   31   32   33   34   35   36   37   38
   markers  258    258   252  250  225  216  204  258  222  218  210  201  201
   pass     39     40    41   42   43   44   45   46   47   48   49   50
   markers  201    201   324  228  227  207  195  200  190  190  253  209

The first pass took 26 minutes, the later ones 2 to 12 minutes each. The run
was stopped during pass 51, five hours in, before it wrote its database or
its marker report. The log gives the markers by kind and layer after each
pass; after pass 37:

.. code-block:: text

   Viol/Layer          M2     M3     M4     M5     M6
   Metal Spacing        0      2      0      0      0
   Rect Only            9      0     24    159      3
   Short                2      2      0      0      0

Rect-only markers are 195 of the 201. Every metal layer of the kit is
rect-only with a table of legal widths (M2 and M3 0.018, 0.09 um, ...; M4 and
M5 0.024, 0.12 um, ...; M6 and M7 0.032, 0.16 um, ...), and the trunk's rule
drew its wires at 0.072 um on M2 and M3, 0.048 um on M4 and M5 and 0.064 um on
M6 and M7: none of them a legal width. Off-track pins, the other known source
of rect-only markers, were looked for: a probe script over the placed top (not
kept) found every M4 and M5 pin of the 16 tiles, the 10 SRAMs and the 527
ports on the top's routing tracks, at the layers' own width. The trunk's rule
now keeps the layers' own widths, with spacing of 0.072 um, and the router's
passes are bounded at 32.

Trunk rule at legal widths (runs top-c5, top-g4, top-r3)
--------------------------------------------------------

Run top-c5 builds the tree with the new rule. Its figures equal top-c2's
(WNS -8.4 ps, TNS -16.4 ps, hold +7.4 ps, flat estimate 545.7 to 622.8 ps),
because placement parasitics do not see a rule's width. Global routing
(top-g4, resistance-aware, 26 minutes) against top-g3 with the wide rule, from
the stage's reports:

.. code-block:: text

                               top-g3 (wide rule)   top-g4 (own widths)
   WNS / TNS (ps)              -27.8 / -446.5       -28.6 / -464.8
   hold WNS (ps)               -18.0                -16.5
   tile clock pins (ps)        346.6 to 398.8       394.8 to 440.1
   top registers, SRAMs (ps)   548.1 to 622.0       562.6 to 633.4
   flat estimate (ps)          487.7 to 622.0       536.0 to 639.1
   flat spread (ps)            134.3                103.1
   worst stall slack, SS (ps)  +21.9 (u_tile_33)    +33.9 (u_tile_30)

The narrower wires make the clock later, by 14 to 48 ps at the tile pins, and
more even. The flat insertion limit (595 ps) is missed by 44 ps and the
spread limit (100 ps) by 3 ps before the ECO balances the tiles.

Run top-r3 routes top-g4 in detail (8 threads, 2 h 16 min, 32.5 GB at peak).
Router markers after each pass, from its log:

.. code-block:: text

   pass      0     1     2    3    4    5    6    7   8   9  10  11  12 to 31
   markers 14130  2723  1964  388  271  236  134  128  96  56   2   2   1

No rect-only marker appears in any pass. The first pass took 36 minutes and
the second 43; from pass 12 on each took seconds. The one marker left is a
metal spacing on M3 between net ``_01638_`` and VSS at (313.16, 30.76) um,
below the SRAM row (``8_route_drc.rpt``); the ECO's routing runs after it.

The extracted clock and the ECO (runs top-e1, top-e2)
-----------------------------------------------------

The ECO stage reads top-r3's database and extracts it (OpenRCX with the
kit's rules). Its first attempt read the tile pins at 173.4 to 236.7 ps and
the top's registers at 387.4 to 567.4 ps, and placed 123 delay buffers ahead
of the tiles and 1,570 hold buffers; it was stopped there. A probe read the
same SPEF into OpenSTA alone: ``report_parasitic_annotation`` found 461
drivers partially annotated, and along the trunk every net's load pin had
the same arrival as its driver, with no wire delay:

.. code-block:: text

   clk_pin_u_tile_00/Y   BUFx12f_ASAP7_75t_L   out 173.36  in 152.89
   clk_row_0/Y           BUFx16f_ASAP7_75t_L   out 152.89  in 131.23
   clk_h_low/Y           BUFx16f_ASAP7_75t_L   out 131.23  in 109.76
   ...
   clk_trunk_0/Y         BUFx16f_ASAP7_75t_L   out  30.67  in   7.19

The trunk names each net as the cell that drives it (477 such nets, all in the
clock), and the partially annotated drivers include these nets. A SPEF node
``name:index`` of such a net reads like a pin of that cell, the likely reason
for the lost inner nodes; the mechanism was not traced in the reader. With the
nets renamed (``_net`` appended) and extracted again, no driver was partially
annotated and the tile pins came at 344.5 to 397.0 ps. The ECO now renames
them first. The tile has no such net. 71 drivers stay unannotated: outputs
that nothing reads (16 read-data bits of each kernel-store SRAM and
``res_valid`` of 15 tiles, the top reading only ``u_tile_00``'s) and 24
buffers whose outputs drive nothing, left from the placement's repair; the ECO
removes those buffers (37 with the chains ahead of them) and routes their
input nets again.

Run top-e1, with the renaming, read on the extracted top before any change
(``8_eco_before_flat_clock.rpt``):

.. code-block:: text

   WNS -75.5 ps, TNS -1523.7 ps (extracted, both corners)
   top registers and SRAMs  5263, 537.3 to 612.5 ps
   tile clock pins          16, 344.5 to 397.0 ps (limit 380 ps)
   tile's own insertion     141.2 to 199.0 ps
   flat estimate            485.6 to 612.5 ps, spread 126.8 ps (limits 595 ps, 100 ps)

Global-route estimates had read the same tree 21 to 50 ps later (top-g4).
The balance put 0 to 3 delay buffers (29 in all) ahead of the tile pins,
toward 413.5 ps; hold repair added 507 buffers for 371 endpoints, and setup
repair resized 124 cells (estimated WNS +5.4 ps at ``res_data[63]``).
Routing the touched nets in detail with the other wires kept failed: the
router's track assignment took all 335,000 wires again, as in the routing
stage, and its first pass held 2.1 million markers at 80 %. Run top-e1 was
stopped there. Run top-e2 repeats the same repair and then takes every
signal wire off (38,938 nets) and routes the whole top again on the new
guides. Its router markers after each pass: 14257, 2586, 1803, 260, 130, 66,
39, 8, 2, then 1 from pass 9 on; the one left is an M3 spacing at the SRAM
``u_act_buffer.u_set_a_2``. Its report (``8_eco.rpt``):

.. code-block:: text

   before: WNS -75.5 ps, TNS -1523.7 ps, hold WNS -32.5 ps (extracted, both corners)
   before: flat estimate            485.6 to 612.5 ps, spread 126.8 ps
   unloaded buffers removed: 37
   tile clock balance: 29 delay buffers
   repair: 536 cells added, 1092 nets routed again
   router markers after the ECO: 1
   after: WNS -24.6 ps, TNS -62.7 ps, hold WNS -9.4 ps (extracted, both corners)
   after: flat estimate            531.0 to 613.2 ps, spread 82.1 ps (limits 595 ps, 100 ps)
   tile clock pins          16, 389.9 to 410.5 ps (limit 380 ps)

The spread now meets its limit. Insertion (613.2 ps against 595), the tile
pins (against 380 ps), setup and hold do not.

Names at the final stage and margins (runs top-e3, top-f2)
-----------------------------------------------------------

The sign-off run on top-e2's layout stopped in its netlist checks: Yosys
found a wire and a cell both named ``clk_delay_433``. The ECO's balance had
made 29 delay buffers after the nets were renamed, and their nets took their
cells' names again. The renaming is now a file of its own
(``flow/top/names.tcl``), which the ECO calls again after the balance and the
final stage calls before it writes the netlists and the SPEF. Run top-f2 took
top-e2's ECO database through the new final stage (29 nets renamed) and
sign-off then passed ``structure``, ``equiv``, ``gatesim`` and ``crossings``
on it. That sign-off run was stopped by the memory limit while top-e3 routed
beside it, so its other checks did not run.

The worst path of top-e2 went from ``u_readout.g_row[3].selected_q`` through
its 128-way select to ``u_readout.foot_data_q[107]``, with a capture clock
54 ps earlier than the launch. The repair had ended at +5.4 ps on estimates,
so the reroute of the whole top cost about 30 ps there, and hold moved from
+8.0 to -9.4 ps. Run top-e3 raised the margins to 30 ps for setup and 20 ps
for hold:

.. code-block:: text

   nets renamed apart from the delay buffers: 29
   repair: 3836 cells added, 7487 nets routed again
   wires taken off for detailed routing: 35843 nets
   router markers after the ECO: 0
   after: WNS -57.3 ps, TNS -204.1 ps, hold WNS -5.4 ps (extracted, both corners)
   after: flat estimate            532.0 to 611.2 ps, spread 79.2 ps (limits 595 ps, 100 ps)

The router's markers went 9833, 2461, 1685, 123, 21, 15, 10 and then to none.
Hold repair at 20 ps found 3444 endpoints (371 at 8 ps) and inserted 3807
buffers with setup violations allowed, and setup repair then ended at
+6.8 ps on estimates with one endpoint under its margin (``res_data[35]``).
Every setup miss of the routed top is a ``wgt_data`` input into
``u_kernel_store`` (20 endpoints, worst ``wgt_data[30]`` into
``staged_row[158]``). That path holds seven hold buffers in series, two of
which drive 17.8 fF and 9.7 fF at 100 ps each, because the legalizer moved
new cells up to 18.5 um. The one hold miss left is ``act_data[112]`` into
``u_act_buffer.u_writer.g_edge[3].tail[16]``.

The input and output budgets count from the mean clock arrival, and the
registers' clocks reach 537 to 611 ps, so with the 5 % derates each way the
launch and capture clocks of a port path differ by up to about 100 ps. That
window is narrow for the ``wgt_data`` inputs, which have 473 ps of the
period inside the top.

Run top-e4 repaired setup first and then hold at 12 ps, where a hold buffer
goes in only if 20 ps of setup stays: 293 cells resized for setup (+6.8 ps
estimated, ``res_data[35]`` again the one under its margin), and 1127 hold
buffers at 902 endpoints, against 3807 at 3444 on top-e3. Its second repair
round ended the incremental routing session a second time, and OpenROAD
crashed there (signal 11 in ``GlobalRouter::endIncremental``), after 2 min.
Both rounds now stay in one session, and run top-e5 repeats top-e4 so.

Run top-e5 has every change above. Its repair found 894 slew and 15
capacitance violations and inserted 581 buffers, and hold repair inserted 1131
buffers at 906 endpoints. The estimates after its second round gave WNS
+30.0 ps and hold +12.0 ps, but the routed and extracted top reads worse than
top-e3:

.. code-block:: text

   router markers after the ECO: 0
   after: WNS -124.8 ps, TNS -1836.1 ps, hold WNS -14.5 ps (extracted, both corners)
   after: flat estimate            531.6 to 611.9 ps, spread 80.3 ps (limits 595 ps, 100 ps)

The worst paths end at the ``res_data`` registers of ``u_readout`` and at the
``res_data`` outputs. The worst, from ``read_slot_q[2]`` to ``res_data[26]``,
ends in two wire buffers of the slew repair, the last a BUFx2 that drives
37.3 fF with a 249 ps slew and 109 ps of wire after it. The first round's
estimate did not change after legalization (+6.8 ps both before and after),
so the repair probably did not see the moved cells' wires.

The ECO's log of top-e5 explains it: OpenROAD warned ``EST-0027 no estimated
parasitics. Using wire load models.`` before both repairs. The ECO read the
extracted SPEF but never made an estimate, so the estimator's source was none,
and every net that the repair made or changed was timed with no wire at all:
the slew repair's buffers were placed as if their output nets had no length,
and the hold buffers as if their nets were free. ``repair_timing`` takes the
detailed router as its source only on a routed design, and the removed and
added buffers leave nets without wires, so it did not. Top-e3 and top-e2 had
the same fault, with fewer new nets. The ECO now makes the placement estimate
of every net after the buffer removal and the tile balance, reads the
extraction over it, estimates the nets that those edits changed, and after
each legalization estimates the nets of the cells that moved and invalidates
the timer's delays (the estimator follows no edit outside a repair command).
A first start of this order (estimate before the balance) stopped with
``EST-0104 inconsistent parasitics state``, since the estimator refuses a
repair after edits that it did not follow. The same steps on the routed tile
(a side run, not a stage) ran two repair rounds without either error, and the
slack after legalization then moved (50.11 to 50.02 ps), where before the fix
it read the same to the femtosecond. The sign-off run on top-e5 has not run.

First sign-off run of the top (run top-s1)
------------------------------------------

.. image:: top_final.png
   :alt: Metal layers of the top's GDS after run top-e6

The picture shows the metal layers of top-e6's GDS (the layout of run top-s2
below; top-e3's looked the same at this scale), the tiles in their four rows
and the SRAMs along the bottom edge, written by
``python3 flow/common/layout_image.py build/wce_top/final.gds runs/top_final.png 900``.

Run top-s1 is ``signoff run signoff/wce_top.toml -j 8 --record`` on the layout
of top-e3, after the tile's own whole run had passed again with the bench as
it now stands (run tile-s1). It took 2 h 39 min and up to 38 GB of memory, so no other large run can go
beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup -57.4 ps at SS in ``func``, ``wgt_data[30]`` into
       ``u_kernel_store.staged_row[158]``, 22 of 14,441 endpoints, 205.9 ps in
       all; hold -6.9 ps at SS in ``func`` and ``shift``, ``act_data[112]`` into
       ``u_act_buffer.u_writer.g_edge[3].tail[16]``, 4 of 14,403 endpoints
   * - ``lvs``
     - 4 wires of the database missing from the GDS, on M2 at (170.436,
       78.255), (262.194, 116.595), (272.454, 120.843) and (266.196, 326.817) um
   * - ``drc``
     - the same 4 wires, and judged markers in 5 rules in 687 of the 3432
       windows: V1.M2.EN.2 25,360, M3.S.6 1,576, M2.S.6 240, V1.S.3 9, M2.S.2 1
   * - ``routing``
     - minimum area on M2 to M6 (30,191 on M2), corner spacing on M2 to M7
       (2,013 on M3), and 9 end-of-line and spacing markers on one net between
       tiles; the tool notes that no wire has a patch
   * - ``electrical``
     - 1020 pins over the 320 ps slew limit at SS (worst 524 ps), 7 over their
       capacitance limits (worst 95.0 fF against 92.2)
   * - ``ir``, ``power``
     - passed: 1.12 % (7.8 mV) against 2.0 %; 259.7 mW, each tile at its own
       10.35 mW
   * - every other check
     - passed (``clocks``, ``parasitics``, ``levels`` and ``goals`` among them),
       or not applicable

The sign-off slack agrees with the ECO's own extracted figures to 0.1 ps in
setup. The 4 missing wires lie where the GDS log has KLayout's warning that it
joined a path because of short-edged begin or end segments. Each such path
ends on M2 in a segment 3 nm long, for example
``( 170037 78255 ) VIA23 ( 170430 * ) ( 170433 * 0 )``. The top's DEF is now
read with KLayout's joined-paths option, and the tile's layout, which has no
such path, is streamed as before.

The DRC markers of the 5 rules spread over the top's standard-cell area, with
the most V1.M2.EN.2 markers between 160 and 180 um in x and 80 and 100 um in
y. One of them, at (311.30, 24.42) um, is a V1 of 18 by 18 nm under an M2 pad
of 28 by 18 nm, so its M2 enclosure is 5 nm on two sides and none on the
other two. The routing check notes that no wire of the layout has a patch:
the ECO extracted its parasitics before it wrote the database, and the
extraction drops the router's patches, which cover minimum area and via
enclosure. The tile's flow writes its database before extraction and has none
of these markers. The ECO now writes first, and it now also repairs slew and
capacitance before timing, because it had repaired timing alone. Run top-e5
has these changes, and its figures are in the section above.

ECO with estimated wires (run top-e6)
-------------------------------------

Run top-e6 is top-e5's ECO with the estimates above, on the same routed
database (top-r3), and it went on through the final stage and the GDS:

.. code-block:: text

   unloaded buffers removed: 37
   tile clock balance: 29 delay buffers
   placement estimate under the extraction, 62 changed nets estimated: WNS -75.5 ps, TNS -1499.5 ps, hold WNS -32.5 ps
   round 1, legalized, 2732 nets estimated again: WNS 25.8 ps, TNS 0.0 ps, hold WNS 12.0 ps
   round 2, legalized, 2 nets estimated again: WNS 30.0 ps, TNS 0.0 ps, hold WNS 12.0 ps
   repair: 1456 cells added, 3178 nets routed again
   router markers after the ECO: 0
   after: WNS -55.4 ps, TNS -539.4 ps, hold WNS 1.2 ps (extracted, both corners)
   after: flat estimate            531.4 to 609.7 ps, spread 78.3 ps (limits 595 ps, 100 ps)

The slew repair inserted 596 buffers in 797 nets (894 slew and 15
capacitance violations found), setup repair 47 buffers and 121 resizes, and
hold repair 745 buffers at 914 endpoints, against 1131 on top-e5, since the
hold buffers' own wires now count. Hold is met after routing (+1.2 ps). The
router's markers went 14,978, 2,647, ... 123, 49, 28 and reached none in its
19th pass. The KLayout log of the GDS has no warning about joined paths.

Setup still misses by 55.4 ps at 20 endpoints in two groups. The worst go
from ``u_act_buffer.u_writer.write_group[0]`` to the write data of the SRAMs
``u_set_a_3`` and ``u_set_b_3``; their last stage is a BUFx2
(``place10987``) whose input wire, behind the slew repair's BUFx16f
(``wire20730``, 43.0 fF), adds about 200 ps. The others end at the
``res_data`` outputs and registers of ``u_readout``, behind the same kind of
long wires. The estimate put +30 ps on these paths, so the routed wires of
the long nets are slower than the placement estimate's layer average; why
(the layers the router gave them, or their resistance) is not yet traced.

Sign-off run on top-e6 (run top-s2)
-----------------------------------

Run top-s2 is ``signoff run signoff/wce_top.toml -j 8 --record`` on the
layout of top-e6 (2 h 35 min, 07:20 to 09:15). The router's patches, the slew
repair and the GDS read with joined paths did what they were for: ``routing``,
``drc`` and ``lvs`` find nothing, and failed only because their pending rows
were still listed (``nothing fails under the pending row``). Those rows are
now removed. Hold is met, and two checks stay open:

.. code-block:: text

   OPEN  electrical   1 of 13 items passed, 3254 s
           fail slew/func/SS: 236 pins over; worst _24441_/B 0.4983 ns (at most 0.32), place10489/A 0.4744 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _31980_/Y 24.36 fF (at most 23.04)
   OPEN  slack        34 of 36 items passed, 3256 s
           fail setup/func/SS: -0.055399 ns (at least 0), u_act_buffer.u_writer.write_group[0]$_DFF_P_/QN to u_act_buffer.u_set_b_3.u_macro/wd_in[31]; 19 of 14441 endpoints miss, by 0.3335 ns in all
           fail output_setup/func/SS: -0.051216 ns (at least 0), u_readout.res_data[29]$_DFF_P_/QN to res_data[29]; 8 of 197 endpoints miss, by 0.2123 ns in all
   FAIL  drc          3 of 4 items passed, 4801 s
           fail pending/*: nothing fails under the pending row wce_top:drc: remove the row
   FAIL  routing      6 of 7 items passed, 6985 s
           fail pending/*: nothing fails under the pending row wce_top:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 1424 s
           fail pending/*: nothing fails under the pending row wce_top:lvs: remove the row
   SIGNOFF FAIL wce_top (not signed off): 24 passed; failed: routing, drc, lvs; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - top-s1 (top-e3)
     - top-s2 (top-e6)
   * - setup WNS at SS
     - -57.4 ps, 22 endpoints
     - -55.4 ps, 19 endpoints, and -51.2 ps at 8 outputs
   * - hold WNS
     - -6.9 ps
     - +0.6 ps
   * - pins over the slew limit at SS
     - 1020
     - 236
   * - pins over their capacitance limit
     - 7
     - 1
   * - judged DRC markers
     - 27,186 in 5 rules
     - none
   * - router rules broken
     - 30,191 M2 minimum area among others
     - none
   * - wire ends missing from the GDS
     - 4
     - none
   * - IR drop, power
     - 1.12 %, 259.7 mW
     - 1.12 % (7.8 mV), 259.7 mW

The setup figure agrees with the ECO's own extracted figure to 0.1 ps. The
slew misses left are at load pins of long nets (``place10489/A``,
``place10987/A`` among them), and the worst setup paths run through those
nets: the routed long wires of the top are slower than the ECO's placement
estimate. Everything else, sign-off's ``clocks`` check among it (clock
arrival 540.4 ps at SS), passes. ``runs/signoff.csv`` now holds the top's
row from top-s2.

The project's own checks on the routed top (run flat-e3)
--------------------------------------------------------

The flat timing script and the scan shift simulation ran on top-e3's final
views, the layout that top-s1 signed off on, beside ECO run top-e6 and with
the operating system told to stop them first if memory ran short. The flat
timing ran as ``sta -no_init -no_splash -exit scripts/flat_timing.tcl`` with
its own output folder, and read 7,559,182 instances (the tiles' cells and the
fill) with no loaded driver unannotated:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  insertion       skew  stall set stall hold    time
   func   SS          -70.3       -608.7        4.9          0.0      632.7       95.3       86.2      293.5    583s
   func   FF          132.2          0.0        7.9          0.0      413.3       90.8      454.5      135.2    616s
   shift  FF         5607.1          0.0       -2.7         -7.1      413.3       90.8          -          -    558s
   MISS shift_SS: session failed
   MISS func_SS: setup WNS -70.3 ps
   MISS func_SS: insertion 632.7 ps at u_tile_03/u_requant/pair_index[3]$_DFF_P_/CLK, limit 595 ps
   MISS shift_FF: hold WNS -2.7 ps
   FLAT TIMING FAIL

The shift session at SS was stopped by the memory limit, so that corner has
no figure. The worst setup path is the one that sign-off found
(``wgt_data[30]`` into ``u_kernel_store.staged_row[158]``), 12.9 ps worse
flat than at the top with the tile's views, and the shift hold miss is the
same ``act_data[112]`` path as sign-off's hold miss at SS. The flat clock
reaches the registers from 537.4 to 632.7 ps at SS, derated, against 595 ps;
the latest are inside the tiles. The stall into every tile has +86.2 ps of
setup at SS (``u_tile_30``) and +135.2 ps of hold at FF (``u_tile_00``) at
worst; the per-tile table that the script writes is ``runs/stall_slack.rst``.

The scan shift simulation first ran out of memory in Verilator, twice: the
routed top's netlist holds 5,088,397 fill and tap cells, each an instance of
an empty module. The script now copies each netlist without the cells that
have no logic and no connection, and then compiled the top in 221 s. Both
chains of the routed tile and all 33 chains of the routed top shifted their
patterns through (2 and 33 PASS lines, seed 1).

The same checks on top-e6's final views (run flat-e6) ran after sign-off run
top-s2 had ended; a first try beside it was stopped by the memory limit. The
flat timing, as ``FLAT_RUN=top-e6``, wrote ``runs/stall_slack.rst``:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  insertion       skew  stall set stall hold    time
   func   SS          -55.4       -511.9        9.9          0.0      632.1       95.0       67.3      312.9    610s
   func   FF          132.8          0.0        7.9          0.0      413.1       92.0      446.2      144.8    618s
   shift  SS         5438.9          0.0       -9.6        -95.0      632.1       95.0          -          -    540s
   shift  FF         5606.9          0.0       -4.6        -12.6      413.1       92.0          -          -    569s
   FLAT TIMING FAIL

Flat setup equals sign-off's. The shift-mode hold misses (worst
``act_data[127]`` into ``u_act_buffer.u_writer.g_edge[3].tail[31]`` at SS)
are input paths that sign-off, timing the tiles by their views, passes; the
flat clock reaches the top's registers by way of the same trunk, so the
difference lies in the ports' budgets against the flat clock. The paths of
both reports (flat-e6 ``shift_SS.rpt``, top-s2 ``timing/shift/SS/hold.rpt``)
show it: the data and capture sides are the same to the picosecond (capture
clock 604.8 ps, data 111 ps after the reference), and only the register whose
clock the budget counts from differs. The budget counts from the register
nearest the mean clock arrival of the registers that the session times. The
flat session times the tiles' flops as well, and in shift mode the registers
behind the clock gates that the script holds open; it chose
``u_readout.seen_q`` (492.3 ps, early). Sign-off, with the tile's views,
chose ``u_config.windows[14]`` (502.5 ps). Which of the two populations moved
the mean was not separated. Sign-off's hold on this path is +0.6 ps, so the 10.2 ps between
the two references decides it. The ECO repairs hold in the functional mode
only, where these inputs have more margin; a shift-mode hold repair, or a
margin on the stream inputs, is not yet in the flow. The scan shift
simulation of top-e6's netlist passed all 33 chains (compile 173 s).

Long routed nets after the ECO (read on top-e6)
-----------------------------------------------

The routed nets of top-e6 were read from its final DEF (wire length by layer,
each net's pin span from its cells' places), and the ECO's own nets told apart
from the stage's by their names' numbers (above ``wire20678``, the highest in
``8_eco_before.spef``). Resistance is counted with the kit's layer values of
the flow's RC setting (M2 46.2, M3 36.3, M4 20.3, M6 11.9 ohm/um).

.. list-table::
   :header-rows: 1

   * - Nets, 100 to 300 um by their pins
     - Nets
     - Routed length / span
     - Share on M2
     - Resistance per um of span
   * - the routing stage's
     - 2,938
     - 1.07
     - 11 %
     - 28.2 ohm
   * - the ECO's
     - 133
     - 1.41
     - 30 %
     - 49.1 ohm

The worst setup path of top-s2 ends in one of the ECO's nets: ``wire20730``
to ``place10987``, 120 um apart, took 249 um of wire, 140 um of it on M2.
The ECO's incremental global routing ran without ``-resistance_aware``, so it
assigned layers by congestion alone; ``global_route -end_incremental`` takes
the flag and hands it to the router.

Of the 236 pins over the slew limit, 159 are on the nets from the tiles'
``res_data`` outputs to the readout (``tile_results``). 936 of these 2,048
nets span 100 to 130 um, run through the channels between the tiles on M2 and
M3 at 1.41 times their span, and the 159 misses are all among them; none
shorter misses. The ECO's slew repair found them over the limit on their
extraction but left them: it places buffers by its own estimate of the net
(the kit's average wire, 32.3 ohm/um and 0.173 fF/um over the Steiner
length), and that estimate passed. Another 62 pins are on the stage's other
nets and 15 on the ECO's.

ECO with resistance-aware routing and a second slew pass (run top-e7)
---------------------------------------------------------------------

Run top-e7 repeats the ECO of top-e6 on top-r3 with two changes, both in
``flow/top/eco.tcl``:

- ``global_route -end_incremental -resistance_aware -critical_nets_percentage 10``,
  as the global routing stage routes.
- A second ``repair_design`` after the first, with the wire set to M2's
  resistance and capacitance at 1.41 times the length (65.2 ohm/um,
  0.260 fF/um). The first pass's new nets keep their estimates, so the second
  pass acts on the nets that are still over a limit, most of them on their
  extraction. The kit's average wire is set back for the timing repair.

Margins, passes and every other setting are those of top-e6.

The second pass found 376 nets over a limit and put 427 buffers on them; the
first found 894 as before. The rest ran as in top-e6 (914 hold endpoints, 745
hold buffers), and the router ended with 1 marker after its 32 passes, where
top-e6 had none. ``8_eco.rpt``:

.. code-block:: text

   slew and capacitance repaired, two passes: WNS -75.5 ps, TNS -1337.7 ps, hold WNS -32.5 ps
   round 1, legalized, 3534 nets estimated again: WNS 25.8 ps, TNS 0.0 ps, hold WNS 12.0 ps
   round 2, legalized, 2 nets estimated again: WNS 30.0 ps, TNS 0.0 ps, hold WNS 12.0 ps
   repair: 1882 cells added, 3956 nets routed again
   router markers after the ECO: 1
   after: WNS -29.0 ps, TNS -135.5 ps, hold WNS -14.9 ps (extracted, both corners)

No sign-off run was made on top-e7. Its final netlist and SPEF were read in
OpenSTA at SS in the functional mode, with the tile's slow view, as sign-off
times the top. The same reading of top-e6 gave sign-off's figures (setup
-55.4 ps, 236 pins over the slew limit, 1 over its capacitance limit).

.. list-table::
   :header-rows: 1

   * - Figure at SS, functional mode
     - top-e6
     - top-e7
   * - setup WNS, TNS
     - -55.4 ps, -542.6 ps
     - -29.0 ps, -130.7 ps
   * - hold WNS, TNS
     - -0.9 ps, -1.1 ps
     - -15.5 ps, -63.3 ps (12 endpoints)
   * - pins over the slew limit
     - 236 (159 on ``tile_results``)
     - 347 (4 on ``tile_results``, 302 on scan enable nets)
   * - pins over their capacitance limit
     - 1
     - 0

The resistance-aware routing did what it was for. The ECO's nets that both
runs have kept their length (median ratio 1.00) and lost more than half their
resistance (median 0.42 of top-e6's), and the SRAM write-data paths left the
list of misses. The worst setup paths are now ``u_readout.g_row[3].selected_q``
into ``foot_data_q`` (-29.0 ps) and the ``res_data`` outputs (-20.4 ps, from
-50.4 ps); the readout's cells and wires on the first are the same in both
runs, and it went from +5.3 to -29.0 ps. Read path against path, the OR-AND
gate ``_24555_`` drives 21.2 fF in top-e7 against 16.3 fF, with the same
105 um of wire, and the slopes and delays behind it grow by 34 ps. The extra
load is likely coupling to the wires of the new buffers around the readout;
that was not traced further. The second slew pass cleared the
result nets.

Two things got worse. Hold repair estimated the ECO's nets with the kit's
average wire (32.3 ohm/um), while the router now put them on M6 and M7: the
ECO's nets of 20 to 300 um by their pins have a median of 12.0 to 14.3 ohm
per um of span, so their paths came out faster than repaired. The worst is
``wgt_data[18]`` into ``u_kernel_store.staged_row[146]`` (-15.5 ps), both of
whose nets ran on M2 to M6 in top-e6 and on M6 and M7 in top-e7. And 11 nets
of the slew repair's scan enable buffers (27 to 34 loads each) were routed
up to twice as long as in top-e6 (``net20714``, 105 um to 209 um), which
put 302 scan enable pins over the slew limit. The cause of that detour was
not traced.

ECO with the hold repair on the upper layers' wire (run top-e8)
----------------------------------------------------------------

Run top-e8 repeats top-e7 with three changes in ``flow/top/eco.tcl``. Before
each hold repair the ECO's nets (every net of a new, moved or resized cell) are
estimated with 12.0 ohm/um and 0.160 fF/um, the fast side of what the router
gave them in top-e7, and after it with the average wire again. The second slew
pass's nets are estimated again on the average wire, which top-e7 left out.
After extraction the stage counts the pins over their slew or capacitance
limits. The stage runs at 12 threads, alone on the machine, and took 2 h 5 min
with its final stage and GDS (top-e7: 2 h 43 min at 8 threads).

Hold repair found 918 endpoints and put in 777 buffers (745 in top-e7). The
router reached 0 markers in its tenth pass. ``8_eco.rpt``:

.. code-block:: text

   repair: 1923 cells added, 4016 nets routed again
   router markers after the ECO: 0
   after: WNS -26.5 ps, TNS -96.1 ps, hold WNS -6.0 ps (extracted, both corners)
   after: 339 pins over their slew or capacitance limits (8_eco_after_electrical.rpt)
   after: flat estimate            532.3 to 610.2 ps, spread 77.9 ps (limits 595 ps, 100 ps)

Read in OpenSTA as top-e7 was (SS, functional mode):

.. list-table::
   :header-rows: 1

   * - Figure at SS, functional mode
     - top-e6
     - top-e7
     - top-e8
   * - setup WNS, TNS
     - -55.4 ps, -542.6 ps
     - -29.0 ps, -130.7 ps
     - -26.5 ps, -91.9 ps (7 endpoints)
   * - hold WNS, TNS
     - -0.9 ps, -1.1 ps
     - -15.5 ps, -63.3 ps
     - -6.5 ps, -12.0 ps (3 endpoints)
   * - pins over the slew limit
     - 236
     - 347
     - 327 (287 on 11 scan enable nets, 2 on ``tile_results``)
   * - pins over their capacitance limit
     - 1
     - 0
     - 2

Hold on the ``wgt_data`` inputs is met. The three hold misses left are
``act_data`` inputs into ``u_act_buffer.u_writer`` (worst ``main_word[125]``,
-6.5 ps), whose input budget counts from the mean clock arrival. Setup misses
at the readout's ``foot_data_q[122]`` (-26.5 ps) and at five ``res_data``
outputs (worst -19.1 ps). The scan enable nets are routed as in top-e7 and
hold most of the slew misses. No sign-off run was made on top-e8.

The flat timing script ran on top-e8's final views as run flat-e8
(``FLAT_RUN=top-e8``, its own output folder, 19 min):

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  insertion       skew  stall set stall hold    time
   func   SS          -32.2        -66.5        3.3          0.0      633.9       96.8       72.2      219.6    595s
   func   FF          127.9          0.0        4.7          0.0      414.3       92.7      445.7      110.8    624s
   shift  SS         5432.0          0.0      -16.3       -177.3      633.9       96.8          -          -    477s
   shift  FF         5602.3          0.0       -7.3        -26.6      414.3       92.7          -          -    488s
   FLAT TIMING FAIL

Functional hold is met flat at both corners. The worst flat setup path is
``scan_in[30]`` into a flop of ``u_tile_33`` (-32.2 ps), which sign-off, with
the tile's views, does not see, and the worst shift hold is ``act_data[93]``
into ``main_word[125]`` (-16.3 ps), the input that also misses at the top.
``runs/stall_slack.rst`` was not rewritten from this run, so it still gives
top-e6's figures.

Not run
-------

Sign-off runs on top-e5, top-e7 and top-e8, the flat timing of top-e7, and the
scan shift simulation of top-e7 and top-e8.
