# Mersin-WCE

Mersin-WCE is the Winograd convolution engine of a mobile camera NPU. It runs
5x5 and 7x7 convolutions of up to 16 INT8 input channels as F(4x4,3x3)
Winograd transforms, bit-exact to its reference model, and produces one 16x16
INT8 block per output channel and 24x24 input window. It is implemented in
ASAP7 at 943 ps as sixteen copies of one hardened tile (`wce_tile`) under a
top level (`wce_top`) with ten SRAM macros.

![Routed top level, the metal layers of run top-e14's GDS](runs/top_final.png)

Both levels are signed off. The tile (`wce_tile`) passes every check of a
whole sign-off run with the flow's own clock tree (run tile-s2, SIGNOFF PASS).
The top (`wce_top`) is built on that tile's views with a clock trunk of the
project's own, routed in detail with no router marker and repaired by three
rounds of an ECO on the extracted top (run top-e14). Its whole sign-off run
(run top-s7) reads SIGNOFF PASS with `signoff/pending` empty: setup +23.8 ps
and hold +7.2 ps at worst, no pin over its slew or capacitance limit, clock
slew 48.4 ps at TT, and routing, DRC, LVS and IR drop clean. The project's
flat timing passes on the same layout (run flat-e14: setup +9.7 ps, hold +7.2
ps, clock insertion 468.3 to 561.5 ps at SS against 595 ps, skew 93.2 ps).
Still open (see Status): `make signoff` has not yet run from a clean checkout
through the top in one go, and the tile clock pins reach 388.8 ps against the
plan's 380 ps.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, tile | 943 ps at SS, 5 % OCV, 28 ps uncertainty; hold at FF | setup +9.6 ps, hold +8.1 ps, routed and extracted, SIGNOFF PASS with the flow's own clock tree (stock tree: +34.0 ps, +7.9 ps) | tile-s2, tile-r2 |
| core clock, top | as above | sign-off on top-e14 (three ECO rounds): setup +23.8 ps at SS, outputs +118.4 ps; hold +8.9 ps at SS, +15.8 ps at TT, +7.2 ps at FF; met, SIGNOFF PASS (top-s5 on top-e13: +7.2 ps, +3.1 ps) | top-s7, top-s6, top-s5 |
| throughput, 7x7 at 16 channels | 864 cycles per output channel | 864 | bench `test=workload` |
| throughput, 5x5 at 16 channels | 384 cycles per output channel | 384 | bench `test=workload` |
| 5x5 floor at one input channel | 32 cycles per output channel | 32 | bench `test=floor` |
| results | bit-exact to the model, stalls at random cycles | all bench runs pass | sign-off `bench` |
| tile outline | square, 58 % starting utilization | 97.74 um square, 57.9 % | tile-r1 |
| top outline | height at most 1.3 x width, 52 % | 514.08 x 656.91 um (1.278), 52.0 % | top-r1 |
| SLVT share | at most 32 % of cells per level | tile 18.2 % placed; top 4.0 % of 35,050 cells routed (`scripts/vt_share.tcl` on top-e14's final database) | tile-r1, top-e14 |
| clock insertion | 595 ps from the top's pin, tiles included; tile pins at most 380 ps | flat timing script on top-e14's final views: 468.3 to 561.5 ps at SS over 76,601 sinks, met (top-e13: 559.1 ps); tile pins 367.8 to 388.8 ps in top-e14's final stage report, over the plan's 380 ps at the latest tiles; the tile's own clock tree paths 111.1 to 160.1 ps at SS from its view (plan: 165 ps) | flat-e14, top-e14, tile-s2 |
| clock skew | 100 ps | tile 45 ps (sign-off); flat 93.2 ps at SS and 83.9 ps at FF on top-e14's final views, met; sign-off's own figure at the top 74.6 ps | tile-r2, flat-e14, top-s7 |
| stall into every tile | positive slack at SS and FF | flat, through the tiles' stall pins to their clock-gate enables: setup +210.1 ps at SS, hold +109.3 ps at FF at worst, every tile positive; the flat run passes | flat-e14 |
| static IR drop | 1.0 % tile, 2.0 % top | tile 0.23 %, top 1.08 % (7.5 mV) | tile-r2, top-s6 |
| power (workload, TT) | reported | tile 10.35 mW (10.02 mW with the flow's own tree, tile-c28); top 249.3 mW with each tile at its own 10.02 mW and the SRAMs at their stated estimates | tile-r2, tile-c28, top-s6 |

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
A whole sign-off run of the top takes about 2 h 40 min and up to 38 GB of
memory (run top-s1), so run nothing large beside it.

`make` redoes a stage only when the content of its inputs changes. Every stage
writes its database and reports under `build/`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, streams, registers, resets and what happens where requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review of the plan and the runs that cover each finding
- `runs/`: the table of runs and a record of each run that decided something

## Status

- The tile is routed with no router marker (run tile-r2) and passed every
  check of a whole sign-off run on it (setup +34.0 ps, hold +7.9 ps, IR drop
  0.23 % against its 1.0 %, no judged DRC marker), again with the bench as it
  now stands (run tile-s1). Its row of `runs/signoff.csv` comes from run
  tile-s1. On a new machine whose build folder started empty, the tile was
  built again from the committed flow to the same figures, and the top's
  synthesis came out byte-identical whether the tile's views were those of
  its placement or of its routed layout.
- The top's clock is a trunk of the project's own (`flow/top/clock.tcl`): a
  repeater spine from the clock pin, an H to the four tile rows, one pin
  buffer a tile, tap buffers for the top's registers, stock trees below the
  taps, and delay chains that balance every group to the latest (runs top-c1,
  top-c2). After the tree, on placement parasitics: WNS -8.4 ps, hold +7.4 ps.
- Global routing by congestion alone put the repair buffers' long nets on M2
  and lost up to 340 ps in them (top-g2, WNS -260.2 ps); resistance-aware
  layer assignment gives WNS -28.6 ps and hold -16.5 ps (top-g4).
- The trunk's first rule drew its wires at twice the layers' widths, which the
  kit's width tables do not allow: detailed routing (top-r2) stopped at about
  200 markers, 195 of 201 rect-only. At the layers' own widths with wide
  spacing, the top routes in 2 h 16 min with 1 marker left (top-r3).
- The trunk named its nets as their driving cells, and OpenSTA read the
  extracted SPEF with 461 drivers partly annotated, the trunk's among them:
  the ECO's first attempt read the tile pins 160 to 171 ps early. The ECO now
  renames those 477 nets before it extracts. Routing its repairs with the
  other wires kept gave 2.1 million markers in the first pass (top-e1); it
  now routes the whole top again (top-e2: WNS -24.6 ps, hold -9.4 ps, 1
  marker).
- Repairing to wider margins (top-e3: 30 ps setup, 20 ps hold with setup
  violations allowed) left no router marker, but hold chains of up to seven
  buffers on the `wgt_data` inputs, moved by the legalizer, cost 57 ps of
  setup after routing. The ECO now repairs setup first, lets a hold buffer in
  only where 20 ps of setup stays, and repeats the repair on the legalized
  places, after a slew and capacitance repair. Run top-e5 did so and read
  worse after routing (WNS -124.8 ps, hold -14.5 ps, 0 router markers), at
  the readout's `res_data` registers behind the slew repair's wire buffers.
  The cause was in every ECO run so far: the ECO read the extracted SPEF but
  made no estimate, so OpenROAD timed every net that the repair made or
  changed with no wire at all (warning EST-0027). The ECO now makes the
  placement estimate, reads the extraction over it, and estimates the nets
  of moved cells after each legalization (run top-e6).
- Sign-off on top-e3 (run top-s1) found 4 wire ends missing from the GDS, at
  M2 paths whose last segment is 3 nm long; router-rule and DRC markers
  (30,191 M2 minimum-area among them), because the ECO wrote its database
  after extraction, which drops the router's patches; and 1020 pins over the
  slew limit, because the ECO repaired timing alone. The top's DEF is now read
  with KLayout's joined paths, the ECO writes before it extracts and repairs
  slew and capacitance first: on top-e6 (run top-s2) routing, DRC and LVS are
  clean and 236 slew pins remain, on long routed nets.
- Setup on top-e6 misses by 55.4 ps into the SRAMs' write data and by 51.2 ps
  at the `res_data` outputs, both at the end of long wires behind the ECO's
  slew buffers. The ECO routed its own nets globally without the resistance
  awareness of the routing stage: its nets of 100 to 300 um ran 1.41 times
  their span, 30 % on M2, at 49 ohm per um of span against 28 for the
  stage's. And 159 of the 236 slew pins are on the tiles' result nets, which
  run through the channels between the tiles on M2 and M3 and which the slew
  repair left because its own estimate of them passed. Run top-e7 routes the
  ECO's nets by resistance and buffers those nets in a second pass: setup
  -29.0 ps, the SRAM paths met and 4 result-net slew pins left, but hold
  -14.9 ps, because its nets went to M6 and M7 and came out faster than the
  hold repair's estimate, and 302 scan enable pins over the slew limit on 11
  nets that the router took up to twice as far. Run top-e8 repairs hold on
  the upper layers' wire: setup -26.5 ps at 7 endpoints (the readout and
  `res_data` outputs), hold -6.5 ps at 3 `act_data` inputs, and 327 slew
  pins, 287 of them on the scan enable nets, read in OpenSTA at SS. No
  sign-off run has been made on top-e7 or top-e8.
- A second ECO round (run top-e9) starts from the first round's routed
  database and repairs on its extraction. Sign-off on it (run top-s3) is
  OPEN on two checks: output setup -40.0 ps at 2 `res_data` outputs, with
  every other setup and hold item met (hold +4.1 ps), and 283 slew pins, on
  10 scan enable nets of the round's own slew buffers that the router took
  130 to 341 um over boxes of about 18 x 45 um. The worst output path starts
  on a net of 109.3 um for loads 22.8 um away (28.4 um in top-e8). Cause: an
  ECO session reads a routed database, and its incremental global router
  then starts with no usage (0.15 % in its congestion table), so the nets it
  routes again get guides through full regions. The ECO now takes every
  wire off and routes every net globally before its incremental session
  (21 min 41 s on top-e9's layout, no overflow); no ECO has run with it.
- The input and output budgets count from the mean clock arrival, and the 5 %
  derates on about 550 ps of insertion separate the launch and capture clocks
  of a port path by up to about 100 ps, which leaves a narrow window for the
  `wgt_data` inputs.
- The tile's clock tree stage builds the project's own tree
  (`flow/tile/cts.tcl`). Its slow view gives clock tree paths of 111.1 to
  160.1 ps (stock tree: 141.2 to 199.0 ps), inside the plan's 165 ps, and a
  whole sign-off run on it passes every check (run tile-s2: SIGNOFF PASS,
  setup +9.6 ps, hold +8.1 ps, 10.02 mW). Its rows of `runs/signoff.csv`
  come from that run.
- The top on that tile: the far tiles of each row had set the clock tree's
  balance target, because their pin buffers stood at the spine's edge and
  drove the wire across the near tile. The buffers now stand beside the
  pins, fed by two row nodes a row (trials top-c6a, top-c6b). The flat
  estimate at global routing fell from 509.5 to 617.1 ps (run clean-1) to
  485.9 to 579.7 ps, and detailed routing (run top-r4, 12 threads, 1 h 14 min)
  left 0 router markers. On top-r4's extraction the tile pins arrive at 351.0
  to 371.5 ps, under the plan's 380 ps, and the sinks span 452.1 to 564.2 ps,
  112.0 ps against the 100 ps skew limit, because the gated trees' own leaves
  spread by up to 49 ps. The ECO now delays every sink more than 85 ps
  before the latest (24 delay buffers for the tiles, 5 for the early sinks).
  After the first round's routing (run top-e11) the sinks span 481.2 to
  563.1 ps (81.9 ps), but setup reads -106.8 ps at the `res_data` outputs
  and 635 pins are over the slew limit, 457 of them scan enable pins.
- Both misses came from placement and repair, not from the ECO's routing.
  The fences move their registers into their boxes after global placement
  and left the unfenced logic behind: the inverter between `res_data[44]`
  and its port stood 140 um away. The placement stage now places every
  unfenced cell again around the fenced ones (run top-p8: `res_data` chains
  from a median of 343.3 um to 36.0 um, placement WNS -84.0 to -40.4 ps,
  global routing TNS -357.4 to -11.2 ps, a third of the time, and 29 % less
  wire). The ECO now moves a repair buffer that drives 8 or more loads from
  over 15 um away to its loads (183 buffers on top-e11's layout, 116 of them
  on scan enable nets, whose routed nets were 100 to 242 um long), and
  decides a round with nothing to repair before its global routing.
- Detailed routing of top-p8's layout (run top-r5) did not converge (71
  markers after 19 passes), because the result band's registers piled up on
  the band's edge (two 10 um bins at 98 and 99 % of their area). The band's
  members are now spread over it (trial top-p9: no bin over 70 %), but the
  chain stitching then gives two top-row tile chains a first flop in the
  band, a hop that misses setup by up to 109.4 ps in the flow's timing and
  needs a change in the stitching (not made; global routing repaired that
  path, and sign-off times scan inputs in shift mode at 10 ns). Run top-r6
  built top-p9: global routing at WNS -1.3 ps, and detailed routing with no
  marker after 8 passes in 55 min.
- The ECO's two rounds on top-r6 (run top-e12) ended with no router marker,
  WNS -15.7 ps, hold -12.0 ps, 96 pins over slew or capacitance limits
  (top-e11: 635) and a clock spread of 83.1 ps on estimates. Sign-off on it
  (run top-s4) is described at the top of this file. The slew and timing
  misses move from round to round: each round takes every wire off and
  routes every net again, and nets that it did not repair come back on other
  layers (`tile_results[52]`: 40.5 um on M2 after the first round, 141.8 um
  after the second, for the same 202 um of wire). The clock pin slew comes
  from the tree builder, which gave the aligner's gated clock leaves of up
  to 130 um against its 40 um cluster diameter.
- The ECO now saves every net's global routing guides before its own global
  routing and gives them back to every net whose pins a round leaves alone,
  so that the detailed router keeps those nets on their layers; register
  clock pins over 75 ps at SS move to a leaf buffer of their own (five of
  the aligner's registers on top-r6). Its two rounds on top-r6 (run top-e13,
  58 and 59 min) end at WNS +7.2 ps, hold +4.6 ps and 2 slew pins (top-e12:
  -15.7 ps, -12.0 ps, 96 pins), with a clock spread of 78.3 ps on estimates.
  Sign-off on it (run top-s5) passes setup, hold and clock slew and leaves
  the two slew pins open, on nets from `u_tile_03`'s result outputs whose
  unchanged wires read 12.7 and 5.7 fF more capacitance after the second
  round's routing. The ECO's tile balance lets the tile clock pins reach
  386.5 ps, over the plan's 380 ps; the flat estimate is 546.6 ps against
  595 ps.
- The two pins that top-s5 left came from the second round's own routing:
  it buffered the tile result net `tile_results[460]` at its tile output,
  and the detailed router, routing every net again on the kept guides, put
  `tile_results[440]` on the freed tracks between two other result nets, so
  that its coupling rose from 9.5 to 26.8 fF on unchanged wire; a 10 % slew
  margin does not cover such a rise. A third ECO round (run top-e14, 72 min,
  37.7 GB) buffered both nets at their tile outputs with BUFx16f cells and
  ended at WNS +23.8 ps, hold +7.2 ps, no slew pin and no router marker.
  Sign-off on it (run top-s6) failed only on the electrical row of
  `signoff/pending`, which had nothing left under it; the whole run again
  with the row removed (run top-s7, 3 h 6 min) reads SIGNOFF PASS with the
  same figures. Sign-off's DRC deck
  runs on a draw of the top's 10 um windows (687 of 3,432 in both runs),
  as the tool does for a die of this size; the other windows were not
  checked by it.
- `make signoff` from a clean checkout has not been run through the top. Run
  clean-1, from a clean clone of the commit that switched the tile to its own
  clock tree, rebuilt the tile to tile-c28's figures exactly and built the top
  to global routing; its build folder carried on with runs top-c6a to top-r4.
  Run clean-2, `make signoff` in a clean clone of commit `1e35c92` with an
  empty build folder, rebuilt the tile and the top to global routing: the
  tile's final database, netlist, Liberty views and LEF, and the top's
  synthesized netlist and its floorplan, placed, tree and global routing
  databases came out byte-identical to the build of top-e14; the tile's GDS
  differs only in the dates of its library and structure records, and its
  SPEF in its date line. It ran beside sign-off run top-s6, and the kernel's memory killer
  ended it at the start of the top's detailed routing; the rest (detailed
  routing, three ECO rounds, the final stage, both sign-off runs and the
  scripts, about 7 h alone on the machine) has not run.
- The project's flat timing on top-e6's routed views (run flat-e6) fails:
  setup -55.4 ps at SS on the path that sign-off also finds, hold -9.6 ps at
  SS and -4.6 ps at FF in shift mode on `act_data` inputs (which sign-off,
  with the tiles' views, passes by +0.6 ps: the flat session counts the
  budget from another register near the mean clock arrival, 10.2 ps
  earlier), and the clock reaches the registers up to
  632.1 ps at SS against 595 ps (skew 95.0 ps). The stall has +67.3 ps of
  setup and +144.8 ps of hold into the tiles at worst. On top-e8 (run
  flat-e8) functional hold is met flat, setup misses by 32.2 ps on a scan
  input into a tile, shift hold by 16.3 ps on `act_data`, and the clock
  reaches 633.9 ps. On top-e9 (run flat-e9): functional hold met, setup
  -32.5 ps on the same scan input, shift hold -6.4 ps at SS and -0.2 ps at
  FF, the clock up to 633.3 ps with 96.2 ps of skew, and the stall +71.9 ps
  of setup and +110.9 ps of hold at worst. On top-e12, with the tile's own
  clock tree (run flat-e12), the flat timing passes: setup +5.2 ps at SS,
  hold +12.4 ps at SS and +10.9 ps at FF in function and +13.9 ps and
  +4.9 ps in shift, the clock at 480.5 to 576.1 ps at SS with 95.5 ps of
  skew, and the stall +155.3 ps of setup and +104.7 ps of hold at worst.
  On top-e13 (run flat-e13) it passes again: setup +7.2 ps at SS, hold
  +11.6 ps at SS and +11.3 ps at FF in function and +21.0 ps and +7.3 ps in
  shift, the clock at 468.3 to 559.1 ps at SS with 90.8 ps of skew, and the
  stall +181.9 ps of setup and +128.5 ps of hold at worst;
  `runs/stall_slack.rst` now comes from that run.
- The scan shift simulation passes on the routed netlists of top-e6 and the
  tile (33 and 2 chains, run flat-e6), once the script left the routed top's
  five million unconnected fill and tap cells out of the Verilator compile.
  On top-e12 and the tile with its own clock tree it first failed, because
  that tree uses clock gates of six sizes that had no model; with models of
  every ICG size (the kit's Liberty gives all ten the same state table) it
  passes on all 33 top chains and both tile chains.
- On top-e13's final netlists the scan shift simulation passes on all 33 top
  chains and both tile chains, and the four-state check passes (4 of 4). On
  top-e14's final netlists both pass again (33 and 2 chains, 4 of 4), and
  the top's SLVT share is 4.0 % of 35,050 cells.
- The flat timing on top-e14 first ran beside sign-off run top-s7: the
  kernel's memory killer ended its sessions at 7.9 to 13.8 GB each, and the
  script reported FLAT TIMING FAIL with a failed session for each mode and
  corner; started again one session at a time, its first session was killed
  the same way and the run was stopped. Alone on the machine after top-s7
  (run flat-e14, 1,623 s) it passes: setup +9.7 ps at SS, hold +17.3 ps at
  SS and +11.3 ps at FF in function and +21.1 ps and +7.2 ps in shift, the
  clock at 468.3 to 561.5 ps at SS with 93.2 ps of skew, and the stall
  +210.1 ps of setup and +109.3 ps of hold at worst; `runs/stall_slack.rst`
  now comes from that run.
- Tools: `signoff` 1.6d shifts only the scan chains in shift mode and does not
  search that mode for crossings, so the resets' crossing entries hold for the
  functional mode alone.
- The bench sees the design only at its ports, so stalls in each cycle of a
  step are reached by construction and not observed.
- The bench run `test=exact` brings every bit of Y to the results, and the
  mutant checks catch 30 of 30 mutants at each level. A job of 16,385 windows
  on the smallest layer (case `m1`, run `test=long` in an extra bench of the
  top) catches the top's window count mutant, so 19 of 20 control mutants of
  the top are caught (run top-m3). The extra bench is left out at a release,
  where the design's own bench catches 18 of 20. The other control survivor
  is a reset value in one tile that, by the reasoning in `runs/mutants.rst`,
  no output of the top can show. The tool's proof of it did not finish.