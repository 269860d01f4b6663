# Araucaria-MRU

The multicast replication unit (MRU) of a 128-link fabric element: eight
51.2 Gb/s links, one 256-bit cell per link per cell clock. It checks each
cell's CRC-32, looks up the fanout of its multicast group, stores the cell
once and sends one copy to every output link in the fanout with a rewritten
header and a new CRC. It is built in ASAP7 with an 800 MHz core clock, a
400 MHz configuration clock and a 200 MHz cell clock, as a top level
(`mru_top`, 16 register-file macros) over four hardened port partitions
(`mru_port`, one group-table SRAM each).

![mru_port routed](runs/mru_port_final.png)

The routed partition `mru_port`, M2 to M6 (run port-r1): the group table on
the east edge, the link pins along the south edge. The routed top, M2 to M7,
is in runs/mru_top_final.png (run top-r5, release run of commit 4cf440a).

## Status

The design is **not signed off**. The first full pass has run from end to
end: `make signoff` on a clean checkout of commit 4cf440a built both levels
to GDS, ran `signoff run` on both in both modes at SS, TT and FF, and ran the
project checks (the release run, recorded in runs/first_pass.rst). The
partition's verdict is OPEN (slack and electrical, listed in
`signoff/pending`); the top's verdict is **FAIL**: rtl, structure,
crossings, ir, drc, lvs, slack, clocks, electrical and record fail, each
listed in `signoff/pending` with its figure, most with no cause analysed
yet. The top's GDS differs from its database in 80,318 cell placements, so
its DRC and LVS say nothing yet about the layout itself.

RTL freeze: the RTL is frozen from commit 6151e7a on. The only RTL change of
this pass was the clock mux, which now instantiates one AO22 cell on the
clock path. Measured area at freeze: the routed partition holds 22,978
cells in 3,674.8 um2 (sign-off, run port-r1), grown 12.6% from its scan
netlist; the top holds 45,050 cells in 6,036.9 um2 after its tree and hold
repair (run top-r1). All levels' cells and the 20 memories measure 58.3% of
the first outline (319.2 x 133.1 um), so the outline is now set from 52% of
the measured area: 335.2 x 139.6 um (run top-r2). After freeze an RTL change
needs a reason from a report, a review or a failing test.

Closed in this pass: the flow after placement at both levels (clock tree,
hold repair a corner a session, global and detailed routing, extraction,
GDS, the partition's views a corner a session from its final database);
the top's scan chains (six, from scan port 16); coverage in CI (99.8% of
lines, 99.4% of branches); the partition's mutants (29 of 30, 20 of 20);
the project's timing scripts and netlist simulations, each seen to fail on
a bad input; `make signoff`.

Open, with the reason:
- Top sign-off (run top-r5): the GDS and database disagree (merge of the
  partition's GDS suspected); func setup -72.8 ps at SS on 95 scheduler
  paths; hold -28 ps at FF into the descriptor-store memories and down to
  -51 ps in shift mode; clock slew up to 174 ps against 60 ps at TT; static
  drop 1.52% / 1.77% against 1.5%; 64 registers that the rtl check finds
  different; unread AXI inputs and scan crossings not listed in the
  configuration.
- Partition sign-off misses (signoff/pending): one setup path from a scan
  port in func mode (-30 ps at SS), hold in shift mode on 286 link inputs
  (-17 ps at FF), slew on 372 pins of 66 nets, nine ports without a buffer.
  An ECO stage (`flow/common/eco.tcl`) repairs all four on the routed
  database with timing equal to sign-off's, but its first run did not route
  (run port-eco1), so it stands outside the chain to `final`.
- Project checks that miss (run top-r5): the partition's own insertion,
  238.7 ps (clk_core) and 290.2 ps (clk_cell) at SS against 220 ps; chip
  skew 148.1 / 155.1 ps against 100 ps; utilization 54.0% against 52%;
  flat timing (the same setup and hold paths as the top's sign-off); the
  four-state run on the netlists, where `scan_out` is unknown in func mode
  because each chain ends on a flop without reset.
- Placed instances: 22,978 per partition and 44,432 at the top, 136,344 in
  all against the planned 121,000; hold buffers are most of the growth.

## Targets and results

Sign-off figures are from `signoff run` on the routed partition (run
port-r1, flow of commit 57a2a2b, bench of 6151e7a, reproduced by the release
run of 4cf440a) and on the routed top (run top-r5, release run of 4cf440a);
"script" figures from the project's own checks. Runs are listed in [runs/runs.rst](runs/runs.rst)
and recorded in [runs/first_pass.rst](runs/first_pass.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| link rate, copies per output per cell clock | at least 1000 per mille | 1000 | 6151e7a, bench `test=workload` |
| latency, rx port to first copy, uncontended | at most 9 cell clocks | 7 | 6151e7a, bench `test=workload` |
| coverage, lines / branches (top) | 90% / 90% | 99.8% / 99.4% | 6151e7a, coverage |
| mutants caught, top: whole draw / control logic | 26 of 30 / 14 of 20 | 29 / 17 | 6151e7a, mutants |
| mutants caught, partition | 26 of 30 / 14 of 20 | 29 / 20 | 6151e7a, port-r1 sign-off |
| partition setup, func, SS / TT / FF | no violation | -30 / +72 / +129 ps (one scan-port path misses) | port-r1 sign-off |
| partition hold, func, SS / TT / FF | no violation | +21 / +11 / +2 ps | port-r1 sign-off |
| partition hold, shift, SS / TT / FF | no violation | -2 / -9 / -17 ps (miss) | port-r1 sign-off |
| partition routing, DRC | no violation | 0 router violations, 0 DRC on 36 of 64 windows | port-r1 sign-off |
| partition static IR drop | at most 1.0% | 0.44% | port-r1 sign-off |
| partition power (workload) | no limit | 14.0 mW | port-r1 sign-off |
| partition insertion at SS, own | 220 ps | 239 ps clk_core, 290 ps clk_cell (miss) | port-r1, script |
| partition skew, clk_core / clk_cell | 100 ps | 24 / 32 ps | port-r1, script |
| crossing arrival difference, partition, SS / FF | at most 100 ps | 74 / 47 ps | port-r1, script |
| top insertion clk_core / clk_cfg / bridge registers, SS | 600 / 420 / 520 ps | 315 / 244 / 252 ps | top-r1 tree, script |
| top crossing arrival clk_core and clk_cfg, SS / FF | at most 100 ps | 8 / 9 ps | top-r1 tree, script |
| chip skew clk_core / clk_cell (top plus partition), SS | 100 ps | 148.1 / 155.1 ps (miss) | 4cf440a, top-r5, script |
| scan flush | every chain | partition 4 chains, top 22 chains, both routed: pass | 4cf440a, top-r5, netsim |
| dividers in phase after reset and shift (netlist) | shown | pass, 7 resets and 6 shifts | placed levels, netsim |
| four-state, no control output unknown after reset | shown | RTL pass; netlists fail on `scan_out` | netsim |
| SLVT share | at most 28% of instances | 0.3% | port-r1 and top-r1, script |
| utilization of the top's core, all levels | 52% | 54.0% (miss by 2.0 points) | 4cf440a, top-r5, script |
| placed instances, all levels | about 121,000 | 136,344 (partition 22,978 x 4, top 44,432) | 4cf440a, top-r5, script |
| top global route overflow | 0 | 0 (M2 to M7 at most 38.5% used) | 5dfe4de, top-r4 |
| top setup, func, SS | no violation | -72.8 ps, 95 endpoints (miss) | 4cf440a, top-r5 sign-off |
| top hold, func, TT / FF | no violation | -5 / -28 ps (miss) | 4cf440a, top-r5 sign-off |
| top hold, shift, SS / TT / FF | no violation | -51 / -45 / -40 ps (miss) | 4cf440a, top-r5 sign-off |
| top routing | no violation | 0 router violations | 4cf440a, top-r5 |
| top DRC and LVS | no violation | GDS cells differ from the database; LVS not traced (miss) | 4cf440a, top-r5 sign-off |
| top static IR drop | at most 1.5% | 1.52% VDD, 1.77% VSS (miss) | 4cf440a, top-r5 sign-off |
| flat timing, both levels | no violation | func SS setup -72.8 ps, FF hold -28.0 ps (miss) | 4cf440a, top-r5, script |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, `signoff run --only lock,design,bench`,
coverage and mutants on `mru_top`, the partition's flow through placement
with its floorplan and scan check, the scan flush of the placed partition,
the four-state run of the RTL, and `signoff run --early` on the placed
partition and on the top's synthesized netlist.

Sign-off: `make signoff` builds both levels from RTL to GDS (the release
run of 4cf440a took about five hours on 8 threads a tool, beside other runs), runs `signoff run` on
`mru_port` and then `mru_top`, both modes and every corner, and then the
project checks (`make project-checks`: `timing`, `timing-negative`, the
`netsim-*` runs and their negative tests). It stops with a failure while any
of them fails.

Hand-off: `make handoff` writes the views for chip integration (GDS, netlists,
SPEF, abstracts, timing models, the constraints of both modes and the pin
order files) to build/handoff, with a manifest of each file's mode and
corner (Implementation flow, Hand-off views).

Other targets: the ECO rounds `make -f flow/mru_port/flow.mk mru_port-eco`
(outside the chain to `final`, see doc/flow.rst), `make mru_port-gds`, `make mru_port-views`, `make
mru_top-gds`, `make mru_port-check-floorplan`, `make mru_top-check-floorplan`,
`make timing`, `make netsim`, `python3 model/mru_model.py --scenario
line-rate`.

## Tools

The installed `signoff` command is the project's sign-off; only its
`SIGNOFF PASS` is a sign-off. The flow needs OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with Python
(`$PYTHON_EXE`), and Python 3 with pytest (installed by `.ci/run`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: `mru_pkg`, common wrappers, `port/` (partition), `top/`, `models/` (register-file simulation models) |
| tb/ | top-level testbench |
| model/, tests/model/ | reference model and its tests |
| constraints/ | SDC by level and mode (`func`, `shift`, flow, views) |
| flow/ | synthesis settings and the project's OpenROAD stages for both levels |
| scripts/ | floorplan and scan check; `timing/` (insertion, skew, crossings, SLVT, utilization, flat timing); `sim/` (scan flush, divider phase, four-state) |
| signoff/ | sign-off configurations and the specification's locked limits |
| doc/ | specification, interface manual, timing, flow, design review |
| runs/ | runs table, run records, layout pictures |
