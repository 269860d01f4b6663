Release 1.2
===========

Release 1.2 adds the ``STATUS`` register at 0x008 and moves the ``ID``
revision from 01 to 02 (Interface manual, Registers), as an ECO on release
1.1's routed databases, and puts spare cells into both levels. The change
is at the top only; the partition keeps its function and gets its spares.
The released RTL, bench, constraints, stage scripts and sign-off
configurations stay as they were, so release 1.1 is still what ``make``
builds first; the change is ``eco/`` and ``flow/eco/`` with the stages of
``eco/eco.mk`` (Implementation flow, Release 1.2).

Release 1.2 is declared, built from commit 3e92587 and signed off at
commit 61f480d (run eco-1.2c for the top, run eco-1.2 for the partition,
whose stages' inputs did not change after it). Both levels' ECO
configurations give SIGNOFF PASS, in full and with ``--release``, and every
project check passes on the ECO databases (Top, Partition and Project
checks, below).

The runs
--------

All four runs are release 1.1's checkout and build folder (run
full-531c6c9) brought to a later commit. Every stage of release 1.1 was up to date by its
content stamps, so the ECO stages started from the ``8_final.odb`` of each
level as 77008cd's chain builds it.

Run eco-1.2a (commits 02cc0e4 to b869942): the change stages of both
levels side by side (``ECO_THREADS`` 8 at the top, 6 at the partition).
The partition's ECO was signed off (``SIGNOFF PASS mru_port-eco``, 29
groups, and 30 with ``--release``). The top's patch routing reached 54
violations after 13 passes in 1 h 55 min and was stopped: its last passes
each took 15 to 35 minutes on one tile, and all the violations stood in one
8 x 4 um window at 184 to 192, 92 to 96 um, among the crossbar's
multiplexers, where spare cluster 9 had been packed and its clock leaf was
routed again.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - violations, eco-1.2a
     - 11,547
     - 2,136
     - 1,845
     - 815
     - 377
     - 232
     - 174
     - 157
     - 123
     - 116
     - 75
     - 59
     - 54

Run eco-1.2 (commit 6a2b7ea on): spare cluster centres snap to the least
crowded logic cell within 6 um instead of the nearest, which moved cluster
9 by 4.8 um out of that window. The stages of both levels ran again, in
their own build folders (``TOP_ECO_BUILD`` and ``PORT_ECO_BUILD`` set to
``build/mru_top_eco_v`` and ``build/mru_port_eco_v``, with
``build/mru_top_eco`` and ``build/mru_port_eco`` links to them for the
configurations). The top's patch routing reached 0 violations after 14
passes; its remaining violations had stood in the same window for five
passes, between nets that the repair round's buffers made. Its sign-off
failed ``equiv`` on ``u_axi.s_axi_bresp[0]``, whose cone the patch had not
copied (The patch, below).

Run eco-1.2b (commits 15853be to b88447d): the patch finder proves or copies
every end that differs in structure, which added that register's cone. The
top's change stages ran again from the patch (the partition's were up to
date by their stamps). Its patch routing held at 85 violations after passes
8 and 9 (93 after pass 7), with the violations of pass 5 in two windows: 94
at 184 to 200, 88 to 96 um, among the crossbar's cells and the repair
round's buffers, and 80 at 56 to 72, 88 to 104 um, among the patch's own
cells, 175 of which stood in 280 um2 there with 57% of the sites taken. It
was stopped in pass 10.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations, eco-1.2b
     - 11,947
     - 2,109
     - 1,709
     - 671
     - 406
     - 185
     - 105
     - 93
     - 85
     - 85

Run eco-1.2c (commit 3e92587): each repair round's legalization gives every
cell that moves and every patch cell one free site on each side
(``flow/eco/round.tcl``); the patch cells moved 1.9 um at most. The top's
change stages ran again in their own build folder (``TOP_ECO_BUILD`` set to
``build/mru_top_eco_w``, with the ``build/mru_top_eco`` link moved to it),
beside the end of run eco-1.2b, whose routing was stopped when this one
reached its own. The patch routing reached 0 violations after 14 passes.
The late violations stood in the same two windows as in run eco-1.2b, so
whether the spacing made the difference is not shown: run eco-1.2, without
it, also ended after 14 passes.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - violations, eco-1.2c
     - 10,777
     - 2,063
     - 1,664
     - 675
     - 251
     - 229
     - 194
     - 136
     - 80
     - 58
     - 5
     - 2
     - 2
     - 0

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - violations, eco-1.2
     - 11,556
     - 2,120
     - 1,719
     - 653
     - 258
     - 149
     - 101
     - 85
     - 21
     - 7
     - 4
     - 1
     - 1
     - 0

Two make calls in this run used the default ``ECO_THREADS`` of 14 where the
stages had run at 8 (top) and 6 (partition), which changes the stages'
commands and so their stamps: ``make eco-spare-lists`` rebuilt both levels'
spare stages, and a ``make mru_top-change-gds`` rebuilt the top's hold
rounds and started its repair stage again, which was stopped before it
wrote anything, but after it had removed that stage's stamp. The rebuilt
databases are byte for byte those of the original thread counts: the
partition's spare stage at 6 and 14 threads, and the top's patch and both
hold rounds at 8 and 14 threads, compared equal. The stages were then run
again at the original counts, which left every stamp as the original runs
wrote it, and the repair stage's stamp was written again from the same hash
that ``flow/common/run_stage.sh`` computes for its inputs, since its
database was built from inputs equal to those.

Partition
---------

``signoff run signoff/mru_port_eco.toml`` (run eco-1.2, with
``--record``, since the first run's figures were recorded from run
eco-1.2a)::

    SIGNOFF PASS mru_port-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same databases
(runs/mru_port_eco_release_1.2.txt)::

    SIGNOFF PASS mru_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen group passes its 8 items: ports, pins, pin order, outline,
placement, logic and clock tree, with the spares allowed as changes. Its
figures: cells added 110, removed 0, resized 0, moved 0; nets rerouted 347.
Setup +15.4 ps at SS and hold +14.6 ps at worst, against +15.3 and +14.6
ps in release 1.1; IR 0.43%; power 14.19 mW; clock skew 60.9 ps.

The patch
---------

``eco/cone_patch.py`` compared release 1.1's synthesized netlist (34,401
cells) with the new one (35,084 cells). Of 17,893 cone ends (register and
macro inputs, output ports), 3,736 differ in structure, because synthesis
ordered its multiplexer trees differently in the two, and 94 differ in
value over 32,768 random patterns. Of the other 3,642, a SAT sweep in
``yosys-abc`` of one miter over both netlists' cones, with every register,
macro and port output a free input, proves 3,641 equal; the one it does not
is ``u_axi.s_axi_bresp[0]``, which is copied too (run eco-1.2c; runs
eco-1.2a and eco-1.2 had only the 94). That register's next state in both
netlists is its own value ANDed with a hold condition, which changed with
the decode of word 2, so the two differ only where the register is 1: no
random pattern met the condition. The 95 registers whose next state
differs:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
   * - ``u_axi.s_axi_rdata``
     - 32
   * - ``u_axi.request_wdata``
     - 32
   * - ``u_axi.request_word``
     - 10
   * - ``u_bridge.acknowledge_rdata``
     - 9 (bits 0 to 8, the ``STATUS`` bits)
   * - ``u_axi.request_wstrb``
     - 4
   * - ``u_axi.s_axi_rresp``
     - 2
   * - ``u_axi.s_axi_bresp``
     - 2 (bit 0 found by the proof alone)
   * - ``u_axi.s_axi_rvalid``, ``s_axi_bvalid``, ``operation_busy``, ``request_write``
     - 1 each

The request fields change because their capture condition, a start whose
target is the bridge, now includes word 2. The full list, with the patch's
cells by master, is runs/release_1.2_patch.txt, copied from the stage's
report (generated by ``eco/cone_patch.py``). The patch has 558 cells (16 of
them the revision's kept tie pairs) and 550 nets, and reads 69 gate
outputs of the base whose structure is the same in both netlists. The
patch stage removed 438 cells of the old cones that then drove nothing
(414 in runs eco-1.2a and eco-1.2, before ``s_axi_bresp[0]``'s cone was
copied). The plan expected 100 to 300 cells: the nine bits of the bridge's
read data take the whole read multiplexer of their bit, and each request
field bit its own capture multiplexer. The same 438 cells stand under the
top configuration's ``except``. The finder's comparison and proof take
about 45 s. ``make eco-patch-test`` runs it on a hand-written pair of small
netlists (verification record).

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - level (run eco-1.2)
     - clusters
     - cells
     - share of logic cells
     - flops
     - worst logic cell to a cluster
   * - ``mru_top``
     - 21
     - 245
     - 0.57%
     - 14
     - 36.5 um
   * - ``mru_port``
     - 10
     - 120
     - 0.50%
     - 10
     - 21.2 um

At the top, the seven clusters in the band of port buffers along the south
edge have no flop: no ``clk_core`` register stands within 20 um of them,
and a flop there would hang an 82 um stub on a signed-off leaf. The lists
are eco/spares_mru_top.txt and eco/spares_mru_port.txt (run eco-1.2).

The top's repair round
----------------------

.. list-table::
   :header-rows: 1

   * - stage (top: run eco-1.2c; partition: run eco-1.2)
     - time
     - what it did
   * - ``mru_top-change-synth``
     - 119 s
     - four threads
   * - ``mru_top-change-patch``
     - 111 s
     - the comparison of the netlists and its proof (about 45 s), the patch and the spares
   * - ``mru_top-change-hold-func``
     - 140 s
     - 17 hold buffers; worst hold +3.1 ps before, +10.0 ps after, at FF (the new nets estimated)
   * - ``mru_top-change-hold-shift``
     - 134 s
     - 49 hold buffers; -0.3 ps before, +10.0 ps after
   * - ``mru_top-change-repair``
     - 5,630 s
     - 70 buffers on 21 patch nets and 18 beside slow drivers; setup +23.0 ps at SS, no repair needed; then the patch routing of 1,434 nets above, 0 violations after 14 passes
   * - ``mru_top-change-final``, ``-gds``
     - 269 s (215 s and 54 s)
     -
   * - ``mru_port-change-spares``
     - 26 s
     -
   * - ``mru_port-change-route``
     - 1,577 s
     - 20 nets; 0 violations after five passes; the router's pin access and first pass take most of it
   * - ``mru_port-change-final``, ``-gds``, ``-views``
     - about 2.5 min
     -
   * - sign-off, ``mru_port-eco``
     - about 15 min, and as long with ``--release``
     -
   * - sign-off, ``mru_top-eco``
     - about 61 min (drc took 3,611 s)
     - beside its ``--release`` run and the project checks

The plan asked for the ECO stages with sign-off in under two hours. The
partition's took about 45 minutes with sign-off. The top's took about 1 h
47 min to GDS in run eco-1.2c, 1 h 34 min of it in the repair stage's
patch routing, and its sign-off about 61 minutes more, so G5 is not met at
the top.

Top
---

``signoff run signoff/mru_top_eco.toml`` (run eco-1.2c, commit 61f480d,
with ``--record``), beside its ``--release`` run and the project checks::

    SIGNOFF PASS mru_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run --release`` on the same databases
(runs/mru_top_eco_release_1.2.txt)::

    SIGNOFF PASS mru_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Every group passes: lock, placement, size, grid, structure, design,
parasitics, electrical, slack (42 items), corners, crossings, frozen (7
items), equiv (6 items), bench (16 items), macros, coverage, lvs, routing,
rtl, power, gatesim (24 items), ir, exceptions, clocks, constrained, sdc,
drc, mutants, levels and goals (5 items). The frozen group allows the 438
removed cells and the 14 spare flops on the clock tree, and no other
change of a kept item. Its figures: cells added 928 (the patch's cells,
the spares and the rounds' buffers, as sign-off counts them), removed 438, resized
0, moved 0; nets rerouted 3,421. The ceiling on cells added is 1,000.
Setup +17.9 ps at SS and hold +9.2 ps at FF, the worst of both modes (release
1.1: +20.0 and +5.0 ps); 0 router violations; DRC passes on 105 of the
die's 525 windows, as sign-off samples them; IR 0.73%; power 177.59 mW
(177.46 mW in release 1.1). ``equiv`` compares the final netlist with the
new synthesized netlist and ``rtl`` with the patched RTL; both pass.
``drc`` took 3,611 s of the run.

In run eco-1.2 the same sign-off failed ``equiv`` on
``u_axi.s_axi_bresp[0]`` (1 of 5,425 registers), with the 20 groups that
had ended by then passing. In both netlists that register's next state is
its own value ANDed with a hold condition, and the hold condition changed
with the new decode of word 2, so the two differ only where the register
is 1, which no reachable state has. The finder's random patterns found no
difference there, so its cone had stayed release 1.1's; the finder now
copies every end whose next state it does not prove equal (The patch,
above).

Release 1.1's configurations
----------------------------

The released bench has two new checks (verification record, Survivors and
unit tests), so release 1.1's configurations were run again on their
unchanged databases: ``signoff run signoff/mru_port.toml`` gives SIGNOFF
PASS (28 groups), and on ``mru_top`` the groups lock, design, bench,
gatesim (24 items), coverage and mutants (29 of 30, 17 of 20, the same four
survivors) pass. The rest of ``mru_top``'s sign-off depends on no changed
file and was not run again.

Project checks
--------------

``make project-checks-change`` on the ECO databases of both levels (the
partition's of run eco-1.2, the top's of run eco-1.2c). ``timing`` passes,
with release 1.1's figures beside:

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated)
     - limit
     - release 1.1
     - release 1.2
   * - top insertion ``clk_core`` / ``clk_cfg``
     - 600 / 420 ps
     - 495.9 / 411.4 ps
     - 495.9 / 412.4 ps
   * - bridge registers' insertion
     - 520 ps
     - 488.4 ps
     - 487.4 ps
   * - crossing arrival difference, top, SS / FF
     - 100 ps
     - 80.2 / 53.4 ps
     - 79.1 / 52.7 ps
   * - chip skew ``clk_core`` / ``clk_cell``
     - 100 ps
     - 62.1 / 44.4 ps
     - 64.7 / 44.4 ps
   * - chip insertion ``clk_core`` / ``clk_cell``
     - 600 / 700 ps
     - 517.2 / 557.5 ps
     - 516.7 / 557.0 ps
   * - partition insertion ``clk_core`` / ``clk_cell``
     - 220 / 320 ps
     - 218.2 / 258.5 ps
     - 218.1 / 258.4 ps
   * - utilization of the top's core, all levels
     - 52%, 2-point band
     - 53.28%
     - 53.49%
   * - SLVT share
     - 28%
     - 0.4%
     - 0.4%
   * - flat timing: func SS setup / hold, func FF hold, shift SS hold, shift FF hold
     - no violation
     - +20.0 / +19.5, +4.7, +15.2, +4.7 ps
     - +17.9 / +21.9, +9.0, +19.6, +9.0 ps

``netsim-flush-port`` and ``netsim-flush-top`` pass (the top: 22 chains,
20,374 flops, and 54 spare flops off the chains, the top's 14 and the
partitions' 40), as do ``netsim-divider`` (five dividers in phase and 9
slot-phase counters in step after 7 divider resets and 6 scan shifts, 22
of 22 chains shifted), ``netsim-four-state`` and
``netsim-four-state-netlist`` (34 control outputs and 2 data buses known
over 366 core cycles, ``ID`` read as 0x4D525502), and ``timing-negative``.
``netsim-negative`` failed in that run before its four-state test was
judged: its copy of the RTL with one reset removed was taken from
``rtl/`` (release 1.1's), while the file list, from ``eco/design.json``,
names the patched ``rtl/common/mru_tie_pair.sv``. The test now copies the
RTL under test (commit 8994533), and ``netsim-negative`` alone, run again
on the same databases, passes: each negative input fails its check as it
must.

In run eco-1.2 the first flush at the top failed (20,414 scan flops,
20,374 on the chains): the check found the partitions' spare flops only by
their own names, not with their instance's in front, and was fixed (commit
1f86819). ``timing-negative`` failed there on a missing input, the placed
partition, which the ECO build folder does not hold; it now reads release
1.1's (commit 0b624ed).

On the partition's ECO database alone, before the top's was built, the scan
flush passed (4 chains, 3,744 flops, and the 10 spare flops off the
chains, each with its data, scan input and scan enable on a tie-low). It
failed as it should on a copy with one spare flop's scan enable moved to
``scan_en`` (``spare flop spare_1_flop1 has its SE on no tie-low``). The
four-state run of the patched RTL passed (34 control outputs and 2 data
buses known over 366 core cycles, ``ID`` read as 0x4D525502).

make signoff in a clean checkout
--------------------------------

Runs signoff-1.2a and signoff-1.2: ``make signoff`` in a clean checkout
(``git status`` empty) of commits 0a65ff5 and ae20b0b, in release 1.1's
build folder, with the ECO build folders (``build/mru_top_eco``,
``build/mru_port_eco``) empty and every setting at its default. Every
stage of release 1.1 was up to date by its content stamps. Every change
stage of both levels was built again, from the top's synthesis of the
patched RTL on, at the target's default thread counts (8 at the top, 6 at
the partition), which are those that runs eco-1.2 and eco-1.2c used.

Run signoff-1.2a (0a65ff5, from 07:56 UTC) ran the top's sign-off of
release 1.1 and the partition's change routing beside the top's repair
stage. The repair stage's detailed routing, at 10.8 GB and rising in its
first pass (its peak in run eco-1.2c was 23.3 GB), was killed by the
kernel for want of memory on the 47 GB machine, 673 s in; a partial run of
clean-1.2 (below) was also on the machine. The top's sign-off and checks were then stopped;
the partition's change stages ran to their end. Commit ae20b0b starts the
top's release 1.1 sign-off and checks only once the top's change stages
have ended (scripts/make_signoff.sh).

Run signoff-1.2 (ae20b0b, from 08:52 UTC) resumed signoff-1.2a's finished
stages by their stamps and ended::

    SIGNOFF PASS mru_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mru_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mru_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: mru_port exit 0, mru_top exit 0, project checks exit 0
    signoff: mru_port-eco exit 0, mru_top-eco exit 0, project checks on the ECO exit 0
    signoff: release 1.1 exit 0, release 1.2 exit 0

It took 3 h 49 min (08:52 to 12:41 UTC). The log's excerpt is
runs/make_signoff_1.2.txt. Every sign-off figure equals the declared
release's: at the top's ECO, setup +17.9 ps and hold +9.2 ps, 177.59 mW,
cells added 928, removed 438, resized 0, moved 0, nets rerouted 3,421; at
the partition's ECO, +15.4 and +14.6 ps; release 1.1's top +20.0 and +5.0
ps, 177.46 mW. Both sets of project checks pass, 8 of 8, with the figures
of the Project checks table (flat func SS setup +17.9 / hold +21.9 ps on
the ECO databases, +20.0 / +19.5 ps on release 1.1's).

The rebuilt databases are byte for byte those of the declared release:
the top's ``9_1_patch.odb``, ``9_2_hold_func.odb``, ``9_3_hold_shift.odb``, ``9_4_repair.odb`` and
``8_final.odb``, the partition's ``9_1_spares.odb``, ``9_2_route.odb`` and ``8_final.odb``,
the three partition timing views, and both spare lists compare equal with
those of runs eco-1.2c and eco-1.2; the GDS files differ only in the date
in their header. The patch routing took the same 14 passes with the same
violation counts (10,777 to 0).

``make handoff-change`` was then called as a target in the same checkout.
Every stage was up to date, and it wrote 28 files and the ``MANIFEST`` to
``build/handoff_eco``; each equals the file written in run eco-1.2c by the
target's script, apart from the dates in the GDS and SPEF headers, the
views' logs, and the commit and build folders that the ``MANIFEST`` names.

.. list-table::
   :header-rows: 1

   * - step (run signoff-1.2a, then signoff-1.2)
     - time
   * - the top's synthesis of the patched RTL
     - 194 s
   * - ``mru_top-change-patch``, ``-hold-func``, ``-hold-shift``
     - 150 s, 223 s, 198 s
   * - ``mru_port-change-spares``, ``-route``, ``-final``, ``-gds``, views
     - 45 s, 2,841 s, 81 s, 21 s, 141 s (beside the top's stages)
   * - ``mru_top-change-repair``
     - 7,335 s (5,630 s in run eco-1.2c, which had no sign-off beside its first passes)
   * - ``mru_top-change-final``, ``-gds``
     - 216 s, 51 s
   * - sign-off: ``mru_port``, ``mru_port-eco``
     - 18 min, 20 min (beside the top's repair stage)
   * - sign-off: ``mru_top-eco``, ``mru_top``
     - 57 min (drc 3,278 s), 70 min (drc 3,960 s), side by side
   * - project checks on the ECO databases, on release 1.1's
     - 61 min (beside both top sign-offs), 33 min

What failed or went unchecked
-----------------------------

- Failed and mended: the top's ``equiv`` in run eco-1.2 (the patch finder,
  The patch, above); the first ``netsim-negative`` on the ECO databases (a
  harness fault, Project checks, above); the top's patch routing of run
  eco-1.2b, which was stopped at 85 violations.
- ``make signoff`` from an empty build folder has not ended for release
  1.2 (run clean-1.2). Its first try ended with the session during
  synthesis; the second, a fresh clone of 0a65ff5, was stopped after the
  partition's global-route stages to give the machine's cores and memory to
  run signoff-1.2. In run signoff-1.2, release 1.1's stages are those of
  run full-531c6c9 (a clean checkout and build folder brought forward by
  the stages' content stamps), and release 1.2's change stages were built
  from release 1.1's databases by ``make signoff`` itself, with the same
  databases as the declared release.
- The spacing that the repair rounds now give at legalization (run
  eco-1.2c) is not shown to be what let the patch routing end: run eco-1.2
  ended in as many passes without it, and run eco-1.2b, without it, held.
  The late violations of all three runs stood in the same two windows,
  among the repair round's buffers by the crossbar and the patch's own
  cells by the AXI slave.
- The patch finder's proof is combinational, with every register output
  free: an end whose next state differs only in unreachable states (as
  ``u_axi.s_axi_bresp[0]``'s does) is copied, not proved equal, which can
  only make the patch larger.
- The top's change stages time the partitions with release 1.1's views;
  the ECO sign-off reads the partition's ECO views.
- Each spare tie-low drives up to 20 inputs. The kit gives it no
  capacitance limit and the constraints set no fanout limit, so nothing
  checks this load.
- The spare flops' clock leaves are routed again whole, since the
  incremental global route removes every wire of a net that gains a pin.
- The patched bench's draw of mutants has no mutant in the new logic
  (``STATUS`` terms, the slave's decode of word 2, the tie pairs). Faulted
  copies of the bridge were seen to fail the bench (verification record).
- The bench cannot line up a ``STATUS`` read with a counter event in the
  same core cycle; the outcome given in the Interface manual rests on the
  RTL.
- The carried listed weaknesses of release 1.1 (the shift constraints'
  10 fF on the link outputs, and the trunk's layer range set after the
  hold repair) stay for the next run from synthesis; this release's hold
  round times hold on the final trunk.
