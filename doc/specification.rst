Mersin-WCE specification
========================

Mersin-WCE is the Winograd convolution engine of a mobile camera NPU. It runs
the camera network's early 5x5 and 7x7 layers, which have at most 16 input
channels, as F(4x4,3x3) Winograd convolutions. You stream in 24x24 windows of
up to 16 channels and the transformed kernels of K output channels, and the
engine streams out one 16x16 INT8 block per output channel and window.

The engine is built in ASAP7 and closed at 943 ps (1.06 GHz). It has two
levels. Sixteen copies of one hardened tile (``wce_tile``) each own a 4x4
output tile of the block. The top level (``wce_top``) holds the register ring
node, the configuration registers, the sequencer, the activation buffer and
aligner, the transformed-kernel store, the distribution and weight broadcast,
and the result readout. The ports, stream formats, registers and resets are
given in the interface specification (Mersin-WCE interface).

Arithmetic
----------

A 7x7 kernel is zero-padded to 9x9 and cut into nine 3x3 sub-kernels at
offsets (oy, ox) in {0, 3, 6}. A 5x5 kernel is padded to 6x6 and cut into four
at {0, 3}. One step is one sub-kernel of one input channel. In each step, tile
(i, j) takes the 6x6 window d at row 4i+oy and column 4j+ox of the 24x24
window, forms U = B\ :sup:`T` d B, multiplies U element by element with the 36
transformed weights of the step, and adds the products into 36 accumulators.
After the last step of an output channel, Y = A\ :sup:`T` M A gives the 16
exact sums of the output tile. Each sum is multiplied by the channel's
unsigned 16-bit scale, shifted right with round-to-nearest-even, and saturated
to INT8. Since every sub-kernel of every input channel accumulates in the
transform domain, one output transform finishes each output tile.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Bound that sets the width
   * - pixel
     - INT8
     -
   * - B\ :sup:`T` d (column transform)
     - 12-bit signed
     - a row of B\ :sup:`T` has an absolute sum of at most 10, so at most 1,280
   * - U
     - 16-bit signed, exact
     - each 1-D transform gains at most 10, so at most 12,800
   * - weight
     - INT8, transformed offline
     -
   * - product
     - 22-bit signed
     - 12,800 x 128 = 1,638,400, below 2\ :sup:`21`
   * - accumulator
     - 32-bit signed
     - 144 steps (9 sub-kernels, 16 channels) of products stay below 2\ :sup:`29`
   * - Y
     - 41-bit signed, exact
     - a row of A\ :sup:`T` has an absolute sum of at most 19, so 361 x 2\ :sup:`31`
   * - requantization product
     - 57-bit signed
     - Y times the 16-bit scale

The reference model (``model/wce_model.py``) computes these values exactly and
asserts each bound. Its own check (``model/check_model.py``) compares it with a
direct convolution for kernels whose transforms are exact integers.

Schedule
--------

Each tile has six multipliers (package parameter ``MULTIPLIERS``), so a step
takes six cycles. In cycle k of a step the top delivers three rows of channel
c, rows oy+k, oy+6+k and oy+12+k of the window, each 18 pixels wide from
column ox. That is 432 bits per cycle on three row buses. Tile row i needs
window rows oy+4i to oy+4i+5, and every tile receives exactly one of its six
rows per cycle:

.. list-table::
   :header-rows: 1

   * - Tile row
     - Bus in cycles 0 to 5
     - Row index delivered
   * - 0
     - 0, 0, 0, 0, 0, 0
     - 0, 1, 2, 3, 4, 5
   * - 1
     - 1, 1, 1, 1, 0, 0
     - 2, 3, 4, 5, 0, 1
   * - 2
     - 2, 2, 1, 1, 1, 1
     - 4, 5, 0, 1, 2, 3
   * - 3
     - 2, 2, 2, 2, 2, 2
     - 0, 1, 2, 3, 4, 5

Tile column j takes pixels 4j to 4j+5 of its row. The tile accumulates
B\ :sup:`T` d row by row, with the coefficient column chosen by the delivered
row index. In the next six cycles, while the next step's rows arrive, each
cycle turns one row of B\ :sup:`T` d into one row of U (six values), which
meets the six multipliers and the six weights of that row. Each multiplier
lane keeps six accumulators, one per row of U. The first step of an output
channel overwrites them.

During the last step the output transform takes each accumulator row in the
cycle it completes and adds its contribution into 16 Y registers, so the next
channel's first step can overwrite the row six cycles later and no second
accumulator bank is needed. Requantization then works through the 16 Y values
serially and fills the tile's 128-bit result register, which holds until the
next channel's result is written. The tile latches ``ctl_scale`` and
``ctl_shift`` with ``ctl_last``, because the next channel's values arrive while
the last channel is still being requantized. It copies them into a second pair
when requantization starts, because with 5x5 kernels and one input channel the
next channel's last step comes before requantization ends.

Steps run in the order of the weight stream: for each input channel, for each
sub-kernel in row-major order of (oy, ox). An output channel takes 9 x 16 x 6
= 864 cycles for 7x7 kernels and 4 x 16 x 6 = 384 for 5x5 kernels at 16 input
channels. Fewer input channels shorten it in proportion, down to 32 cycles,
the time to requantize 16 values and read 16 results out. Only a 5x5 layer with
one input channel (24 cycles of compute) reaches that floor.

``MULTIPLIERS`` is 6 and the RTL supports only 6. More than seven multipliers
cannot be fed, because one activation set reads 512 bits per cycle and M
multipliers need 72M bits. Fewer than six would need a reorder buffer between
the row transform and the lanes.

Memories
--------

Activation buffer
~~~~~~~~~~~~~~~~~

The activation buffer has eight ``fakeram_256x128`` macros in two ping-pong
sets of four. The compute pipeline reads one set while the activation stream
fills the other. Window w goes into set w mod 2. A set holds one window of up
to 16 channels:

- A main word holds pixels 4 to 19 of one row of one channel.
- For each row triple (r, r+6, r+12), r = 0 to 11, and channel, edge word L
  holds pixels 0 to 3 and 20 of the three rows, and edge word R holds pixels
  20 to 23.
- Row 6q+s (q = 0 to 3, s = 0 to 5) is placed in macro p\ :sub:`s`\ (q), with
  p\ :sub:`0` = (0,2,3,1), p\ :sub:`1` = (2,0,1,3), p\ :sub:`2` = (0,1,3,2),
  p\ :sub:`3` = (1,0,2,3), p\ :sub:`4` = (0,1,2,3) and
  p\ :sub:`5` = (1,0,3,2). The edge words of triple s go to
  p\ :sub:`s`\ (3) and those of triple s+6 to p\ :sub:`s`\ (0).
- The word address is the channel in bits 7:4 and a slot in bits 3:0. A main
  word of row 6q+s uses slot s. An edge word of a triple with index 6q+s uses
  slot 6 + 2(s div 2), plus one for R. Each macro holds exactly three triples,
  one for each value of s div 2, so every macro uses 12 words per channel,
  192 of its 256.

Each cycle of a step then reads three main words and one edge word (L for ox
0 and 3, R for ox 6) from four different macros, and the aligner builds the
three 18-pixel rows. The stream sends each channel's rows in the order 0, 6,
12, 18, 1, 7 and so on, so the edge words of triple s are complete after row
s+12 and those of triple s+6 after row s+18. The writer stores a main word in
the cycle after a row's second beat, and the two edge words of a completed
triple in the two cycles after that. No macro is ever written twice in a
cycle, so ``act_ready`` can stay high at full rate.

Transformed-kernel store
~~~~~~~~~~~~~~~~~~~~~~~~

The kernel store has two ``fakeram7_256x256`` banks, one output channel each.
A 256-bit row holds five groups of six weights (240 bits) in step order, so a
7x7 channel at 16 input channels fills 173 rows and a 5x5 channel 77. A
channel's group count (54C for 7x7, 24C for 5x5) need not be a multiple of
five, so the last row of a channel can be partial, and the next channel's
groups follow directly from the other bank.

The writer assembles a row from two beats in a staging register. The reader
fetches rows ahead into a two-row FIFO and selects one group per cycle. The
reader may follow the writer row by row, so a channel starts before all its
weights have arrived, and a row that is not yet written raises the stall. A
bank has one port. A fetch has priority, and the writer keeps a completed row
in staging until the port is free. Rows come at most every two cycles and
fetches at most every five, so a write waits at most one cycle. A row counts as
written after its write.

Read data and the stall
~~~~~~~~~~~~~~~~~~~~~~~

A macro's read data must survive a stall. The macro's output register reloads
on every clock edge while ``ce_in`` is 1 and goes to X while it is 0, so a
gated capture register alone would lose or repeat a word. The clocks of the
activation set being read therefore go through the same stall gate as the
pipeline, since that set is never written while it is read. A kernel row is
captured on the ungated clock in the cycle after its fetch, into the FIFO that
the stalled pipeline pops. A fetch is issued only when the FIFO has room,
and during a stall only when the FIFO is empty, so a stall never replaces a row
whose groups are still in use. The second condition cannot be dropped, because
the stall for a missing row clears only after that row has been fetched.

Every macro sits behind a wrapper (``wce_sram_256x128``,
``wce_sram_256x256``). The kit's behavioural model ORs writes into old data, so
the testbench uses the project's own model of each macro, which writes plainly,
keeps the read register and gives X on a clock edge with ``ce_in`` low.

The stall
---------

One registered signal at the top, ``stall``, freezes the compute pipeline in
the cycle after it is set. Every register of the top's compute path (sequencer,
read requests, aligner, distribution and broadcast copies) and every register
of every tile is behind a clock gate whose enable includes the inverse of
``stall``. The stream writers, the result readout and the ring node are never
stalled. ``stall`` is set when, in the next cycle,

- the weight group needed next is not in the kernel FIFO, because its row has
  not been written, or
- the tiles would write the first byte of a result that the readout has not
  yet taken.

The stall register, its copies and their D logic run on the ungated clock, or
the stall would freeze itself. There is one copy per tile row with the same D
input, placed in the spine beside its tiles. The tiles do not buffer the
broadcast, and no pipeline stage may be added on ``stall``. Stalls happen in
any cycle of a step, because the weight reader follows the writer.

A missing window or kernel at the start of an output channel does not stall.
The sequencer then issues empty cycles (``ctl_valid`` low), so the previous
channel finishes, is requantized and leaves, and a user who waits for results
before sending more input never deadlocks the engine.

A signal from the frozen pipeline into a unit that is never stalled (a tile's
``res_valid``, the release of an activation set or a kernel bank) is a level
or a toggle, or is qualified with the stall delayed to its register depth. A
one-cycle pulse would repeat for every stalled cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ring node
     - ``wce_ring_node``
     - ``ring_clk`` domain; passes each ring beat through one register;
       executes frames addressed to it
   * - configuration
     - ``wce_config``
     - core-domain registers, written and read from the ring through a
       request/acknowledge crossing
   * - reset pipeline
     - ``wce_reset_pipeline``
     - core reset synchronizer, handshake and logic stages, tile copies
   * - sequencer
     - ``wce_sequencer``
     - windows, output channels, steps and cycles; read requests; control
       tokens; the stall
   * - activation writer and buffer
     - ``wce_act_writer``, ``wce_act_buffer``
     - stream to main and edge words; eight macros; set status
   * - aligner
     - ``wce_aligner``
     - four 128-bit words to three 18-pixel rows (432 bits)
   * - distribution
     - ``wce_distribution``
     - per tile row, the bus select, row index and 6-pixel fields of its four
       tiles; weight and control broadcast
   * - kernel store
     - ``wce_kernel_store``
     - two banks, staging, row FIFO, group select
   * - result readout
     - ``wce_readout``
     - 128-bit bus down the spine, one tile per cycle, into the result stream
   * - tile
     - ``wce_tile``
     - input transform, six multiplier lanes, output transform,
       requantization

All tiles receive data, weights and control at the same pipeline depth and run
in lock-step.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 943 ps
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns
     - the ring node and its half of the crossing

The two clocks are asynchronous. The only paths between them are the
request/acknowledge crossing (toggle synchronizers with bundled, stable data)
and the reset synchronizers.

ASAP7 has no scan flop with an asynchronous reset, so every flop resets
synchronously, and only control state is reset. Each reset input passes through
a two-flop synchronizer of plain flops (``wce_sync``) in its own domain. Each
reset is also synchronized into the other domain and clears both halves of the
crossing, so that an access in flight is neither lost half-way nor replayed.
The core reset reaches the tiles through registered copies. The stream
handshake outputs are registers that the synchronized reset clears one cycle
before the logic behind them.

The minimum reset length is 75 ``clk`` cycles and 7 ``ring_clk`` cycles
(70 ns). A reset that falls just after a ring edge is seen by the ring half
of the crossing only after three ring edges (30 ns). The core half must stay
in reset until the ring half has been cleared and the core's request
synchronizer has flushed (two ``clk`` cycles), and the core reset pipeline
adds its own stages. 70 ns covers this with margin, in either order.

The modes are ``func`` and ``shift``. In shift mode both clocks run at 10 ns
and ``scan_en`` is 1. Every clock gate is a ``wce_clock_gate``, an LVT ICG
cell with its SE pin on ``scan_en``, so every register is clocked while
shifting.

Scan flops (SDFH, QN output only) are swapped in after synthesis by the
project's own script and stitched by location. Each tile has two chains. At
the top, chain n of 0 to 31 passes through one tile chain and then a share of
the top's core flops, and chain 32 holds the ring domain. No chain ends on a
synchronizer's first stage.

Floorplan
---------

The tile is square at 58 % starting utilization and is routed on M1 to M5,
with its power pins on M5. All its pins lie on its east edge on M4, with
``clk`` and ``stall`` at the centre.

The top is a 4 x 4 tile array split by a vertical spine. Columns 0 and 1 lie
west of the spine (R0, pins facing east), columns 2 and 3 east of it (MY, pins
facing west). Channels between tiles are at most 10 um wide. South of the array
a row of macros holds the activation pairs, set A macro m facing set B macro m
across a pin channel, and the two kernel banks facing each other. The stream
logic runs along the south edge, the aligner, sequencer and readout sit at the
foot of the spine, and the ring node sits at the west end of the macro row. The
top is routed on M1 to M7, and M8 and M9 carry power. Its height is at most
1.3 times its width, at 52 % starting utilization.

.. code-block:: text

    N +------+---+------+---------+------+---+------+
      | T30  |   | T31  |         | T32  |   | T33  |
      | T20  |   | T21  |  spine  | T22  |   | T23  |
      | T10  |   | T11  |         | T12  |   | T13  |
      | T00  |   | T01  |         | T02  |   | T03  |
      +------+---+------+---------+------+---+------+
      | aligner, distribution root, sequencer, readout |
    W | ring [A0|B0] [A1|B1] [K0|K1] [A2|B2] [A3|B3]   |
      | stream interfaces                              |
    S +------------------------------------------------+
           act_*    wgt_*    clk    res_*

Utilization is the standard-cell area plus the macro footprints over the core
area, from the synthesized netlist at floorplan, as ORFS's
``CORE_UTILIZATION`` counts it. At the top the tiles count as macros.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - core clock
     - 943 ps at SS 0.63 V 100 C, 5 % OCV, 28 ps setup and 8 ps hold
       uncertainty; hold also at FF
   * - clock insertion
     - tile at most 165 ps from its clock pin, top at most 380 ps to the tile
       clock pins; LVT clock buffers and gates
   * - skew
     - 100 ps over tiles, top flops and SRAMs
   * - SRAM read
     - 218 ps access, 240 ps with the 10 % derate of a typical-only view,
       captured in the pin channel
   * - SRAM hold
     - each macro input needs 50 ps of hold. Macro clocks arrive 0 to 50 ps
       before their launch registers, and each pin channel has room for about
       five hold buffers per input (1,636 macro inputs)
   * - tile ports
     - every tile input and output is registered at the tile edge, except
       ``stall``
   * - IR drop
     - 3 % per rail in total, 1.0 % in the tile and 2.0 % at the top; 5 mW per
       256x128 macro and 8 mW per 256x256 macro
   * - threshold voltage
     - LVT first; SLVT at most 32 % of cells at each level
   * - streams
     - activation 48 beats per channel, weights 347 beats per 7x7 channel at
       16 input channels, results 16 beats per output channel

The insertion budget follows from the cap. 165 ps in the tile and 380 ps at
the top give 545 ps, and 572 ps with the 5 % late derate, against the cap of
595 ps. The stall path starts at a row copy in the spine and ends at the tiles'
clock-gate enables, whose clocks arrive before the flops' clocks. With the
copy's clock-to-output, the wire across at most one tile and one channel
(about 90 um) and the gating, it must fit about 600 ps after the early gate
clock and the margins.
