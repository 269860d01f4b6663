# Araucaria-MRU

The multicast replication unit (MRU) of a 128-link fabric element: eight
51.2 Gb/s links, one 256-bit cell per link per cell clock. It checks each
cell's CRC-32, looks up the fanout of its multicast group, stores the cell
once and sends one copy to every output link in the fanout with a rewritten
header and a new CRC. It is built in ASAP7 with an 800 MHz core clock, a
400 MHz configuration clock and a 200 MHz cell clock, as a top level
(`mru_top`, 16 register-file macros) over four hardened port partitions
(`mru_port`, one group-table SRAM each).

![mru_top placed](runs/mru_top_place.png)

The top level after placement (run top-place): the four partitions in a row
on the south edge, the cell banks and descriptor stores in the strip above
them, the PLL keep-out in the northeast corner.

## Status

The design is **not signed off**. RTL, testbench, reference model,
constraints for both modes, synthesis and both levels' placement exist and
are exercised in CI. Clock trees, routing, GDS, hand-off views and the full
`signoff run` of either level have not been run yet; RTL is not frozen.

Closed: full-size RTL of both levels; a self-checking bench of twelve runs
that all pass, with mutants in CI; the sizing parameter (`EGRESS_DEPTH` = 4);
both levels placed on the designed floorplan at the specified clocks with
no setup violation at SS; SDC for `func` and `shift` at both levels that
`signoff run --early` accepts.

Open: clock tree synthesis (insertion, skew, crossing arrivals, the gated
branches of review R5), hold repair and the hold measurement at the link
inputs, routing, antennas, fill and GDS, partition views written one corner
per session, the top built on them, power and IR, DRC and LVS, flat timing,
gate-level and scan-shift simulation, the divider-phase netlist simulation
(review R4), coverage, and the project scripts for insertion, skew, crossing
arrivals, SLVT share and utilization across levels. None of these has a
result yet.

## Targets and results

Figures from placement are setup at SS with 5% OCV, ideal clocks and
placement parasitics; SRAM timing rests on typical-only views and is an
estimate. Commits and runs are listed in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| link rate, copies per output per cell clock | at least 1000 per mille | 1000 | 7438d6d, bench `test=workload` |
| latency, rx port to first copy, uncontended | at most 9 cell clocks | 7 | 7438d6d, bench `test=workload` |
| mutants caught, whole draw / control logic | 26 of 30 / 14 of 20 | 29 / 17 | 7438d6d, mutants |
| placed instances, all levels | about 121,000 | 122,425 (no taps) | 079ae8e and 2e593e3, port-d4 and top-place |
| setup at SS, clk_core, partition (placement) | WNS at least -62 ps at this stage | 0 (worst slack +127 ps) | 079ae8e, port-d4 |
| setup at SS, clk_core, top (placement) | WNS at least -62 ps at this stage | 0 (worst slack +4.5 ps) | 2e593e3, top-place |
| partition utilization | about 65% (plan) | 66.3% | 079ae8e, port-d4 |
| SLVT share | at most 28% of instances | 0.4% (partition), 0.1% (top) | port-d4, top-place |
| scan chains, partition | about 1,000 flops a chain | 4 chains: 888, 888, 886, 1,082 | 079ae8e, port-d4 |
| setup and hold, both modes, all corners, routed | no violation | not run | |
| clock insertion (core 600, cell 700, cfg 420 ps) and skew (100, 80 ps) | as stated | not run | |
| crossing arrival difference, SS and FF | at most 100 ps | not run | |
| static IR drop (1.0% partition, 1.5% top) | as stated | not run | |
| dividers in phase after reset and shift (netlist) | shown | not run | |
| utilization of the top's core, all levels | 52% | not measured | |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, `signoff run --only lock,design,bench`
and then mutants on `mru_top`, the partition's flow through placement with
its floorplan and scan check, and `signoff run --early` on the placed
partition and on the top's synthesized netlist.

Other targets: `make mru_port-place`, `make top-place` (the partition's views,
then the top through placement), `make mru_port-check-floorplan`,
`python3 model/mru_model.py --scenario line-rate`. The top's placement is not
in CI yet, and its floorplan check has not been run (runs/top_place.rst).

## Tools

The installed `signoff` command is the project's sign-off; only its
`SIGNOFF PASS` is a sign-off. The flow needs OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, KLayout with Python, and Python 3 with pytest (installed by
`.ci/run`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: `mru_pkg`, common wrappers, `port/` (partition), `top/`, `models/` (register-file simulation models) |
| tb/ | top-level testbench |
| model/, tests/model/ | reference model and its tests |
| constraints/ | SDC by level and mode (`func`, `shift`, flow, views) |
| flow/ | synthesis settings and the project's OpenROAD stages for both levels |
| scripts/ | floorplan and scan check |
| signoff/ | sign-off configurations and the specification's locked limits |
| doc/ | specification, interface manual, timing, flow, design review |
| runs/ | runs table, run records, layout pictures |
