Tile placement
==============

These runs took ``wce_tile`` through synthesis, floorplan, power grid, scan
flop swap and timing-driven global and detailed placement (``make
tile-place``), on a 98.01 um square die at 57.8 % starting utilization. Each run
is judged by its placed slack at SS, where the target before the clock tree is a
WNS no worse than -47 ps (5 % of the period).

.. image:: tile_place.png
   :width: 300

Placed tile (run tile-p2): every pin on the east edge on M4, ``clk`` and
``stall`` at the middle of the edge.

tile-p1: row select in front of the U transform
-----------------------------------------------

The first RTL missed by 94 ps. Every failing path started at the row index of
the input transform and ended in the U row register of the multiplier:

.. code-block:: text

   Startpoint: u_input_transform/row_index[1]$_SDFFE_PP0P_
   Endpoint: u_multiply/transformed[2][15]$_DFF_P_
        30   27.3   44.3   46.8  120.0 ^ u_input_transform/place5349/Y (BUFx10_ASAP7_75t_L)
                             -93.9   slack (VIOLATED)

The index drove a 6:1 select of the hold buffer (38 loads behind a BUFx10) and
four levels of select logic ahead of the six-term U sum. The hold buffer was
changed to load the finished step and shift up one row per multiply cycle, so
row u is always read from row 0 and the select disappears. The latency is
unchanged.

tile-p2: Y accumulation flags
-----------------------------

The row select path went to about +100 ps, and the Y stage of the output
transform became worst:

.. code-block:: text

   Startpoint: row_subtract[1]    Endpoint: g_y[1].stored[2][33]    -60.5   slack (VIOLATED)

About 260 ps of the path was a buffer tree, because each overwrite, scale and
subtract flag drove 164 register bits. Each Y register now has its own copy of
the flags (kept apart in synthesis), subtraction inverts the operand and carries
in through an extra low bit, and the A\ :sup:`T` coefficients are decoded into
one-hot plain and scaled flags. The 16x8 products were then the last failing
group (-14.2 ps). Recoding the weights into four radix-4 Booth digits in the
existing weight-delay register halved the partial products.

tile-p3: result
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-p1
     - tile-p2
     - tile-p3
   * - WNS at SS (ps)
     - -93.9
     - -60.5
     - +6.1
   * - TNS at SS (ps)
     - -2,998.7
     - -2,104.2
     - 0.0
   * - cells after placement
     - 41,652
     - 42,263
     - 39,686
   * - scan flops
     - 4,388
     - 4,388
     - 4,458
   * - placed utilization
     - 63 %
     - 62.4 %
     - 60.9 %
   * - SLVT share
     - 20.3 %
     - 17.8 %
     - 18.8 %
   * - stall worst slack (ps)
     - not recorded
     - +480.5
     - +477.1

The worst path of tile-p3 is the requantization partial product
(``u_requant/active_scale[1]`` to ``u_requant/high_low[28]``, +6.1 ps). It
moved between -7 and +72 ps over the runs as synthesis and placement varied, so
it is the first candidate when the clock tree and routing take margin. The
bench passed all 11 runs after each change.

Not checked: hold, the FF corner, clock tree and routing. The adders are mapped
as near-ripple chains, so most arithmetic stages lie within about 100 ps of the
period.
