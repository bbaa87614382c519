Tile to layout
==============

Run tile-r1 took ``wce_tile`` from synthesis to a merged GDS with 8 threads
(``make tile-gds``): scan stitching at placement, a LVT clock tree, setup and
hold repair at SS and FF after the tree and again on the global routes,
detailed routing on M2 to M5, fill, extraction and the layout merge. The clock
tree stage of this run still used ICGx1 clock gates and a stitcher revision
before the committed one, so a clean rebuild differs in detail. That rebuild
is run tile-r2.

.. image:: tile_final.png
   :width: 300

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold WNS (ps)
     - Insertion at SS (ps)
     - Time
   * - placement, chains stitched
     - +13.1
     - not timed
     - ideal
     - 475 s
   * - clock tree and repair
     - +10.1
     - +11.8
     - 206 to 263
     - 279 s
   * - global routing and repair
     - +8.2
     - +12.0
     - 214 to 272
     - 293 s
   * - detailed routing
     -
     -
     -
     - 3,305 s
   * - final, extracted
     - +22.9
     - +7.1
     - 193 to 245
     - 300 s

Slack is the worst of SS and FF with 5 % OCV derates and the specification's
uncertainty. Insertion is read from the ``clk`` port and includes the port's
driving cell (about 21 ps) and the late derate.

Detailed routing
----------------

The router needed seven passes and ended with no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11046.
   [INFO DRT-0199]   Number of violations = 1133.
   [INFO DRT-0199]   Number of violations = 672.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 154656 um.
   Total number of vias = 413796.

Global routing had no overflow. Usage was 44.6 % on M2, 35.1 % on M3,
12.4 % on M4 and 5.2 % on M5, so the first pass's markers came from pin access
on M2 next to abutting cells, not from demand.

The first attempt at this stage ran with ``scan_en`` under case analysis in the
flow. Repair then left its 4,505-pin net unbuffered, and that net was routed as
one. The flow now reads the SDC without a mode, leaves ``scan_en`` free so that
it is buffered and the shift paths get hold repair, and times its setup only in
sign-off's shift mode.

Sign-off
--------

``signoff run signoff/wce_tile.toml`` (1.6d) ran every check on this layout in
about 61 minutes with 4 jobs. Every check that judges the design passed but
one. The verdict was FAIL only because the pending list still named the checks
that now pass, and those rows are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r1
   * - setup slack, func SS / FF
     - +22.9 / +388.0 ps
   * - hold slack, func FF / SS
     - +7.1 / +14.5 ps
   * - clock latency (mean) and skew at SS
     - 203.1 ps and 48.2 ps
   * - clock slew at TT
     - 38.1 ps
   * - power on the workload, at TT
     - 10.31 mW (clock 1.74 mW)
   * - static IR drop
     - 0.23 % (1.6 mV), limit 1.0 %
   * - DRC markers judged
     - 0, with 10,694 in 12 rules that stock blocks break too
   * - router markers, opens, shorts
     - 0
   * - coverage, lines and branches
     - 98.9 % and 97.5 %
   * - mutants caught
     - 93.3 %, control 100 %

The one real miss was ``electrical/port_buffers``: ``scan_in[0]`` and
``stall`` met logic without a buffer. The placement stage now buffers every
port (run tile-r2). Two mutants survive in the multiplier
(``finished_values[2]`` stuck at 1, and an inverted bit of ``sum[3]`` into
``g_row[0].stored``). The run has no row in ``runs/signoff.csv`` yet, so
``record`` stays open.

Not met
-------

The clock insertion of 193 to 245 ps misses the plan's 165 ps for the tile.
The clock tree record :doc:`tile_clock` has the cause and the change that
followed.

tile-r2: the committed flow from a clean build folder
-----------------------------------------------------

Run tile-r2 rebuilt the tile from the committed files with 4 threads, with
every port buffered at placement and the clock gates sized to ICGx4
(:doc:`tile_clock`). It reached GDS with no router marker, in seven router
passes (10,900 markers after the first).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r1
     - tile-r2
   * - placed WNS
     - +13.1 ps
     - +13.1 ps
   * - WNS after the tree and repair
     - +10.1 ps
     - +9.9 ps
   * - final WNS, extracted
     - +22.9 ps
     - +34.0 ps
   * - final hold WNS, extracted
     - +7.1 ps
     - +7.9 ps
   * - insertion at SS from the port
     - 192.8 to 245.4 ps
     - 178.5 to 228.3 ps
   * - stall worst slack
     - +351.2 ps
     - +330.7 ps
   * - detailed routing time
     - 3,305 s at 8 threads
     - 5,831 s at 4 threads

The top of run top-r1 uses the views of tile-r1, because it had started before
tile-r2 finished.

A whole sign-off run with ``--record`` on tile-r2 (a checkout of the committed
files whose build folder was tile-r2's, 4 jobs, 49 minutes) passed every check
that applies: 24 passed, and ``electrical/port_buffers`` is clean. It reported
FAIL only because the pending list still named ``electrical`` and ``record``
for the tile, and those rows are gone. The lock was not applicable in that
checkout. It wrote the tile's row of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r2, sign-off
   * - setup and hold slack
     - +34.0 ps and +7.9 ps
   * - power on the workload
     - 10.35 mW
   * - DRC markers judged
     - 0, with 10,729 in rules that stock blocks break too
   * - cell area, wire length
     - 5,697 um2, 155,030 um

