Top placement
=============

Run top-p1 took ``wce_top`` through synthesis (the tiles as black boxes with
their slow Liberty view), floorplan, power grid, scan flop swap and placement
(``make top-place``). It ran in 9 minutes 44 seconds from an empty build
folder with 8 threads, and two such runs gave the same figures. The tile views
came from the tile's placed database of run tile-p2.

.. image:: top_place.png
   :width: 360

The 4 x 4 tile array is split by a 78.8 um spine, columns 2 and 3 mirrored so
that every tile's pins face the spine. The macro row lies below the array, with
the ring node at its west end, each activation pair facing across a 21.4 um
pin channel and the kernel pair across 41.9 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p1
   * - cells at synthesis
     - 25,119 (4,958 flops, 64 clock gates), plus 16 tiles and 10 SRAMs
   * - die
     - 515.16 x 657.99 um, height 1.277 times the width
   * - starting utilization
     - 52.0 %
   * - placed standard cells
     - 30,537, of which 1,398 are repair buffers
   * - SLVT share
     - 4.2 %
   * - WNS and TNS at SS
     - -293.4 ps and -35,598 ps, 501 endpoints
   * - stall slack into the tiles
     - +301.5 ps (``u_tile_33``) to +450.3 ps (``u_tile_01``)
   * - SRAM read into the crossbar
     - +292 ps
   * - aligner
     - +338 ps

Stall copies
------------

In an earlier placement of the same netlist the stall missed every tile by up to
735 ps:

.. code-block:: text

   Startpoint: u_sequencer.stall_row[0]$_DFF_P_
   Endpoint: u_tile_00 (rising edge-triggered flip-flop clocked by clk)
                 3184.5 1056.2 1394.0 ^ u_tile_00/stall (wce_tile)
                             -735.3   slack (VIOLATED)

Synthesis had merged the four per-row copies of the stall register, and the
four tile reset copies, into one flop each, because the keep attribute on an
``always_ff`` block does not survive into the netlist. A synthesis step now
splits every register that the RTL marks to keep into single-bit flops that
keep the mark, and a fence moves each copy into the spine beside its tile row
after global placement. The stall then had at least 301 ps of slack into every
tile.

Remaining misses
----------------

All failing paths are in the top's RTL, behind late stream inputs or wide
selects:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``res_ready`` to the readout's window, output and channel counters
     - -293
     - the counters' carry logic sits behind an input that arrives at 425 ps
   * - ``act_valid`` to the activation writer's window counter
     - -182
     - the same, behind an input that arrives at 380 ps
   * - ``u_readout.write_row_q`` to the result queue slots
     - -161
     - a wide select in front of the queue
   * - ``u_sequencer.window_q``
     - -78
     - the window counter's compare and increment in one cycle

The fix for each is in the RTL: a late handshake input drives only a shallow
select at the registers that must react in its cycle, and counters count a
registered copy of the transfer.

top-p2: the result handshake
----------------------------

Only the readout changed. A registered copy of the transfer now drives the
counters, the job end and the job's clock gate, one cycle after the beat, and
the result queue became a head register with three slots written in turn, so
that no data select depends on ``res_ready``. The paths from ``res_ready``
fell from 437 endpoints (379 failing) to 10 (6 failing, worst -46.8 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p1
     - top-p2
   * - WNS at SS (ps)
     - -293.4
     - -209.3
   * - TNS at SS (ps)
     - -35,598
     - -17,453
   * - ``res_ready`` endpoints, failing
     - 437, 379
     - 10, 6
   * - stall slack, worst tile (ps)
     - +301.5
     - +177.4

The worst path of top-p2 runs from ``u_readout.write_row_q`` through the
multiplexer at the foot of the spine into the result head register and the
queue slots (``write_row_q[0]`` to ``res_data[9]``, -209.3 ps). The activation
writer (-182 ps) and the sequencer's window counter (-78 ps) were not changed
in this run.

top-p3: readout select copies, not taken
----------------------------------------

The one-hot row select at the foot was copied for each 32-bit lane and each row
kept its own column select, and the release of a taken result lost one term.
A first placement of this (WNS -167.1 ps, TNS -9,974 ps) cleared the queue slot
and row register misses but moved the readout's cells, and the path from the
readout into the stall row copies failed by 167.1 ps. The second placement,
with the shorter release term, gave:

.. list-table::
   :header-rows: 1

   * - Group
     - top-p2
     - top-p3
   * - WNS and TNS at SS (ps)
     - -209.3 and -17,453
     - -186.3 and -23,274
   * - result head register inputs
     - 126 failing, -209.3
     - 75 failing, -133.9
   * - queue slot inputs
     - 108 failing, -102.2
     - 3 failing, -6.3
   * - ``read_slot_q``, ``outstanding_q``, ``stored_q``
     - -46.8, -33.3, -32.3
     - -118.1, -95.3, -98.9
   * - readout into the stall row copies
     - passing
     - -91.4

The change was not taken, because it made the stall path fail and the total
negative slack grew. The remaining readout misses come from placement: the
``res_ready`` input spends about 270 ps in buffers before its first gate, and
the head register sits about 217 um above the south edge. The next run places
the head register, ``res_valid`` and the pop logic in the stream band beside
the ``res_*`` pins instead of inside the fence at the foot of the spine.

Not run: timing repair at placement, hold, the FF corner, clock tree and
routing. The tile's side of every boundary path rests on its placed abstract,
so those figures are estimates.
