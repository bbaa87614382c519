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
given in the interface specification (Mersin-WCE interface). The shared
parameters are in the package ``wce_pkg``.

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
next channel's result is written.

Steps run in the order of the weight stream: for each input channel, for each
sub-kernel in row-major order of (oy, ox). An output channel takes 9 x 16 x 6
= 864 cycles for 7x7 kernels and 4 x 16 x 6 = 384 for 5x5 kernels at 16 input
channels, counted between the first result beats of consecutive output
channels, across windows too, while both input streams keep up and
``res_ready`` is 1. Fewer input channels shorten it in proportion, down to 32
cycles, the time to requantize 16 values and read 16 results out. Only a 5x5
layer with one input channel (24 cycles of compute) reaches that floor.

``MULTIPLIERS`` is 6 and the RTL supports only 6. More than seven multipliers
cannot be fed, because one activation set reads 512 bits per cycle and M
multipliers need 72M bits. Fewer than six would need a reorder buffer between
the row transform and the lanes.

Tile pipeline
-------------

Every tile register sits behind a clock gate whose enable includes the inverse
of ``stall``, so the tile counts only enabled cycles. In the table, E is the
enabled cycle in which cycle 5 of a channel's last step is at the tile's ports.
The last column gives the enabled cycle at whose end the stage writes its
register. For the row stages it is given for row u of U, and for the
requantization stages for Y value i, both counted from 0.

.. list-table::
   :header-rows: 1
   :widths: 6 18 52 24

   * - No.
     - Stage
     - What it does
     - Written at the end of
   * - 1
     - edge registers
     - registers every input except ``stall``
     - E
   * - 2
     - input transform
     - adds the pixel row, scaled by the B\ :sup:`T` column that ``act_row``
       selects, into six partial rows of six 12-bit values. Cycle 0 of a step
       overwrites them, and cycle 5 loads the finished B\ :sup:`T` d into a
       hold buffer, which then shifts up one row per cycle, so row u is always
       read from its first row and no row select is needed
     - E+1
   * - 3
     - row transform
     - turns the first row of the hold buffer into row u of U. The weights
       pass one extra register here to meet their row, where each weight is
       recoded into four radix-4 Booth digits
     - E+2+u
   * - 4
     - multiply
     - forms six 16 x 8 products from four Booth partial products each, and
       reads accumulator row u one stage early (zero in a first step)
     - E+3+u
   * - 5
     - accumulate
     - adds the products into accumulator row u (32 bits). In a last step the
       sums are also registered for the output transform
     - E+4+u
   * - 6
     - output pairs
     - forms m0, m5, m1+m2, m1-m2, m3+m4 and m3-m4 of the row
     - E+5+u
   * - 7
     - output row
     - applies A\ :sup:`T` along the row (four values) and decodes the
       A\ :sup:`T` column of row u into overwrite, plain, scaled and subtract
       flags, with one copy for each Y register to keep the fan-out low
     - E+6+u
   * - 8
     - Y
     - adds the row, plain or shifted by its coefficient's power of two, into
       the 16 Y registers (41 bits). A subtraction adds the inverted value with
       a carry in, so each register has one adder. Row 0 overwrites every Y
       register
     - E+7+u, so Y is complete at E+12
   * - 9
     - select
     - reads Y value i in row-major order. At i = 0 the latched scale and
       shift are copied into the second register pair
     - E+13+i
   * - 10
     - partial products
     - forms four partial products of Y and the scale (about 21 x 8 bits each)
     - E+14+i
   * - 11
     - pair sums
     - adds the partial products in pairs
     - E+15+i
   * - 12
     - product
     - joins the pairs into the 57-bit product
     - E+16+i
   * - 13
     - shift
     - shifts right arithmetically and forms the half and sticky bits and the
       round-up decision
     - E+17+i
   * - 14
     - saturate
     - rounds, saturates to INT8 and writes byte i of the result register
     - E+18+i

Byte 0 is therefore written ``TILE_RESULT_LATENCY`` = 18 enabled cycles after
cycle 5 of the last step, and ``res_valid`` toggles with byte 15 at the end of
E+33.

The tile latches ``ctl_scale`` and ``ctl_shift`` in every cycle of a last step
and copies them into a second pair in the select stage, because the next
channel's last step can latch its own values while this channel is still being
requantized. Requantization uses only the second pair.

The tightest case is a 5x5 layer with one input channel, whose channels are 24
enabled cycles apart. The next channel's row 0 then overwrites Y at the end of
E+31, while the select stage reads the last Y value at the end of E+28. This
margin of 3 enabled cycles is the reason the select stage comes first in
requantization. The latched pair is next written at the end of E+20, seven
cycles after its copy at the end of E+13. The second pair is last used at the
end of E+32 and next written at the end of E+37.

The tile's own reset register is clocked through the stall gate. The top must
therefore hold ``stall`` at 0 for two enabled cycles while the tile's
``rst_n`` is low. It does, because the top's stall registers are cleared one
stage earlier in the reset pipeline.

Memories
--------

Activation buffer
~~~~~~~~~~~~~~~~~

The activation buffer has eight ``fakeram_256x128`` macros in two ping-pong
sets of four. The compute pipeline reads one set while the activation stream
fills the other. Window w goes into set w mod 2, starting from set 0 at each
job start. A set holds one window of up to 16 channels:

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

Row b of triple r is window row r+6b. The words are laid out as follows.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - main
     - 8i+7 to 8i, i = 0 to 15
     - pixel 4+i of the row
   * - L
     - 32b+8p+7 to 32b+8p, b = 0 to 2, p = 0 to 3
     - pixel p of row b
   * - L
     - 96+8b+7 to 96+8b
     - pixel 20 of row b
   * - L
     - 127 to 120
     - 0
   * - R
     - 32b+8p+7 to 32b+8p
     - pixel 20+p of row b
   * - R
     - 127 to 96
     - 0

Each cycle of a step reads three main words and one edge word (L for ox 0 and
3, R for ox 6) from four different macros. The aligner takes pixels 0 to 3
from L and 4 to 17 from the main words for ox = 0, pixel 3 and pixel 20 from L
for ox = 3, and pixels 20 to 23 from R for ox = 6.

The stream sends each channel's rows in the order 0, 6, 12, 18, 1, 7 and so on,
so the edge words of triple s are complete with row s+12 and those of triple
s+6 with row s+18. The writer builds the main word from both beats of a row
and keeps the outer pixels of the four rows of the current phase s. In the
cycle after a row's second beat it writes the main word, together with the L
word of the triple that this row completes, which always sits in another
macro. The R word follows one cycle later. The next main word comes at least
two cycles after the previous one, so no macro is written twice in a cycle and
``act_ready`` can stay high at full rate.

A set is full from the write of its window's last R word. It is released at
the edge that captures the window's last read into the crossbar register,
because the writer may write it from the next cycle on. ``act_ready`` is
registered. It is computed from the next state of the set status and is 1
while a job runs, the job's windows have not all been taken, and the set
being filled is not full.

Activation read pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

A read request from the sequencer reaches the aligner output after
``ACT_READ_LATENCY`` = 4 enabled cycles, through four registers. Every stage is
behind the stall gate.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Register
     - What it does
     - Written at the end of request cycle
   * - request
     - decodes the triple, channel and offset into four macro addresses, the
       three main-word macros and the edge-word macro
     - 0
   * - macro access
     - clocks only the set being read. Its clock gate opens in unstalled
       cycles alone, so each macro keeps its read word through a stall
     - 1
   * - crossbar
     - selects the set, the three main words and the edge word (120 bits)
     - 2
   * - aligner
     - builds the three 18-pixel rows (432 bits). Each byte chooses from at
       most three sources by the offset
     - 3

Transformed-kernel store
~~~~~~~~~~~~~~~~~~~~~~~~

The kernel store has two ``fakeram7_256x256`` banks, one output channel each.
A 256-bit row holds five groups of six weights (240 bits) in step order, so a
7x7 channel at 16 input channels fills 173 rows and a 5x5 channel 77. A
channel's group count (54C for 7x7, 24C for 5x5) need not be a multiple of
five, so the last row of a channel can be partial, and the next channel's
groups follow directly from the other bank.

The writer takes a channel's header beat into the bank's scale and shift
register, marks the bank busy and restarts its row count. It assembles each
row from two beats in a staging register and writes the row at the next free
cycle of the bank's port. A fetch has priority on the port. Rows come at most
every two cycles and a fetch is never issued in the cycle after a fetch, so a
staged row waits at most one cycle. A row counts as written after its write.
``wgt_ready`` is computed a cycle ahead and is 0 while the next beat would be a
header for a bank that is still busy, and once the job's last kernel has been
taken. The store counts the job's kernels by their headers for that.

The reader fetches rows into a two-row FIFO and selects one group per cycle
from its head row. A fetch is issued when all of the following hold:

- the bank has its header and the row has been written
- no fetch was issued in the previous cycle
- the FIFO has a free slot, or its head row is popped in this cycle
- the pipeline is not stalled, or the FIFO would otherwise be empty in the
  next cycle

The last condition lets a fetch go ahead during a stall only when the FIFO is
empty. That exception is needed because the stall for a missing row clears
only once the row has been fetched. In every other stall the FIFO keeps its
rows, so a stall never replaces a row whose groups are still in use.

The fetched row is captured into the FIFO on the ungated clock at the end of
the cycle after the fetch, while the bank still holds it. The head row is
popped when its fifth group or the channel's last group is taken. After a
channel's last row the fetch moves to row 0 of the other bank, so the FIFO can
hold the end of one channel and the start of the next. Taking a channel's last
group releases its bank for the next header. A channel can start once its bank
holds two written rows, which cover the six groups of its first step.

Read data and the stall
~~~~~~~~~~~~~~~~~~~~~~~

A macro's read data must survive a stall. The macro's output register reloads
on every clock edge while ``ce_in`` is 1 and goes to X while it is 0, so a
gated capture register alone would lose or repeat a word. The clocks of the
activation set being read therefore go through the same stall gate as the
pipeline, since that set is never written while it is read. A kernel row is
captured on the ungated clock into the FIFO, which only the unstalled pipeline
pops.

Every macro sits behind a wrapper (``wce_sram_256x128``,
``wce_sram_256x256``). The kit's behavioural model ORs writes into old data, so
the testbench uses the project's own model of each macro, which writes plainly,
keeps the read register and gives X on a clock edge with ``ce_in`` low.

The stall
---------

One registered signal at the top, ``stall``, freezes the compute pipeline in
the cycle after it is set. Every register of the top's compute path (sequencer,
read pipeline, aligner, distribution and broadcast copies) and every register
of every tile is behind a clock gate whose enable includes the inverse of
``stall``. The stream writers, the kernel FIFO, the result readout and the ring
node are never stalled. ``stall`` is set when, in the next cycle,

- a group is to be taken and the kernel FIFO will hold no row, counting a fetch
  in flight and a pop in this cycle, or
- the tiles are to write the first byte of a result and the readout still holds
  the previous one.

The sequencer carries both events down delay lines on the gated clock. The
take line is 9 registers long and the write line 23. A line holds its output
while ``stall`` is set, so the event due in the next cycle is the line's last
entry while stalled and the entry before it otherwise. The group take and the
result write are the last entries qualified with the inverse of ``stall``, so
each happens in exactly one enabled cycle. The readout holds a result from the
cycle of its first byte write until it issues the result's tile 15, and it
releases the result in that cycle.

The stall register, its copies and their D logic run on the ungated clock, or
the stall would freeze itself. One copy (``stall_q``) feeds the clock gates at
the foot of the spine, the activation buffer and the kernel store. Four more
copies with the same D input (``stall_row_q``), one per tile row, are placed in
the spine beside their row and feed its tiles and its distribution registers.
All five are kept through synthesis. The tiles do not buffer the broadcast,
and no pipeline stage may be added on ``stall``. Stalls happen in any cycle of
a step, because the weight reader follows the writer.

A missing window or kernel at the start of an output channel does not stall.
The sequencer then issues empty cycles (``ctl_valid`` low), so the previous
channel finishes, is requantized and leaves, and a user who waits for results
before sending more input never deadlocks the engine.

The stall is always clear between jobs once the last result write has passed,
so the sequencer sees the one-cycle job start on its gated clock. A signal from
the frozen pipeline into a unit that is never stalled (a tile's ``res_valid``,
the release of an activation set or a kernel bank) is a level or a toggle, or
is qualified with the inverse of ``stall``. A one-cycle pulse would repeat for
every stalled cycle.

Top pipeline
------------

The sequencer issues one step cycle or empty cycle per enabled cycle into its
issue register, together with the read request and a control token. It starts
an output channel only when the channel's bank is ready and its window's set is
full, and latches the bank's scale and shift at that start, because the kernel
store may take the next header while the channel is still in the pipeline. All
tiles receive data, weights and control at the same depth and run in lock-step.
The depths below are counted in enabled cycles from the cycle in which the
issue register holds a step cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Path
     - Registers
     - Arrives in cycle
   * - read
     - the four registers of the activation read pipeline. The control token
       runs beside it in a line of four registers
     - 4, at the aligner output
   * - distribution
     - one register per tile row in the spine, holding the selected bus, the
       row index and the control of its four tiles
     - 5, at the tile ports
   * - group take
     - the take line
     - 9, at the kernel store
   * - weight broadcast
     - one register at the foot of the spine and one per tile row
     - 11, at the tile ports, six cycles after the row
   * - result write
     - the write line, 4 + 1 + 18 = 23 registers from cycle 5 of a last step
     - 23, the cycle in which the tiles write byte 0

The readout watches only tile 00's ``res_valid``, since the tiles run in
lock-step. It issues one tile per cycle from the cycle after the toggle. The
tile's result passes a capture register per tile row in the spine, which also
holds the row's column select and its turn on the bus, and a register at the
foot. It then enters a six-entry queue in the stream band beside the ``res_*``
pins, whose head is the ``res_data`` register. A beat reaches the port four
cycles after its issue. The queue returns a registered copy of each transfer
to the foot, and the readout issues only while fewer than six beats are
outstanding by that count. This keeps ``res_ready`` inside the stream band and
out of the stall path, and the stream still runs at one beat per cycle.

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
       executes frames addressed to it and holds read data for each core
       register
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
     - stream to main and edge words; eight macros; set status; read pipeline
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

Reset pipeline
~~~~~~~~~~~~~~

ASAP7 has no scan flop with an asynchronous reset, so every flop resets
synchronously, and only control state is reset. Each reset input passes through
a two-flop synchronizer of plain flops (``wce_sync``) in its own domain and is
also synchronized into the other domain. The core reset then runs through the
stages below. The last column counts rising ``clk`` edges from the fall of
``rst_n``, where the first edge already samples the low level.

.. list-table::
   :header-rows: 1
   :widths: 22 20 40 18

   * - Stage
     - Signal
     - Clears
     - Cleared at edge
   * - synchronizer output
     - ``handshake_rst_n``
     - the ``act_ready``, ``wgt_ready`` and ``res_valid`` registers
     - 3
   * - logic stage
     - ``logic_rst_n``
     - the sequencer with its stall registers, the configuration, the
       activation writer and buffer, the kernel store and the readout
     - 4
   * - tile copies
     - ``tile_rst_n``, one per tile row
     - the distribution row registers and each tile's reset register
     - 5
   * - tile reset register
     - ``reset`` in each tile
     - the tile's control state
     - 6

The ring node works the same way. Its synchronized reset clears
``ring_out_valid`` at the third ``ring_clk`` edge and the frame logic one edge
later, and both leave reset together so that a frame can follow the reset at
once. The handshake outputs therefore never change asynchronously, and no
beat is taken or offered while the logic behind a port is in reset.

Crossing
~~~~~~~~

The ring node launches a core access by toggling its request at the
``ring_clk`` edge that takes the frame's data beat. The core executes a write,
or captures read data, and toggles the acknowledge at the third ``clk`` edge
after that ring edge. The ring node sees the acknowledge at the third
``ring_clk`` edge after the toggle, so an access stays pending for exactly
three ring cycles. A synchronizer edge lost to metastability adds one cycle in
either direction.

Either reset clears both halves of the crossing. The ring half is cleared
while its own reset (after the late stage) or the synchronized core reset is
low. The core half is cleared while ``logic_rst_n`` or the synchronized ring
reset is low.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held for at least 75 ``clk`` cycles and 7 ``ring_clk``
cycles (70 ns). A reset must last until the half that restarts first can no
longer receive a toggle from before the reset. The table gives the latest time
at which each cleared toggle reaches the other half's synchronizer output,
counted from the fall of the reset and including one lost sampling edge.

.. list-table::
   :header-rows: 1
   :widths: 14 16 50 20

   * - Reset
     - Direction
     - Path
     - Latest
   * - ring
     - request
     - ring half clears its toggle at the fifth ``ring_clk`` edge (a lost
       edge, two synchronizer stages, the late stage and the clearing edge),
       then three ``clk`` edges
     - 52.8 ns
   * - ring
     - acknowledge
     - core half clears at the fourth ``clk`` edge, then three ``ring_clk``
       edges
     - 33.8 ns
   * - core
     - request
     - ring half clears at the fourth ``ring_clk`` edge, then three ``clk``
       edges
     - 42.8 ns
   * - core
     - acknowledge
     - core half clears at the fifth ``clk`` edge, then three ``ring_clk``
       edges
     - 34.7 ns

Both halves stay in reset for at least the reset length plus their own
synchronizer delay, and 70 ns leaves at least 17 ns over the worst path. The
core reset pipeline needs only six ``clk`` edges and the ring node four
``ring_clk`` edges (one more each after a lost edge), so the crossing sets the
length. 75 cycles of 943 ps
(70.7 ns) is the shortest whole number of core cycles that covers 70 ns, and
either reset may end first.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In shift mode both clocks run at 10 ns
and ``scan_en`` is 1. Every clock gate is a ``wce_clock_gate``, an LVT ICG
cell with its SE pin on ``scan_en``, so every register is clocked while
shifting. Every macro clock runs too, and the macro contents are lost.

Scan flops (SDFH, QN output only) are swapped in after synthesis by the
project's own script and stitched by location. Each tile has two chains. At
the top, chain n of 0 to 31 passes through chain n mod 2 of tile n div 2 (tile
4i+j) and then a share of the top's core flops, and chain 32 holds the ring
domain. No chain ends on a synchronizer's first stage.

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
logic, the result queue included, runs along the south edge, the aligner,
sequencer and readout sit at the foot of the spine, and the ring node sits at
the west end of the macro row. The
spine beside each tile row holds that row's stall copy, reset copy,
distribution registers and readout capture register. The top is routed on M1
to M7, and M8 and M9 carry power. Its height is at most 1.3 times its width,
at 52 % starting utilization.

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
``CORE_UTILIZATION`` counts it. At the top the tiles count as macros. The
floorplan stage of each level sizes its outline by this rule.

Applied to the synthesized areas under "Size", the rule gives the outlines
that the floorplan scripts build. The tile's 5,060 um\ :sup:`2` of cells need
a core of about 8,730 um\ :sup:`2` at 58 %, a square of 93.4 um, and 97.7 um
with the core margin. At the top, the 16 tile footprints, the eight activation
macros (16.72 x 84 um) and the two kernel banks (33.25 x 84 um) and the cells
give a core of 510.8 x 653.7 um at 52 %, a height of 1.28 times the width.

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

Size
----

The flow's synthesis gives the following figures (runs tile-p3 and top-p1 in
the run records). The tiles count as macros at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Clock gates
     - Cells at synthesis
     - Cell area
   * - ``wce_tile``
     - 4,458
     - 46
     - 39,868
     - 5,060 um\ :sup:`2`
   * - ``wce_top`` without the tiles
     - 4,958
     - 64
     - 25,093
     - 3,121 um\ :sup:`2`
   * - whole engine
     - 76,286
     - 800
     - 662,981
     - 84,081 um\ :sup:`2`

The planned size is corrected to these figures. The tile is 59 % over the
first estimate of 25,000 cells, because the flow maps the adders as chains of
small cells and the timing fixes added Booth recoding and flag copies. The top
is 79 % over its estimate of 14,000 and places several thousand hold buffers
at the macro inputs on top of this. Both stay within 1.5 times the planned
sizes that the sign-off limits state (50,000 and 28,000 cells). The split of
the top's flops by unit below comes from an earlier generic synthesis that
keeps the hierarchy, with the flops that commit ``0c26476`` added to the ring
node (99, and three clock gates) and the kernel store (34) counted from the
RTL. The flow's synthesis of commit ``8d9158e`` gives the top 25,926 cells and
5,494 flops, 133 more than before.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
   * - activation writer, buffer and aligner
     - 1,466
     - 28
   * - result readout
     - 1,119
     - 9
   * - kernel store
     - 1,008
     - 12
   * - distribution and weight broadcast
     - 928
     - 5
   * - sequencer
     - 278
     - 1
   * - ring node
     - 223
     - 8
   * - configuration
     - 68
     - 4
   * - reset pipeline
     - 7
     -

RTL freeze
----------

The RTL is frozen at commit ``7c8df77`` (the readout pipelined for placement).
From there on an RTL change needs a reason from a report, a review finding or a
failing test, and the change's record names it. Commit ``0c26476`` changed the ring
node and the kernel store of the top for three failing bench tests
(``ring_answers``, ``ring_held`` and ``weight_end``), and the tile's RTL has not
changed since the freeze. The outlines below follow from
the synthesized cell areas at the starting utilizations, for the tile at the
freeze and for the top after that change (run top-r8).

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area at synthesis
     - Starting utilization
     - Core
     - Die
   * - ``wce_tile``
     - 5,056 um\ :sup:`2`
     - 57.9 % (58 % planned)
     - 93.42 x 93.42 um
     - 97.74 x 97.74 um
   * - ``wce_top``
     - 3,321 um\ :sup:`2` of cells and 169,672 um\ :sup:`2` of tiles and SRAMs
     - 52.0 % (52 % planned)
     - 510.03 x 652.32 um
     - 514.35 x 656.64 um, height 1.277 times the width

The top's synthesis has 25,926 cells and 5,494 flops without the tiles (run
top-r8); at the freeze it had 25,489 cells and 5,361 flops, in an outline of
514.08 x 656.91 um (run top-r1). The tile's core side is rounded up to the 0.27 um row grid,
and the top's outline is set by the tile array, the spine and the macro row,
so both land within 0.1 % of their planned utilization.
