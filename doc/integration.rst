Mersin-WCE integration notes
============================

Mersin-WCE reaches the NPU as one hard block, ``wce_top``, which contains
sixteen placed copies of the hardened tile ``wce_tile``, eight
``fakeram_256x128`` activation macros and two ``fakeram7_256x256`` kernel
banks. You instantiate ``wce_top`` alone. The tile views are delivered as well,
because flat timing and the power grid of the block need them.

Mersin-WCE is not signed off. Every measured figure in the project's documents
comes from a run named in the project's table of runs, and none of those runs
is routed yet. The cell and flop counts in the specification are estimates
from quick synthesis runs, and every SRAM figure rests on the kit's typical-only
abstract views. The budgets below are targets, and the measured figures come
from the sign-off reports once the block is routed.

Deliverables
------------

The build writes every view of a level under ``build/wce_tile/`` or
``build/wce_top/``. The flow currently ends at placement, so the routed views
are not written yet. The table gives each view, the make target that writes it
today, and the files that the sign-off configuration of each level reads.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - ``wce_tile``
     - ``wce_top``
   * - synthesized netlist
     - ``1_synth.odb`` (``make tile-synth``)
     - ``1_synth.v`` (``make top-synth``)
   * - placed database
     - ``5_place.odb`` (``make tile-place``)
     - ``5_place.odb`` (``make top-place``)
   * - LEF
     - ``abstract/wce_tile.lef`` (``make tile-abstract``), from the placed
       tile for now
     - not yet written
   * - Liberty, slow and fast corner
     - ``abstract/wce_tile_slow.lib`` and ``abstract/wce_tile_fast.lib``
       (``make tile-abstract``), from the placed tile for now
     - not yet written
   * - routed database and GDS
     - ``final.odb`` and ``final.gds``, not yet written
     - ``final.odb`` and ``final.gds``, not yet written
   * - routed netlist and SPEF
     - not yet written
     - not yet written
   * - SDC
     - ``constraints/wce_tile.sdc`` for both modes (the mode is taken from
       ``SIGNOFF_MODE``, and ``func`` by default)
     - ``constraints/wce_top_func.sdc`` and ``constraints/wce_top_shift.sdc``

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
between them. The block generates no clock and contains no divider. The only
paths between the domains are the block's own synchronizers, which the
constraints bound and exclude from hold.

The clock insertion of ``clk`` must not exceed 595 ps from the ``clk`` pin to
any flop or SRAM, tiles included. The block splits it into 165 ps inside each
tile and 380 ps at the top to the tile clock pins, which reads about 572 ps
with the 5 % late derate. The skew over tiles, top flops and SRAMs is at most
100 ps. Use the insertion that the sign-off timing reports measure to balance
the block against the neighbouring NPU partitions. It has not been measured
yet, because the clock tree is not built.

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
answers every access to a core register busy until the core is out of reset.

Start-up traffic
----------------

You run the engine from the register ring. After the resets, read ``ID`` to
check the ring path, write ``LAYER`` and ``WINDOWS``, and then write 1 to
``CONTROL.start``. A read of a core register is answered busy first, and you
repeat it until the status is done. The streams accept nothing before the
start.

Once the job runs, send the activation windows and the kernels in the orders of
the interface specification (sections "Jobs" to "Weight stream"). You can
interleave the two streams freely, but once a kernel's header is sent the rest
of that kernel must follow without waiting for results. You can hold
``res_ready`` at 0 for any time. The engine then stalls and loses nothing. A
core reset ends the job, so after one you configure and start the job again.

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
     - about 2,340 flops
   * - 32
     - ``ring_clk``
     - the ring domain
     - about 124 flops

The lengths follow from the flop counts in the specification (Mersin-WCE
specification, section "Size"). A tile chain holds half of the tile's 4,381
flops, and the 4,824 core flops of the top are shared over 32 chains, so one
load takes about 23 us at 10 ns. Note that the chains are not yet stitched in
the build. Until they are, the scan outputs of the RTL are tied low.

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
2.0 % at the top, because their drops add. The drop in your own grid above the
block comes on top of that. For IR analysis, count 5 mW for each
``fakeram_256x128`` and 8 mW for each ``fakeram7_256x256`` at full rate, which
is 56 mW for the ten macros. No standard-cell power figure exists yet. The
testbench's sustained workload run gives the activity for it.
