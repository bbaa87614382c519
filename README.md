# Mersin-WCE

Mersin-WCE is the Winograd convolution engine of a mobile camera NPU. It runs
5x5 and 7x7 convolutions of up to 16 INT8 input channels as F(4x4,3x3)
Winograd transforms, bit-exact to its reference model, and produces one 16x16
INT8 block per output channel and 24x24 input window. It is implemented in
ASAP7 at 943 ps as sixteen copies of one hardened tile (`wce_tile`) under a
top level (`wce_top`) with ten SRAM macros.

The design is not signed off yet. See "Status" below.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock | 943 ps at SS with 5 % OCV | not yet measured | |

## Using the repository

You need the tools installed on the project's build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

The test command, which CI runs through `.ci/run`, is:

    make ci

| Command | What it does |
| --- | --- |
| `make ci` | model check, sign-off of design, bench and mutants, tile flow through global placement with its checks, early sign-off of both levels |
| `make model` | the reference model's own check and the test cases |
| `make tile-place`, `make top-place` | each level through placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own scripts |

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, streams, registers, resets and contention outcomes
- `doc/design_review.rst`: the review of the plan and the runs that cover each finding
- `runs/`: the table of runs and a record of each run that decided something

## Status
