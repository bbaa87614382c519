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

top-p4: result queue beside the pins, fence only
------------------------------------------------

The tile views were rebuilt, so top-p2 was first run again on them. It gave the
same figures (WNS -209.3 ps, TNS -17,453 ps, stall +177.4 ps), and its worst
path shows why the readout fails:

.. code-block:: text

   slack -209.3  u_readout.write_row_q[0] -> u_readout.res_data[9]
     125.1  u_readout.write_row_q[0]/QN   (285,220)   foot
     520.3  place17376/Y                  (294,498)   beside tile row 3
     650.2  _24815_/Y  OA211x2            (290,490)   row select term
     918.4  _24816_/Y  AO21x1             (288,314)
    1077.7  u_readout.res_data[9]/D       (287,219)   foot

The row select leaves the foot, climbs 280 um to the multiplexer term that the
placer put beside row 3's capture register, and the data comes back down. The
head register stands at the top edge of the foot's fence, 219 um above the
``res_*`` pins.

In top-p4 only the placement changed. A new fence in the stream band below the
``res_*`` pins took the head register, ``res_valid``, the slots, their pointers
and the registered transfer. The foot's multiplexer then had to reach the band
in the same cycle, and the head register's inputs failed by 283.0 ps
(TNS -64,994 ps). The fence alone was not taken.

top-p5: readout pipeline
------------------------

The readout's RTL changed so that no path crosses the spine or the macro row
with logic on it:

- Each tile row registers its own copy of the column select (kept through
  synthesis) and its turn on the bus, and gates its capture register onto the
  bus. The foot only ORs the four rows into a new foot register.
- The queue is six deep (head and five slots) and sits in the band beside the
  ``res_*`` pins. It returns a registered copy of each transfer, which frees a
  place at the foot, so ``res_ready`` drives only the queue's own registers.
  The loop from an issue to the freed place is six cycles, and six places
  keep the stream at one beat per cycle.
- The queue's room and the last tile are registered flags, which shortens the
  readout's share of the stall path.

A beat now reaches ``res_data`` four cycles after its issue instead of three.
Nothing else at the ports changes.

The foot register (+149 ps), the slots (+216 ps), the head register (+58 ps),
``res_data`` to its port (+77 ps) and the row registers (+264 ps) all passed.
45 endpoints failed, worst -130.1 ps. The registered transfer now stood in the
band, 200 um from the job counters at the foot, and the counters' carry logic
followed it (-130.1 ps at ``window_q``). The logic from ``res_ready`` to the
queue's pointers had stayed at the foot, where the placer had put the queue's
registers before the fence moved them (-124.0 ps). The sequencer's
``active_q`` failed by 12.4 ps, because its logic was placed near the
configuration registers at the west edge.

top-p6: the job counters count at the foot
------------------------------------------

The job counters now take a second registered copy of each transfer, at the
foot, so the job ends two cycles after its last beat has left instead of one.
The other 39 failing endpoints cleared, and only the paths from ``res_ready``
were left:

.. code-block:: text

   slack -65.8  res_ready -> u_readout.read_slot_q[2]
     425.0  res_ready
     522.0  wire3826/A  BUFx6f        (278,153)   above the macro row
     869.4  _40636_/Y   AND2x2        (291,163)
     923.0  u_readout.read_slot_q[2]/D  (295,29)  stream band

About 150 ps of the path is wire from the pin up to the logic and back down to
the registers.

Two ways of moving that logic with its registers were tried on the same
netlist and not taken. A second global placement around the fixed fence
members stalled at an overflow of 0.29 after 700 iterations and was stopped.
Placing the queue's registers in the band before global placement, one column
per ``res_data`` bit, gave WNS -247.1 ps and 163 failing endpoints. The
placer moved the stream writers' logic, which shares the band, and paths in the
kernel store, the activation writer, the job counters, the reset pipeline and
the sequencer failed instead.

top-p7: res_ready's logic beside its pin
----------------------------------------

After global placement, the flow now follows ``res_ready`` forward to the first
registers and clock gates and adds every cell on the way (34 in this run) to
the queue's fence, so that they are moved into the band with the registers.
The netlist is that of top-p6.

.. code-block:: text

   fence result_band takes 34 cells between res_ready and its registers
   fence result_band    819 cells,   819 moved in
   timing: WNS 10.1 ps, TNS 0.0 ps

The top meets timing after placement at SS with ideal clocks. The worst path
is now inside the queue, from the read pointer through the slot multiplexer
into the head register (+10.1 ps), which is short of the 30 ps wanted for the
clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p2
     - top-p5
     - top-p6
     - top-p7
   * - WNS at SS (ps)
     - -209.3
     - -130.1
     - -65.8
     - +10.1
   * - TNS at SS (ps)
     - -17,453
     - -2,448
     - -182.6
     - 0
   * - failing endpoints
     - 255
     - 45
     - 6
     - 0
   * - head register inputs (ps)
     - -209.3
     - +58.0
     -
     - +10.1
   * - ``res_data`` to its ports (ps)
     - -73.6
     - +77.2
     -
     -
   * - paths from ``res_ready`` (ps)
     - -46.8
     - -124.0
     - -65.8
     - passing
   * - stall into the tiles, worst (ps)
     - +177.4 (``u_tile_33``)
     - +229.3
     - +190.4
     - +190.4
   * - cells at synthesis, flops
     - 24,830, 4,964
     - 25,449, 5,360
     - 25,489, 5,361
     - 25,489, 5,361
   * - SLVT share
     - 3.5 %
     - 1.6 %
     - 4.1 %
     - 4.1 %

The readout's new registers add 397 flops. The die grew from 513.81 x 656.64
um to 514.08 x 656.91 um at the same 52 % starting utilization.

The RTL of top-p6 and top-p7 passes the bench, coverage and mutants
(``signoff run signoff/wce_top.toml --only lock,design,bench,coverage,mutants``)
and the four-state reset check, which still fails on its fault
(``tests/faults/xcheck_readout_seen_reset.patch``). Figures marked with a dash
were not read. The runs used 2 to 6 threads. A placement took 17 to 24
minutes, and the power grid stage 13 to 17 minutes.

Not run: timing repair at placement, hold, the FF corner, clock tree and
routing. The tile's side of every boundary path rests on its placed abstract,
so these figures are estimates.

top-p8: every other cell placed again around the fences
-------------------------------------------------------

After the first round of ECO run top-e11 the worst setup path ran from
``u_readout.res_data[44]`` to its port (-106.8 ps extracted), and the
readout's output paths were the worst ten. The register stood at y = 31 um,
31 um above its port, but the inverter between them, a cell of no fence,
stood at y = 174 um, and the path went down and up again through three of the
repair's buffers on about 340 um of wire. The placement stage had made this:
the fences move their members into their boxes after global placement, and
every cell outside a fence stays where the placer put it beside the members'
first places.

The placement stage now legalizes the clamped members, holds them as fixed
cells, places every other cell globally again around them, and then frees the
members for the rest of the stage. Without the legalization the placer
diverged (GPL-0305), since members clamped onto a box's edge overlap.

Measured from each ``res_data`` port back to its register, through every cell
on the way (probe on the placed databases, cell centres, Manhattan distance):

.. code-block:: text

   before: res_data chains: 128, median 343.3 um, worst 413.3 um (res_data[0])
   after:  res_data chains: 128, median 36.0 um, worst 56.8 um (res_data[63])

.. list-table::
   :header-rows: 1

   * - Figure
     - before (the build of top-r4)
     - top-p8
   * - WNS at SS, ideal clocks (ps)
     - -84.0
     - -40.4
   * - TNS at SS (ps)
     - -1,935.0
     - -218.4
   * - design area
     - 175,304 um2, 53 %
     - 174,896 um2, 53 %
   * - placement stage
     - 281 s
     - 486 s, 1.8 GB

The worst path after placement is now ``u_act_buffer.access_set`` into the
activation crossbar's registers (-40.4 ps). The same figures came from a side
run at 2 threads and the build at 12 threads.

top-p9: the result band's members spread over the band
-------------------------------------------------------

The detailed routing of top-p8's layout (run top-r5) did not converge, with
its markers where the result band's registers were clamped onto the band's
upper edge: two 10 um bins held cells over 98 and 99 % of their area. The
band's members now go over the whole band, in the order of their places,
by rank in x and in y; the other fences keep the clamping. Side runs at
2 threads, from the same scan netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p8 (clamped)
     - every fence spread
     - top-p9 (band spread)
   * - 10 um bins over 70 / 80 / 90 % of their area
     - 2 / 2 / 1 (93 and 84 %; 98 and 99 % at global routing)
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - ``res_data`` chains, median and worst
     - 36.0 um, 56.8 um
     - 27.6 um, 63.6 um
     - 27.9 um, 63.6 um
   * - WNS at SS, ideal clocks (ps)
     - -40.4
     - -96.6
     - -109.4
   * - TNS at SS (ps)
     - -218.4
     - -190.8
     - -196.5
   * - worst paths
     - ``access_set`` into the crossbar; ``u_tile_00`` into ``stall_row[3]`` -25.8 ps
     - ``u_tile_00`` into ``stall_row[3]`` -96.6 ps; ``u_tile_33/scan_out[1]`` into ``res_data[62]``'s scan input -43.5 ps
     - ``u_tile_33/scan_out[1]`` into ``res_data[63]``'s scan input -109.4 ps; ``u_tile_23/scan_out[1]`` into the band -34.9 ps

Spread, the spine rows' members lost their nearness to the tiles that feed
them, so only the band is spread. Top-p9 has a new weakness: the chain
stitching, which shares the core flops out along a curve after the fences
are applied, now gives two tile chains of the top row a first flop in the
band, and their hops from the tile's scan output (five BUFx12f, about
600 ps of wire) miss setup in the flow's timing, which leaves the scan
enable free. Buffering cannot mend such a hop; the stitching has to. The
build of top-p9 (run top-r6) was started to see whether detailed routing
converges on the spread band.
