Mersin-WCE interface
====================

Mersin-WCE computes 5x5 and 7x7 convolutions of INT8 activation windows with
INT8 transformed weights and returns INT8 results. You configure a job over the
register ring, stream in the windows and the transformed kernels, and take the
results from the result stream. This page gives everything that is seen at the
ports of ``wce_top`` and of the hardened tile ``wce_tile``, and the outcome
wherever two requests can meet on one address or resource.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``act_valid``, ``act_ready``, ``act_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - activation stream
   * - ``wgt_valid``, ``wgt_ready``, ``wgt_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - weight stream
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - result stream
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``ring_clk``
     - ring frame in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - ring frame out
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 33, 33
     - both
     - scan; ``scan_en`` is 0 in functional mode

The periods in the table are the functional ones. Either clock may run slower
than its functional period, in any ratio to the other.

Streams, the ring and scan are sampled and driven on the rising edge of their
clock. A stream beat is transferred in a cycle in which both ``valid`` and
``ready`` are 1. A source may raise ``valid`` at any time and must then hold
the beat until it is taken. A source may withdraw an offered beat while
``rst_n`` is low. ``ready`` may rise and fall in any cycle.

Jobs
----

A job is a sequence of W windows. For each window the engine produces K output
channels, each a 16x16 block of INT8 results. The job's kernel size (5x5 or
7x7), input channel count C (1 to 16), output channel count K (1 to 256) and
window count W (1 to 65,535) are set in ``LAYER`` and ``WINDOWS`` and take
effect when ``CONTROL.start`` is written. The job ends two ``clk`` cycles after
its last result beat has left.

Streams are accepted only while a job is running, and each input stream takes
only the job's own beats. Once the job's last activation beat or last kernel
has been taken, ``act_ready`` or ``wgt_ready`` stays 0 until the next job
starts, so that the next job's beats wait at the port. Each stream follows its
own order:

- activation stream: window 0, window 1, and so on, each C channels of 48 beats;
- weight stream: for each window, the K kernels in output-channel order, each
  one header beat and 2R row beats (the kernels are sent again for every window);
- result stream: for each window, the K output channels, each 16 beats.

The engine holds two kernels and two windows at a time, so the streams wait
for each other within these bounds:

- The header of kernel n+2 is taken only after output channel n has taken its
  last weights, both counted over the whole job.
- The first beat of window w+2 is taken only after the last output channel of
  window w has read its set.
- A result that is not taken stalls the engine once the result queue and the
  tile result registers are full. The engine then releases no kernel bank and
  no activation set, so each input stream stops once it has filled the free
  ones.

Each input stream therefore needs a source that does not wait for the other
input stream, and results must be taken while input is sent.

A kernel must be sent completely once its header is sent, without waiting for
results. The engine may stall in the middle of an output channel until the rest
of its kernel arrives, and the previous channel's results then stay inside
until it does. Between windows and between kernels the engine drains its
pipeline first, so you can wait for all results before sending the next window
or the next kernel.

Convolution
-----------

For output channel k, window x (C x 24 x 24 pixels, ``x[c][row][col]``) and
tile (i, j) with i, j in 0 to 3, the engine computes, exactly:

.. code-block:: text

   for each step (c, oy, ox):
       d = x[c][4i+oy .. 4i+oy+5][4j+ox .. 4j+ox+5]        (6x6)
       U = BT * d * BT'                                    (16-bit, exact)
       M = M + U .* W[k][c][s]                             (32-bit)
   Y = AT * M * AT'                                        (41-bit, exact)
   out[4i+a][4j+b] = sat8(rne(Y[a][b] * scale_k, shift_k))

The sub-kernel offsets (oy, ox) run over {0, 3, 6} for 7x7 kernels (nine
sub-kernels) and {0, 3} for 5x5 kernels (four sub-kernels). The sub-kernel index
s counts (oy, ox) in row-major order. ``rne(p, n)`` divides p by 2^n and rounds
to the nearest integer, ties to even (for n = 0 it returns p). ``sat8`` clips to
-128 to 127. ``BT`` and ``AT`` are the F(4x4,3x3) transforms:

.. code-block:: text

   BT = [ 4  0 -5  0  1  0 ]        AT = [ 1  1  1  1  1  0 ]
        [ 0 -4 -4  1  1  0 ]             [ 0  1 -1  2 -2  0 ]
        [ 0  4 -4 -1  1  0 ]             [ 0  1  1  4  4  0 ]
        [ 0 -2 -1  2  1  0 ]             [ 0  1 -1  8 -8  1 ]
        [ 0  2 -1 -2  1  0 ]
        [ 0  4  0 -5  0  1 ]

The weights ``W[k][c][s]`` are 6x6 INT8 matrices, already transformed. Rows 21
to 23 and columns 21 to 23 of a window are read only by 7x7 kernels.

Activation stream
-----------------

A window is sent channel by channel, c = 0 to C-1. Each channel sends its 24
rows in the order 0, 6, 12, 18, 1, 7, 13, 19, 2, 8, and so on up to 23, two
beats a row:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``act_data[8p+7:8p]``, p = 0 to 15
   * - first
     - pixel p of the row
   * - second
     - pixel 8+p of the row

Pixels 8 to 15 are sent twice. The engine uses the second copy. A window is 48C
beats. ``act_ready`` is 0 while both activation sets are full or in use.

Weight stream
-------------

Each kernel starts with a header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``scale``, unsigned
   * - 21:16
     - ``shift``, 0 to 63
   * - 127:22
     - reserved, send 0

The kernel's weights then follow as 256-bit rows, each sent as two beats (bits
127:0, then bits 255:128). A row holds five groups of six weights, group g in
bits 48g+47 to 48g, weight e of a group in bits 8e+7 to 8e of the group. Bits
255:240 are unused. The groups follow the step order: for c = 0 to C-1, for s =
0 to S-1, for u = 0 to 5, group (k, c, s, u) holds row u of ``W[k][c][s]``. A
kernel has G = 6SC groups and R = ceil(G/5) rows, so a 7x7 kernel at C = 16 is
173 rows and 347 beats. The unused groups of a last, partial row are ignored.

Result stream
-------------

An output channel is 16 beats, one for each tile t = 4i + j in order 0 to 15.
Beat t holds ``out[4i+a][4j+b]`` in bits 8(4a+b)+7 to 8(4a+b). ``res_valid``
stays 1 and the beat stays unchanged while ``res_ready`` is 0.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. Each node passes every beat on
through one register, so a beat entering at ``ring_in_*`` leaves at
``ring_out_*`` one cycle later. A frame is two beats in consecutive cycles with
``ring_in_valid`` at 1: a header and a data beat. The first valid beat after
``ring_rst_n`` is a header.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - kind: 0 write, 1 read, 2 response, 3 reserved
   * - 29:24
     - hop count
   * - 23:22
     - status of a response: 0 done, 1 busy, 2 no such register
   * - 21:8
     - reserved, passed on unchanged
   * - 7:0
     - register address

A request (write or read) with a hop count of 0 is for this node. The node
executes it and sends on a response: the header with kind 2, hop count 0 and the
status, then the data beat, which holds the read data for a read and the
written data for a write. A request with a non-zero hop count is passed on with
the count decremented by one. Responses and reserved frames are passed on
unchanged. The data beat of a read request is ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - ring
     - read
     - 0x5743_4501
   * - 0x01
     - ``RING_STATUS``
     - ring
     - read
     - bit 0: core in reset; bit 1: access to a core register pending
   * - 0x08
     - ``LAYER``
     - core
     - read, write
     - bit 0: kernel (0 for 5x5, 1 for 7x7); bits 7:4: C-1; bits 15:8: K-1
   * - 0x09
     - ``WINDOWS``
     - core
     - read, write
     - bits 15:0: W
   * - 0x0A
     - ``CONTROL``
     - core
     - read, write
     - bit 0: start; reads as 1 while a job runs
   * - 0x0B
     - ``STATUS``
     - core
     - read
     - bit 0: job running; bits 31:16: output channels sent in this job,
       cleared when a job starts and kept after it ends

Unlisted bits read as 0 and ignore writes. ``LAYER`` and ``WINDOWS`` reset to
0. ``WINDOWS`` reads back as written, and 0 is taken as 1 when the job starts.
Writing 1 to ``CONTROL.start`` while no job runs starts a job; while a job runs
it has no effect. Writing ``LAYER`` or ``WINDOWS`` during a job changes the
next job. ``RING_STATUS`` gives its bits as they are when its data beat is
sampled.

The core registers lie in the ``clk`` domain and are reached through one
request/acknowledge crossing. Each write to ``LAYER``, ``WINDOWS`` or
``CONTROL`` and each read of a core register is answered as follows:

.. list-table::
   :header-rows: 1

   * - Situation
     - Write
     - Read
   * - core in reset, or an access pending
     - busy, no effect
     - busy, no effect
   * - idle, read data of this address held
     - done; the write is passed to the core and the held data is dropped
     - done, with the held data, which is then dropped
   * - idle, nothing held for this address
     - done; the write is passed to the core
     - busy; the read is passed to the core and its data held when it returns

So you read a core register by repeating the read until the status is done.
Held data is dropped when it is read or when a write to its address is passed
to the core, and it survives accesses to other addresses. The data beat of a
response with status busy or status 2 is 0.

An access that is passed to the core is pending from the ``ring_clk`` edge
that samples its data beat. A write is executed in the core at the third
``clk`` edge after that ``ring_clk`` edge, or one edge later if a
synchronizer edge is lost. At the functional periods, a core access whose
header is sampled at the first, second or third ``ring_clk`` edge after the
data beat of the pending access is answered busy. An access answered busy
because the core is in reset or an access is pending has no effect, and you
send it again.

A write to ``ID``, ``RING_STATUS`` or ``STATUS`` is ignored. It is answered
done in every situation, and drops no held data. An address that is not
listed is answered with status 2.

Resets
------

Both resets are asynchronous inputs, active low, and act synchronously through
a two-flop synchronizer in each domain. Both clocks must run while either reset
is asserted. Hold each reset low for at least 75 ``clk`` cycles and 7
``ring_clk`` cycles at the periods that the clocks run at, which is 70 ns at
the functional periods. This covers the slower domain's synchronizer, the
core reset pipeline into the tiles and the clearing of both halves of the
register crossing.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Ports while it acts
   * - ``rst_n``
     - the sequencer, the job, the registers ``LAYER``, ``WINDOWS``,
       ``CONTROL``, ``STATUS``, the set and bank states, the result readout,
       every tile's control state, and both halves of the register crossing
     - ``act_ready``, ``wgt_ready`` and ``res_valid`` are 0 from the third
       rising ``clk`` edge after ``rst_n`` falls (the fourth if the
       synchronizer resolves late) until the job is started again
   * - ``ring_rst_n``
     - the ring node and both halves of the register crossing
     - ``ring_out_valid`` is 0 from the third rising ``ring_clk`` edge after
       ``ring_rst_n`` falls (the fourth if the synchronizer resolves late)
       until a beat arrives after the reset ends

Either reset drops all held read data.

A core reset ends the job. Beats taken before it are lost, and results not yet
sent are never sent. The core registers return to their reset values, so a job
must be configured and started again. The ring keeps passing frames during a
core reset, and answers every access to a core register busy until the core is
out of reset, except a write to ``STATUS``.

A ring reset leaves the job and the core registers as they are. A core access
that was passed to the core before the ring reset may be executed or dropped,
but never after the ring reset ends. A frame that was passing the node when the
ring reset was asserted is lost.

The stream handshake outputs are registers that the synchronized reset clears
one cycle before the logic behind them, so no beat is taken or offered while
that logic is in reset. In the first cycle after a reset ends the ports accept
nothing until a job is started. The ring node drops beats sampled at the
first two rising ``ring_clk`` edges after ``ring_rst_n`` rises, and at the third
if its reset synchronizer resolves late. A dropped beat has no effect. Send the
first beat after a ring reset to be sampled at the fourth edge or later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - core registers
     - a ring access while another is pending, or during a core reset
     - the later access is answered busy and has no effect, except a write to
       ``STATUS``, which is answered done and ignored
   * - kernel bank port
     - a row fetch and a row write in the same cycle
     - the fetch is served; the write waits in the staging register for one
       cycle. Weight beats keep being taken meanwhile
   * - kernel bank
     - a fetch of a row that is not yet written
     - the engine stalls until the row is written, then continues with no
       change to any result
   * - activation sets
     - a new window while both sets are full or in use
     - ``act_ready`` is 0 until the set read by the oldest window is released
       after that window's last output channel
   * - compute pipeline
     - a window or kernel that has not arrived when the next output channel
       would start
     - the engine issues empty cycles until it arrives; the previous channel
       finishes and its results leave meanwhile
   * - tile result registers
     - a new result while the previous one has not been read out
     - the engine stalls until the readout has taken the previous result
   * - result stream
     - ``res_ready`` held at 0
     - the engine stalls when the next result is due; nothing is lost

Tile ports
----------

Every ``wce_tile`` receives the same data, weights and control from the top in
lock-step. Its ports sit on its east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, active low
   * - ``stall``
     - in
     - 1
     - freezes every register of the tile, as below
   * - ``act_pixels``, ``act_row``
     - in
     - 48, 3
     - one 6-pixel row of the tile's 6x6 input window and its row index
   * - ``wgt_data``
     - in
     - 48
     - one row of six transformed weights
   * - ``ctl_valid``, ``ctl_first``, ``ctl_last``
     - in
     - 1 each
     - step cycle valid; first and last step of an output channel
   * - ``ctl_scale``, ``ctl_shift``
     - in
     - 16, 6
     - requantization of the channel whose last step is in progress
   * - ``res_data``, ``res_valid``
     - out
     - 128, 1
     - 16 INT8 results, row-major; ``res_valid`` toggles with each new result
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two scan chains

``stall`` goes only to the tile's clock-gate enables. While ``stall`` is 1 in a
cycle, no register of the tile changes at the end of that cycle. The timing
below counts enabled cycles, the cycles in which ``stall`` is 0, at the tile's
ports. Stalled cycles are invisible to it.

- A step is six consecutive enabled cycles with ``ctl_valid`` at 1, k = 0 to 5.
  In cycle k, ``act_pixels`` carries one row of the step's 6x6 window d,
  pixel p in bits 8p+7 to 8p, and ``act_row`` its row index. Each index 0 to 5
  comes once in a step, in any order. ``ctl_first`` and ``ctl_last`` hold
  their value over the six cycles.
- Enabled cycles with ``ctl_valid`` at 0 fall only between steps.
- ``wgt_data`` carries row u = k of the step's weights exactly six enabled
  cycles after cycle k of the step, whatever ``ctl_valid`` is then. Weight e
  is in bits 8e+7 to 8e.
- ``ctl_scale`` and ``ctl_shift`` are valid in every cycle of a last step.
- The tile writes the result bytes in order 0 to 15, the first exactly
  ``TILE_RESULT_LATENCY`` enabled cycles after cycle 5 of the channel's last
  step, and toggles ``res_valid`` when the last byte is written. ``res_data``
  holds until the first byte of the next result is written. The top must stall
  the tile before that write until the readout has taken the previous result.
