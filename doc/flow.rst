Implementation flow
===================

Each level is synthesized by OpenROAD-flow-scripts (ORFS) and then taken
through the project's own OpenROAD stages. Every stage is one Tcl script that
reads the previous stage's database from ``build/`` and writes its own, so a
run restarts from the stage whose inputs changed. The partition ``mru_port``
runs to a legal, timing-repaired placement with its chains stitched. The top
reuses the synthesis settings and the shared procedures in ``flow/common``.

Stages of the partition
-----------------------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
     - work
   * - ``synth``
     - ORFS ``synth`` with ``flow/synth/mru_port.mk``
     - ``orfs/results/asap7/mru_port/base/1_synth.odb``
     - SystemVerilog read by slang, mapped at the slow corner
   * - ``floorplan``
     - ``flow/mru_port/floorplan.tcl``
     - ``2_floorplan.odb``
     - outline, rows, tracks, group table, halo, taps, pins
   * - ``pdn``
     - ``flow/mru_port/pdn.tcl``
     - ``3_pdn.odb``
     - supply nets, standard cell grid, memory grid
   * - ``scan``
     - ``flow/mru_port/scan_swap.tcl``
     - ``4_scan.odb``
     - flops swapped to scan flops, scan inputs tied low
   * - ``global-place``
     - ``flow/mru_port/global_place.tcl``
     - ``5_1_global_place.odb``
     - tie cells, timing-driven global placement
   * - ``scan-stitch``
     - ``flow/mru_port/scan_stitch.tcl``
     - ``5_2_scan_stitch.odb``
     - chains stitched by placement, scan enable tree
   * - ``place``
     - ``flow/mru_port/detail_place.tcl``
     - ``5_3_place.odb``, ``5_3_place.png``
     - electrical repair, setup repair, legal placement, timing report

Stages after placement
----------------------

From the clock tree on, both levels run the same scripts in ``flow/common``,
each with its level's settings (``LEVEL_FLOW`` names the level's folder).

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
     - work
   * - ``cts-tree``
     - ``cts_tree.tcl`` (the top: ``mru_top/clock_tree.tcl``)
     - ``6_1_cts.odb``
     - memory clock pins detached, clock tree built, memory clock pins hung on the nearest register leaf of their clock; in the partition the ``clk_cell`` gate hangs on the root net; at the top each memory takes a buffer of its own, and the partitions' pins a symmetric trunk
   * - ``cts``
     - ``cts_repair.tcl``
     - ``6_2_cts.odb``
     - port budgets from the tree's mean arrivals; electrical, setup and hold repair at SS
   * - ``cts-hold``
     - ``cts_hold.tcl``
     - ``6_3_cts.odb``
     - hold repair at FF alone
   * - ``cts-shift-slow``, ``cts-shift``
     - ``cts_shift.tcl``
     - ``6_4_cts.odb``, ``6_5_cts.odb``
     - hold repair with the shift mode's constraints at SS, then at FF, each in a session of its own on the run-time libraries without the clock gate's condition
   * - ``global-route``
     - ``global_route.tcl``
     - ``7_1_grt.odb``
     - pin access, global routing, electrical repair with 20% margins, setup repair at SS on its parasitics with the level's ``route_setup_margin`` (60 ps at the top, 10 ps in the partition), hold repair at SS, electrical repair again
   * - ``global-route-hold``
     - ``global_route_hold.tcl``
     - ``7_1_hold.odb``
     - a fresh global route, hold repair at FF on its parasitics, a buffer at each port still bare
   * - ``global-route-slew``
     - ``global_route_slew.tcl``
     - ``7_1_slew.odb``
     - a fresh global route, electrical repair at SS with 20% margins; the delay cells keep their masters, so their nets are buffered rather than their cells made faster
   * - ``route``
     - ``detail_route.tcl``
     - ``7_2_route.odb``
     - fillers and decaps of every flavour, detailed routing
   * - ``eco-setup``
     - ``eco.tcl`` (at the top through ``eco_round.sh``)
     - ``7_3_eco_setup.odb``
     - ECO round in the func mode at SS on the extracted routed wires: a buffer at each port that meets logic, electrical repair, setup repair
   * - ``eco-shift``
     - ``eco.tcl``
     - ``7_4_eco_shift.odb``
     - ECO round in the shift mode at FF: hold repair against the shift port budgets
   * - ``eco-hold``
     - ``eco.tcl``
     - ``7_5_eco.odb``
     - ECO round in the func mode at FF: hold repair; then the changed nets of every round are routed in detail into the routed database (the top's last round)
   * - ``eco``
     - ``eco.tcl``
     - ``7_6_eco.odb``
     - ECO round in the func mode at SS on the patched wires: electrical repair, and the patch routing of what it changed (none when nothing changed); at the top not in the chain since commit 0153951 (``make mru_top-eco``), and the partition's rounds differ (below): at the top the func FF round's patched database meets every limit (run top-r11), and this round's repair to the margins made a patch routing that stalled (run full-726af1e)
   * - ``trunk-layers`` (top only)
     - ``flow/mru_top/trunk_layers.tcl``
     - ``7_7_trunk_layers.odb``
     - the wires of the clock trunk's seven nets (the mux output, the three trunk repeaters' nets, the two partition pair buffers' nets and the register tree's root net) removed, a full global route with the clock layer range M6-M7, and patch routing of the nets without wires; every other net keeps its wires
   * - ``final``
     - ``final.tcl``
     - ``8_final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - from ``7_7_trunk_layers.odb`` at the top and ``7_9_eco.odb`` in the partition: database and DEF before extraction, netlist without fillers, extraction with the platform's rules, SS timing
   * - ``gds``
     - ORFS ``do-gds``
     - ``final.gds``
     - the DEF streamed with the kit's cells; the kit's memories have no GDS (``GDS_ALLOW_EMPTY``)
   * - ``views``
     - ``flow/mru_port/views.tcl``
     - ``mru_port.lef``, ``mru_port_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the partition's abstract and timing models, one corner a session, from ``constraints/mru_port.views.sdc``

The ECO rounds work on the routed database, each in one sign-off mode and one
corner, with the mode's own constraints (``constraints/LEVEL.func.sdc`` and
``LEVEL.shift.sdc``), so that they repair what the sign-off timing of that mode
sees and the flow SDC, which leaves ``scan_en`` and ``scan_mode`` free, does
not: the shift mode's port budgets count from ``scan_clk``'s mean arrival,
about 45 ps ahead of ``clk_cell``'s registers. Each round extracts the routed
wires with the platform's rules, in an OpenROAD session of its own, and reads
the constraints after the parasitics, as sign-off does, because the port
budgets follow the clocks' mean arrivals. The extraction has a session of its
own because in the round's session it drops the router's patches from the
wires that the round then saves (as ``final`` notes, which therefore writes its
database before extracting): the patch routing of such a database counted
546,943 violations at 70% of its first sweep in the partition and 2,084,551
at 90% at the top, and both runs were stopped (run eco-patch1, on port-r3's
and top-r9's routed databases). With the extraction apart, the same rounds
counted 33,216 and 3,182 at 80% and 70%. The global
route's estimate read the partition's worst setup path 120 ps better than the
extraction, and the resizer refuses a mix of estimated and extracted
parasitics (EST-0104), so a net that a round changes carries no wire
parasitics until it is routed, and the margins cover it. The kit's clock gate
has its clock arcs under a ``when`` condition on ``ENA`` and ``SE``; with
``SE`` held at 1, as in the shift mode, OpenSTA passes no edge through the gate
and leaves the ``clk_cell`` registers untimed, where sign-off times them. The
rounds therefore read a run-time copy of the sequential libraries without
that condition (``build/LEVEL/liberty``).

A round removes the fillers, opens the global route incrementally, edits,
legalizes only new and resized cells (every other cell is locked), removes
the wires of each net whose pins changed or moved and routes those nets
globally. That global route ignores capacity (``-infinite_cap`` when the
incremental route starts): counting the other nets' routed wires as used
capacity, it took 57 of the top's first-round nets more than 15 um outside
their pins' box, 30 of them by 50 to 107 um on M2 and M3 round the
partitions, and one of them cost full-ce8cae4 281.8 ps of setup (run
top-grt1); with it none goes past 25.6 um, and the detailed router fits the
nets into the strip (in full-726af1e the func FF round's patch routing took
17 passes, against 5 with the detours). The fresh global route of the
``route`` action keeps its capacity (57.55% used, as in port-r9; run
port-r10). The changed cells pass to the next round in
``STAGE.changed_cells``. The electrical repair uses the level's 20% slew and
capacitance margins and may change a delay cell's master: holding the delay
cells stopped the buffering of any net that one of them loads (RSZ-3006), and
the two hold rounds that follow restore what a faster cell takes from hold.
Registers and clock gates keep their masters in every round: a resized
register moves its clock pin, the round then removes the wires of its clock
leaf, and the rounds would time that leaf without wires (in run port-r4 the
first round resized 39 x1 scan flops). A net behind a register is buffered
instead. The ``patch`` action puts the fillers back and runs the detailed
router on the routed database, which keeps the wires it is given and routes
the nets that the rounds left without wires on their global routes; it skips
the router when no net is without wires. The patch routing detours some new
nets through the routed neighbourhood (in run top-r10 a buffer of the first
round drove 47 fF and 7.3 kOhm where the placement estimate had its loads at
0.14 ns), so a fourth round repaired slew again on the extracted patched
wires and patched what it changed, until the changed nets' global route
kept to their pins' box (above); it is no longer in the top's chain. The
other last action, ``route``, removes every wire and routes globally and in
detail from scratch; it is not used in the chain, since on port-r1's
database its fresh global route overflowed on 404 edges (run port-eco1). Port
buffers are made and wired by the database: the resizer's ``insert_buffer``
stopped in its legalizer (a segmentation fault in ``pointOffMacro``). A
buffer, delay cell or inverter between a port and the logic counts as its
buffer, as at sign-off.

At the top, the rounds run through ``flow/mru_top/eco_round.sh`` and
``flow/mru_top/eco.tcl``. The patch routing can stop with DRT-1231, a pin
without access point, on a net that no round touched (run full-531c6c9:
the SI pin of ``gen_input[6].u_input.in_beat[38]`` in the func FF round).
The session then lists that pin's net in ``STAGE.access_nets`` and stops,
and the round runs again in a fresh session that removes the listed nets'
wires before routing, at most four sessions. Routing again in the same
session after the error stalled at 1,154 violations for 64 passes, while
the fresh session converged (run top-eco75).

The ``reroute`` action removes every wire and routes every net in detail
again along the guides that the database keeps; those are the guides that
the detailed router saved, which follow the old routes, and on the
partition (run port-r8) it cleared violations far more slowly than a first
routing (30,534, 13,799, 12,399 after three passes) and was stopped. The
``route`` action on the same rounds (run port-r9) routed the partition
globally without overflow and in detail clean in 13 passes, and its
sign-off passes setup with slew open. The partition's chain now takes the
``route`` action in its func FF round (``7_5_eco``) and never ``reroute``.

In the partition the rounds' patch routing into its first routing did not
converge: run port-r4 (1,208 changed cells) counted 42,425 violations after
the router's first pass and 8,596 after its fifth, and run port-r6 (311
changed cells) 38,289 and 6,514, about two hours each, where the
partition's own routing had gone from 15,910 to 567 in four passes. The
partition's chain therefore routes every net again, from a fresh global
route, in its func FF round (``route``), then repairs electrical misses at
SS on the new routes with a patch routing, hold at FF, electrical misses
again with a second patch routing, and last electrical misses in shift mode
at SS with a third; the final stage reads ``7_9_eco.odb``. On the release
run's routed partition the chain to ``7_8_eco`` (run port-r10) routed clean
at each step and its sign-off meets setup (+12.7 ps) and hold (+14.9 ps),
with slew over on 4 scan-input pins at SS. Since both modes hold
``scan_mode`` and ``scan_en`` at constants, and the electrical repair
leaves a net under a constant alone, each electrical repair releases the
mode's constant ports for its run (run port-r9c kept 0.366 ns on the
``scan_mode`` net's loads without it). ``repair_design`` has no wire
estimate in an ECO round and leaves some nets over the limit (port-r10's
four pins were one net of a x1 scan flop), so each electrical round then
buffers the driver of every net still over (runs port-r10c, port-r10d).
The shift round is there because the shift constraints load the link
outputs with the environment's 10 fF, where the func constraints give them
3 fF: after the func rounds an x1 inverter at ``link0_tx_data[46]`` drove
10 fF at 0.332 ns in shift at SS, the partition's one miss in run
full-61e60e5.

Hold is repaired one corner a session. With the slow and fast libraries in
one session, OpenSTA gives a divided clock the slow corner's latency up to
its divider also at the fast corner, which asked for 4,231 hold buffers in
the partition where single-corner analysis needs none of them. The delay
cells HB1xp67 to HB4xp67, which the platform's list bars with the other xp67
sizes, are allowed during hold repair only; they halved the partition's hold
buffers. Memories are kept off the tree builder's macro tree, which would
clock them apart from the registers around them.

At the top, ``flow/mru_top/clock_tree.tcl`` takes the tree stage's place.
The tree builder put the four partitions' clock pins and the ``clk_cfg``
gate on a macro tree of their own and delayed it by 420 ps against the
registers. The stage therefore takes those pins off the tree as well. A
trunk of BUFx16f repeaters, at most 100 um apart, runs from the clock mux
to the middle of the row of partitions, with one buffer for each pair of
partitions placed symmetrically between their pins, so that every pin sees
the same wires and buffers at every corner; the register tree's root hangs
on the trunk's middle in place of the repeaters that the tree builder put
ahead of it, so that the partitions' registers, about 200 ps below their
pins at SS, land with the top's. The ``clk_cfg`` gate hangs on the register
tree's root net: on the tree's second level (run top-r10b) its registers
arrived with the ``clk_core`` registers, 53 ps over the specification's
420 ps. From the root (run full-ce8cae4) they arrive at 430.8 ps, still
10.8 ps over: the gate stands by the AXI block, 133 um from the root
buffer, and that wire loads the root buffer, which delays the whole top
``clk_core`` tree by about 22 ps. The trunk's wires set that latency, and
the clock layer range M4-M7 let the global route lay them low: in run
full-531c6c9 the root net ran 165.6 um on M4 and the last trunk net 107 um
on M2 (425.3 ps). The chain's last stage (``trunk-layers``) therefore
routes the trunk's nets again with the clock range M6-M7, whose wires have
about 0.58 times M4's resistance per um; on the same databases ``clk_cfg``
then arrives at 411.4 ps (run top-clklayer1). The range is applied in a
stage of its own because the incremental global route of an ECO round does
not apply it (run top-clklayer1), and a range set before the tree would
make every stage of the top run again. Each memory takes
a BUFx12f of its own beside its clock pins, fed from the net above the
nearest register leaf. The top stitches
its own six chains, from ``scan_in[16]`` on, by the same procedure as the
partition (``stitch_by_clock_branch``): five chains of about 1,040 flops on
``clk_core`` and one of 164 on ``clk_cfg``, with no lockup latch.

The partition's outline is fixed by its own floorplan. The top's outline is
drawn at the specification's 52% from the synthesized areas of both levels
and the memories, with every level's cell area grown by ``repair_growth``
(1.165). The first factor, 1.13, was the growth that the partition showed
from its scan netlist to routing in its first run; on that outline the
routed levels (25,454.5 um2 of cells and memories, release run
full-ce8cae4) filled 54.22% of the core, a growth of 1.19 over the
synthesized estimate. A factor of 1.19 would draw a die over the 49,500 um2
limit, so the outline is drawn with 1.165: a core of 48,040 um2 and a
die of 49,084 um2, 53.0% at those areas.

The fragment ``flow/mru_port/flow.mk`` holds the targets, named
``mru_port-synth`` to ``mru_port-gds``, ``mru_port-views`` and ``mru_port-ci-place``. Run on
its own (``make -f flow/mru_port/flow.mk place``) it also defines the short
names ``synth``, ``floorplan``, ``pdn``, ``scan``, ``place`` and ``ci-place``.
The build folder is ``build/mru_port`` (``PORT_BUILD``) and the constraints
are ``constraints/mru_port.flow.sdc`` (``PORT_SDC``). The OpenROAD stages of
both levels run with a pinned ``FLOW_THREADS`` of 14 threads, and with 8 in
CI, which runs the function checks beside the flow; a stage run with another
count is a different command and runs again. ``make signoff`` runs the top's
synthesis beside the partition's stages and the partition's sign-off beside
the top's stages, which need the partition's views first.

A stage reruns only when the content of one of its inputs has changed. The
runner, called as ``run_stage.sh STAMP OUTPUT LOG INPUT... -- COMMAND...``,
hashes the command, the content of every input file and the settings named
in ``STAGE_SETTINGS``, and keeps the hash in ``build/mru_port/stamps``. Each stage counts the previous stage's stamp as
an input, so a change reruns every stage after it, and file dates play no
part. A stage that fails or writes no database leaves no stamp.

The CI target ``ci-place`` runs the flow through global placement. The
stages stop with an error on each of the following.

.. list-table::
   :header-rows: 1

   * - fault
     - found by
     - stages
   * - any warning while the SDC is read, such as a name that matches nothing
     - ``read_constraints_strictly``
     - floorplan, global placement, placement
   * - an unconstrained endpoint, an unclocked register, a loop, a clock on two paths or a broken generated clock
     - ``check_setup`` in ``check_constraints_complete``
     - global placement
   * - a macro that is not fixed, lies outside the core, is off the manufacturing grid or overlaps another
     - ``check_macros_legal``
     - floorplan, global placement, placement
   * - a supply pin off its supply net, or a supply grid in pieces
     - ``check_supplies_connected``, with ``check_power_grid`` once the cells stand on the rails
     - power grid, scan, global placement, stitching, placement
   * - an illegal standard cell placement
     - ``check_placement``
     - placement

Ports without an input or output delay are listed by ``check_setup`` but do
not stop the run, because an asynchronous input is bounded by
``set_max_delay`` alone.

Hand-off views
--------------

``make handoff`` builds both levels through their change stages
(``mru_top-change-gds``, release 1.3) and then runs
``flow/mru_top/handoff.sh`` on the change's databases, which writes the
views for chip integration to ``build/handoff``. Release 1.1's own
databases are the change's base and are not handed off. They are generated and never
committed. The file ``MANIFEST`` there lists each view with its mode and
corner.

.. list-table::
   :header-rows: 1

   * - view
     - ``mru_top``
     - ``mru_port``
   * - layout
     - ``mru_top.gds``, with the partitions merged
     - ``mru_port.gds``
   * - netlist
     - ``mru_top.v``
     - ``mru_port.v``
   * - parasitics
     - ``mru_top_SS.spef``, ``_TT``, ``_FF``
     - ``mru_port_SS.spef``, ``_TT``, ``_FF``
   * - abstract
     - ``mru_top.lef``
     - ``mru_port.lef``
   * - timing models
     - ``mru_top_func_SS.lib`` and ``mru_top_shift_SS.lib``, and the same at TT and FF
     - ``mru_port_SS.lib``, ``_TT``, ``_FF``, one for both modes
   * - constraints
     - ``sdc/mru_top.func.sdc`` and ``mru_top.shift.sdc`` with the files that they source
     - none
   * - pin order
     - ``mru_top.pin_order.txt``
     - ``mru_port.pin_order.txt``

The SPEF files are extracted from each level's final database
(``flow/common/spef.tcl``). The kit has one extraction rule set, so the three
corners of a level carry the same parasitics. The memories have no layout in
the kit, and their cells in the GDS are empty. ``mru_top.ports.sdc`` and
``mru_top.shift.sdc`` source the installed sign-off's ``sdc.tcl`` for
``at_mean_arrival``.

The top's timing models are written by ``flow/mru_top/views.tcl``, one mode
and corner a session with the partition's model of that corner, from
``constraints/mru_top.func_views.sdc`` and ``mru_top.shift_views.sdc``.
These have no driving cell, because ``write_timing_model`` adds it to every
arc. Each defines only its mode's clock at its pin (``clk_core`` or
``scan_clk``), because no arc is written for a clock created on an inner pin,
so the ``clk_cfg`` and ``clk_cell`` registers are reached through their
dividers' gates. The shift view leaves ``scan_mode`` free, since OpenSTA
passes no rising edge through a clock gate whose test enable is held at 1.

Release 1.3: a change by ECO
----------------------------

Release 1.3 changes the top's function (``STATUS``, the ``ID`` revision, and
the configuration bridge's end of an operation at a configuration reset,
Specification and Interface manual) as an ECO on release 1.1's final
databases, the ``8_final.odb`` of each level as its chain builds them. The
released RTL, testbench, constraints, stage scripts and sign-off
configurations stay as they are, so ``make signoff`` builds and signs off
release 1.1 first and then runs the change (``signoff-change``). The next
change follows the same procedure. Release 1.2, the same change without the
bridge's, is superseded. Its patches are kept in ``eco/release_1.2``,
outside the build and CI, and apply at commit ef715b6.

Sources. The RTL change is ``eco/rtl.patch`` and the bench and model change
``eco/bench.patch``. ``make eco-sources`` copies ``rtl/``, ``tb/``,
``model/`` and ``tests/`` to ``build/eco/src`` and applies both, and
``eco/design.json`` names the copy. ``make eco-bench``, ``eco-coverage`` and
``eco-mutants`` run the patched bench, and ``eco-model-test`` the patched
model's tests.

.. list-table::
   :header-rows: 1

   * - target
     - database
     - what it does
   * - ``mru_top-change-synth``
     - ``build/mru_top_eco/orfs``
     - synthesis of the changed RTL with the released settings (``eco/mru_top_synth.mk``)
   * - ``mru_top-change-patch``
     - ``9_1_patch``
     - the functional patch and the spare cells, placed with every base cell locked
   * - ``mru_top-change-hold-func``
     - ``9_2_hold_func``
     - hold repair at FF in func on the extracted routed wires
   * - ``mru_top-change-hold-shift``
     - ``9_3_hold_shift``
     - the same in shift
   * - ``mru_top-change-repair``
     - ``9_4_repair``
     - electrical and setup repair at SS on the patch's nets, then one patch routing and the fillers
   * - ``mru_top-change-slew``
     - ``9_5_slew``
     - on the routed patch, timed from the parasitics extracted from its wires: a BUFx16f in front of the loads of each net still over the slew or capacitance limit at SS, without ``repair_design``, beside the driver, or halfway from it to the mean of the loads where there are more than two; then the patch routing of the changed nets (``flow/eco/slew.tcl``)
   * - ``mru_top-change-final``, ``-gds``
     - ``8_final``, ``final.gds``
     - the final stage and GDS of the released chain, in ``build/mru_top_eco``
   * - ``mru_port-change-spares``
     - ``9_1_spares``
     - the partition's spare cells
   * - ``mru_port-change-route``
     - ``9_2_route``
     - patch routing of the spares' nets
   * - ``mru_port-change-final``, ``-gds``, ``-views``
     - ``8_final``, ``final.gds``, views
     - as released, in ``build/mru_port_eco``

The patch. ``eco/cone_patch.py`` reads release 1.1's synthesized netlist and
the new one. Cone ends are register, clock-gate and macro inputs and output
ports, whose names are the same in both netlists and in the database. An
end whose cone differs in structure is simulated in both netlists over
32,768 random patterns (uniform, and biased to 0 and to 1, so that decoders
of small constants are met). The ends whose values differ are changed, and
so is every other end of those whose next state a SAT sweep does not prove
equal: the script writes both cones of each such end, with every register,
macro and port output a free input, as one miter with an output for each
end, and ``yosys-abc`` sweeps it (``strash; dc2; fraig``). An output that the
sweep reduces to constant 0 is proved equal. The outputs left are swept
again in a miter of their own, as long as that proves more of them, since
a sweep of thousands of outputs leaves some undecided that a smaller one
decides. Any output left, a difference or an undecided proof, is copied.
Random patterns alone missed ``u_axi.s_axi_bresp[0]``, whose next state
differs only where the register is 1 (run eco-1.2), and sign-off's
``equiv`` failed on it. A plain flip-flop of the new netlist that the old
one lacks is made by the patch under its synthesized name, before the
patch's cells, which read its output. Its data input is a new end. Its
clock pin is not copied: the finder requires a register of both netlists
on the same clock net, and the patch stage connects the new register,
once placed, to the nearest leaf of that register's ``clk_core`` tree, as
it does the spare flops. The new registers join no scan chain.
``make eco-patch-test`` runs the finder on hand-written pairs of small
netlists. The changed cones are copied from the new netlist as ``eco_*`` cells,
passing through buffers and reading a gate output of the base wherever the
new structure equals the old one, since the database keeps the synthesized
cell names. Cells named by ``--keep`` (the revision's tie pairs) are copied
whole. ``flow/eco/patch.tcl`` makes the cells and nets, moves each changed
end onto its new cone, and removes the old cone's cells that then drive
nothing, hold and repair buffers included. An input port that the patch
reads is read behind the base's buffer on it, since the synthesized
netlists have no port buffers; read from the port itself, ``s_axi_bready``
met a patch gate with no buffer between and failed sign-off's
``port_buffers`` item (the first layout with the copy of ``GT_SELECT``).
Each new cell stands at the mean of its nets' centres, each net's centre
being the mean of its other pins, so that every net weighs the same: with
every pin weighing the same, the read multiplexer's gates in that layout
stood among the 32 loads of their select net, 128 um from the partition
read data that they gate, and the repair round put 70 buffers on those
wires. The finder's proof only selects
the ends. The proof of the result is sign-off's ``equiv`` of the final netlist
against the new synthesis and ``rtl`` against the patched RTL.

Spare cells. ``flow/eco/spares.tcl`` adds clusters of two NAND2, two NOR2,
two INV, an AO22, an XOR2, a BUF, a scan flop, a tie-high and a tie-low, about
0.5% of a level's logic cells, until no logic cell is more than 40 um from a
cluster. Each cluster stands on the least crowded logic cell within 6 um of
its balanced centre, since one packed among the top's crossbar multiplexers
held the patch routing at 54 violations (run eco-1.2a). They go into free sites with every other cell locked, their inputs
on the cluster's tie-low and their outputs open. Each spare flop is clocked
from the nearest ``clk_core`` leaf and joins no chain. A cluster more than 20
um from every ``clk_core`` register gets no flop, since its clock would be a
long stub on a signed-off leaf. The gates and ties are dont_touch; the flops
are not, since a dont_touch flop stops the tree builder. The stage writes the
spares' names, masters and places to ``spares.txt`` in the level's ECO build
folder, and ``eco/spares_mru_top.txt`` and ``eco/spares_mru_port.txt`` are
committed copies for the next change. A metal-only change must clear the
dont_touch of the spares that it uses.

The repair round. The rounds run the released round (``flow/mru_top/eco.tcl``
and ``eco_round.sh``, with the retry after DRT-1231) through
``flow/eco/round.tcl``, which keeps electrical and setup repair to the
patch's nets. While those run, every other net and every base cell but the
registers is dont_touch, so that repair only adds cells or changes patch
cells. A base cell that meets the patch's nets only at its inputs stays
free: ``repair_design`` cannot buffer a net in front of a dont_touch load
(RSZ-3006), and release 1.3's patch gives the base net ``_15760_`` 32 patch
loads beside its 5 base loads, so the repair round stopped there (run
full-1.3b). Such a cell drives only held nets, and ``repair_design``
changes only the drivers of the nets that it repairs, so it keeps its
master and place; the ``[frozen]`` group of sign-off counts any base cell
that is moved or resized. A patch net that has a held load (a base gate
that the patch also reads) is held too, since ``repair_design`` stops where
it would buffer in front of that load (RSZ-3006 at the base register
``read_port[1]``, second layout with the copy of ``GT_SELECT``); after the
repair, such a net that is still over a limit gets a buffer beside its
driver. Hold repair is not limited. Each round's legalization gives every
cell that moves, and every patch cell (``eco_*``, whose nets have no wires
until the patch routing), one free site on each side, with the base locked:
without it, the patch's cells packed at 57% of the sites in one window and
39 hold buffers among the crossbar's cells in another held the patch routing
at 85 violations for three passes (run eco-1.2b, stopped). The top's rounds
read release 1.1's partition views; sign-off reads the partition's ECO
views.

Sign-off. ``signoff/mru_top_eco.toml`` and ``signoff/mru_port_eco.toml``
include the same locked limits as the released configurations. Their
``[frozen]`` table starts from release 1.1's ``8_final.odb``. The top keeps
ports, pins, pin order, outline, placement and clock tree, with the
spares, the patch's new registers (new sinks of the clock tree) and the
cells that the patch removes under ``except``; the partition keeps its
logic too, with the spares under ``except``. The new registers and the
removed cells are written into the top's list from the patch stage's report by
``eco/frozen_except.py`` (``make eco-frozen-list``), which refuses a report
whose count and list disagree, and the list is committed before the
sign-off. Goals bound
the cells moved (0) and added. ``make signoff-change`` runs the partition's
stages and sign-off beside the top's stages, then the top's sign-off and
``project-checks-change``, the project's checks on the ECO databases.
``make handoff`` writes the ECO's views to ``build/handoff``.

The ECO stages' thread counts are ``TOP_ECO_THREADS`` (14) and
``PORT_ECO_THREADS`` (6), apart from ``FLOW_THREADS``, so that changing
them changes no released stage's command, which would rebuild it. The
partition's change stages run beside the top's release 1.1 stages, and
the top's change stages have the machine to themselves. ``ECO_THREADS`` on
make's command line sets both.

``make signoff`` (``scripts/make_signoff.sh``) runs the longest chain in
front: the top's stages to GDS, the top's change stages, and the change's
sign-off of the top. Two side chains run beside it, one make at a time
each and five nice levels lower: the partition's change stages, then its
sign-off under both configurations; and, once the top's change stages
have ended, the top's release 1.1 sign-off and the project's checks. The
change's repair stage peaks at about 23 GB in detailed routing, and beside
a top sign-off and the partition's change routing it ran out of the
machine's 47 GB (run signoff-1.2a, release 1.2 record). The checks on the
ECO databases run beside the top's change sign-off. No side chain builds a
stage that the front builds: the front waits for the partition's change
views before the top's change GDS. Each make's exit is kept in
``build/signoff_status`` and each side make's output in
``build/signoff_NAME.log``; the last line gives each release's exit.
``make eco-sources`` writes a new copy of the patched sources only when it
differs from the last, so that a sign-off reading them can run beside it.

Synthesis settings
------------------

``flow/synth/common.mk`` holds the settings of both levels and
``flow/synth/libraries.mk`` the cell choices that the OpenROAD stages share.
``flow/synth/mru_port.mk`` and ``flow/synth/mru_top.mk`` are the ORFS design
configurations. The top reads ``mru_port`` for its ports only
(``SYNTH_BLACKBOXES``) until the partition's abstract joins its LEF and
Liberty lists.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``CORNER``
     - ``WC``
     - the platform maps at the fast corner by default
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - flops, taps and clock buffers in LVT; RVT where timing allows
   * - ``DONT_USE_CELLS``
     - platform list, ``DFFHQx4*``, ``*_ASAP7_75t_SL``
     - DFFHQx4 has no scan twin; SLVT is left to setup repair
   * - ``ADDER_MAP_FILE``
     - empty
     - the stock full-adder map gives slow arithmetic at 1.25 ns
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - only the flow's own ABC run maps the logic
   * - ``ABC_CLOCK_PERIOD_IN_PS``
     - 1250
     - the core clock

The platform overwrites ``DONT_USE_CELLS``, so the fragment passes it on
make's command line. SLVT cells are loaded at every stage but barred from
mapping, buffering and electrical repair. Only the setup repair of the
placement stage may use them, so that they stand on the paths that need them
and their share stays well below the specification's 28%. The platform's
list bars the scan flops (``SDF*``) from synthesis, which must map plain
flops for the scan swap; the OpenROAD stages, which come after the swap,
drop that entry, so that electrical and setup repair can size a scan flop
that drives a long net (``MRU_FLOW_DONT_USE_CELLS`` in
``flow/synth/libraries.mk``). Flop names keep
the RTL's hierarchy as ``u_egress0.staging[1][5]$_DFFE_PP_``.

Partition floorplan
-------------------

The outline is drawn from the synthesized netlist. Four partitions and three
6 um channels fill the top's 322 um, so the die is 74.304 um wide (172 times
the 0.432 um common step of the sites and the M5 tracks) and its height
follows from the area. The floorplan stage adds the standard cell area, the
growth of every DFFHQN flop to its SDFH twin and the group table, divides by
the target utilization of 0.65 and rounds the core height up to whole rows.
The core stands 0.864 um in from the die's sides and 1.08 um from its south
and north edges.

The group table (``fakeram7_256x32``, 8.36 x 42 um) carries every signal pin
on its west edge in M4. It stands on the east edge of the core, vertically
centred, in orientation R0, so that its pins face the logic. Its rows are cut
with a halo of 2.16 um east and west and 1.08 um north and south. Tap cells
stand every 25 um in each row and as end caps.

Each level's pin order file (``flow/mru_port/pin_order.txt`` and
``flow/mru_top/pin_order.txt``) lists every port with its edge, layer and
bits in their order along the edge, and the floorplan stage places the pins
from it. At the top the file gives edges, layers and order, and the link pins
take the track of the partition pin that they feed.

Pins are on M5 at the die edge, 0.192 um long, each on its own track, and no
pin stands under an M5 supply strap. The south edge carries, west to east,
``link0_rx_data[0]`` to ``[255]``, ``link0_rx_valid``, ``link0_rx_credit``,
``link0_tx_data``, ``link0_tx_valid``, ``link0_tx_credit``, the same for
``link1`` and then ``cell_phase``, every bus from bit 0 up, spread evenly over
the free tracks. The north edge carries ``clk_core`` on the free track
nearest the middle. West of it stand ``ing0_*``, ``egr0_*``, ``evt_*``,
``port_index``, the resets and the flush signals, and east of it ``scan_*``,
``cfg_*``, ``ing1_*`` and ``egr1_*``. Signal routing uses M2 to M6 and clock
routing M4 to M6.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width / spacing / pitch (um)
   * - M1, M2
     - rails along every row
     - 0.018 / - / 0.54
   * - M5
     - vertical straps
     - 0.12 / 0.072 / 5.4
   * - M6
     - horizontal straps, the supply pins that the top joins from M7
     - 0.288 / 0.096 / 5.4
   * - M5 over the group table
     - straps of the memory grid across its M4 supply bars
     - 0.12 / 0.072 / 2.16

The rails join M5 through stacked vias, M5 joins M6, and the memory grid
joins the table's M4 bars to M5 and M5 to M6. Every supply pin is connected
by ``global_connect`` and each net passes ``check_power_grid``.

Scan
----

After the power grid, ``scan_swap.tcl`` replaces every DFFHQNx\ *n* by
SDFHx\ *n* of the same flavour under the same name. Both cells give QN as the
inverse of the stored bit, so no functional output changes, and a chain
inverts its data at every flop. SE joins ``scan_en`` at once. SI is tied low
until the chains are stitched.

Registers of the modules ``mru_reset_sync`` and ``mru_clock_divider`` stay
off the chains. Their instances are found from the synthesis netlist, where
slang names every module body after its instance path. So does every
register in the fan-in of a divider's gate enable, which holds the divider
counter, its phase register and any stage of the divider-reset pipeline,
because chain data left there would start a divided clock out of phase. The
stage stops if a plain flop outside these remains.

After global placement, ``scan_stitch.tcl`` groups the scan flops by clock
branch (the ``clk_core`` port, or the divider gate that gives ``clk_cell``)
and gives each branch one chain at least. The split is the one whose chains
differ least in length. Each branch is ordered north to south in 5 um bands,
east and west in turn, cut into its chains and linked QN to SI from
``scan_in[k]``. A buffer drives ``scan_out[k]``. A chain that must change
clock branch gets a DLLx1 lockup latch on the launching clock, and with four
chains and two branches none does. The same stage builds the scan enable
tree from the placement, at most 16 loads a buffer, because electrical
repair strings 3,000 loads into one long chain of buffers.

Shared procedures
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - procedures
   * - ``stage.tcl``
     - ``stage_begin``, ``stage_end``, ``open_stage``, ``save_stage``, ``stage_database``, ``stage_report``, ``read_libraries``, ``read_constraints_strictly``, ``set_wire_parasitics``, ``write_stage_summary``
   * - ``checks.tcl``
     - ``check_macros_legal``, ``check_supplies_connected``, ``check_constraints_complete``, ``check_placement_legal``
   * - ``pins.tcl``
     - ``read_pin_order``, ``require_pin_order_complete``, ``pin_order_ports``, ``pin_order_layer``, ``free_vertical_tracks``, ``place_ports_along_edge``, ``require_every_port_placed``
   * - ``scan.tcl``
     - ``scan_excluded_registers``, ``swap_to_scan_flops``, ``clock_branch``, ``chains_per_branch``, ``serpentine_order``, ``stitch_scan_chains``, ``build_fanout_tree``
   * - ``reports.tcl``
     - ``report_setup_timing``, ``write_layout_image``
   * - ``run_stage.sh``, ``layout_image.py``
     - the stage runner, and the klayout drawing of the layout picture

A stage script sets ``BUILD_DIR``, ``SDC_FILE``, ``SYNTH_RESULTS``,
``ASAP7_USE_VT``, ``DONT_USE_CELLS`` and ``SETUP_REPAIR_CELLS`` through the
environment, as the fragment does.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database and the level's flow
settings to the floorplan and scan targets. Its expectations for each level
stand as data at the top of the script. It runs in OpenROAD:

.. code-block:: sh

   CHECK_LEVEL=mru_port CHECK_DB=build/mru_port/5_3_place.odb \
   CHECK_SETTINGS=flow/mru_port/settings.tcl \
   CHECK_RTLIL=build/mru_port/orfs/results/asap7/mru_port/base/1_1_yosys_canonicalize.rtlil \
   openroad -no_init -exit scripts/check_floorplan.tcl

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - outline, settings
     - the die width and the target utilization lie in the level's ranges
   * - utilization
     - every instance is placed, and cells, taps and macros fill the core within the level's range
   * - keepouts
     - the partition has no blockage; at the top, each planned keep-out blocks placement and every routing layer and holds no cell
   * - pin_sides, pin_order
     - every port stands on its planned edge, and the link pins run west to east in bit order
   * - pin_file
     - the pin order file named in the settings lists every port once, and each pin stands on its edge and layer and in its order there
   * - macro_orientation
     - the strip beyond each macro's pin edge lies in the core and under no other macro
   * - routing_layers
     - the settings, the database's routing limit, pins, supply wires and signal wires stay at or below the level's top layer
   * - scan_flops, scan_chains
     - every register outside the unscanned modules is a scan flop; once stitched, the chains run from each ``scan_in`` to its ``scan_out`` and hold every scan flop exactly once, within the level's lengths

Any failure, a missing input or an unknown level ends the script with an
error. The CI target runs it on the global placement, before the chains are
stitched, and the target ``check-floorplan`` on the final placement.

Results of the partition at placement
-------------------------------------

The figures of the routed partition and the top are in the runs record of
the first full pass (``runs/first_pass.rst``). The figures below come from one run of ``make -f flow/mru_port/flow.mk
ci-place check-floorplan`` on the RTL and constraints of the checkout, with
8 threads. Timing is at SS with 5% derates, ideal clocks and placement
parasitics. Paths through the group table rest on its typical-only view and
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at the first synthesis of the full RTL (yosys ``stat``, group table included)
     - 17,267
   * - cells at synthesis of this run, of which flops
     - 17,057, 3,225
   * - standard cell area at synthesis, growth of the scan swap
     - 2,584 um2, 235 um2
   * - outline, core
     - 74.304 x 69.390 um, 72.576 x 67.230 um
   * - placed standard cells, taps, macros
     - 16,707, 751, 1
   * - utilization at placement (cells, taps and macro over the core)
     - 66.2%
   * - SLVT share of the placed cells
     - 0.6%
   * - scan flops, chains, lockup latches
     - 3,220 in chains of 713, 713, 712 and 1,082, none
   * - worst setup slack, ``clk_core``, all paths and without the scan controls
     - +103.7 ps, +103.7 ps
   * - worst setup slack, ``clk_cell``, all paths and without the scan controls
     - +5.7 ps (from ``scan_mode``), +165.6 ps
   * - total negative slack
     - 0
   * - run time: synthesis, floorplan, power grid, scan, global placement, stitching, placement
     - 94, 15, 38, 13, 89, 17 and 145 s

The synthesis buffers (1,281) are removed before global placement, which
keeps the placed count below the synthesized one although electrical repair
and the scan enable tree add 927 buffers. The worst functional paths
run from the ``cfg_request`` pin to the group table's write registers. The
picture ``runs/mru_port_place.png`` is drawn by ``flow/common/layout_image.py``
from the boxes that the placement stage writes.
