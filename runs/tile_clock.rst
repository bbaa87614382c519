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

Own tree builder (trials tile-c7 to tile-c27)
---------------------------------------------

These trials ran changed copies of the clock tree stage on the same placed
tile, each with the stage's setup and hold repair, 4 threads and placement
estimates. Trial c6 was run again as the reference (2,162 hold buffers in that
run). The tree of the best trial, c26, was kept as
``flow/tile/cts_own_tree.tcl`` outside the flow; with the two changes of
tile-c28 (below) it is now the tile's clock tree stage, ``flow/tile/cts.tcl``.
It builds the whole tree in the script, with no delay buffer and without the
tree builder:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placement
   * - root
     - 4 BUFx12f on the port net (east, south-west, north-west, product gate)
     - 4 um inside the pin
   * - hub
     - BUFx12f with up to 18 fF of gate clock pins within 25 um
     - centre of its gates
   * - small trunk and branches
     - BUFx16f trunk on the east root, BUFx12f branches of up to 12 fF
     - centre of their gates
   * - clock gate
     - ICGx8DC with 4 or more leaves, ICGx4 otherwise, then sized down to balance
     - centre of its leaves
   * - leaf
     - BUFx12f with up to 28 flops, BUFx16f above 32, at most 8 a gate
     - centre of its flops

Gates of 24 flops or fewer drive their flops directly and sit one stage deeper.
After the tree is built, each group that ends more than 15 ps ahead of the
latest flop steps its gate down (ICGx8DC to ICGx2) and then its leaves, and a
step is undone where it leaves a clock pin slope above 70 ps at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - From the pin (ps)
     - Skew (ps)
     - WNS (ps)
     - Hold buffers
   * - c6
     - the flow's tree, run again
     - 170.4 to 222.9
     - 52.4
     - +9.9
     - 2,162
   * - c7
     - own upper tree, gated trees by the builder with ``-clk_nets``
     - 107.6 to 241.0
     - 133.4
     - +19.9
     - 3,383
   * - c8
     - own leaves driven by each gate, gate at their centre
     - 108.0 to 217.2
     - 109.2
     - +10.5
     - 2,740
   * - c14
     - one root at the pin for each region
     - 136.5 to 196.5
     - 60.0
     - +10.4
     - 2,305
   * - c21
     - balancing by sizing, a root of its own for the product gate
     - 144.4 to 189.7
     - 45.4
     - +10.3
     - 2,599
   * - c26
     - BUFx12f roots, hubs and leaves, finer gate steps, slope limit
     - 146.0 to 183.1
     - 37.1
     - +11.5
     - 2,458

TNS is 0.0 and hold WNS about +11.8 ps in every trial. The port's own arrival
is 17.8 ps in c26 against 21.8 ps in c6, so from the port c26 gives 163.6 to
200.7 ps. The flow's global routing stage, run unchanged on c26's database,
gave 169.7 to 211.6 ps from the port, against 200.0 to 254.3 ps for c6.

The builder, given an upper tree (c7), moved every listed gate to the centre
of its flops away from the branch placed for it, and kept three buffer levels
below the large gates, so c8 builds the gated part in the script. A single
root then carried up to 74 fF, with 34 ps of wire and a 116 ps slope at the far
hubs (c12); one root for each region (c14) took 21 ps off the latest flop.
BUFx24 was 3 to 7 ps slower than BUFx16f and BUFx12f at 20 to 30 fF, and more
roots on the port raised the port's own arrival by as much as they saved.

In c26 the latest flops are behind the multiply unit's row gates:

.. code-block:: text

     4   10.5   40.7   17.8   17.8 ^ clk (in)
     3   22.9   26.2   29.2   47.1 ^ clk_root_south_west/Y (BUFx12f_ASAP7_75t_L)
                75.4   23.2   70.3 ^ clk_hub_3/A (BUFx12f_ASAP7_75t_L)
     3   17.9   27.8   36.6  106.9 ^ clk_hub_3/Y (BUFx12f_ASAP7_75t_L)
     7   34.0   59.0   37.9  147.3 ^ u_multiply/g_row_gate[1].u_accumulator_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
    28   27.4   37.7   38.5  193.7 ^ u_multiply/g_row_gate[1].u_accumulator_gate.u_icg_leaf_5/Y (BUFx12f_ASAP7_75t_L)

These gates sit 91 um from the pin, and the flops of each row gate are spread
over the whole multiply area (about 54 x 46 um), so the part from the gate to
its flops takes 91 to 102 ps in every trial from c14 on. Grouping each gate's
flops at placement is the likely next step for the last 18 ps.

The stage's reports of c26 also give:

- no slew, load or fanout violator
- a worst clock slope at a flop of 63.0 ps at SS and 44.2 ps at TT
- flops on port paths within -16.6 to +10.6 ps of the mean arrival
- setup +410.8 ps and hold +11.8 ps at FF
- 325.0 ps of stall slack into the gates (c6: 322.1 ps)

The script, run twice, gave the same figures.

Not checked on trials c7 to c26: detailed routing, extraction and the routed
views, the flat insertion with the top, sign-off, the shift mode, and
equivalence on a netlist with the ICGx8DC to ICGx2 gates. Each figure is from
one run.

Routed trials of the own tree (tile-c26r, tile-c26n, tile-c28)
--------------------------------------------------------------

Each trial ran the own tree's script (then ``flow/tile/cts_own_tree.tcl``) as the tile's clock tree stage,
and the flow's own global routing, detailed routing (8 threads), final stage
and abstract views after it, in a build folder of its own from the flow's
placed tile (``5_place.odb``). Sign-off's timing group (``signoff run
signoff/wce_tile.toml --only timing``, its own output folder) read each
routed tile. The top has not been built on any of these tiles.

- tile-c26r, the c26 script as it stood: sign-off's ``parasitics`` failed on
  29 nets with no parasitics (``clk_small_5``, ``clk_hub_14``, ...), the
  hubs, roots and branches, which the script named as their buffers. The
  stage's own figures (insertion 121.6 to 178.2 ps) timed those nets with no
  wire and are not counted.
- tile-c26n, buffers named apart from their nets (``clkbuf_hub_14`` on
  ``clk_hub_14``): parasitics and slack pass (setup +23.0 ps, hold +2.2 ps);
  ``clocks`` fails on 63 clock pins over the 60 ps slope limit at TT (worst
  90.3 ps at ``u_input_transform/partial[2][18]``), all behind three BUFx16f
  leaves of gates with more flops than 8 leaves of 32 hold
  (``u_input_transform`` partial and shift gates, ``u_multiply`` product
  gate); ``electrical`` fails on 5 data pins at FF (worst 329.2 ps against
  320 at ``u_input_transform/_07243_/A``).
- tile-c28, as c26n, and a gate whose flops overfill 8 leaves of 32 gets a
  leaf for every 28 flops: sign-off's timing group passes (electrical,
  parasitics, corners, slack, exceptions, clocks, constrained, sdc).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r2 (the flow's tree, signed off as tile-s1)
     - tile-c28
   * - clock tree stage: hold buffers, leaf buffers
     - 2,162 (``6_cts.log`` of the build that tile-s1 signed off), stock tree
     - 2,521, 161
   * - clock tree stage: WNS after its repair (placement estimates)
     - +9.9 ps
     - -14.3 ps
   * - global route: WNS, insertion from the port
     - +7.8 ps, 200.0 to 254.3 ps
     - +8.8 ps, 169.7 to 214.7 ps
   * - final stage (extracted): WNS, hold WNS
     - +34.0 ps, +7.9 ps
     - +9.6 ps, +8.1 ps
   * - final stage: insertion from the port
     - 178.5 to 228.3 ps
     - 152.0 to 193.8 ps
   * - slow view: clock tree paths (``min_clock_tree_path``, ``max_clock_tree_path``)
     - 141.2 to 199.0 ps
     - 111.1 to 160.1 ps
   * - detailed routing
     - 27 min, 12.8 GB
     - 12 min 25 s, 6.1 GB peak, 0 markers
   * - sign-off's setup and hold
     - +34.0 ps, +7.9 ps (tile-s1)
     - +9.6 ps, +8.1 ps (timing group only)

The slow view's longest clock tree path, which the top's clock tree balances
against, is 160.1 ps, inside the plan's 165 ps, against 199.0 ps for the
stock tree. Setup margin falls from +34.0 to +9.6 ps.

Sign-off on tile-c28 ran in three parts, each with its own output folder. A
whole run (``-j 4``, beside the top's ECO) passed 19 checks, among them
placement, structure, design, lvs, electrical, slack, clocks, grid, crossings,
bench, rtl, coverage, drc and mutants; ``size``, ``equiv`` and ``gatesim``
stopped because the trial's build folder held no synthesis netlist, and
``routing``, ``power`` and ``ir`` because their tools were killed for memory
(signal 9). ``record`` failed, as the figures differ from the recorded run's
(setup +9.6 ps against +34.0). With the netlist copied from the flow's build
folder, a run of those six checks (``-j 2``) passed them all: routing clean,
power 10.02 mW (tile-s1: 10.35 mW), gate-level simulation 24 of 24.

From this record on, the tile's flow builds this tree (``flow/tile/cts.tcl``).
Not run on tile-c28: the flat timing with a top, and the top itself.

Run tile-s2 is a whole sign-off run with ``--record`` (17 min) on run
clean-1's tile, which the flow built with this tree to tile-c28's figures. It
reads SIGNOFF PASS with 26 checks: setup +9.6 ps, hold +8.1 ps, 10.02 mW,
5,616 um2 of cells on a 9,553 um2 die, and no judged DRC marker (10,631 in
rules that stock blocks break too). The DRC deck ran on 36 of the die's 100
windows. It wrote the tile's rows of ``runs/signoff.csv``.
