Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second reading
of the plan later added the cases S1 to S5. Each fault below changed the plan.
The last column names the bench run (as the sign-off tool names it) or the
flow run that shows the fix working. The arithmetic widths, the bus table, the
macro permutations, the stream rates at 16 channels, the tile and top areas,
the outline, the tile pin count and the IR-drop split were recomputed and held.

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 30 34

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall in the cycle after an SRAM read makes the macro read the held
       address again, so one word is lost and the next used twice. With
       ``ce_in`` low the capture takes X.
     - high
     - The set being read is clocked through the stall gate. Kernel rows are
       captured on the ungated clock. The bench's macro models keep the read
       register and give X on ``ce_in`` low.
     - ``test=stalls`` (seeds 1 to 3), ``test=backpressure``
   * - R2
     - A row written every 2 cycles and a fetch every 5 meet on the single
       bank port every 10 cycles, and one of them is lost.
     - high
     - The fetch has priority. The writer keeps a completed row in staging for
       at most one cycle. A row counts as written after its write.
     - ``test=stalls`` with trickling weights, ``test=workload``
   * - R3
     - The stall register on the gated clock never clears once set.
     - high
     - The stall register, its copies and their D logic run on the ungated
       clock.
     - every stall run; the bench's progress watchdog
   * - R4
     - Channel k is requantized with channel k+1's scale, which arrives while
       k is still in requantization.
     - high
     - The tile latches ``ctl_scale`` and ``ctl_shift`` with ``ctl_last``.
     - ``test=workload``, ``test=floor`` (a scale and shift per channel)
   * - R5
     - With 864 groups (172 rows and 4 groups), a fixed five-cycle fetch
       shifts every weight of the next channel by one group.
     - high
     - Group counts per channel. Groups of the next channel follow directly,
       and its first row is fetched from the other bank as soon as the row
       FIFO has room.
     - ``test=workload`` (C = 16), ``test=stalls`` (C = 3 and C = 4)
   * - R6
     - A core reset while a ring write is in flight loses or replays it. A ring
       reset alone clears the request toggle and the core sees a false request.
     - high
     - Each reset is synchronized into the other domain and clears both halves
       of the crossing. The ring node answers busy while the core is in reset
       or an access is pending.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``
   * - R7
     - A stall in the cycle of a one-cycle event (a result, a set release)
       repeats the event in a unit that is never stalled.
     - medium
     - Such events are levels or toggles, or qualified with the stall delayed
       to their depth.
     - ``test=stalls``, ``test=backpressure``
   * - R8
     - Beats are accepted and dropped during the reset synchronizer's delay.
     - medium
     - The handshake outputs are registers that the synchronized reset clears
       one cycle before the logic behind them (see S5).
     - the three reset runs
   * - R9
     - A 5x5 layer with one input channel is bound by requantization and
       readout, not by compute.
     - medium
     - The specification states the 32-cycle floor per output channel.
     - ``test=floor`` (figure ``channel_cycles_5x5_c1``)
   * - R10
     - Clock insertion of 400 ps at the top and 170 ps in the tile reads
       598 ps with the 5 % late derate, over the 595 ps cap.
     - medium
     - 380 ps at the top and 165 ps in the tile, LVT clock buffers and gates.
     - the flat timing script at SS, run flat-e16 (465.0 to 549.0 ps, skew
       84.0 ps; the tile pins reach 376.5 ps against the 380 ps share, run
       top-e15)
   * - R11
     - Hold repair at the 1,636 macro inputs was not budgeted (about 8,000
       buffers).
     - medium
     - Macro clocks arrive 0 to 50 ps before their launch registers. Pin
       channels are sized for about five buffers an input.
     - top clock-tree run top-c2 (every SRAM clock 11.5 to 34.5 ps ahead of
       its launch registers, 1,773 hold buffers) and sign-off run top-s10 (hold
       met at SS, TT and FF)
   * - S1
     - A result stall in the cycle after a kernel row fetch lets the ungated
       capture replace a row whose last group was not yet used, so every tile
       gets group 4 of the wrong row.
     - high
     - Rows are captured into a two-row FIFO on the ungated clock and popped
       only by the unstalled pipeline. During a stall a fetch is issued only
       into an empty FIFO, so no unused row is replaced. This also serves a
       last row with one group (C = 4).
     - ``test=backpressure``, ``test=stalls``
   * - S2
     - A user who waits for a window's results before sending the next window
       (or for a channel's results before the next kernel) deadlocks, because
       the stall for the missing input freezes the last channel inside the
       tiles.
     - high
     - At a channel or window boundary whose input is missing, the sequencer
       issues empty cycles, not a stall, so the last channel drains and its
       results leave.
     - ``test=drain``
   * - S3
     - With 5x5 kernels and C = 1 the next channel's ``ctl_last`` replaces the
       latched scale and shift while the last values are still requantized.
     - high
     - The tile copies the latched pair into a second pair when
       requantization starts and requantizes from that.
     - ``test=floor``
   * - S4
     - A reset as short as the planned 22 core cycles ends before the other
       domain's synchronizer has cleared its half, so an access from before the
       reset runs after it.
     - medium
     - Each reset is held for at least 75 ``clk`` and 7 ``ring_clk`` cycles.
     - the three reset runs at minimum length, swept over a crossing
   * - S5
     - ``rst_n`` gates ``act_ready``, ``wgt_ready`` and ``res_valid``
       combinationally, so a neighbour that is still running sees them change
       at any time and can go metastable.
     - medium
     - The handshake outputs are registers cleared by their own domain's
       synchronized reset, one cycle before the logic behind them.
     - the three reset runs; the crossings check
