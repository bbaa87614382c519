# Mersin-WCE

Mersin-WCE is the Winograd convolution engine of a mobile camera NPU. It runs
5x5 and 7x7 convolutions of up to 16 INT8 input channels as F(4x4,3x3)
Winograd transforms, bit-exact to its reference model, and produces one 16x16
INT8 block per output channel and 24x24 input window. It is implemented in
ASAP7 at 943 ps as sixteen copies of one hardened tile (`wce_tile`) under a
top level (`wce_top`) with ten SRAM macros.

![Placed top level](runs/top_place.png)

The design is not signed off. Both levels are placed at full size. Clock
trees, routing, GDS and the sign-off run of every check are still to come, and
`signoff/pending` lists each open item with its reason.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, tile | 943 ps at SS, 5 % OCV, 28 ps uncertainty | WNS +6.1 ps, placed, ideal clock | tile-p3 |
| core clock, top | 943 ps at SS, 5 % OCV, 28 ps uncertainty | WNS +10.1 ps, placed, ideal clock | top-p7 |
| throughput, 7x7 at 16 channels | 864 cycles per output channel | 864 | bench `test=workload` |
| throughput, 5x5 at 16 channels | 384 cycles per output channel | 384 | bench `test=workload` |
| 5x5 floor at one input channel | 32 cycles per output channel | 32 | bench `test=floor` |
| results | bit-exact to the model, stalls at random cycles | all 11 bench runs pass | `signoff --only bench` |
| tile outline | square, 58 % starting utilization | 97.74 um square, 57.9 % | tile-p3 |
| top outline | height at most 1.3 x width, 52 % | 515.16 x 657.99 um (1.277), 52.0 % | top-p1 |
| SLVT share | at most 32 % of cells per level | tile 18.8 %, top 4.1 % | tile-p3, top-p7 |
| stall into every tile | positive slack at SS | +190.4 ps worst (u_tile_33), placed | top-p7 |
| clock insertion and skew | 595 ps, 100 ps | not measured (no clock tree yet) | |
| static IR drop | 1.0 % tile, 2.0 % top | not measured | |
| timing at FF, hold | met | not measured | |

Cell counts at synthesis: the tile has 39,868 cells and 4,458 flops (run
tile-p3), against the plan's estimate of 25,000, and the top 25,119 cells
without the tiles (run top-p1), against 14,000. The specification's section
on size has the figures of both levels.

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
| `make ci` | model check, design, bench, coverage and mutants, the four-state reset check, the tile flow through placement with its floorplan check, and the early sign-off of both levels |
| `make model` | the reference model's own check, and the test cases regenerated and compared |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make xcheck` | the four-state Icarus simulation of the reset |
| `make tile-place`, `make top-place` | each level through placement |
| `make early` | `signoff run --early` on both levels |

`make` redoes a stage only when the content of its inputs changes. Every stage
writes its database and reports under `build/`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, streams, registers, resets and what happens where requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review of the plan and the runs that cover each finding
- `runs/`: the table of runs and a record of each run that decided something

## Status

- Placed timing at SS is met in the tile (+6.1 ps) and at the top (+10.1 ps,
  run top-p7), after the readout was pipelined and its result queue placed
  beside the `res_*` pins. The top's margin is less than the 30 ps wanted for
  the clock tree and routing, and its worst path is inside the queue.
- Not yet built: scan chain stitching, clock trees, routing, GDS, the hand-off
  views (only placed abstracts of the tile exist), and `make signoff`.
- Not yet written: the flat timing script, the stall slack report per tile,
  and the scan shift simulation.
- The bench sees the design only at its ports, so stalls in each cycle of a
  step are reached by construction and not observed. Three mutants survive
  (a Y-register enable, a reset value in one multiplier, and a high window
  counter bit that needs 16,384 windows).
