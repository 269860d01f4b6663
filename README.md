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

The routed top `mru_top`, M2 to M7 (run full-531c6c9): the four partitions in a
row on the south edge, the 16 memories on the north edge, the PLL keep-out
at the northeast corner. The routed partition is in
runs/mru_port_final.png (run full-531c6c9, signed off).

## Status

The design is **not signed off** as a whole, and release 1.0 has not been
declared. The partition `mru_port` is signed off: **SIGNOFF PASS mru_port**
(27 groups pass, the rest not applicable), recorded with `signoff run
--record` on the databases of run full-531c6c9: setup +15.3 ps at SS, hold
+14.6 ps at worst over both modes and every corner, no slew miss, DRC and
LVS pass, power 14.17 mW. Its release bars pass as well: `signoff run
--release` on the same databases ends `SIGNOFF PASS mru_port: 28 passed`
(runs/mru_port_release.txt).

The top `mru_top` of the same run (a `make signoff` of a clean checkout,
resumed by content stamps, at commit 8f88420's flow) is open only on its
record: `SIGNOFF OPEN mru_top (not signed off): 29 passed; open: record`,
with setup +20.1 ps at SS, hold +9.5 ps at worst, DRC and LVS pass, die
49,084 um2, 177.46 mW (runs/mru_top_signoff.txt). Its `--record` run on the
same databases wrote the top's row of runs/signoff.csv and failed only
because nothing failed any more under the pending row `mru_top:record`;
that row is removed. A sign-off run of the top with the row removed (the
expected SIGNOFF PASS) and the release bars (`--release`) have not been
run yet, so the top is not yet signed off. The project checks
of that run pass but one: the top's `clk_cfg` insertion, 425.3 ps against
420 (pending after four attempts). Utilization is 53.28% against 52% (1.3
points, inside the 2-point band), so its pending row is removed.
The closure lets a miss stand once it has three recorded attempts.

Run full-531c6c9 is a `make signoff` in a clean checkout and build folder
(the checkout and build of full-ce8cae4 brought forward), which resumes
from its content stamps. The partition's chain ran at cd83ea4 and then
gained a last electrical round in shift mode (commit 531c6c9). The top
ran on the grown outline with the trunk at the default rule: its detailed
routing reached 0 violations (53 minutes), and the func FF ECO round's
patch routing, run again in a fresh session after the router's DRT-1231,
left 0 (below). The run carries these changes (runs/closure.rst):

- The partition's chain of run port-r10 (every net routed again from a
  fresh global route in the func FF round, then electrical repair with
  patch routing, a hold round and a second electrical round, the modes'
  constant ports released for each electrical repair); in each electrical
  round one buffer beside the driver of every net that `repair_design`
  leaves over the limit (the last four slew pins of port-r10 were one net
  of a x1 scan flop, runs port-r10c and port-r10d); and an electrical round
  in shift mode at SS, since the shift constraints load the link outputs
  with 10 fF where the func constraints give them 3 fF (the one miss of run
  full-61e60e5). This chain signs off the partition (above).
- The top's outline drawn with a repair growth of 1.165 (339.552 x
  141.480 um of core, die 49,084 um2 within the 49,500 um2 limit; about
  53.0% at the last run's areas) against the 54.22% of the last run. The
  top's floorplan check passes its 30 items on the new placement.
- The top's clock trunk at the default routing rule. A rule of twice the
  width and spacing on the trunk's seven nets read `clk_cfg` 398.5 ps
  against 420 on top-r11's extracted wires with their resistance halved,
  but its detailed routing stood at 31 violations after 15 passes, every
  one on those nets (rect-only shapes at vias, spacings to supply shapes;
  run top-trunk1), so it was taken out again (commit 0f855e6) and the
  `clk_cfg` miss stands after four attempts.
- The top's ECO rounds after DRT-1231. The func FF round's patch routing
  stopped on a pin without access point (`in_beat[38]`'s SI, a net no
  round had touched). Routing again in the same session stalled at 1,154
  violations; a fresh session with that net unrouted converged (run
  top-eco75: 75 after 7 passes). A round that stops on DRT-1231 now runs
  again in a fresh session with the named pins' nets unrouted (commit
  8f88420).

The last complete `make signoff` (run full-0153951, commit 0153951) gave:

- `mru_top`: SIGNOFF OPEN, 28 groups pass, open only on `levels` (the
  partition is not signed off) and `record`; setup +17.1 ps at SS, hold
  +7.5 ps at worst, no slew miss, DRC and LVS pass.
- `mru_port`: SIGNOFF OPEN: setup -18.7 ps at SS on 10 endpoints and slew
  over on 71 pins, both pending with their attempts; every other group
  passes.
- Project checks (stopped by the end of that working session inside the
  timing check; the same databases as run top-r11): flat timing passes in
  func mode at SS and FF (top-r11: in shift mode too); chip skew,
  insertion, crossings and SLVT pass; the top's `clk_cfg` insertion (428.8
  ps against 420) and utilization (54.22%, 2.2 points from 52%) miss.

The top's chain ends at the func FF round (commit 0153951): with the ECO
nets kept to their pins' box (`-infinite_cap`, run top-grt1) that round's
patched database meets every limit. Power: 177.5 mW with each partition
counted at its own run's 14.15 mW; the top's own power did not change.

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

Open, with the reason (signoff/pending):
- The top's clk_cfg insertion, 425.3 ps against 420 (run full-531c6c9;
  four attempts; the fourth, the trunk at twice the width and spacing, did
  not route clean and was taken out).
- The top's sign-off with its record row (not yet run; see above).
- Release 1.0, after the top's run.

Listed weaknesses:
- The shift constraints of both levels give the link outputs the
  environment's 10 fF where the func constraints give them 3 fF; a port's
  load does not change with the mode. The partition meets the stricter
  figure; moving the 3 fF into the environment file changes an input of
  every stage of both levels and waits for a run from synthesis.

## Targets and results

Sign-off figures are from `signoff run` on the routed databases of the runs
named: full-531c6c9 (the signed-off partition and the top of commit 8f88420's flow, `make signoff` of a clean checkout resumed by content stamps), full-0153951 and top-r11 (the same top database, from the clean
checkout of full-ce8cae4 brought to 0153951), full-ce8cae4 (`make signoff` of a clean
checkout), the partition of run full-d2b98da, or the experimental runs
named (port-r3, port-r9, and top-r10b: the ECO rounds on
top-r9's routed database with port-r2's partition views); "script" figures
are from the project's own checks. Runs are listed in
[runs/runs.rst](runs/runs.rst) and recorded in
[runs/first_pass.rst](runs/first_pass.rst) and
[runs/closure.rst](runs/closure.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| link rate, copies per output per cell clock | at least 1000 per mille | 1000 | 865de6a, bench `test=workload` |
| latency, rx port to first copy, uncontended | at most 9 cell clocks | 7 | 865de6a, bench `test=workload` |
| coverage, lines / branches (top) | 90% / 90% | 99.8% / 99.4% | top-r10b sign-off |
| mutants caught, top: whole draw / control logic | 26 of 30 / 14 of 20 | 29 / 17 | top-r10b sign-off |
| mutants caught, partition | 26 of 30 / 14 of 20 | 29 / 20 | 531c6c9, full-531c6c9 sign-off |
| partition setup, func, SS / TT / FF | no violation | +15.3 / +137.5 / +201.8 ps | 531c6c9, full-531c6c9 sign-off |
| partition hold, func, SS / TT / FF | no violation | +31.2 / +22.2 / +14.6 ps | 531c6c9, full-531c6c9 sign-off |
| partition hold, shift, SS / TT / FF | no violation | +31.2 / +22.2 / +14.6 ps | 531c6c9, full-531c6c9 sign-off |
| partition routing, DRC, LVS | no violation | 0 router violations, deck (258 rules) and LVS pass | 531c6c9, full-531c6c9 sign-off |
| partition slew, SS / TT / FF, both modes | at most 0.32 ns | 0.309 / 0.236 / 0.222 ns, 0 pins over | 531c6c9, full-531c6c9 sign-off |
| partition sign-off, latest run | SIGNOFF PASS | PASS, 27 groups: setup +15.3 ps at SS, hold +14.6 ps worst, slew 0 pins over, DRC and LVS pass, 14.17 mW | 531c6c9, full-531c6c9 sign-off with `--record` |
| partition static IR drop | at most 0.8% | 0.42% VDD, 0.43% VSS | 531c6c9, full-531c6c9 sign-off |
| partition power (workload) | no limit | 14.17 mW | 531c6c9, full-531c6c9 sign-off |
| partition insertion at SS, own | 220 ps clk_core, 320 ps clk_cell (derived share) | 218.2 / 258.5 ps | 8f88420, full-531c6c9, script |
| partition skew, clk_core / clk_cell | 100 ps | 26.7 / 34.3 ps | 8f88420, full-531c6c9, script |
| crossing arrival difference, partition, SS / FF | at most 100 ps | 61.2 / 39.4 ps | 8f88420, full-531c6c9, script |
| top insertion clk_core / clk_cfg, SS | 600 / 420 ps | 504.7 / 425.3 ps (miss in clk_cfg, pending after four attempts); bridge registers 496.3 ps against 520 (top-r11: 509.8 / 428.8) | 8f88420, full-531c6c9, script |
| chip skew clk_core / clk_cell (top plus partition), SS | 100 ps | 66.1 / 38.4 ps; the top's own clk_core skew 41.8 ps | 8f88420, full-531c6c9, script |
| chip insertion clk_core / clk_cell, SS | 600 / 700 ps | 529.0 / 569.3 ps | 8f88420, full-531c6c9, script |
| crossing arrival difference, top, SS / FF | at most 100 ps | 75.1 / 49.0 ps | 8f88420, full-531c6c9, script |
| scan flush | every chain | pass: partition 4 chains (port-r1 netlist), top 22 chains, routed | top-r6, netsim |
| dividers in phase after reset and shift (netlist) | shown | pass, 7 resets and 6 shifts | top-r6, netsim |
| four-state, no control output unknown after reset | shown | RTL pass; netlists of top-r10b and port-r2 pass (34 control outputs and 2 data buses known over 366 core cycles) | top-r10b with port-r2, netsim |
| SLVT share | at most 28% of instances | 0.4% (550 of 139,064) | 8f88420, full-531c6c9, script |
| utilization of the top's core, all levels | 52% | 53.28% (1.3 points, inside the 2-point band; 54.22% in full-ce8cae4) | 8f88420, full-531c6c9, script |
| placed instances, all levels | about 121,000 | 139,064 cell instances, partitions and top | 8f88420, full-531c6c9, script |
| top die area | at most 49,500 um2 | 49,084 um2 | 8f88420, full-531c6c9 sign-off |
| top setup, func, SS | no violation | +10.7 ps (top-r9: -57.1 ps, 121 endpoints) | 1a34158's ECO rounds (before estimates), top-r10b sign-off |
| top setup, func, SS, latest chain | no violation | +20.1 ps | 8f88420, full-531c6c9 sign-off |
| top hold, func and shift, worst over SS / TT / FF | no violation | +9.5 ps (func SS +31.0 ps) | 8f88420, full-531c6c9 sign-off |
| top slew at SS | at most 0.32 ns | 0.300 ns, 0 pins over | 8f88420, full-531c6c9 sign-off |
| top routing, DRC and LVS | no violation | 0 router violations (detailed routing and the ECO patch routing), deck and LVS pass | 8f88420, full-531c6c9 sign-off |
| top static IR drop | at most 1.7% | 0.65% VDD, 0.73% VSS | 8f88420, full-531c6c9 sign-off |
| top clock slew at register pins, TT | at most 60 ps | 30.1 ps, 0 of 5,425 pins over | 8f88420, full-531c6c9 sign-off |
| top power (workload) | no limit | 177.46 mW | 8f88420, full-531c6c9 sign-off |
| flat timing, both levels | no violation | pass: func SS setup +20.1, hold +26.9; func FF hold +9.5; shift SS hold +19.3 ps | 8f88420, full-531c6c9, script |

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
rounds as the last stages of the top's (14 threads a tool; in run
full-ce8cae4, beside experiments, the partition took about 1 h 50 min from
RTL to its views, the top's stages about 4 h 40 min, of which 2 h 12 min
detailed routing and 1 h 16 min the four ECO rounds of that chain (three since 0153951), and the top's sign-off
35 minutes; a top's detailed routing needs about 20 GB of memory, so no
more than two may run on a 47 GB machine). It runs `signoff run` on `mru_port` beside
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
