# Mersin-WCE

Mersin-WCE is the Winograd convolution engine of a mobile camera NPU. It runs
5x5 and 7x7 convolutions of up to 16 INT8 input channels as F(4x4,3x3)
Winograd transforms, bit-exact to its reference model, and produces one 16x16
INT8 block per output channel and 24x24 input window. It is implemented in
ASAP7 at 943 ps as sixteen copies of one hardened tile (`wce_tile`) under a
top level (`wce_top`) with ten SRAM macros.

![Routed top level, the metal layers of run top-e15's GDS](runs/top_final.png)

The tile (`wce_tile`) is signed off: a whole sign-off run with the flow's
own clock tree reads SIGNOFF PASS at the present RTL (run tile-s4, on the
layout of run tile-r3). The top (`wce_top`) is built on that tile's views with
a clock trunk of the project's own, routed in detail and repaired by three
rounds of an ECO on the extracted top (run top-e15). Its whole sign-off run
reads SIGNOFF PASS (run top-s10: setup +37.2 ps and hold +4.7 ps at
worst, no pin over its slew or capacitance limit, routing, DRC, LVS and IR
drop clean), and the project's flat timing passes on it (run flat-e16: clock
insertion 465.0 to 549.0 ps at SS against 595 ps, skew 84.0 ps).

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, tile | 943 ps at SS, 5 % OCV, 28 ps uncertainty; hold at FF | setup +9.6 ps, hold +8.1 ps, routed and extracted, SIGNOFF PASS with the flow's own clock tree (stock tree: +34.0 ps, +7.9 ps) | tile-s4, tile-s2, tile-r2 |
| core clock, top | as above | sign-off on top-e15 (three ECO rounds): setup +37.2 ps at SS, outputs +121.5 ps; hold +10.2 ps at SS, +15.1 ps at TT, +4.7 ps at FF; met, SIGNOFF PASS (top-s7 on top-e14, the RTL before commit `0c26476`: +23.8 ps, +7.2 ps) | top-s10, top-s7 |
| throughput, 7x7 at 16 channels | 864 cycles per output channel | 864 | bench `test=workload` |
| throughput, 5x5 at 16 channels | 384 cycles per output channel | 384 | bench `test=workload` |
| 5x5 floor at one input channel | 32 cycles per output channel | 32 | bench `test=floor` |
| results | bit-exact to the model, stalls at random cycles | all bench runs pass | sign-off `bench` |
| tile outline | square, 58 % starting utilization | 97.74 um square, 57.9 % | tile-r1 |
| top outline | height at most 1.3 x width, 52 % | 514.35 x 656.64 um (1.277), 52.0 % | top-r8 |
| SLVT share | at most 32 % of cells per level | `scripts/vt_share.tcl` on the final databases: tile 17.6 % of 41,703 cells, top 3.6 % of 36,026 | tile-r3, top-e15 |
| clock insertion | 595 ps from the top's pin, tiles included; tile pins at most 380 ps | flat timing script on top-e15's final views: 465.0 to 549.0 ps at SS over 76,635 sinks, met (top-e14: 561.5 ps); tile pins 355.4 to 376.5 ps in top-e15's final stage report, met; the tile's own clock tree paths 111.1 to 160.1 ps at SS from its view (plan: 165 ps) | flat-e16, top-e15, tile-s2 |
| clock skew | 100 ps | tile 45 ps (sign-off); flat 84.0 ps at SS and 75.9 ps at FF on top-e15's final views, met; sign-off's own figure at the top 55.0 ps | tile-r2, flat-e16, top-s10 |
| stall into every tile | positive slack at SS and FF | flat, through the tiles' stall pins to their clock-gate enables: setup +92.5 ps at SS (`u_tile_33`), hold +127.9 ps at FF at worst, every tile positive; the flat run passes | flat-e16 |
| static IR drop | 1.0 % tile, 2.0 % top | tile 0.23 %, top 1.06 % (7.4 mV) | tile-r2, top-s10 |
| power (workload, TT) | reported | tile 10.35 mW (10.02 mW with the flow's own tree, tile-c28); top 249.4 mW with each tile at its own 10.02 mW and the SRAMs at their stated estimates | tile-r2, tile-c28, top-s10 |

Cell counts at synthesis: the tile has 39,868 cells and 4,458 flops, against
the plan's estimate of 25,000, and the top 25,926 cells and 5,494 flops
without the tiles (run top-r8), against 14,000. The RTL is frozen at commit `7c8df77`, with one later change of
the top's RTL for three failing bench tests (commit `0c26476`), and
the specification's sections on size and RTL freeze give both outlines.

## Using the repository

You need the tools installed on the project's build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. `signoff` checks what the project builds.
The project writes no copy of its checks.

The test command, which CI runs through `.ci/run`, is:

    make ci

| Command | What it does |
| --- | --- |
| `make ci` | model check, design, bench, coverage and mutants, the four-state reset check, the tile flow through placement with its floorplan and scan check, and the early sign-off of both levels |
| `make model` | the reference model's own check, and the test cases regenerated and compared |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make xcheck` | the four-state Icarus simulation of the reset, on the RTL with the clock-gate and SRAM models |
| `make tile-gds`, `make top-gds` | each level through clock tree, routing, fill and the merged GDS |
| `make tile-abstract` | the tile's LEF and Liberty for the top, one corner a session |
| `make top-abstract` | the top's LEF and Liberty at SS, TT and FF, in the functional mode, one corner a session |
| `make handoff` | every hand-off view of both levels: GDS, LEF, Liberty, netlists, SPEF, and a self-contained SDC for each mode |
| `make flat-timing` | flat timing across both levels in OpenSTA, with the stall slack into every tile |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each, and the project's own scripts; it takes hours and runs outside CI |
| `make early` | `signoff run --early` on both levels |

The scan shift simulation runs as `bash scripts/scan_shift.sh` once both final
netlists exist.
A whole sign-off run of the top takes about 2 h 40 min to 4 h 47 min at
`-j 8` and over 41 GB of memory (runs top-s1, top-s8, top-s10), so run
nothing large beside it: run top-s8 was ended by the memory killer with a
2 GB simulation beside it.

`make` redoes a stage only when the content of its inputs changes. Every stage
writes its database and reports under `build/`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, streams, registers, resets and what happens where requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review of the plan and the runs that cover each finding
- `runs/`: the table of runs and a record of each run that decided something

## Status

Open items and known weaknesses, each with the run that measured it:

- The top of the present RTL (commit `8d9158e`) is routed (run top-r8) and
  repaired by three rounds of the ECO (run top-e15), and `make handoff` wrote
  all of its views. Its whole sign-off run reads SIGNOFF PASS (run top-s10,
  4 h 47 min, alone but for the flat timing in its first hour), with the
  tile's sign-off run again at the present RTL (run tile-s4), since the
  tile's sign-off simulates the tile inside the top's RTL. The flat timing passes on
  it (run flat-e16), as do its scan shift, SLVT share and the four-state
  check on the RTL (run flat-e15).
- `make signoff` has not yet run from a clean checkout through the top. The
  last such build (run clean-2) came out byte-identical to the build of
  top-e14 up to the top's global routing and was then ended by the memory
  killer. The rest takes about 7 h alone on the machine.
- The ECO's tile balance delays each tile pin up to the latest top register
  less the tile's own insertion and does not hold the pins to the plan's
  380 ps. On top-e15's final stage they are reached at 355.4 to 376.5 ps,
  under it; on top-e14's they were 367.8 to 388.8 ps, over it at the latest
  tiles, with the flat insertion within its 595 ps (run flat-e14).
- Sign-off's DRC deck checks a draw of the 10 um windows, as the tool does for
  a die of this size: 687 of the top's 3,432 (run top-s10) and 36 of the
  tile's 100 (run tile-s4). It did not check the other windows.
- The four-state check (`make xcheck`, `scripts/xcheck.sh`) runs on the RTL.
  It compiles the top's RTL file list with the project's models of the
  clock-gate cell and the SRAMs, takes no netlist, and passes 4 of 4 seeds
  (run flat-e15). The four-state check of the gate-level netlists has not
  been run. The scan shift simulation runs on the final netlists and passes
  on all 33 top chains and both tile chains (run flat-e15).
- The port budgets count from the mean clock arrival. With the 5 % derates
  on about 550 ps of insertion, the launch and capture clocks of a port path
  differ by up to about 100 ps, which leaves a narrow window for the
  `wgt_data` inputs (run top-e3).
- The scan stitching gives two tile chains of the top row a first flop in the
  result band. That hop misses setup in the flow's own timing, which leaves
  scan enable free (-109.4 ps at placement, run top-p9). Global routing
  repairs it and sign-off times scan inputs in shift mode at 10 ns, but the
  stitching is unchanged.
- `signoff` 1.6d shifts only the scan chains in shift mode and does not
  search that mode for crossings, so the resets' crossing entries hold for
  the functional mode alone.
- The bench sees the design only at its ports, so stalls in each cycle of a
  step are reached by construction and not observed.
- Held read data has no age limit. A read that is answered busy leaves the
  core's data held until its address is read or written, so a later read of
  `CONTROL` or `STATUS` is answered done with data taken before, for example
  before the job ended. The interface states when held data is dropped but
  not how old it may be. No bench test shows the case.
- `STATUS` bits 31:16 count the output channels sent in 16 bits, so they wrap
  once K x W of a job exceeds 65,535. The interface does not state the wrap.
- No bench test starts a job within the two `clk` cycles after the previous
  job's last result beat, in which that job still counts as running: the
  bench writes `CONTROL.start` only once `CONTROL` reads 0.
- The bench test `weight_end` checks which weight beats are taken and when,
  not the level of `wgt_ready` in cycles where the source offers no beat.
- The mutant checks catch 30 of 30 mutants at each level, and 19 of 20
  control mutants of the top with the extra bench run `test=long`, or 18 of
  20 at a release, where only the design's own bench counts (run top-m3). The
  other control survivor is a reset value in one tile that, by the reasoning
  in `runs/mutants.rst`, no output of the top can show. The tool's proof of it
  did not finish.
