# Araucaria-MRU

The multicast replication unit (MRU) of a 128-link fabric element: eight
51.2 Gb/s links, one 256-bit cell per link per cell clock. It checks each
cell's CRC-32, looks up the fanout of its multicast group, stores the cell
once and sends one copy to every output link in the fanout with a rewritten
header and a new CRC. It is built in ASAP7 with an 800 MHz core clock, a
400 MHz configuration clock and a 200 MHz cell clock, as a top level
(`mru_top`, 16 register-file macros) over four hardened port partitions
(`mru_port`, one group-table SRAM each).

![mru_top routed](runs/mru_top_final.png)

The routed top `mru_top`, M2 to M7 (run top-r10b): the four partitions in a
row on the south edge, the 16 memories on the north edge, the PLL keep-out
at the northeast corner. The routed partition is in
runs/mru_port_final.png (run port-r1).

## Status

The design is **not signed off**, and release 1.0 has not been declared.
The first full pass (`make signoff` on a clean checkout of 4cf440a, runs
port-r1 and top-r5) left every miss in `signoff/pending`, and the closure
pass takes them class by class (runs/closure.rst). No `make signoff` of a
clean checkout has run since d2b98da (run full-d2b98da, which signed off
nothing: the partition failed on slew and the top's routing was killed for
memory). The figures since come from experimental runs on copies of routed
databases, each named in the table with its commit.

The ECO rounds are now the last stages of the top's chain (doc/flow.rst,
Implementation flow); in the partition their patch routing did not
converge (runs port-r4 and port-r6), so the partition's chain ends at its
detailed routing as before. On the routed top of
run top-r9 they closed the top's own sign-off (run top-r10b, on port-r2's
partition views): setup +10.7 ps at SS (top-r9: -57.1 ps on 121 endpoints),
hold, slew, clocks, IR, DRC, LVS and every other check pass; the verdict
is FAIL only on four pending rows that nothing fails under any more (now
removed), and open on `levels` (no partition run has passed) and `record`.
A clean run of the chain has not been made: the rounds changed after
top-r10 (placement estimates for nets without wires, registers kept). A
`make signoff` of a clean checkout of 12edf79 was begun (run full-12edf79)
and had built the partition to its GDS and views (its detailed routing
repeated port-r3's pass for pass, 51 minutes at 14 threads) and was running
the partition's sign-off beside the top's first stages when this was
written; it has no result yet.

RTL freeze: the RTL is frozen from commit 6151e7a on, and an RTL change
needs a reason from a report, a review or a failing test. Since then the
clock mux became one AO22 cell on the clock path; the bridge's error
counters became packed arrays (commit 8973f89, for the rtl check; no change
of function); and for the top's worst setup paths each input and the
scheduler count the slot phase on their own counter and the scheduler
registers each input's class preference (commit 482409b, reviewed again as
rows E1 to E6 of the design review; bench, mutants and four-state runs
pass). The outline was set at freeze from 52% of the measured areas, 335.2 x
139.6 um of core (Specification, Outline).

Closed in the closure pass:
- The top's GDS matches its database: the merge had lost the RVT and SLVT
  LEFs and placed those cells one row low (run top-r5-gds). The top's DRC
  and LVS now pass (run top-r6), after filler cells replaced the placement
  blockages beside the clock mux, whose n-well reached no tap.
- The rtl check: synthesis had widened the bridge's unpacked counter arrays
  into memory words whose names the check paired with other RTL bits; with
  packed arrays the check passes (run rtl-packed).
- The top's structure and crossings checks, with the unread AXI address and
  protection bits allowed and the partitions' `cell_rst_n` and `scan_in`
  pins declared.
- Hold in shift mode: two stages repair it with the shift constraints at SS
  and FF. The partition went from -17 ps on 286 endpoints to -2.7 ps on 2
  (run port-r2).
- Slew: repair with margins cut the partition's misses from 372 pins to 48
  (run port-r2) and the top's from 197 to 8 (run top-r6).
- `scan_out` is gated with `scan_mode`, so the netlists drive it low
  outside scan mode as the RTL does.
- The hand-off views (`make handoff`), the pin order files that the
  floorplan reads and the check holds, the integration manual, the
  interface manual's outcomes for simultaneous requests, and bench checks
  for each of them.

Closed since, with run full-d2b98da on the partition:
- Partition hold in both modes at every corner (+3.5 ps at FF in shift, the
  worst), every port buffered, own clk_core insertion 218.9 ps, clocks and
  IR drop (0.42%) pass; the FF hold stage after global route did this.
- A partition's own clk_cell insertion share is re-derived as 320 ps, the
  clk_core share plus the 100 ps by which the specification's clk_cell
  target exceeds clk_core's (Specification, Floorplan and clocking); the
  partition's 256.0 ps meets it.
- The top's setup, as far as an estimate before detailed routing shows: the
  RTL change takes the functional setup estimate on the global-route
  database from -104.0 / -3,209.7 ps (worst / total, run top-r7) and -39.0
  / -677.2 ps (full-d2b98da) to -9.3 / -9.3 ps (run top-r8). Routed (run
  top-r9) it missed by 57.1 ps, until the ECO rounds (below).

Closed since, with the ECO rounds on copies of routed databases (runs
top-r10 and top-r10b, runs/closure.rst):
- Top setup at SS: +10.7 ps at sign-off (-57.1 ps in top-r9), the fourth
  attempt; the rounds repair setup on the extracted routed wires, which the
  global-route estimate had missed by about 45 ps.
- Top slew (0 pins over, worst 0.306 ns), clock slew at register pins
  (31.2 ps at TT against 60), static IR (0.85% VDD, 0.74% VSS against 1.7%),
  hold in both modes at every corner.
- Chip skew at SS, clk_core 66.7 ps and clk_cell 34.3 ps (164.0 and 160.6 in
  top-r6), the top's own clk_core skew 42.7 ps, utilization 53.59% (1.6
  points from 52%), 135,274 placed cell instances, and the four-state run of
  both netlists (`scan_out` known in func mode) (project scripts, with
  port-r2's partition).

Open, with the reason:
- Partition slew and setup: run port-r3 misses setup by 18.7 ps on 10
  endpoints (`cfg_request` behind three fanout buffers in series) and slew
  on 71 pins (x1 scan flops and one gate driving long routed nets). The ECO
  rounds repair both on the round's timing (+16.7 ps), but their patch
  routing of the partition did not converge (runs port-r4 and port-r6 were
  stopped after five passes at 8,596 and 6,514 violations). A setup repair
  in the slew stage left `cfg_request` where it was (-29.0 ps in the func
  estimate before and after, run port-r7). These misses stand with four
  attempts recorded (runs/closure.rst).
- The top's clk_cfg insertion is 473.1 ps against 420 (413.0 in top-r6): the
  cfg divider's gate takes its clock from the second level of the top's
  clk_core tree, which now hangs after the partition trunk. Hanging it on
  the tree's root net gave 48.7 ps less at the tree stage, with crossing
  arrivals of 56 ps (run top-clkcfg1); not yet routed.
- Flat timing: func FF hold -2.3 ps on 8 endpoints away from the partition
  pins, with port-r2's partition netlist.
- `levels` and `record` at the top until a partition run passes and a
  release run writes the rows; no clean `make signoff` of the present chain
  has run, so release 1.0 waits.

## Targets and results

Sign-off figures are from `signoff run` on the routed partition of run
full-d2b98da (`make signoff` on a clean checkout of d2b98da) or port-r3, and
on the routed top of run top-r10b (the ECO rounds on top-r9's routed
database, on port-r2's partition views); "script" figures from the
project's own checks. Runs are listed in
[runs/runs.rst](runs/runs.rst) and recorded in
[runs/first_pass.rst](runs/first_pass.rst) and
[runs/closure.rst](runs/closure.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| link rate, copies per output per cell clock | at least 1000 per mille | 1000 | 865de6a, bench `test=workload` |
| latency, rx port to first copy, uncontended | at most 9 cell clocks | 7 | 865de6a, bench `test=workload` |
| coverage, lines / branches (top) | 90% / 90% | 99.8% / 99.4% | top-r10b sign-off |
| mutants caught, top: whole draw / control logic | 26 of 30 / 14 of 20 | 29 / 17 | top-r10b sign-off |
| mutants caught, partition | 26 of 30 / 14 of 20 | 29 / 20 | d2b98da, full-d2b98da sign-off |
| partition setup, func, SS / TT / FF | no violation | +7.6 / +133.5 / +200.7 ps | d2b98da, full-d2b98da sign-off |
| partition hold, func, SS / TT / FF | no violation | +32.4 / +22.7 / +12.1 ps | d2b98da, full-d2b98da sign-off |
| partition hold, shift, SS / TT / FF | no violation | +32.4 / +21.1 / +3.5 ps | d2b98da, full-d2b98da sign-off |
| partition routing, DRC, LVS | no violation | 0 router violations, 0 deck violations, LVS pass | d2b98da, full-d2b98da sign-off |
| partition slew at SS | at most 0.32 ns | 0.496 ns, 185 pins over; 12 at TT (miss) | d2b98da, full-d2b98da sign-off |
| partition slew at SS and setup, with scan-flop sizing and the SS slew stage | 0.32 ns; no violation | 0.469 ns, 71 pins over (miss); setup -18.7 ps, 10 endpoints (miss) | 939718c, port-r3 sign-off |
| partition static IR drop | at most 0.8% | 0.42% | d2b98da, full-d2b98da sign-off |
| partition power (workload) | no limit | 14.1 mW | d2b98da, full-d2b98da sign-off |
| partition insertion at SS, own | 220 ps clk_core, 320 ps clk_cell (derived share) | 218.9 / 256.0 ps | d2b98da, full-d2b98da, script |
| partition skew, clk_core / clk_cell | 100 ps | 26.5 / 29.5 ps | d2b98da, full-d2b98da, script |
| crossing arrival difference, partition, SS / FF | at most 100 ps | 59.9 / 40.0 ps | d2b98da, full-d2b98da, script |
| top insertion clk_core / clk_cfg, SS | 600 / 420 ps | 489.0 / 473.1 ps (miss in clk_cfg); bridge registers 478.6 ps against 520 | top-r10b, script |
| chip skew clk_core / clk_cell (top plus partition), SS | 100 ps | 66.7 / 34.3 ps; the top's own clk_core skew 42.7 ps | top-r10b with port-r2, script |
| chip insertion clk_core / clk_cell, SS | 600 / 700 ps | 513.1 / 539.1 ps | top-r10b with port-r2, script |
| crossing arrival difference, top, SS / FF | at most 100 ps | 20.3 / 16.6 ps | top-r10b, script |
| scan flush | every chain | pass: partition 4 chains (port-r1 netlist), top 22 chains, routed | top-r6, netsim |
| dividers in phase after reset and shift (netlist) | shown | pass, 7 resets and 6 shifts | top-r6, netsim |
| four-state, no control output unknown after reset | shown | RTL pass; netlists of top-r10b and port-r2 pass (34 control outputs and 2 data buses known over 366 core cycles) | top-r10b with port-r2, netsim |
| SLVT share | at most 28% of instances | 0.5% (714 of 135,274) | top-r10b with port-r2, script |
| utilization of the top's core, all levels | 52% | 53.59% (1.6 points, within the 2-point band) | top-r10b with port-r2, script |
| placed instances, all levels | about 121,000 | 135,274 (partition 23,176 x 4 from port-r2, top 42,570) | top-r10b with port-r2, script |
| top die area | at most 49,500 um2 | 47,978 um2 | top-r10b sign-off |
| top setup, func, SS | no violation | +10.7 ps (top-r9: -57.1 ps, 121 endpoints) | 1a34158's ECO rounds (before estimates), top-r10b sign-off |
| top hold, func and shift, SS / TT / FF | no violation | met, +8.7 ps worst | top-r10b sign-off |
| top slew at SS | at most 0.32 ns | 0.306 ns, 0 pins over | top-r10b sign-off |
| top routing, DRC and LVS | no violation | 0 router violations, deck (258 rules) and LVS pass | top-r10b sign-off |
| top static IR drop | at most 1.7% | 0.85% VDD, 0.74% VSS | top-r10b sign-off |
| top clock slew at register pins, TT | at most 60 ps | 31.2 ps, 0 of 5,425 pins over | top-r10b sign-off |
| top power (workload) | no limit | 120.75 mW | top-r10b sign-off |
| flat timing, both levels | no violation | func SS setup +10.7, hold +15.8 ps; shift pass; func FF hold -2.3 ps, 8 endpoints (miss) | top-r10b with port-r2, script |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, `signoff run --only lock,design,bench`,
coverage and mutants on `mru_top`, the partition's flow through placement
with its floorplan and scan check, the scan flush of the placed partition,
the four-state run of the RTL, and `signoff run --early` on the stitched
placement of the partition and on the top's synthesized netlist. Its last
line counts the steps that passed and names any that failed or were not
reached.

Sign-off: `make signoff` builds both levels from RTL to GDS, with the ECO
rounds as the last stages of the top's (14 threads a tool; the release run of
4cf440a, without the rounds, took about five hours on 8 threads beside other
runs, and the top's two patch routings added about 45 and 30 minutes at 7
threads in run top-r10; a top's detailed routing needs about 20 GB of memory, so no more than
two may run on a 47 GB machine). It runs `signoff run` on `mru_port` beside
the top's stages and then on `mru_top`, both modes and every corner, and
then the project checks (`make project-checks`: `timing`, `timing-negative`,
the `netsim-*` runs and their negative tests). It stops with a failure while
any of them fails.

Hand-off: `make handoff` writes the views for chip integration (GDS, netlists,
SPEF, abstracts, timing models, the constraints of both modes and the pin
order files) to build/handoff, with a manifest of each file's mode and
corner (Implementation flow, Hand-off views).

Comparing runs before detailed routing: `make mru_top-func-setup`
(`FUNC_SETUP_STAGE`, default `7_1_hold`) times the func constraints at SS on
a fresh global route of a stage database; it is an estimate.

Other targets: the ECO rounds alone, `make mru_port-eco` and `make
mru_top-eco` (doc/flow.rst), `make mru_port-gds`, `make mru_port-views`, `make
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
