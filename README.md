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

The routed top `mru_top`, M2 to M7 (run full-531c6c9, release 1.1, the
base of every later release): the four partitions in a row on the south
edge, the 16 memories on the north edge, the PLL keep-out at the northeast
corner. The routed partition is in runs/mru_port_final.png (run
full-531c6c9), and release 1.3's routed top, after the ECO, in
runs/mru_top_eco_final.png (run eco-1.3c, fifth layout, commit 14c9ca3).

## Status

**Release 1.3 is the current release, signed off at both levels: its layout was built at commit 14c9ca3 in run eco-1.3c and signed off at that commit.**
It mends a fault of the configuration bridge that releases 1.1 and 1.2
have: an operation that `cfg_rst_n` abandoned could write partitions that
`GT_SELECT` had not named, and could answer the AXI slave's next operation,
which then was never executed (runs/release_1.3.rst). The bridge ends an
operation without an acknowledge once the slave's request falls, no longer
issues an access again after a data-path reset, and takes its next request
only once every partition that it issued to has answered. It takes an
operation's partitions and read partition from a copy of `GT_SELECT` on
six `clk_core` registers without reset, loaded while the slave's request is
low, so a configuration reset that reaches `GT_SELECT` and the request at
different `clk_cfg` edges cannot change them (design review, H4;
Specification, Resets, Minimum lengths). `ID` reads 0x4D525503. Like
release 1.2, release 1.3 is an ECO on release 1.1's routed databases:
eco/rtl.patch holds release 1.2's change and the bridge's, eco/bench.patch
the bench and model changes, and the change stages of eco/eco.mk lay them
out (Implementation flow, Release 1.3). The patch stage makes the six new
registers, which join no scan chain (Open, below).

Run eco-1.3c (runs/release_1.3.rst, The layout with the copy of
GT_SELECT) built the change's stages on run full-1.3b's release 1.1
databases. Its fifth layout is the release. Both levels' ECO sign-offs
pass, and pass again with `--release` (runs/mru_top_eco_release_1.3.txt,
runs/mru_port_eco_release_1.3.txt):

    SIGNOFF PASS mru_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mru_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks on the same databases (`make project-checks-change`)
pass 8 of 8, and `make handoff` wrote release 1.3's 28 views and their
MANIFEST from them (commit 14c9ca3).

What has been run for release 1.3:
- the patched bench, coverage and mutants (`make eco-bench eco-coverage
  eco-mutants`, in CI). The `reset_cfg_div` run sweeps `cfg_rst_n` over
  every core cycle of a group-table write, through cell resets, with
  divider and core resets, through a divider reset chopped into 8-cycle
  pulses that holds an access in the partitions, and during register
  writes. These tests fail on release 1.2's bridge (runs/verification.rst);
- release 1.3's version of the bridge's unit bench, which `make
  unit-tests` runs on the change's sources (in CI): 668 operations pass,
  and it fails on release 1.2's bridge and on five hand edits of release
  1.3's; and the top bench's `reset_split` run, which forces design review
  H4's reset split on the RTL over 96 cases, passes on the mended bridge
  and fails on one that reads the live `GT_SELECT`
  (tests/units/split/live_select.patch);
- two reviews of the bridge's change by reviewers with no part in it, rows
  H1 to H5 of the design review;
- release 1.1's stages from an empty build folder (run full-1.3b), whose
  sign-offs give every figure of release 1.1's record again, and the
  partition's change stages, whose function is release 1.2's;
- the change's synthesis, the patch finder (111 register inputs differ in
  value, 6 are new, none is left unproved), the patch stage (637 cells
  added with the 6 registers, 506 removed; 245 spare cells in 21
  clusters), the hold, repair and slew rounds, and the sign-offs above
  (run eco-1.3c).

Earlier layouts of release 1.3 are not offered: run full-1.3b's, of the
first patch without the copy, which passed its sign-off but keeps design
review H4's fault (`make signoff` at commit 3de51a1 builds it), and run
eco-1.3c's first four layouts with the copy, of which three failed
sign-off and one stopped in its repair round (runs/release_1.3.rst).
`make signoff` at the present commit builds the fifth.

Releases 1.1 and 1.2 are superseded. Both keep the bridge's fault, so
neither is offered as signed off, and `make handoff` writes release 1.3's
views. Their records follow. Release 1.1's databases are the base of
release 1.3, built by the same stages. Release 1.2's patches are kept in
eco/release_1.2, outside the build and CI; they apply at commit ef715b6,
where `make signoff` builds and signs off release 1.2.

### Superseded releases

**Release 1.1 was declared, built from commit 77008cd** (run full-531c6c9,
runs/release_1.1.rst). Both levels were signed off and every project check
passed:

    SIGNOFF PASS mru_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: mru_port exit 0, mru_top exit 0, project checks exit 0

These lines came from `make signoff`, and the same verdicts from `signoff
run --release` on each level, on the same databases
(runs/mru_port_release_1.1.txt, runs/mru_top_release_1.1.txt). `make handoff`
at that commit then wrote release 1.1's 28 hand-off views. Run full-531c6c9 is a
`make signoff` in a clean checkout and build folder, brought forward commit
by commit and resumed by the stages' content stamps. At 77008cd every stage
of both levels is up to date, so its databases are what 77008cd's committed
files build. With the two bench checks added since (runs/verification.rst),
`signoff run` on `mru_port` again gives SIGNOFF PASS (28 groups), and the
function groups of `mru_top` (lock, design, bench, gatesim, coverage,
mutants) pass on release 1.1's unchanged databases.

**Release 1.2 was declared, built from commit 3e92587 and signed off at 61f480d** (runs/release_1.2.rst, run eco-1.2c), and `make signoff` at ae20b0b builds the same databases and signs off both releases (run signoff-1.2, below). It
adds the `STATUS` register at 0x008 and moves the `ID` revision to 02
(Interface manual), as an ECO on release 1.1's routed databases, and puts
spare cells into both levels (Implementation flow, Release 1.3, whose
procedure release 1.2 used). The patch:
95 register inputs whose next state differs between release 1.1's
synthesized netlist and the new one (the AXI slave's read data, responses,
valid, busy and request fields, and bits 0 to 8 of the bridge's read data),
558 cells in their place and 438 old cells removed. The patch finder finds
94 of them by simulation over random patterns and the 95th,
`u_axi.s_axi_bresp[0]`, because a SAT sweep could not prove its next state
equal; run eco-1.2, which had only the 94, failed `equiv` on it. Spares:
245 cells in 21 clusters at the top and 120 in 10 clusters in each
partition.
- The partition's ECO is signed off: `SIGNOFF PASS mru_port-eco` (29
  groups), and 30 with `--release` (runs/mru_port_eco_release_1.2.txt),
  with cells moved 0, removed 0 and resized 0 (`[frozen]`, run eco-1.2,
  commit 6a2b7ea; no input of its stages has changed since).
- The top's ECO (stages at commit 3e92587, sign-off at 61f480d): the patch
  routing ended with 0 violations after 14 passes, and
  `signoff run` gives `SIGNOFF PASS mru_top-eco: 30 passed`, and
  31 groups with `--release` (runs/mru_top_eco_release_1.2.txt). The
  frozen group passes with cells moved 0, resized 0, removed 438 (the
  patch's dead cells) and added 928 against a ceiling of 1,000; `equiv`
  and `rtl` pass.
- Project checks on the ECO databases (`make project-checks-change`): all
  eight pass (figures in the table below). In the first run
  `netsim-negative` failed before its four-state test was judged, on a
  harness fault (its bad copy of the RTL was release 1.1's, which lacks the
  patch's tie-pair file); fixed in commit 8994533, it passes when run
  again alone.
- `make signoff` in a clean checkout of ae20b0b (run signoff-1.2, in
  release 1.1's build folder with the ECO build folders empty, every
  setting at its default) built every change stage of both levels again
  and ended:

      SIGNOFF PASS mru_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
      SIGNOFF PASS mru_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS mru_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
      SIGNOFF PASS mru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      signoff: mru_port exit 0, mru_top exit 0, project checks exit 0
      signoff: mru_port-eco exit 0, mru_top-eco exit 0, project checks on the ECO exit 0
      signoff: release 1.1 exit 0, release 1.2 exit 0

  The rebuilt ECO databases are byte for byte those of runs eco-1.2c and
  eco-1.2 (runs/release_1.2.rst, make signoff in a clean checkout; excerpt
  in runs/make_signoff_1.2.txt).
- `make handoff-change` (the target's name at ef715b6), called after run
  signoff-1.2 (every stage up to date): 28 files in build/handoff_eco with
  their MANIFEST,
  equal to those written by its script in run eco-1.2c apart from the dates
  in the GDS and SPEF headers, the logs, and the commit and build folders
  that the MANIFEST names.
- `make signoff` from an empty build folder has not been run to its end
  for release 1.2 (run clean-1.2, stopped to give the machine to run
  signoff-1.2).

Release 1.1 adds one stage to release 1.0 (commit e77ea2f,
runs/release_1.0.rst). The top's chain now ends with `trunk-layers`, which
routes the clock trunk's seven nets again on M6 and M7. This takes the
top's `clk_cfg` insertion from 425.3 ps, release 1.0's one miss, to 411.4 ps
against 420. Its pending row is removed, and signoff/pending is empty.

The top: setup +20.0 ps at SS, hold +5.0 ps at worst over both modes and
every corner, no slew pin over, 0 router violations, DRC and LVS pass, IR
0.65% VDD / 0.73% VSS, die 49,084 um2, 177.46 mW. The partition, unchanged
since release 1.0: setup +15.3 ps at SS, hold +14.6 ps at worst, no slew
pin over, DRC and LVS pass, IR 0.43%, 14.17 mW.

### Open

- Listed weakness: the patch's six new registers (`u_bridge.request_select`)
  are plain flip-flops on no scan chain, against the plan's rule that every
  functional flop is a scan flop on a chain; scan test does not reach them.
- The cells added at the top come close to the goal of 1,000 that the ECO
  configuration sets: release 1.3's layout adds 986 (its first layout
  with the copy of `GT_SELECT` added 1,033).
- The top's worst slew is 0.3188 ns at SS, 1.2 ps under the limit of
  0.32 ns, at `eco_141/B`, a patch gate's input driven by the patch's AO21x1
  `eco_140`.
- G5 of the design review is not met: release 1.2's top change stages with
  sign-off took about 2 h 48 min against the plan's two hours, and release
  1.3's longer (its repair round alone 86 to 94 min, its slew round 31
  min, its sign-off 24 min). `make signoff` from an empty build folder has
  not been run to its end for release 1.3's layout: run full-1.3b built
  release 1.1's stages from empty, and run eco-1.3c continued that build
  folder by the stages' content stamps. The spacing given at legalization in the repair rounds is
  not shown to be what let the top's patch routing end
  (runs/release_1.2.rst).
- The patch is larger than the plan's 100 to 300 cells: 631 cells and 6
  registers from the patch finder on release 1.3's synthesized netlists
  (558 cells in release 1.2). The bridge's nine read-data bits take the whole read multiplexer of
  their bit, and each request field bit its own capture multiplexer.
- Seven of the top's 21 spare clusters, in the band of port buffers along
  the south edge, have no spare flop, since no `clk_core` register stands
  within 20 um of them (release 1.3's patch stage, as in release 1.2).
- Listed weakness: the shift constraints of both levels give the link
  outputs the environment's 10 fF, where the func constraints give them 3
  fF; a port's load does not change with the mode. The partition meets the
  stricter figure. Moving the 3 fF into the environment file changes an
  input of every stage of both levels, so it waits for a run from
  synthesis.
- Listed weakness: release 1.1's trunk stage runs after the hold repair of
  the ECO rounds, which timed the trunk on its earlier, slower wires; the
  top's worst hold slack fell from +9.5 ps to +5.0 ps (shift mode, FF).
  The change's hold round times hold on the final trunk. Setting the
  clock range before the tree waits for a run from synthesis.
- Mutant survivors: the sign-off draws still list four at the top and one
  at the partition (six more in a second draw of the top), since unit benches do not
  count there. Nine of the eleven now fail a unit bench (`make
  unit-tests`), and the two of the egress have a written argument that no
  input shows them (runs/verification.rst).
- What sign-off does not check, or only estimates: the memories' timing
  views are typical only and the memories have no layout; the kit has no
  LVS deck and no antenna rules; DRC runs on a sample of windows. The full
  list is in runs/release_1.1.rst, and the ECO's own in
  runs/release_1.2.rst.

RTL freeze: the RTL is frozen from commit 6151e7a on, and an RTL change
needs a reason from a report, a review or a failing test. Since then:
- the clock mux became one AO22 cell on the clock path;
- the bridge's error counters became packed arrays (commit 8973f89, for
  the rtl check; no change of function);
- for the top's worst setup paths, each input and the scheduler count the
  slot phase on their own counter, and the scheduler registers each
  input's class preference (commit 482409b). This was reviewed again as
  rows E1 to E6 of the design review; bench, mutants and four-state runs
  pass;
- release 1.2's `STATUS` register and `ID` revision, and release 1.3's end
  of a bridge operation at a configuration reset, as patches in eco/ (the
  latter for the fault above, shown by the bench's `reset_cfg_div` run and
  reviewed as rows H1 to H5 of the design review).

The outline was set at freeze from 52% of the measured areas. The top's
core is now drawn with a repair growth of 1.165 (339.552 x 141.480 um,
53.28% used).

Closed in closure (runs/closure.rst, runs/runs.rst):
- The top's GDS matches its database, and its DRC and LVS pass. Filler
  cells replaced the placement blockages beside the clock mux.
- The rtl, structure and crossings checks pass. The unread AXI address and
  protection bits are allowed, and the partitions' `cell_rst_n` and
  `scan_in` pins are declared.
- Hold in both modes at every corner, on both levels. Stages repair it
  with the shift constraints at SS and FF, and an FF hold stage runs after
  global route.
- Slew on both levels: 0 pins over. In each electrical round, one buffer
  goes beside every driver that `repair_design` leaves over the limit, and
  the partition has a last electrical round in shift at SS.
- The clock structure. A symmetric trunk runs to the partitions with a
  buffer per memory. Chip skew went from 148 / 155 ps to 66.1 / 38.4 ps,
  and clock slew at register pins is 30.1 ps at TT against 60. The
  partition's own clk_cell share is re-derived as 320 ps (Specification,
  Floorplan and clocking).
- The top's setup at SS. The RTL change above and the ECO rounds on the
  extracted routed wires took it from -72.8 ps to +20.1 ps.
- Static IR at the top: from 1.52% / 1.77% to 0.65% / 0.73%.
- Utilization: 53.28% against 52%, inside the 2-point band.
- The top's `clk_cfg` insertion: 411.4 ps against 420 (425.3 ps in release
  1.0, 430.8 ps in full-ce8cae4), the fifth attempt. The trunk stage routes
  the clock trunk's nets on M6 and M7, where the clock layer range M4-M7 had
  let the global route put the root net on M4 and the last trunk net partly
  on M2 (run top-clklayer1, commit 77008cd).
- The ECO rounds are the scripted last stages of both levels' chains in
  `make signoff`. After the router's DRT-1231, the top's rounds run again
  in a fresh session with the named pins' nets unrouted (commit 8f88420).
- `scan_out` is gated with `scan_mode`, so the netlists drive it low
  outside scan mode, as the RTL does.
- The hand-off views (`make handoff`), the pin order files that the
  floorplan reads and the check holds, the integration manual, the
  interface manual's outcomes for simultaneous requests, and bench checks
  for each of them.

## Targets and results

Release 1.3 (runs/release_1.3.rst). Its layout is run eco-1.3c's fifth:
the change stages of both levels on run full-1.3b's release 1.1
databases, up to date by their content stamps at commit 14c9ca3, where
both ECO sign-offs, the project checks (`make project-checks-change`) and
`make handoff` ran. "sign-off" figures are from `signoff run` on
signoff/mru_top_eco.toml and signoff/mru_port_eco.toml, both modes, SS, TT
and FF; "script" figures from the project checks; "stage report" figures
from the change stages' reports.

| target | specification | measured | commit, run |
|---|---|---|---|
| top ECO sign-off | SIGNOFF PASS | PASS, 31 groups; the same with `--release` | 14c9ca3, eco-1.3c, sign-off |
| partition ECO sign-off | SIGNOFF PASS | PASS, 30 groups; the same with `--release`; every figure equal to release 1.2's | 14c9ca3, eco-1.3c, sign-off |
| bench, release 1.3 sources | every run passes | all 12 runs pass (16 of 16 items) | 14c9ca3, eco-1.3c, sign-off bench |
| link rate / latency | at least 1000 per mille / at most 9 cell clocks | 1000 / 7 | 14c9ca3, eco-1.3c, sign-off bench |
| coverage, lines / branches, top | 90% / 90% | 99.8% / 99.4% | 14c9ca3, eco-1.3c, sign-off |
| mutants caught, top: whole draw / control logic | 26 of 30 / 14 of 20 | 29 / 17 | 14c9ca3, eco-1.3c, sign-off |
| reset_split, top bench with H4's reset split forced | passes on the mended RTL, fails on the live `GT_SELECT` | pass (96 cases); fails on live_select | 14c9ca3, CI (`make unit-tests`) |
| patch at the top | 100 to 300 cells (plan) | 631 cells and 6 new registers for 117 ends (111 differ in value over random patterns, 6 new, none left unproved), 506 removed | 2918b8e, eco-1.3c, stage report |
| spares, top: share / worst distance to a cluster | about 0.5% / about 40 um | 245 cells in 21 clusters (14 with a flop), 35.7 um | 2918b8e, eco-1.3c, stage report |
| top ECO: cells moved / removed / resized | 0 moved; removed only the patch's dead cells | 0 / 506 / 0 (986 added against the goal of at most 1,000, 3,943 nets rerouted) | 14c9ca3, eco-1.3c, sign-off frozen |
| top equivalence to the synthesized netlist | every register, output and macro input | 5,431 registers, 2,118 outputs, 4,900 macro inputs proved equal | 14c9ca3, eco-1.3c, sign-off equiv |
| top setup, func, SS / TT / FF | no violation | +21.0 / +309.0 / +386.7 ps | 14c9ca3, eco-1.3c, sign-off |
| top hold, func and shift, SS / TT / FF | no violation | +26.0 / +17.3 / +8.6 ps | 14c9ca3, eco-1.3c, sign-off |
| top slew, SS / TT / FF, both modes | at most 0.32 ns | 0.319 / 0.295 / 0.289 ns, 0 pins over | 14c9ca3, eco-1.3c, sign-off |
| top routing, DRC and LVS | no violation | 0 router violations, deck (258 rules, 105 of 525 windows) and LVS pass | 14c9ca3, eco-1.3c, sign-off |
| top static IR drop | at most 1.7% | 0.65% VDD, 0.73% VSS | 14c9ca3, eco-1.3c, sign-off |
| top clock slew at register pins, TT | at most 60 ps | 30.9 ps, 0 of 5,445 pins over | 14c9ca3, eco-1.3c, sign-off |
| top die area | at most 49,500 um2 | 49,084 um2 | 14c9ca3, eco-1.3c, sign-off |
| top power (workload) | no limit | 177.57 mW, each partition at its own 14.19 mW | 14c9ca3, eco-1.3c, sign-off |
| flat timing, both levels | no violation | func SS setup +21.0, hold +21.2; func FF hold +8.6; shift SS hold +20.2, shift FF hold +8.6 ps | 14c9ca3, eco-1.3c, script |
| top insertion `clk_core` / `clk_cfg`, SS | 600 / 420 ps | 496.0 / 412.7 ps; bridge registers 487.9 ps against 520 | 14c9ca3, eco-1.3c, script |
| chip skew / insertion `clk_core`, `clk_cell`, SS | 100 ps / 600, 700 ps | 64.1, 44.8 ps / 517.1, 557.4 ps | 14c9ca3, eco-1.3c, script |
| crossing arrival difference, top, SS / FF | at most 100 ps | 81.2 / 54.7 ps | 14c9ca3, eco-1.3c, script |
| utilization, SLVT share, placed instances | 52% within 2 points, at most 28%, about 121,000 | 53.49% (1.5 points), 0.4% (547 of 140,053), 140,053 | 14c9ca3, eco-1.3c, script |
| scan flush, divider phase, four-state | shown | pass: 22 chains, 20,374 flops (the 6 new registers and 54 spare flops off the chains); 7 divider resets and 6 shifts; RTL and routed netlists with `ID` 0x4D525503 | 14c9ca3, eco-1.3c, netsim |
| hand-off views | every view of the integration manual | 28 files and their MANIFEST (`make handoff`) | 14c9ca3, eco-1.3c, handoff |

The layouts of release 1.3 that are not offered, run full-1.3b's first
patch without the copy of `GT_SELECT` (SIGNOFF PASS mru_top-eco, 31 groups,
commit 3de51a1) and run eco-1.3c's first four layouts with the copy (each
failed the top's ECO sign-off), are recorded in runs/release_1.3.rst.

The tables below are the superseded releases' records.

Release 1.1 (superseded; its stages build release 1.3's base). Every
figure is from release 1.1: commit 77008cd, run full-531c6c9 (a
`make signoff` of a clean checkout, resumed by content stamps; the partition
is unchanged since release 1.0 and measured again in this run). "sign-off"
figures are from `signoff run` on both levels' routed databases, both
modes, SS, TT and FF; `signoff run --release` gave the same verdict on
every group. "script" figures are from the project's own checks (`make
project-checks`) in the same run. The release is recorded in
[runs/release_1.1.rst](runs/release_1.1.rst), release 1.0 in
[runs/release_1.0.rst](runs/release_1.0.rst); earlier runs are listed in
[runs/runs.rst](runs/runs.rst) and recorded in
[runs/first_pass.rst](runs/first_pass.rst) and
[runs/closure.rst](runs/closure.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| top sign-off | SIGNOFF PASS | PASS, 30 groups; the same with `--release` | 77008cd, full-531c6c9, sign-off |
| partition sign-off | SIGNOFF PASS | PASS, 28 groups; the same with `--release` | 77008cd, full-531c6c9, sign-off |
| link rate, copies per output per cell clock | at least 1000 per mille | 1000 | 77008cd, full-531c6c9, sign-off bench |
| latency, rx port to first copy, uncontended | at most 9 cell clocks | 7 | 77008cd, full-531c6c9, sign-off bench |
| coverage, lines / branches, top | 90% / 90% | 99.8% / 99.4% | 77008cd, full-531c6c9, sign-off |
| coverage, lines / branches, partition | 90% / 90% | 100% / 100% | 77008cd, full-531c6c9, sign-off |
| mutants caught, top: whole draw / control logic | 26 of 30 / 14 of 20 | 29 / 17 | 77008cd, full-531c6c9, sign-off |
| mutants caught, partition | 26 of 30 / 14 of 20 | 29 / 20 | 77008cd, full-531c6c9, sign-off |
| partition setup, func, SS / TT / FF | no violation | +15.3 / +137.5 / +201.8 ps | 77008cd, full-531c6c9, sign-off |
| partition hold, func and shift, SS / TT / FF | no violation | +31.2 / +22.2 / +14.6 ps | 77008cd, full-531c6c9, sign-off |
| partition routing, DRC, LVS | no violation | 0 router violations, deck (258 rules) and LVS pass | 77008cd, full-531c6c9, sign-off |
| partition slew, SS / TT / FF, both modes | at most 0.32 ns | 0.309 / 0.236 / 0.222 ns, 0 pins over | 77008cd, full-531c6c9, sign-off |
| partition static IR drop | at most 0.8% | 0.42% VDD, 0.43% VSS | 77008cd, full-531c6c9, sign-off |
| partition power (workload) | no limit | 14.17 mW | 77008cd, full-531c6c9, sign-off |
| partition insertion at SS, own | 220 ps clk_core, 320 ps clk_cell (derived share) | 218.2 / 258.5 ps | 77008cd, full-531c6c9, script |
| partition skew, clk_core / clk_cell | 100 ps | 26.7 / 34.3 ps | 77008cd, full-531c6c9, script |
| crossing arrival difference, partition, SS / FF | at most 100 ps | 61.2 / 39.4 ps | 77008cd, full-531c6c9, script |
| top setup, func, SS / TT / FF | no violation | +20.0 / +309.9 / +387.0 ps | 77008cd, full-531c6c9, sign-off |
| top hold, func, SS / TT / FF | no violation | +24.3 / +17.4 / +6.5 ps | 77008cd, full-531c6c9, sign-off |
| top hold, shift, SS / TT / FF | no violation | +24.2 / +17.4 / +5.0 ps | 77008cd, full-531c6c9, sign-off |
| top slew, SS / TT / FF, both modes | at most 0.32 ns | 0.300 / 0.278 / 0.273 ns, 0 pins over | 77008cd, full-531c6c9, sign-off |
| top routing, DRC and LVS | no violation | 0 router violations (detailed routing, the ECO patch routing and the trunk stage), deck (258 rules) and LVS pass | 77008cd, full-531c6c9, sign-off |
| top static IR drop | at most 1.7% | 0.65% VDD, 0.73% VSS | 77008cd, full-531c6c9, sign-off |
| top clock slew at register pins, TT | at most 60 ps | 30.1 ps, 0 of 5,425 pins over | 77008cd, full-531c6c9, sign-off |
| top die area | at most 49,500 um2 | 49,084 um2 | 77008cd, full-531c6c9, sign-off |
| top power (workload) | no limit | 177.46 mW, each partition at its own 14.17 mW | 77008cd, full-531c6c9, sign-off |
| top insertion clk_core / clk_cfg, SS | 600 / 420 ps | 495.9 / 411.4 ps (release 1.0: 504.7 / 425.3, a miss); bridge registers 488.4 ps against 520 | 77008cd, full-531c6c9, script |
| chip skew clk_core / clk_cell (top plus partition), SS | 100 ps | 62.1 / 44.4 ps; the top's own clk_core skew 40.7 ps, clk_cfg 8.5 ps | 77008cd, full-531c6c9, script |
| chip insertion clk_core / clk_cell, SS | 600 / 700 ps | 517.2 / 557.5 ps | 77008cd, full-531c6c9, script |
| crossing arrival difference, top, SS / FF | at most 100 ps | 80.2 / 53.4 ps | 77008cd, full-531c6c9, script |
| flat timing, both levels | no violation | pass: func SS setup +20.0, hold +19.5; func FF hold +4.7; shift SS hold +15.2 ps | 77008cd, full-531c6c9, script |
| SLVT share | at most 28% of instances | 0.4% (550 of 139,064) | 77008cd, full-531c6c9, script |
| utilization of the top's core, all levels | 52% | 53.28% (1.3 points, inside the 2-point band) | 77008cd, full-531c6c9, script |
| placed instances, all levels | about 121,000 | 139,064 cell instances, partitions and top | 77008cd, full-531c6c9, script |
| scan flush, routed netlists | every chain | pass: partition 4 chains (3,744 flops), top 22 chains (20,374 flops) | 77008cd, full-531c6c9, netsim |
| dividers in phase after reset and shift (netlist) | shown | pass, 7 divider resets and 6 scan shifts | 77008cd, full-531c6c9, netsim |
| four-state, no control output unknown after reset | shown | pass on the RTL and on the routed netlists (34 control outputs and 2 data buses known over 366 core cycles) | 77008cd, full-531c6c9, netsim |

Release 1.2 (runs/release_1.2.rst; the partition's figures are from
`signoff run` on signoff/mru_port_eco.toml in run eco-1.2, the top's from
signoff/mru_top_eco.toml and the project checks in run eco-1.2c, the
spares' from the change stages):

| target | specification | measured | commit, run |
|---|---|---|---|
| partition ECO sign-off | SIGNOFF PASS | PASS, 29 groups; 30 with `--release` | 6a2b7ea, eco-1.2, sign-off |
| partition ECO: cells moved / removed / resized | 0 | 0 / 0 / 0 (110 added, 347 nets rerouted) | 6a2b7ea, eco-1.2, sign-off frozen |
| partition ECO setup / hold, worst of both modes and all corners | no violation | +15.4 / +14.6 ps | 6a2b7ea, eco-1.2, sign-off |
| spares, partition: share of logic cells / worst distance to a cluster | about 0.5% / about 40 um | 0.50% / 21.2 um (120 cells, 10 flops) | 6a2b7ea, eco-1.2, stage report |
| spares, top | about 0.5% / about 40 um | 0.57% / 36.5 um (245 cells, 14 flops) | 3e92587, eco-1.2c, stage report |
| patch at the top | 100 to 300 cells (plan) | 558 added, 438 removed; 95 changed register inputs (94 by simulation, 1 by the proof) | 3e92587, eco-1.2c, stage report |
| top ECO sign-off | SIGNOFF PASS | PASS, 30 groups; 31 with `--release` | 61f480d, eco-1.2c, sign-off |
| top ECO: cells moved / removed / resized | 0 moved; removed only the patch's dead cells | 0 / 438 / 0 (928 added, 3,421 nets rerouted) | 61f480d, eco-1.2c, sign-off frozen |
| top ECO: setup / hold at sign-off, worst of both modes and all corners | no violation | +17.9 ps (SS) / +9.2 ps (FF) | 61f480d, eco-1.2c, sign-off |
| top ECO: setup / hold, flat over both levels, worst of both modes | no violation | func SS setup +17.9 / hold +21.9, func FF hold +9.0, shift SS hold +19.6, shift FF hold +9.0 ps (release 1.1: +20.0 / +19.5, +4.7, +15.2, +4.7) | 3e92587, eco-1.2c, script |
| top ECO: insertion `clk_core` / `clk_cfg`, chip skew `clk_core` / `clk_cell` | 600 / 420, 100 ps | 495.9 / 412.4, 64.7 / 44.4 ps; bridge registers 487.4 ps | 3e92587, eco-1.2c, script |
| top ECO: crossing arrivals SS / FF, utilization, SLVT | 100 ps, 52% within 2 points, 28% | 79.1 / 52.7 ps, 53.49% (1.5 points), 0.4% (547 of 140,063) | 3e92587, eco-1.2c, script |
| top ECO: scan flush, divider phase, four-state | shown | pass: 22 chains, 20,374 flops, 54 spare flops off the chains; 7 divider resets and 6 shifts; RTL and netlists (ID 0x4D525502) | 3e92587, eco-1.2c, netsim |
| `make signoff` in a clean checkout, both releases | SIGNOFF PASS at both levels under both configurations, every project check | `release 1.1 exit 0, release 1.2 exit 0`, both sets of project checks 8 of 8, every figure as above; ECO databases byte for byte those above | ae20b0b, signoff-1.2, make signoff |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, the unit benches with their test
mutants and release 1.3's bridge bench on the change's sources (`make
unit-tests`), `signoff run --only lock,design,bench`,
coverage and mutants on `mru_top` (release 1.1, the base), the same on the release 1.3 sources
(`eco-model-test`, `eco-bench`, `eco-coverage`, `eco-mutants` on
signoff/mru_top_eco.toml), the patch finder's test on a hand-written
netlist pair (`eco-patch-test`), the partition's flow through placement with its
floorplan and scan check, the scan flush of the placed partition, the
four-state run of the RTL, and `signoff run --early` on the stitched
placement of the partition and on the top's synthesized netlist. Its last
line counts the steps that passed and names any that failed or were not
reached.

Sign-off: `make signoff` (scripts/make_signoff.sh) builds both levels from
RTL to GDS, with the ECO rounds as the last stages of each level's chain
(at the top followed by the trunk stage, `trunk-layers`), at 14 threads a
tool, and then release 1.3's change stages on release 1.1's final
databases (14 threads at the top, 6 at the partition). It runs `signoff
run` on both levels under the released configurations (signoff/mru_port.toml,
signoff/mru_top.toml) and under the ECO configurations
(signoff/mru_port_eco.toml, signoff/mru_top_eco.toml), both modes and every
corner, and the project checks on both releases' databases (`make
project-checks`, `make project-checks-change`: `timing`,
`timing-negative`, the `netsim-*` runs and their negative tests). The top's
chain runs in front; the partition's change stages and sign-offs, and then
the top's release 1.1 sign-off and checks, run beside it at a lower
priority, the latter only once the top's change stages have ended, since
that stage's detailed routing needs about 23 GB. Its last line gives each
release's exit. It fails while any of them fails. Step
times are in the release records (runs/release_1.0.rst,
runs/release_1.1.rst, runs/release_1.2.rst):
- the partition's detailed routing took 48.5 min, and its ECO rounds' patch
  routing about 2 h;
- the top's detailed routing took 51 min, its ECO rounds about 1 h 40
  min, and the trunk stage 31 min;
- sign-off took 14 min for the partition and 37 to 46 min for the top;
- release 1.2's change stages: at the partition about 45 min with its
  sign-off; at the top about 1 h 47 min to GDS, 1 h 34 min of it in the
  patch routing (run eco-1.2c), and about 61 min for its sign-off;
- `make signoff` with release 1.1's stages up to date (run signoff-1.2):
  3 h 49 min, after run signoff-1.2a had built the top's change synthesis,
  patch and hold rounds and the partition's change stages (about 56 min).

A top's detailed routing needs 21 to 23 GB of memory, so two cannot run
side by side on a 47 GB machine with anything else, nor one beside a top
sign-off and a partition's routing (run signoff-1.2a).

Hand-off: `make handoff` writes release 1.3's views for chip integration
(GDS, netlists, SPEF, abstracts, timing models, the constraints of both
modes and the pin order files) to build/handoff, with a manifest of each
file's mode and corner (Implementation flow, Hand-off views). Release
1.1's own databases are the change's base and are not handed off.

The next change by ECO follows Implementation flow, Release 1.3: RTL and
bench changes as patches in eco/, the change stages of eco/eco.mk, and the
spare cells listed in eco/spares_mru_top.txt and eco/spares_mru_port.txt.

Comparing runs before detailed routing: `make mru_top-func-setup`
(`FUNC_SETUP_STAGE`, default `7_1_hold`) times the func constraints at SS on
a fresh global route of a stage database; it is an estimate.

Other targets: the ECO rounds alone, `make mru_port-eco` and `make
mru_top-eco` (doc/flow.rst), `make mru_port-gds`, `make mru_port-views`, `make
mru_top-gds`, `make mru_port-check-floorplan`, `make mru_top-check-floorplan`,
`make timing`, `make netsim`, `make eco-sources`, `make eco-spare-lists`,
`make eco-frozen-list`,
`python3 model/mru_model.py --scenario line-rate`.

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
| model/, tests/model/ | reference model and its tests; the bench and these tests make their inputs in code, so no test input file exists (no tests/cases/ or tests/fixtures/) |
| tests/units/ | unit benches of six modules, and test mutants (`tests/units/mutants`) that each must fail its bench (`make unit-tests`, scripts/units/) |
| eco/ | release 1.3: the RTL and bench patches, the patched sources' design file, the patch finder (`cone_patch.py`), the change stages (`eco.mk`), the spare cells' lists; `release_1.2/` release 1.2's patches (superseded, outside the build and CI; they apply at commit ef715b6) |
| constraints/ | SDC by level and mode (`func`, `shift`, flow, views) |
| flow/ | synthesis settings and the project's OpenROAD stages for both levels; `flow/eco/` the change stages' scripts (patch, spare cells, repair round) |
| scripts/ | floorplan and scan check; `timing/` (insertion, skew, crossings, SLVT, utilization, flat timing); `sim/` (scan flush, divider phase, four-state) |
| signoff/ | sign-off configurations and the specification's locked limits |
| doc/ | specification, interface manual, timing, flow, design review |
| runs/ | runs table, run records, layout pictures |
