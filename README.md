# Mersin-WCE

Mersin-WCE is the Winograd convolution engine of a mobile camera NPU. It runs
5x5 and 7x7 convolutions of up to 16 INT8 input channels as F(4x4,3x3)
Winograd transforms, bit-exact to its reference model, and produces one 16x16
INT8 block per output channel and 24x24 input window. It is implemented in
ASAP7 at 943 ps as sixteen copies of one hardened tile (`wce_tile`) under a
top level (`wce_top`) with ten SRAM macros.

![Placed top level](runs/top_place.png)

The design is not signed off. The tile (`wce_tile`), rebuilt from the committed
flow as run tile-r2, has passed every check of a whole sign-off run. The top (`wce_top`) is globally routed with a clock tree that
misses the insertion limit, and its detailed routing has not completed (run
top-r1). `signoff/pending` lists each open item with its figure.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, tile | 943 ps at SS, 5 % OCV, 28 ps uncertainty; hold at FF | setup +34.0 ps, hold +7.9 ps, routed and extracted, sign-off | tile-r2 |
| core clock, top | as above | WNS +10.1 ps placed with ideal clocks (top-p7); -197.5 ps and hold -30.1 ps at global route | top-p7, top-r1 |
| throughput, 7x7 at 16 channels | 864 cycles per output channel | 864 | bench `test=workload` |
| throughput, 5x5 at 16 channels | 384 cycles per output channel | 384 | bench `test=workload` |
| 5x5 floor at one input channel | 32 cycles per output channel | 32 | bench `test=floor` |
| results | bit-exact to the model, stalls at random cycles | all bench runs pass | sign-off `bench` |
| tile outline | square, 58 % starting utilization | 97.74 um square, 57.9 % | tile-r1 |
| top outline | height at most 1.3 x width, 52 % | 514.08 x 656.91 um (1.278), 52.0 % | top-r1 |
| SLVT share | at most 32 % of cells per level | tile 18.2 %, top 4.1 % placed | tile-r1, top-p7 |
| clock insertion | 595 ps from the top's pin, tiles included | tile alone 179 to 228 ps (plan: 165 ps); top sinks 526 to 1006 ps at global route, not met | tile-r2, top-r1 |
| clock skew | 100 ps | tile 45 ps (sign-off); top not met | tile-r2, top-r1 |
| stall into every tile | positive slack at SS and FF | +190.4 ps worst placed (u_tile_33); not yet on the routed top | top-p7 |
| static IR drop | 1.0 % tile, 2.0 % top | tile 0.23 % | tile-r2 |
| power (workload, TT) | reported | tile 10.35 mW | tile-r2 |

Cell counts at synthesis: the tile has 39,868 cells and 4,458 flops, against
the plan's estimate of 25,000, and the top 25,489 cells and 5,361 flops
without the tiles, against 14,000. The RTL is frozen at commit `7c8df77`, and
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
| `make xcheck` | the four-state Icarus simulation of the reset |
| `make tile-gds`, `make top-gds` | each level through clock tree, routing, fill and the merged GDS |
| `make tile-abstract` | the tile's LEF and Liberty for the top, one corner a session |
| `make flat-timing` | flat timing across both levels in OpenSTA, with the stall slack into every tile |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each, and the project's own scripts; it takes hours and runs outside CI |
| `make early` | `signoff run --early` on both levels |

The scan shift simulation runs as `bash scripts/scan_shift.sh` once both final
netlists exist.

`make` redoes a stage only when the content of its inputs changes. Every stage
writes its database and reports under `build/`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, streams, registers, resets and what happens where requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review of the plan and the runs that cover each finding
- `runs/`: the table of runs and a record of each run that decided something

## Status

- The tile is routed with no router marker and passed every check of a whole
  sign-off run on run tile-r2 (setup +34.0 ps, hold +7.9 ps, IR drop 0.23 %
  against its 1.0 %, no judged DRC marker). Its row of `runs/signoff.csv` comes from
  that run.
- The top's detailed routing was stopped by the out-of-memory killer at 60 %
  of its first pass (29 GB beside other jobs), so the top has no GDS and no
  sign-off run yet. It must run alone.
- The top's clock tree is the main open item. The stock tree builder balances
  the top's flops against the tiles' own insertion and delays the register
  tree by a chain of delay buffers. Top flops are clocked 517 to 972 ps after
  the pin, against 595 ps in all. The next step is a trunk of the project's
  own from the clock pin up the spine, with a tap at each tile row.
- The tile's insertion of 193 to 245 ps misses the plan's 165 ps for the tile.
  The block-level limit of 595 ps leaves room for it only if the top's tree to
  the tile pins stays under about 350 ps.
- Tools: `signoff` 1.6d shifts only the scan chains in shift mode and does not
  search that mode for crossings, so the resets' crossing entries hold for the
  functional mode alone.
- The bench sees the design only at its ports, so stalls in each cycle of a
  step are reached by construction and not observed. Two mutants survive in
  the tile's multiplier on the tile's run.
