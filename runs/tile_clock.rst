Tile clock tree
===============

The tile's clock enters at the middle of the east edge and reaches its 4,458
flops through 46 clock gates (``wce_clock_gate``). The tree builder makes an
H-tree from the ``clk`` pin to the gates and one below each gate, then pads the
faster gate branches with delay buffers. Insertion is read at SS with the 5 %
late derate, from the ``clk`` port to every flop clock pin, after the stage's
setup and hold repair. It includes the port's own arrival of 16 to 22 ps, which
is the delay of the SDC's driving cell into the root buffer. The figure "from
the pin" subtracts it, and that figure is the one to set against the tile's
165 ps budget (173 ps with the derate). The stage's own check compares the
whole figure with 165 ps.

Every run started from the same placed tile, with its scan chains stitched at
placement, and ran the clock tree stage or a copy of it with one change.
Parasitics are placement estimates.

tile-c1: the flow's tree
------------------------

The first tree gave 206.4 to 263.2 ps. The latest flops sat behind a byte gate
of the requantization unit, which drives eight flops:

.. code-block:: text

     1   10.8   42.3   21.8   21.8 ^ clk (in)
     4   16.4   22.9   33.6   55.4 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     1    3.8   10.5   27.5   82.9 ^ delaybuf_11_clk/Y (BUFx16f_ASAP7_75t_L)
     3   10.9   21.7   29.4  112.4 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
    13   38.9   42.5   34.7  147.0 ^ u_requant/delaybuf_1_clk/Y (BUFx16f_ASAP7_75t_L)
     2    5.5   13.2   39.3  186.3 ^ u_requant/delaybuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     1    2.5   33.4   27.7  214.0 ^ u_requant/g_byte_gate[6].u_byte_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     2    5.4   12.3   27.7  241.7 ^ clkbuf_0_u_requant/g_byte_gate[6].u_byte_gate.gclk/Y (BUFx16f_ASAP7_75t_L)
     4    2.2    8.9   21.3  263.0 ^ clkbuf_1_0__f_u_requant/g_byte_gate[6].u_byte_gate.gclk/Y (BUFx16f_ASAP7_75t_L)
                 8.9    0.2  263.2 ^ u_requant/g_byte[6].stored[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

A breakdown by gate showed three causes. The balancing put three delay buffers
(about 100 ps) in front of the requantization gates, and these became the
latest group instead of the average. Every gate, even the sixteen with eight
flops, had its own tree of two or three buffers. The ICGx1 took 22 to 46 ps
into a single buffer, and the sink buffer chosen by the builder (BUFx8) took
about 40 ps to drive 20 flops.

Trials
------

Each trial changed the clock tree step only. Trials c2 to c4 were read before
repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion (ps)
     - Outcome
   * - tile-c2
     - trees only for gates of more than 32 flops (``-clk_nets``), which also
       stops the balancing. ICGx4 drives the small groups directly
     - 117.2 to 265.9
     - small groups at 117 to 152 ps, large ones still up to 266 ps, so the
       spread more than doubled
   * - tile-c3
     - c2, with each gate moved to the centroid of its flops, and the root
       buffer of each gated tree removed so that an ICGx5 drives its branches
     - 125.9 to 327.8
     - not taken. An ICGx5 into 48.7 fF took 76 ps with a 137 ps slope
   * - tile-c4
     - every gate ICGx4, BUFx12f as tree and sink buffer, balancing kept
     - 195.7 to 248.2
     - large groups about 20 ps earlier. Moving the gates to their centroids
       changed nothing, since global placement had already put them there
   * - tile-c5
     - c4 with clusters of up to 30 flops, every tree listed in ``-clk_nets``
     - 156.5 to 255.0
     - not taken. Without balancing the spread rose to 98 ps and hold repair
       needed 3,600 buffers
   * - tile-c6
     - c4 with clusters of up to 30 flops
     - 192.3 to 244.7
     - taken. 3.5 ps and 18 clock buffers fewer than c4

The builder's ``-delay_buffer_derate 0`` did not stop the balancing in the
installed OpenROAD (trial c4 still inserted 10 delay buffers). Only
``-clk_nets`` did, and it also leaves the gated branches unbalanced.

Change
------

``flow/tile/cts.tcl`` now sizes every clock gate to ICGx4 before the tree,
because repair never resizes the ICG cells, which are dont_use. The tree uses
BUFx12f for its branches and clusters, which drives 10 to 40 fF faster than
BUFx12 and BUFx8, and clusters of up to 30 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-c1
     - tile-c6
   * - insertion from the port (ps)
     - 206.4 to 263.2
     - 192.3 to 244.7
   * - insertion from the pin (ps)
     - 184.6 to 241.4
     - 170.5 to 222.9
   * - spread over the flops (ps)
     - 56.8
     - 52.4
   * - setup skew, gate clock pins included (ps)
     - 182.0
     - 171.8
   * - WNS / TNS at SS after repair (ps)
     - +10.1 / 0.0
     - +9.9 / 0.0
   * - hold WNS after repair (ps)
     - +11.8
     - +11.8
   * - hold buffers
     - 2,514
     - 2,296
   * - clock buffers (delay buffers)
     - 536 (12)
     - 516 (11)
   * - cells
     - 42,922
     - 42,684

Still open
----------

The tile misses its budget by about 50 ps from the pin. In tile-c6 the latest
group is again the requantization unit, padded by two delay buffers. Four
limits of the builder remain:

- One BUFx16f of the upper tree drives up to 15 gates (42 fF and a 44 ps slope
  in tile-c5), and an ICGx4 behind that slope took 56 ps to drive a single
  buffer.
- The large groups keep three buffer levels below the gate. Clusters of 30
  left 12 to 15 clusters on each, and the builder still added a branch level.
- Gated nets of fewer than about 200 flops are not clustered at all.
- The balancing pads a group to the average of the slowest one, and its delay
  buffers land in front of the requantization gates.

The next step is an own upper tree of two levels with a few gates per buffer,
the gated trees built from it with ``-clk_nets``, and the balancing done by
sizing the gates and clusters.

Not checked: routed parasitics, the FF corner alone, the flat insertion with
the top, and sign-off.
