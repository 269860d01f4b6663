Release 1.3
===========

Release 1.3 mends the configuration bridge's end of an operation at a
configuration reset and keeps release 1.2's change (``STATUS`` at 0x008),
with the ``ID`` revision moved to 03 (Interface manual, Registers). Like
release 1.2 it is an ECO on release 1.1's routed databases: the released
RTL, bench, constraints, stage scripts and configurations stay as they are,
``eco/rtl.patch`` and ``eco/bench.patch`` hold both changes, and the change
stages and ECO configurations are release 1.2's, with the stages taught to add
registers and to mend slew at a patch (Implementation flow,
Release 1.3). Release 1.2 is superseded, and its patches are kept in
``eco/release_1.2``.

The fault
---------

Releases 1.1 and 1.2 have two faults with one cause in ``mru_cfg_bridge``.
The bridge took an operation's word, data and strobes in ``STATE_IDLE`` but
built its partition set in ``STATE_ISSUE``, several core cycles later, from
the live ``GT_SELECT``, a ``clk_cfg`` register that ``cfg_rst_n`` sets to
0x0F. Only ``core_rst`` resets the bridge, so it carried on with an
operation that the configuration reset had abandoned in the slave.

- A configuration reset alone, falling 4 or 5 core cycles after a table
  write to partition 1 started waiting, made the write land in partitions
  0, 2 and 3 as well, the strobed bytes merged into their word.
- A data-path reset sent the bridge from ``STATE_WAIT`` back to
  ``STATE_ISSUE`` to issue the access again. A configuration reset in that
  time dropped the slave's request, and the slave, out of reset, raised the
  request of its next operation. Once the data-path reset ended, the bridge
  issued the abandoned access again, with the reset ``GT_SELECT``, and
  acknowledged it while the new request was high. The slave took that
  acknowledge as the new operation's completion: a write was answered OKAY
  and never executed, and reads returned 0 or another word.

The specification's argument for ``cfg_rst_n`` (an operation that the
bridge has started ends within twelve core cycles, so it is idle before a
new request can come) failed whenever a data-path reset held the bridge in
``STATE_ISSUE``. A variant of the bridge's unit bench had shown the second
case, and earlier records listed it as open.

The mend
--------

The bridge now takes the partitions that ``GT_SELECT`` names (``pending``)
and the read partition (``read_port``) when it takes the operation. It
issues the access to ``pending``, and ``pending`` holds the partitions that
have not yet answered. A fall of the slave's request, which the slave
clears only at its own reset or after the acknowledge, ends the operation
in ``STATE_EXECUTE``, ``STATE_ISSUE``, ``STATE_WAIT`` and
``STATE_ACKNOWLEDGE`` without an acknowledge. The bridge no longer issues an
access again after a data-path reset: only the core reset, which also
resets the bridge, clears an issued access in a partition, and a divider
reset only delays it. In ``STATE_IDLE`` the bridge keeps counting the
answers of an abandoned access and takes no new request until every
partition that it issued to has answered.

The change keeps the bridge's five states. When it was written, the ECO's
patch stage moved changed cones onto registers that the base already had
and could not add one, so the change added no register. A first version
with two more states gave two more one-hot state registers in synthesis,
and was dropped for that reason. A second version ended operations on the
asynchronously asserted ``cfg_sync_rst`` and cleared ``pending`` on any
data-path reset. Its review found two faults (design review, H1 and H2),
which the version above does not have.

Design review
-------------

Two reviews of the change, each by a reviewer with no part in it, worked
cases through simulations of the whole top with a bench of their own
(Verilator, two-state, every partition's table read back after each case).
The rows are H1 to H5 of the design review.

The first review ran cases of a configuration reset alone (80), with one
core, divider or cell reset in each order and overlap (4,422), with long
data-path resets and an immediate next operation (23,976), data-path resets
alone (240), random mixes (12,000) and divider resets chopped into 8-cycle
pulses with gaps of 1 to 4 cycles. On release 1.2's bridge its long-reset
mode failed 4,410 of 23,976 cases. On the second version it found H1 (the
chopped cases with one-cycle gaps) and H2 (by depositing the split outcome),
and sentences of the documents that were not true (H3).

The second review ran the first review's modes again on the version above
(0 failures, H1's and H2's cases included) and added an uneven reset of the
slave's registers (2,625 cases), a configuration reset at the edge at which
the bridge takes the operation (1,280), random mixes with uneven resets
(14,000), long chopped divider resets (480) and core resets over
configuration resets (2,160). Its checkers hold every issue to the
operation's own partitions and every completion to the operation that the
bridge took. The only failures were H4's: with ``GT_SELECT`` forced to its
reset value one ``clk_cfg`` edge before the slave's request, and a divider
reset stopping ``clk_cfg`` after that edge, 9 of 525 table writes went to
partitions that ``GT_SELECT`` had not named (and 9 reads to the wrong
partition, whose answer is abandoned)::

    MON split kind=0 sub=1 div=1 jj=3 chops=30: operation 1 issued to 1111 write=1, but GT_SELECT was 25 when the slave started it (write=1): expected 0101 (cycle 134)
    FAIL ... partition 1 not named by GT_SELECT 0x25 but word 0x21 changed 11010021 -> de01beef (cycle 296)

H4 was mended after these reviews by a copy of ``GT_SELECT`` in the bridge,
on six new registers (The copy of GT_SELECT, below). H5 notes that a
counter clear taken at the edge of the slave's reset is executed within
that reset, which the specification allows.

Bench
-----

The bench's ``reset_cfg_div`` run has the new tests (runs/verification.rst,
Bench). They fail on release 1.2's bridge, with release 1.3's ``ID``
revision so that only the bridge differs::

    BENCH FAIL cfg_rst_n alone 4 core cycles after a group-table write started waiting (alignment 0, strobe 1111, GT_SELECT 02): partition 0, which the write did not name, reads 24e5ae92, expected a63597a2 (test reset_cfg_div, core cycle 5400, cell clock 1277, 6750000)

Run one group at a time in a copy of the bench that does not stop at the
first failure, every group but two fails on that bridge: 113 failing lines
over 48 trials of the sweeps of a configuration reset alone and within cell
resets (for example ``then a group-table write: partition 0 reads 11111111,
expected e6ff4c51, since the write was answered``, ``then a register read of
024: read 00000000, expected 00000003``), all 17 chopped divider-reset cases
and the second-reset cases. The cases with divider and core resets and the
abandoned register writes pass on it, since without a chopped divider reset
the held access answers before the slave can raise its next request.

On release 1.3's sources, ``signoff run signoff/mru_top_eco.toml --only
bench`` passes all twelve runs (16 of 16 items, 5.6 s of simulation;
``reset_cfg_div`` 65,559 core cycles, from 4,742). Coverage: lines 99.8%
(989 of 991), branches 99.4% (340 of 342), with the bridge's default state
and the counter saturation unreached. Mutants, one draw: 29 of 30 and 17 of
20 caught, with survivors in the SECDED decoder, the group table's write
data capture, the input's walker check and the egress; the draw put no
mutant in the bridge's changed lines.

Hand edits of release 1.3's bridge, each run with the whole bench: taking
a new request in idle before every issued partition has answered, and
leaving out the exit from ``STATE_WAIT`` on a fallen request, each fail
(``partition 1 reads 0f1e2d3c, expected 8696b5b4 as in partition 0, since
the write lands in all of its partitions or none``; ``read of 934 ...
returned 31d2e0f1, expected 1b2a3948``). Two pass: leaving out the exit from
``STATE_EXECUTE``, since the exits of ``STATE_ISSUE`` and
``STATE_ACKNOWLEDGE`` end the operation on the same fallen request two core
edges later with the same result at the ports; and issuing with the live
``GT_SELECT``, which equals the one taken with the operation at every issue
as long as the slave's registers take the reset at one edge (H4 is the case
where they do not). These are arguments from the RTL, not proofs.

Release 1.3's version of the bridge's unit bench (``make unit-tests`` runs
it on the change's sources) drives the bridge's ports directly, so it can
raise a request sooner after a drop and change ``GT_SELECT`` after the take,
which the slave never does. It passes on release 1.3's bridge (668
operations, 0 errors) and fails on release 1.2's (1,185 errors, first
``divider reset after the issue, table write: partition 0 saw the access 2
times, expected 1``). It catches all five hand edits, the two above
included (50 and 89 errors; ``GT_SELECT changed after the take of a table
write: partition 0 saw the access 0 times, expected 1``), and the access
issued again after a data-path reset (109 errors). The released test mutant
of the bridge's bench does not apply to release 1.3's bridge; a port of it
by hand fails the new bench (30 errors).

The patch
---------

``make mru_top-change-synth`` on the patched RTL gives 5,425 registers, as
release 1.1's netlist does. The patch finder (``eco/cone_patch.py``) on the
two synthesized netlists, run by hand before the patch stage::

    cone ends 17893: 3761 differ in structure, of which 110 differ in value over 32768 random patterns, 0 are new, 3650 are proved equal (registers, macro and port outputs free; SAT sweep) and 1 are not proved equal and are copied
    patch cells 578 (16 kept by name), patch nets 570, gate outputs of the base read by the patch 89

These are release 1.2's 95 ends and 16 of the bridge: ``acknowledge``,
``cfg_request`` and ``pending`` (four bits each), ``read_port`` (two) and
the five one-hot ``state`` registers. The top's patch stage
(``9_1_patch``, run full-1.3b) placed them: 111 ends, 578 cells added and
455 removed (``reports/9_1_patch.patch.txt``; release 1.2: 558 and 438),
and 257 spare cells in 22 clusters, 15 of them with a flop, every logic
cell within 33.1 um of one (release 1.2: 245 in 21). ``make
eco-frozen-list`` wrote the 455 removed cells into the ``[frozen]`` table
of signoff/mru_top_eco.toml, and ``make eco-spare-lists`` the spares into
eco/spares_mru_top.txt; the partition's spares are release 1.2's.

The run
-------

Run full-1.3 builds release 1.1's stages, the base of the change, with
``make``'s own commands and thread counts (as ``make signoff`` gives them)
from an empty build folder, in a checkout whose stage inputs are commit
ef715b6's; no stage input changed in the commits of this record. It began
at 19:55 UTC on 2026-12-27.

The partition's chain reached its views at 23:54, in 4 h 0 min. Its
longest steps: global route with its hold and slew rounds 26 min, detailed
routing 58 min, and the ECO rounds 2 h 26 min (the func FF round with
patch routing 54.5 min, the SS electrical round 20.9 min, the func SS round
51.0 min, the shift SS round 13.4 min). The top's chain and the partition's
change stages then began.

The partition's change stages (its spare cells, their patch routing, final
stage, GDS and views) ended at 00:36. Sign-off of both of the partition's
configurations then ran in the same build (``make signoff-change-port``,
``make signoff-port``)::

    SIGNOFF PASS mru_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mru_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure of each equals the one that release 1.2's and release 1.1's
record gives for it (setup +15.441 and +15.343 ps, hold +14.632 ps, 14.188
and 14.175 mW, cell area 3,814.8 and 3,801.8 um2, wire length 242,840 and
242,670 um), so the partition rebuilds as it was. The first output is in
mru_port_eco_1.3.txt.

The top's chain reached detailed routing (``7_2_route``) at 01:08: floorplan
to placement 20 min, the clock tree 9 min, global route with its hold and
slew rounds 26 min. Run full-1.3 ended there, in detailed routing, when
its session ended.

Run full-1.3b is ``make signoff`` in a checkout of commit 74cc52f, again
from an empty build folder, since the machine was new. It began at 01:59
UTC on 2026-12-28.

- The partition's chain reached its views at 04:12 (2 h 12 min; detailed
  routing 27 min, the ECO rounds 1 h 27 min), and its change stages ended
  at 04:35. Both of the partition's sign-offs passed again with every
  figure above (``make signoff-port`` 04:43, ``make signoff-change-port``
  05:01).
- The top's chain ran from 04:12 to its GDS at 06:40: detailed routing
  ended at 05:22 (39 min), the ECO rounds at 06:25 and the trunk stage at
  06:39. The top's release 1.1 sign-off on the rebuilt databases passed,
  with every figure equal to release 1.1's record (setup +20.0 ps, hold
  +5.0 ps, 177.46 mW, die 49,084 um2, cell area 5,685.2 um2, wire length
  516,190 um)::

      SIGNOFF PASS mru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- The top's patch stage and its two hold rounds ended at 06:42 to 06:44
  (the patch above). The repair round (``9_4_repair``) then stopped in its
  first step: ``repair_design`` could not buffer the base net ``_15760_``,
  which the patch gives 32 loads beside its 5 base loads, because the round
  held the base loads dont_touch (``[ERROR RSZ-3006] Failed to insert
  buffer before loads for net _15760_``; ``place9617/A`` is dont_touch).
  Release 1.2's patch has no such net. ``flow/eco/round.tcl`` now leaves a
  base cell free where it meets the patch's nets only at its inputs (1,197
  cells; Implementation flow, Release 1.3). Run again from the hold rounds,
  which read the same script, the round's electrical repair passed: 41
  buffers in 14 nets and 5 beside slow drivers, 7 estimated electrical
  violations left to the patch routing, setup +23.4 ps at SS before the
  routing. The patch routing of 1,419 nets ended with 0 violations (the
  round took 31 min), and the change's final stage ended at 07:45. The
  top's change GDS, its sign-off,
  the project checks on both releases' databases and ``make handoff`` had
  not run. The build resumes by the stages' content stamps.
- The next session found the build folder kept. The change's GDS was
  written, and the top's ECO sign-off failed one group, electrical: three
  pins over the slew limit at SS in both modes (``eco_225/B`` 0.380 ns,
  ``eco_112/B`` 0.348 ns against 0.32). Each is a patch gate 137 um from
  its base OA211x2 driver, whose old loads the patch removed; the repair
  round had timed the patch's nets from placement estimates. Every other
  group passed, frozen and goals included (cells added 910, moved 0,
  resized 0). The slew round ``9_5_slew`` (commit 3de51a1, Implementation
  flow) reads the extracted wires of the routed patch and found the same
  three nets; its first run stopped on RSZ-3006 in ``repair_design`` (the
  held load ``_40949_/A`` of ``_05258_``), so the round leaves
  ``repair_design`` out and puts one BUFx4f beside each driver. The patch
  routing of the 6 changed nets ended with 0 violations (the round took
  14.6 min), and the sign-off then passed
  (runs/mru_top_eco_1.3.txt)::

      SIGNOFF PASS mru_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

  Setup +16.7 ps at SS, hold +9.2 ps at worst, worst slew 0.302 ns, power
  177.54 mW, cell area 5,733.3 um2, cells added 913 against the goal of
  1,000, removed 455, moved 0 and resized 0. This layout holds release
  1.3's first patch, without the copy of ``GT_SELECT`` below, so it keeps
  design review H4's fault and is not offered for hand-off.
- The copy of ``GT_SELECT`` (design review, H4) was added to the RTL patch
  after this sign-off. The top bench's ``reset_split`` run forces the
  split of H4 on the RTL (``MRU_TB_RESET_SPLIT``) over 96 cases: it passes
  on the mended bridge (7 cases met a request raised at the reset's first
  ``clk_cfg`` edge and 50 a request held high there) and fails on the
  bridge that reads the live ``GT_SELECT``::

      BENCH FAIL cfg_rst_n -1 core cycles after div_rst_n, which falls 3 core cycles after a group-table write to partitions 1000 started waiting, with the request taking the reset one clk_cfg edge late: partition 0, which the write did not name, reads a5fffffd, expected 5a000002

  The bridge's unit bench raised a request in the same cycle as it changed
  ``GT_SELECT`` at two places, which the slave never does; it now changes
  ``GT_SELECT`` one cycle before. With the mended RTL, the patched bench
  (16 of 16 items), coverage, mutants (the same survivors, none in the
  bridge) and the model tests pass, in a separate checkout.

The layout with the copy of GT_SELECT
-------------------------------------

Run eco-1.3c continues run full-1.3b's build folder: release 1.1's stages
and the partition's base are full-1.3b's, and the change's synthesis and
stages run again on the RTL patch with the copy. It began at 16:41 UTC on
2026-12-28.

``make mru_top-change-synth`` gives the six new registers
(``u_bridge.request_select[0..5]``, DFFHQNx1) beside release 1.1's
5,425. The patch stage could not add a register, so it was taught to
(commit 26d82f0, Implementation flow, Release 1.3): the finder lists each
new plain register with a register of both netlists on its clock net, and
the stage makes it under its synthesized name before the patch's cells and
connects its clock pin, once placed, to the nearest ``clk_core`` leaf (0.1
to 1.2 um from a register there). The finder's first result copied 112
ends of the input units that its SAT sweep of 3,710 ends left undecided
and a sweep of those 112 alone proved equal; the ends left are now swept
again by themselves::

    cone ends 17905: 3833 differ in structure, of which 111 differ in value over 32768 random patterns, 6 are new, 3710 are proved equal (registers, macro and port outputs free; SAT sweep) and 0 are not proved equal and are copied
    patch cells 631 (16 kept by name), patch nets 623, gate outputs of the base read by the patch 75
    new registers 6, each clocked from the tree of a register of both netlists

The patch stage then placed 117 ends, 637 cells added with the registers
and 506 removed.

First layout (patch at commit 26d82f0). The hold rounds added 29 and 47
buffers and the repair round 78 buffers in 23 nets and 15 beside slow
drivers; its patch routing of 1,564 nets ended with 0 violations after a
round of 94 min. The slew round changed nothing. The top's ECO sign-off
then failed four groups::

    SIGNOFF FAIL mru_top-eco (not signed off): 27 passed; failed: electrical, levels, goals, record; not applicable: antenna, rebuilt, faults
    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_bready
    fail cells_added: 1033 (at most 1000)
    fail mru_port: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 120.86, recorded as 177.59 (within 3.55)

- ``port_buffers``: the finder passes through buffers, and synthesis has no
  port buffers, so the patch read ``s_axi_bready`` from the port itself.
  The patch stage now reads an input port behind the base's buffer on it.
- ``cells_added``: the repair round's buffers stood on long wires. The read
  multiplexer's AND gates, placed at the mean of their pins, stood among
  the 32 loads of their select net, 128 um from the partition read data
  (``u_bridge.cfg_rdata_q[64..72]`` and ``[96..104]``, SDFHx1 outputs) that
  they gate: 55 of the 78 buffers were wire buffers on those nets, and the
  15 slow-driver buffers were beside those registers. The patch stage now
  places a new cell at the mean of its nets' centres, each net weighing the
  same.
- ``levels`` and ``record``: the partition's change stages had been built
  again (their stage script, flow/eco/patch.tcl, had changed), and no
  sign-off of the partition had judged the new GDS, so the top's power left
  out the partitions' 56.7 mW. The partition's ECO sign-off on that GDS then
  passed with every figure as before.

Second layout (commit 2918b8e). The patch has the same 637 cells, 117 ends
and 506 removed cells; the spares are 245 cells in 21 clusters, 14 of them
with a flop, every logic cell within 35.7 um of one. The hold rounds added
29 buffers (func, worst -23.8 ps before) and 46 (shift, worst +5.0 ps before,
padded to the 10 ps margin). The repair round stopped in
``repair_design`` on RSZ-3006 at the base register ``read_port[1]``, whose
net is a patch net that also loads ``_40974_``, a base gate that the patch
reads and the round held. flow/eco/round.tcl now holds a patch net with a
held load during the repair (commit 72e5e72).

Third layout (commit 72e5e72), from the hold rounds. The repair round's
electrical repair inserted 51 buffers in 18 nets and 3 beside slow
drivers (93 in the first layout), with 1,011 cells changed by the patch
and the rounds together (1,063 in the first layout).
Its patch routing of 1,522 nets ended with 0 violations (the round took
86 min). The slew round put a BUFx4f beside four drivers and routed 8
nets. The top's ECO sign-off then failed electrical. The 22 other groups
that had ended passed (frozen, equiv, rtl, gatesim and lvs among them);
the run was stopped before clocks, constraints, drc, mutants, levels,
goals and record had ended::

    fail slew/func/SS: 11 pins over; worst eco_112/A 0.4004 ns (at most 0.32), eco_268/A 0.4 ns (at most 0.32)

The pins are the 33 patch gates on the net of the base register
``read_port[0]``, which the repair round had held, since it also loads a
held base gate. The slew round had buffered it with one BUFx4f beside the
register and, timing the buffer's new net without wires, seen no
violation. The slew round now puts a BUFx16f beside each such driver
(commit a2d4e66).

Fourth layout (commit a2d4e66), from the slew round of the third.
The round put a BUFx16f beside the same four drivers and routed 8 nets
with 0 violations (32 min). The top's ECO sign-off failed electrical
alone, now at FF only::

    SIGNOFF FAIL mru_top-eco (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults
    fail slew/func/FF: 9 pins over; worst eco_112/A 0.3261 ns (at most 0.32), eco_268/A 0.3257 ns (at most 0.32)

Its figures: setup +21.0 ps at SS, hold +8.6 ps at worst, 177.57 mW, cell
area 5,737.8 um2; cells added 986 (goal at most 1,000), removed 506,
resized 0, moved 0, nets rerouted 3,938. Frozen, equiv, rtl, gatesim,
goals, levels and record pass.

The far gates of ``read_port[0]``'s net still see its wire. The slew
round now moves a buffer in front of more than two loads halfway from the
driver to the mean of its loads (commit 6eb74e0).

Fifth layout (commit 6eb74e0), from the repair round of the third. The slew
round began in one session, which ended during it, and ran again from its
input in the next (31 min). It found 16 electrical violations at SS before
it, put a BUFx16f beside the same four drivers, moved the one in front of
``read_port[0]``'s 31 loads halfway to them, and routed 8 nets with 0
violations. With every stage up to date by its content stamps at commit
14c9ca3 (whose changes since 6eb74e0 are records only), the top's ECO
sign-off passed, and so did both levels' sign-offs with ``--release``
(runs/mru_top_eco_release_1.3.txt, runs/mru_port_eco_release_1.3.txt)::

    SIGNOFF PASS mru_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mru_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +21.0 ps at SS, hold +8.6 ps at FF in both modes, worst
slew 0.3188 ns at SS (``eco_141/B``, the input of a patch gate driven by
the patch's AO21x1 ``eco_140``; limit 0.32), 177.57 mW, cell area 5,737.8
um2; cells added 986 (goal at most 1,000), removed 506, resized 0, moved
0, nets rerouted 3,943; 5,431 registers proved equal to the synthesized
netlist. ``make project-checks-change`` passed 8 of 8 on the same
databases (flat func SS setup +21.0 ps and hold +21.2 ps, func FF hold
+8.6 ps; ``clk_cfg`` insertion 412.7 ps; chip skew 64.1 / 44.8 ps;
utilization 53.49%; the routed netlists' four-state run with ``ID``
0x4D525503), and ``make handoff`` wrote 28 files and their MANIFEST. This
fifth layout is release 1.3. ``signoff run --record`` then wrote the
top's ECO figures into runs/signoff.csv.

What failed or went unchecked
-----------------------------

- The first, third and fourth layouts with the copy of ``GT_SELECT``
  failed their sign-offs, and the second stopped in its repair round
  (above). The fifth passed.
- The fifth layout's worst slew, 0.3188 ns at SS, is 1.2 ps under the
  limit.
- ``make signoff`` from an empty build folder has not been run to its end
  at commit 14c9ca3: run full-1.3b built release 1.1's stages from empty,
  and run eco-1.3c continued its build folder by the content stamps.
- The six new registers are plain flip-flops on no scan chain.
- The first sign-off of release 1.3's first patch failed electrical (above);
  the slew round mended it. The freed base cells kept their masters and
  places (``[frozen]``: 0 moved, 0 resized).
- The released unit bench of the bridge runs on release 1.1's bridge, whose
  behaviour it expects, the fault's acknowledge included. Release 1.3's
  version of it reaches some of the bridge's states only with a request
  raised sooner after a drop than the real slave raises one.
- The reviews' and the bench's simulations are RTL, two-state and without
  delays, with no link traffic during the bridge's cases and no scan mode.
