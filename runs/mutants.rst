Mutant checks
=============

The ``mutants`` check of sign-off was run on both levels from the repository
root, before and after the change below::

   signoff run signoff/wce_tile.toml --only mutants -j 4 --out build/mutants
   signoff run signoff/wce_top.toml --only mutants -j 4 --out build/mutants_top

Both levels passed their bars, but the tile left two survivors in the
multiplier and the top three:

.. code-block:: text

   survivor 14 (all): rtl/wce_tile_multiply.sv:189: u_multiply.finished_values[2] stuck at 1
   survivor 19 (all): u_multiply.sum[3] inverted in 'memwr_v2', in the logic of
     u_multiply.g_row[0].stored (Yosys's $memwr_v2, pin DATA, bit 3 of 32)
   survivor 26 (all): rtl/wce_tile_output_transform.sv:186:
     u_tile_12.u_output_transform.g_y[2].g_column[2].stored[1] stuck at 1
   survivor 98 (control): rtl/wce_tile_multiply.sv:198: bit 0 of a constant inverted in
     'if (reset) begin', in the logic of u_tile_23.u_multiply.transform_valid
   survivor 108 (control): rtl/wce_readout.sv:305: bit 14 of the value after
     'end else if (job_start) begin' stuck at 0, in the logic of u_readout.window_q

Cause
-----

Mutant 14 adds 4 to lane 0 of a finished accumulator row wherever its bit 2
is 0, which moves the first column of Y. Mutant 19 inverts bit 3 of row 0,
lane 5 at every accumulator write, so the next step adds onto a base that is
8 off and only Y[0][3] moves. Mutant 26 sets bit 1 of one Y register. All
three change Y by a few units. The cases then in ``tests/cases`` have sums of
up to 27 to 33 bits with the shift fitted to them, so a result resolves Y only
to about 2^20, and a change of 8 is lost in the rounding. The one channel with
a gain of 1 (``f1``, window 0, channel 0) saturates its whole block. No run
brought the low bits of an accumulator or of Y to the result stream.

Fix
---

Case ``e5`` (5x5, C = 2, K = 4, W = 2) uses sparse pixels and weights of -1,
0 and 1, so that its largest Y takes 11 bits, and gives its n-th channel scale
2^n + 1 and shift n. Each result then changes with every bit of Y, and 87 % of
them are not saturated. The new bench run ``test=exact`` runs it at full rate
and again with random gaps on every stream, in about 2,060 cycles. The
existing cases are unchanged, and ``make model`` still reproduces all of them.

The mutants were caught by the new run in its first result beats:

.. code-block:: text

   [496] ERROR case e5 window 0 channel 0 tile 0: result 76d91d078f24e03a1104000a80d4c6e6,
     expected 76d91d038f24e0121104000a80d4c6d2                       (mutant 14)
   [497] ERROR case e5 window 0 channel 0 tile 1: result 4be7411b091d1f0bf7db11f720041605,
     expected 4be7411b091d1f0bf7db11f718041605                       (mutant 19)

Results
-------

The draw did not change between the runs. At the top, mutant 26 is now caught
by ``test=exact`` in the result of tile (1, 2).

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, before
     - Mutants, after
     - Control mutants, before
     - Control mutants, after
   * - ``wce_tile``
     - 28 of 30 (93.3 %)
     - 30 of 30 (100 %)
     - 20 of 20 (100 %)
     - 20 of 20 (100 %)
   * - ``wce_top``
     - 29 of 30 (96.7 %)
     - 30 of 30 (100 %)
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)

All twelve runs pass on the unmutated RTL at both levels, in about 13 s of
simulation together. Coverage is 98.9 % of lines and 97.5 % of branches at the
tile, and 99.6 % and 99.0 % at the top.

Window count past 16,384 windows
--------------------------------

Mutant 108 holds bit 14 of ``window_q`` in the readout at 0, so the count
wraps from 16,383 to 0 and a job of more than 16,384 windows never ends.
After its last result, ``CONTROL`` still reads 1, ``STATUS`` keeps its running
bit and the weight stream goes on taking beats. A window needs at least 48
activation beats, so the shortest job that shows the mutant has 16,385
windows and takes 786,480 cycles. The longest job in the bench had 9 windows.

Case ``m1`` is the smallest layer that the specification allows (5x5,
C = 1, K = 1), with three windows, each with its own kernel, scale and
shift. The run ``test=long`` repeats them to a job of 16,385 windows, which
runs at 48 cycles a window, the rate of the activation stream. Every result
beat is compared with the reference model's. At the end of the job the
testbench checks that ``CONTROL`` reads 0, that ``STATUS`` reads 0x4001_0000
(16,385 output channels sent, not running) and that neither input stream
takes a beat offered for 20 cycles. The run reports every 4,096 windows.

The bench holds twelve runs, the most that sign-off allows, so the job first
went into ``test=floor``, after the floor job ``f1`` (run top-m2). The twelve
runs then took 56.2 s against the bench's budget of 40 s, and the gate-level
check would repeat the job eight times on each level's netlists. The job now
runs as ``test=long`` in an extra bench of the top (``[[extra_bench]]`` in its
sign-off configuration), which the coverage and mutant checks run and the
bench and gate-level checks do not (run top-m3). At a release only the
design's own bench counts, so mutant 108 is then a survivor again, as
sign-off notes.

The new job was seen to fail on the mutated RTL in two ways. In the mutant
check (run top-m2) the run ``test=floor`` caught mutant 108. In a scratch
copy outside the repository, with ``window_q[14] <= 1'b0`` written by hand at
the end of the readout's counting branch, the bench built by Verilator failed
in the same cycle as in the mutant check's log:

.. code-block:: text

   [787777] m1: 16384 of 16385 windows received
   [792682] ERROR CONTROL still reads 00000001 after job m1
   BENCH FAIL: 1 errors

The poll of ``CONTROL`` stops the run. With that stop turned into an error in
a second scratch copy, the other two checks failed as well:

.. code-block:: text

   [792777] ERROR STATUS after the job: register 0b reads 40010001, expected 40010000
   [792778] ERROR weight beat accepted while no job runs

Runs top-m1 (commit ``e2bed33``, before the change) and top-m2 (with the new
job in ``test=floor``) each ran the bench and mutant checks of the top, with
their own output folders, and run top-m3 the bench, coverage and mutant
checks with the job in its extra bench (``-j 3``)::

   signoff run signoff/wce_top.toml --only bench,mutants -j 4 --out OUTPUT

Both passed, with every run passing on the unmutated RTL and the same draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-m1
     - top-m2
     - top-m3
   * - mutants caught
     - 30 of 30 (100 %)
     - 30 of 30 (100 %)
     - 30 of 30 (100 %)
   * - control mutants caught
     - 18 of 20 (90 %)
     - 19 of 20 (95 %)
     - 19 of 20 (95 %), 18 of 20 by the design's own bench
   * - survivors
     - 98, 108
     - 98
     - 98 (98 and 108 at a release)
   * - ``test=floor``, processor time
     - 0.05 s
     - 46.1 s
     - as top-m1
   * - all twelve runs, processor time
     - 8.9 s
     - 56.2 s
     - 9.4 s (Verilator's wall time)
   * - ``bench`` check, elapsed
     - 70 s
     - 116 s
     - 408 s, beside detailed routing at 12 threads
   * - ``mutants`` check, elapsed
     - 744 s
     - 864 s
     - 1,209 s, beside detailed routing and the ECO

Simulation time
---------------

The job cannot be shorter within the specification, since 16,385 windows of
48 beats each must pass the activation stream. Verilator simulates the top at
about 17,000 cycles per second, so the job takes about 46 s of processor time
(measured in ``test=floor`` on run top-m2, where sign-off noted
``the runs took 56 s in all; over 40 s makes gatesim and mutants slow``). In
its extra bench the twelve runs of the design's own bench stay at 9.4 s
(run top-m3).

The coverage and mutant checks still run the job. In the mutant check it
runs twice with no mutant on and once for each mutant that the other runs
miss (98 and 108). In the coverage check it runs once with Verilator's
counters (115.7 s in run top-m2c). Coverage stays at 99.6 % of lines and
99.0 % of branches (run top-m3). The tile's checks do not run the extra
bench, since it is listed only in the top's configuration. Runs tile-m1 and
tile-m2 measured the tile's checks with the job in ``test=floor`` (mutant
check 442 s against 172 s). All elapsed times here come from a shared
machine and are rough.

Remaining survivors
-------------------

Mutant 98 sets ``transform_valid`` in tile (2, 3) during its reset. It can
change no output of the top, for these reasons:

* Outside the reset the mutant has the same next state. It only makes
  ``product_valid`` high for one cycle after the reset ends. That cycle writes
  one accumulator row and, if the held ``transform_last`` is 1, passes one
  finished row on. If that row has index 5, the tile requantizes its Y once
  and inverts its own ``res_valid``.
* The first step of every channel after a reset has ``ctl_first`` set and
  writes every accumulator row from a base of 0, and the first finished row
  of every channel overwrites every Y register. So no later result reads the
  extra row or Y value.
* The readout follows only tile (0, 0)'s ``res_valid``, so the inverted
  toggle of tile (2, 3) goes nowhere.
* The extra requantization ends about 30 cycles after the reset. The first
  real result byte is written at least 80 cycles after it, because it needs
  48 activation beats, a 24-cycle channel and the 18-cycle result latency.
  Every tile writes all 16 result bytes in lock step before tile (0, 0)
  signals, so the readout never reads a byte of the extra result.

The tool's proof did not finish on the top, so the mutant is listed as a
survivor. It is not equivalent at the tile's own ports, where a reset after a
complete channel inverts ``res_valid``.

Not run
-------

The ``gatesim`` check was not run after the change, and neither was a mutant
draw with another seed. CI (``make ci``) was not run on the change before it
was recorded here.
