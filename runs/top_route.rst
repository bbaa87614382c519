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

Not run
-------

Detailed routing, fill and the GDS of the top, its sign-off run, flat timing
across both levels, the stall report on the routed top and the scan shift
simulation of its netlist.
