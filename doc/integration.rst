Mersin-WCE integration notes
============================

Mersin-WCE reaches the NPU as one hard block, ``wce_top``, which contains
sixteen placed copies of the hardened tile ``wce_tile``, eight
``fakeram_256x128`` activation macros and two ``fakeram7_256x256`` kernel
banks. You instantiate ``wce_top`` alone. The tile views are delivered as well,
because flat timing and the power grid of the block need them.

The tile's present layout has passed a whole sign-off run at the present RTL
(run tile-s4, on run tile-r3, with the figures of tile-s2). The top of the
present RTL is routed and repaired by three rounds of an ECO (runs top-r8 and
top-e15), its hand-off views are built from that layout, and its whole
sign-off run passes (run top-s10), as does the project's flat timing of both
levels (run flat-e16). Every measured figure below
comes from a run named in the project's table of runs. The cell and flop counts in the specification come
from the flow's synthesis, and every SRAM figure rests on the kit's
typical-only abstract views. Note that ``make signoff`` has not yet rebuilt
the top from a clean checkout in one run.

Deliverables
------------

``make handoff`` builds every view of both levels. In the table, ``<level>``
is ``wce_tile`` or ``wce_top``.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - View
     - Files
     - Present state
   * - GDS
     - ``build/<level>/final.gds``
     - tile: built (run tile-r3); top: built (run top-e15)
   * - LEF
     - ``build/<level>/abstract/<level>.lef``
     - tile: built (run tile-r3); top: built (run top-e15)
   * - Liberty at SS, TT and FF
     - ``build/<level>/abstract/<level>_slow.lib``, ``_typical.lib`` and
       ``_fast.lib``
     - tile: built (run tile-r3); top: built (run top-e15)
   * - netlist
     - ``build/<level>/final.v``, and ``final_pg.v`` with the supply
       connections
     - tile: built (run tile-r3); top: built (run top-e15)
   * - parasitics
     - ``build/<level>/final.spef``, extracted from the routed layout
     - tile: built (run tile-r3); top: built (run top-e15)
   * - SDC
     - ``build/<level>/final_func.sdc`` and ``final_shift.sdc``, one for each
       mode, written from the final database with every value written out, so
       that they read without the flow
     - tile: built (run tile-r3); top: built (run top-e15)
   * - sign-off reports
     - ``build/signoff/<level>/``, timing among them
     - tile: SIGNOFF PASS (run tile-s4); top: SIGNOFF PASS (run top-s10)

The SRAMs are the kit's abstract macros. The kit provides their LEF and a
typical-only Liberty view and no layout. The constraints derate their cell
delays by 10 % each way, and any timing through them remains an estimate.

Instantiation
-------------

The ports of ``wce_top``, the stream formats and the registers are given in the
interface specification (Mersin-WCE interface, sections "Top-level ports" to
"Register ring"). Tie ``scan_en`` to 0 in functional mode and connect
``scan_in`` and ``scan_out`` to the chip's scan controller. No port needs an
external register or synchronizer. Every stream and ring output is driven
from a register, and the resets are synchronized inside.

The ports are timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF
on each output. Drive the inputs at least that strongly and keep the output
loads at or below 5 fF, or time the ports again with your own values.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Reaches
   * - ``clk``
     - 943 ps
     - 10 ns
     - every flop and SRAM of the core domain, tiles included
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring node and its half of the register crossing

The two clocks are asynchronous to each other, and you need no phase relation
between them. Either clock may run slower than its functional period, in any
ratio to the other. Each reset then lasts at least 75 ``clk`` and 7
``ring_clk`` cycles. The block generates no clock and contains no divider. The
only paths between the domains are the block's own synchronizers, which the
constraints bound and exclude from hold.

The clock insertion of ``clk`` must not exceed 595 ps from the ``clk`` pin to
any flop or SRAM, tiles included. The block splits it into 165 ps inside each
tile and 380 ps at the top to the tile clock pins, which reads about 572 ps
with the 5 % late derate. The skew over tiles, top flops and SRAMs is at most
100 ps. On the layout of run top-e15 the clock reaches its 76,635 sinks 465.0
to 549.0 ps after the pin at SS, with 84.0 ps of skew (run flat-e16). The tile
clock pins are reached at 355.4 to 376.5 ps, within the 380 ps share, and the
tile's own tree adds 111.1 to 160.1 ps (runs top-e15 and tile-s2). Use the insertion that the sign-off timing reports measure to
balance the block against the neighbouring NPU partitions.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and act
synchronously through two-flop synchronizers in both domains. Both clocks must
run while either reset is asserted. The minimum length of each reset and the
behaviour of every port during and after it are given in the interface
specification (Mersin-WCE interface, section "Resets"), and the specification
derives that length (Mersin-WCE specification, section "Minimum reset
length"). The two resets can be asserted and released in any order, alone or
together.

At power-up, use this sequence:

#. Start both clocks.
#. Assert both resets, and hold each for at least its minimum length.
#. Release them in any order.
#. Keep ``ring_in_valid`` low for three ``ring_clk`` cycles after
   ``ring_rst_n`` rises.

The stream handshake outputs stay 0 until a job is started, and the ring node
answers every access to a core register busy until the core is out of reset,
except a write to ``STATUS``.

Start-up traffic
----------------

You run the engine from the register ring. After the resets, read ``ID`` to
check the ring path, write ``LAYER`` and ``WINDOWS``, and then write 1 to
``CONTROL.start``. A read of a core register is answered busy first, and you
repeat it until the status is done. The streams accept nothing before the
start.

Once the job runs, send the activation windows and the kernels in the orders of
the interface specification (sections "Jobs" to "Weight stream"). The engine
holds only two kernels and two windows, so drive each input stream from a
source that does not wait for the other input stream. Once a kernel's header
is sent, the rest of that kernel must follow without waiting for results. Take
results while input is sent. A result that is not taken stalls the engine,
which loses nothing but then takes input only until its free kernel banks and
activation sets are filled. A core reset ends the job, so after one you
configure and start the job again.

Scan
----

The block has 33 scan chains of scan flops stitched by location. In shift mode
both clocks run at 10 ns and ``scan_en`` must be held at 1, which opens every
clock gate. Every macro clock also runs, so the contents of the activation and
kernel memories are lost. Reset the block and restart the job after any scan
shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
     - Length (estimate)
   * - n = 0 to 31
     - ``clk``
     - chain n mod 2 of tile n div 2 (tile 4i+j), then a share of the top's
       core flops
     - about 2,390 flops
   * - 32
     - ``ring_clk``
     - the ring domain
     - far shorter than chains 0 to 31

The lengths follow from the flop counts in the specification (Mersin-WCE
specification, sections "Size" and "RTL freeze"). A tile chain holds half of
the tile's 4,458 flops, and the top's 5,494 flops, less the ring domain's,
are shared over 32 chains, so one load takes about 24 us at 10 ns. The scan
shift simulation shifts patterns through all 33 chains of the top's final
netlist and both chains of the tile's (run flat-e15).

Port timing budgets
-------------------

The budgets below are the delays allowed outside the block. They are counted
from the mean clock arrival at the block's own registers, not from the clock
pin, so the clock insertion inside the block does not reduce them. The minimum
outside delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget
     - Clock
   * - activation stream
     - ``act_valid``, ``act_data`` in, ``act_ready`` out
     - 380 ps
     - ``clk``
   * - weight stream
     - ``wgt_valid``, ``wgt_data`` in, ``wgt_ready`` out
     - 470 ps
     - ``clk``
   * - result stream
     - ``res_ready`` in, ``res_valid``, ``res_data`` out
     - 425 ps
     - ``clk``
   * - register ring
     - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``,
       ``ring_out_data`` out
     - 4.0 ns
     - ``ring_clk``

The activation stream has the smallest budget because its line buffer abuts
the block. The weight stream has more because its DMA engine sits across the
NPU, and the result stream drives the NPU's shared output buffer.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
   * - south
     - M5
     - from west to east: the activation stream, the weight stream, ``clk``
       at the centre, the result stream
   * - west
     - M4
     - from south to north: ``ring_clk``, ``ring_rst_n``, the ring ports and
       chain 32 beside the ring node at the macro row, then ``rst_n`` and
       ``scan_en``, then chains 8i to 8i+7 beside tile row i

The exact positions are in the top's LEF. No pin lies on the north or east
edge.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. At the top, M8 and M9
carry power, and you connect your grid to the block's straps on those layers.
Each tile has its power pins on M5, and the top's grid joins them.

The static IR drop must stay within 3 % per rail inside the block, measured
from its M8 and M9 straps. The budget is split into 1.0 % in the tiles and
2.0 % at the top, because their drops add, and sign-off measures 0.23 % in
the tile and 1.06 % at the top (runs tile-r2 and top-s10). The drop in your own
grid above the block comes on top of that. For IR analysis, count 5 mW for each
``fakeram_256x128`` and 8 mW for each ``fakeram7_256x256`` at full rate, which
is 56 mW for the ten macros. Sign-off's power on the testbench's sustained
workload at TT is 249.4 mW for the block, with each tile at its own 10.02 mW
and the macros at these estimates (runs top-s10 and tile-s4).
