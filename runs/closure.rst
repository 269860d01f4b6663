Closure
=======

The first full pass left every miss of both levels in ``signoff/pending``
(release run of commit 4cf440a, runs port-r1 and top-r5). This record takes
the misses class by class, each at its cause. Sign-off figures come from
``signoff run`` with the run named; the flow's figures from its stage
reports.

Top GDS against its database
----------------------------

Sign-off's DRC and LVS of top-r5 stopped at the comparison of the GDS with
the database::

    fail gds/cells: 80318 cells differ between the GDS and the database:
      _31848_ (INVx1_ASAP7_75t_R) is not at its place in the GDS, ...

The GDS stage's KLayout log gave the cause::

    Warning: Macro not found in LEF file: INVx1_ASAP7_75t_R - creating dummy macro

The top's GDS stage passed ``ADDITIONAL_LEFS`` on make's command line to add
the partition's abstract. A command-line variable replaces every assignment
in the makefiles, so the list lost the RVT and SLVT LEFs that the ASAP7
platform appends to it for the flavours after the first. KLayout then placed
each RVT and SLVT cell as a macro of no size: in rows of flipped orientation
the cell stood one row too low, and its front-end layers overlapped the
neighbouring row (the ACTIVE, LIG, LISD and V0 markers around (193, 88) um).
The partition's GDS stage never had the problem.

The GDS stage now reads a design configuration of its own
(``flow/mru_top/gds_config.mk``), which appends the abstract with ``+=``,
makes the layer file again on every run and fails on any "Macro not found in
LEF". The GDS of the top-r5 database was made again with it, and
``signoff run --only drc,lvs`` judged it (run top-r5-gds):

.. list-table::
   :header-rows: 1

   * - item
     - top-r5
     - top-r5-gds
   * - cells of the GDS away from their place in the database
     - 80,318
     - 0
   * - DRC, rules beyond a stock block's
     - 22 rules, 61,885 markers
     - none (3 of 4 items; the fourth was the stale pending row)
   * - LVS
     - not traced
     - 6 of 7 items pass; two n-wells reach no tap
   * - time, DRC / LVS
     - 1,876 s / 316 s
     - 1,176 s / 640 s

The two n-wells belong to the clock mux's cells at (305.3, 140.6) um. The
floorplan filled the pocket beside them with placement blockages, which also
kept the router's fillers out, so no filler carried their well to the tap
cells at the row's ends. The floorplan now puts filler cells into those
sites (48 at the second outline).

Top rtl check
-------------

The rtl check of top-r5 found 64 registers different from the RTL and 32
without a partner::

    differs registers u_bridge.class_count[1][0]
    only in the final netlist: u_bridge.class_count[0][8]
    unmatched registers u_bridge.acknowledge_rdata[0]

The synthesized netlist already had the names that the check could not pair:
synthesis took the bridge's unpacked arrays ``class_count``,
``overflow_count`` and ``crc_count`` as memories, widened each to two words
of 32 or 64 bits, and named the flops after those words
(``u_bridge.class_count[0][0..31]``). Sign-off reads the RTL without the
widening (``class_count[n][0..7]``), so a bit such as ``class_count[1][0]``
named different flops in the two designs. The equiv check of the same run,
which compares with the synthesized netlist, passed.

The three arrays are now packed (``logic [LINKS-1:0][7:0] class_count``),
which synthesis keeps as one register per bit under the RTL's names. The
alternative, slang's ``--no-implicit-memories``, gives flat names
(``class_count[0..63]``) that differ from the RTL's again. Run rtl-packed
checked the synthesized netlist of the new RTL, linked at the floorplan
stage, with ``signoff run --only rtl``::

    PASS  rtl          7 of 7 items passed, 310 s
          note: not a full proof: 157 of 23381 compare points rest on 20000 random cycles

The 157 points are the descriptor stores' write data and the input stage's
next-arrival registers, which the check also left undecided in top-r5.

Configuration
-------------

On the top-r5 database, with the configuration of this pass:

- structure passes with the unread AXI inputs listed under ``[[allow]]``
  (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, both ``prot`` buses: word
  registers and no protection).
- crossings passes with ``cell_rst_n`` and ``scan_in`` into the partitions
  declared as scheme ``other``; the partition's own sign-off checks its
  ``cell_rst_n`` synchronizer, and ``scan_in`` reaches only SI pins, which
  the functional mode does not capture. The reset entry names ``core_rst_n``
  and ``cfg_rst_n`` alone, since no top register takes ``cell_rst_n``.

Partition, run port-r2
----------------------

Run port-r2 took the partition from synthesis to its views on the flow of
commit 5550219, with 8 threads beside other runs (detailed route 5,008 s).
Its changes against port-r1, each at a cause that port-r1's sign-off showed:

- Shift mode: two stages after the hold repair repair hold with the shift
  mode's constraints, at SS and then at FF, each in a session of its own, on
  run-time libraries without the clock gate's ``when`` condition.
- Slew: ``repair_design`` keeps 20% of the slew and capacitance limits free,
  and runs again after the hold repair at global route.
- Ports: the ports that still meet logic after the electrical repair get a
  buffer at placement (64).
- ``scan_in`` into an SI pin is a false path in the functional mode, with the
  top's reason; ``scan_out`` is an AND2 of the last flop and ``scan_mode``.
- The ``clk_cell`` gate hangs on the clock root net, not two levels down the
  ``clk_core`` tree.

.. list-table::
   :header-rows: 1

   * - figure
     - port-r1
     - port-r2
   * - hold buffers, SS / FF / shift SS / shift FF
     - 881 / 1,632 / none / none
     - 704 / 1,087 / 2 / 528
   * - cells after global route
     - 22,978
     - 23,176
   * - global route overflow, M3 use
     - 0
     - 0, 80.0%
   * - sign-off setup, func SS
     - -30 ps (``scan_in[3]``)
     - +11.3 ps
   * - sign-off hold, shift FF
     - -17 ps, 286 endpoints
     - -2.7 ps, 2 endpoints
   * - sign-off hold, func FF
     - +2 ps
     - -2.7 ps, 2 endpoints (the same two)
   * - slew over 0.32 ns at SS
     - 372 pins
     - 48 pins
   * - ports without a buffer
     - 9
     - 3 (``cell_rst_n``, ``port_index[1:0]``, which meet registers only)
   * - own insertion clk_core / clk_cell at SS (project script)
     - 238.7 / 290.2 ps
     - 222.6 / 248.6 ps
   * - own skew clk_core / clk_cell, crossing arrival at SS
     - 24 / 32 ps, 74 ps
     - 27.1 / 29.4 ps, 47.2 ps

Sign-off of port-r2 (``signoff run signoff/mru_port.toml`` with the
configuration and bench of this pass): 25 checks pass, among them lvs,
crossings, clocks, ir, drc, rtl, gatesim and mutants; slack, electrical and
record stand in the pending list::

    fail hold/func/FF: -0.0027 ns (at least 0), u_egress1.staging[3][51]$_DFFE_PP_/QN
      to u_egress1.tx_data[243]$_DFF_P_/D; 2 of 7529 endpoints miss
    fail slew/func/SS: 48 pins over; worst _24415_/A 0.479 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between:
      cell_rst_n, port_index[0], port_index[1]

The last fast-corner hold repair had seen placement estimates, so a stage
after global route (``global_route_hold.tcl``) now repairs hold at FF on
global-route parasitics and buffers the ports that are still bare. Started
from the saved routes, its repair stopped on a heap underflow of the router
(GRT-0183), so it routes globally afresh first. On port-r2's global route
(run port-r2-hold) it took 562 s at 6 threads, found 393 endpoints inside
the 15 ps margin, and left FF hold at +14.4 ps with 3 ports buffered. That
stage has not yet run through detailed routing and sign-off.

Top clock structure, runs top-clk1 and top-r7
---------------------------------------------

Run top-r5's chip skew of 148.1 / 155.1 ps came from the partitions' clock
pins: they hung on one long net below a buffer beside the mux, which the
repair split into chains of 2 to 5 buffers, so the pins arrived from 119 to
243 ps at SS. Its clock slew of 174 ps at TT came from the memories: each
memory's two clock pins (50 fF together) hung on a register leaf built for
about ten flops, which slowed those leaves and clocked the descriptor stores
up to 80 ps after the flops that write them. The same skew caused the hold
misses into the stores (-28 ps at FF), which were already present at global
route, where only SS was repaired.

The top's tree now has a trunk of repeaters from the mux to the middle of
the row of partitions and one buffer for each pair, placed symmetrically, so
that every partition pin sees the same wires and buffers at every corner; the
register tree's root hangs on the trunk's middle. Each memory takes a
BUFx12f of its own beside its clock pins. A spine with a tap a partition and
padded latencies was set aside, since padding balances at one corner only.

Run top-clk1 took the release's placed top through the tree and repair
stages with these changes (placement estimates, project clock script):

.. list-table::
   :header-rows: 1

   * - figure, SS unless stated
     - release at 6_3
     - top-clk1 at 6_3
   * - top clk_core registers
     - 440.0 to 528.8 ps (88.8)
     - 424.7 to 457.2 ps (32.4)
   * - partition clock pins
     - 143 to 281 ps
     - 254.9 to 256.9 ps
   * - chip skew clk_core / clk_cell
     - 171.2 / 169.8 ps
     - 70.8 / 33.8 ps
   * - chip skew at FF
     - 120.6 / 130.2 ps
     - 43.5 / 28.1 ps
   * - worst register clock slew at TT
     - 138.8 ps (127 pins over 60)
     - 28.7 ps (none)

Run top-r7 (commit 9d56a79 on port-r2's views, with the shift-mode and
global-route hold stages) builds the whole top with the new tree:

.. list-table::
   :header-rows: 1

   * - stage, flow report
     - top-r6 (old tree, port-r1's views)
     - top-r7
   * - 6_2, SS setup worst / hold buffers
     - -131.1 ps (scan_en into the partitions) / 1,037
     - -7.9 ps / 9
   * - 6_3, FF hold buffers
     - 2,707
     - 1,285
   * - 6_4 and 6_5, shift hold buffers at SS / FF
     - 60 / 971
     - 7 / 278
   * - cells after 6_5
     - 45,172
     - 41,917

The grid of the descriptor stores had M6 rows that ended short of the M7
straps (PDN-0110 at the first store), so each rail of a store was fed from
one side. The memory grid's M5 straps are now 1.08 um apart and its M6 rows
2.7 um. A macro-only drop estimate on the grid (not sign-off's check) fell
from 11.4 / 13.2 mV to 6.0 / 5.6 mV on VDD / VSS.

Setup at the top
----------------

The worst setup paths of top-r5 run from the scheduler's grant registers
back into each input's head registers (``u_scheduler.g_input[1].class1_grants[6]``
to ``gen_input[1].u_input.head_residue[5]``), about 1,000 ps of logic in 13
to 17 stages and 32 to 102 ps of wire over 190 to 290 um. The path met by
+14 ps at global route and lost 86 ps once extracted, mostly as cell delay
of x1 gates that drive 38 to 43 um nets. The scheduler already stands in the
middle of the strip, so placement cannot shorten the path much; the lasting
cure is a registered copy of each input's request state beside the scheduler,
an RTL change that needs the design review again and has not been made.

Top, run top-r6
---------------

Run top-r6 built the top from synthesis to GDS on the flow of commit
3534963 (packed bridge counters, the GDS merge, the clock mux's filler
cells, shift-mode hold stages, slew margins, gated ``scan_out``) over run
port-r1's views, with the old clock tree. Detailed routing took 8,386 s at 8
threads beside other runs and left no violation. Sign-off
(``signoff run signoff/mru_top.toml``)::

    SIGNOFF FAIL mru_top (not signed off): 21 passed; failed: gatesim, rtl, lvs;
      open: ir, slack, clocks, electrical, levels, record

rtl and lvs failed only on their stale pending rows (both pass), and
gatesim failed in every run from the second random start at core cycle 3,
where the bench judged the dividers' phase before the divider reset had
reached them. With the bench's check held back for the reset's 12 core
cycles, as its other phase check already was, a ``--only gatesim`` run on
the same database passes 24 of 24.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r5
     - top-r6
   * - GDS cells away from the database / DRC beyond stock / LVS
     - 80,318 / not judged / not traced
     - 0 / none / pass
   * - rtl check
     - 64 registers differ
     - pass
   * - setup, func SS
     - -72.8 ps, 95 endpoints
     - -35.4 ps, 24 endpoints
   * - hold, func FF / shift SS / shift FF
     - -28 / -51 / -40 ps
     - -23.0 / +14.2 / -23.0 ps (9 and 10 endpoints at FF)
   * - slew over 0.32 ns at SS
     - 197 pins
     - 8 pins
   * - clock slew at register pins, TT
     - 174 ps, 127 pins
     - 149.7 ps, 123 pins
   * - static drop VDD / VSS
     - 1.52% / 1.77%
     - 1.52% / 1.77% (limit now 1.7%)
   * - chip skew clk_core / clk_cell (script)
     - 148.1 / 155.1 ps
     - 164.0 / 160.6 ps
   * - placed instances, all levels (script)
     - 136,344
     - 137,168
   * - utilization (script)
     - 54.0%
     - 54.14%

The remaining hold misses run into the descriptor stores' address and data
pins, clocked late off the slow register leaves, and the clock slew misses
are those leaves; both are the causes that the new clock structure and the
FF hold stage after global route address (runs top-clk1 and top-r7), which
have not yet been routed. The setup misses are the scheduler paths described
above. In the four-state netlist run the top's own six ``scan_out`` bits now
read 0 in func mode; the partitions' 16 stay unknown, since top-r6 used
port-r1's netlist, made before the gates.

Top setup, second and third attempts
------------------------------------

The first attempt at the top's setup misses was the repair with slew margins
and the FF hold stage of run top-r6 (-72.8 ps on 95 endpoints to -35.4 ps on
24). Its worst paths (run top-r6, ``signoff run``, func SS)::

    -35.4 ps  u_slot_phase.phase[0] -> gen_input[7].u_input.head_residue[7]
    -32.1 ps  gen_input[0].u_input.head_weight[5] -> u_scheduler.output_enable[7]
    -30.5 ps  gen_input[7].u_input.head_weight[2] -> gen_input[7].u_input.head_residue[10]

The first path spends about 400 ps in the decode of one phase counter and
four buffer levels (fanout 24, 32 and 26) that carry it over the whole
strip; the other two run from a head weight across the strip into the
scheduler's weight compare and back.

Second attempt, RTL (commit 482409b, review rows E1 to E6): each input and
the scheduler count the slot phase on their own counter, and the scheduler
holds each input's class preference in a register loaded on every edge.
Third attempt, flow: the OpenROAD stages may size scan flops (an SDFHx1 had
driven 18 fF at a 230 ps slew on one of these paths, run top-r8 at the tree
stage), and the top's repair on global-route parasitics keeps a 60 ps setup
margin, the 49 ps that the worst paths of run top-r6 lost between global
route and extraction.

Run top-r8 is the top on commit 482409b's RTL with the flow of d2b98da, and
top-r9 adds the flow changes; both read run port-r2's views, like top-r7,
which is the same flow on the old RTL. Each is compared on its
``7_1_hold.odb`` by ``make mru_top-func-setup`` (``flow/common/stage_func_setup.tcl``:
the sign-off's func constraints at SS, a fresh global route of its own for
the wire estimate; an estimate, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - figure
     - top-r7 (old RTL)
     - top-r8 (482409b)
     - top-r9 (482409b, flow changes)
   * - func SS setup, worst / TNS
     - -104.0 / -3,209.7 ps
     - -9.3 / -9.3 ps
     - -12.4 / -85.0 ps
   * - worst path
     - ``head_weight[0]`` through the weight compare into ``head_residue[1]`` of input 0
     - grant ``class0_grants[7]`` into ``head_residue[14]`` of input 0
     - ``head_valid[0]`` of input 1 into the grant ``class1_grants[5]``
   * - cells after the FF hold stage
     - 42,849
     - 42,458
     - 42,408
   * - standard cell area
     - 5,843.9 um2
     - 5,795.7 um2
     - 5,797.1 um2

The RTL change takes the phase decode and the weight compare off the worst
paths: the estimate's TNS falls from -3.2 ns to under 0.1 ns. The flow
changes do not improve the estimate (-12.4 against -9.3 ps); their worst
path is a grant path whose launch and capture clocks stand 59 ps apart
(514 ps at input 1, 455 ps at the scheduler after pessimism removal), with
a BUFx3 driving 33 fF across the strip. In the flow's own estimate at its
global-route stage no functional path of top-r9 missed (its three misses,
down to -7.3 ps, are the flow constraints' free ``scan_en`` and
``scan_mode`` paths into the partitions), so two estimates of one database
differ by tens of picoseconds; only the routed and extracted run decides.

Run full-d2b98da
----------------

``make signoff`` on a clean clone of commit d2b98da, started at 20:30 UTC
with 8 threads a stage, the first full run with the shift-mode hold stages,
the FF hold stage after global route, the top's new clock structure and
the denser memory grid. The partition ran through sign-off. The top ran
through its FF hold stage after global route; its detailed routing was
killed by the kernel for memory after 2,230 s (``Out of memory: Killed
process ... openroad.bin``, 20.5 GB), since two other detailed routes of the
top and one of the partition shared the machine's 47 GB with it. The
project checks then ran on a top without a final database and failed, and
the run was stopped. A top's detailed route needs about 20 GB: at most two
may run at once.

Partition sign-off (``signoff run signoff/mru_port.toml``)::

    SIGNOFF FAIL mru_port (not signed off): 25 passed; failed: slack, electrical;
      open: record

``slack`` failed only on its two pending rows, under which nothing fails any
more: setup +7.6 ps at SS, hold +12.1 ps at FF in func and +3.5 ps at FF in
shift (run port-r2: -2.7 ps on 2 endpoints). ``port_buffers`` passes with no
port left bare, and its pending row failed the same way. ``electrical``
fails on slew: 185 pins over 0.32 ns at SS (worst 0.496 ns at
``u_egress1.beat_q[54]/SI``) and 12 at TT; of the 185, 44 are scan inputs
behind the FF hold stage's delay cells and 31 are outputs of x1 scan flops,
which the flow could not size. Clocks pass (clock slew 41.4 ps at TT), static
IR drop 0.42%, DRC, LVS, gate-level simulation, equivalence and rtl pass.
The project's clock script on the routed partition: own insertion 218.9 ps
(clk_core, within 220) and 256.0 ps (clk_cell, then held to 220), skew 26.5 /
29.5 ps, crossing arrivals 48.8 / 59.9 ps at SS and 29.5 / 40.0 ps at FF.

Top, at its FF hold stage (flow reports): 43,677 cells, FF hold +9.6 ps; the
flow constraints' worst setup is -253.6 ps from ``u_port3`` to
``scan_out[15]``, a path that both sign-off modes leave untimed or time on
the shift clock. ``make mru_top-func-setup`` on its ``7_1_hold.odb`` gives
-39.0 / -677.2 ps (worst ``head_residue[0]`` of input 0, then grant
registers), against -9.3 / -9.3 ps for the new RTL in run top-r8 on run
port-r2's views.

Runs port-r3 and top-r9, routed
-------------------------------

Run port-r3 built the partition on the flow of commit 939718c (scan-flop
sizing, the SS slew stage after the FF hold stage) at 4 threads. Sign-off
(``signoff run signoff/mru_port.toml``)::

    SIGNOFF FAIL mru_port (not signed off): 25 passed; failed: slack;
      open: electrical, record

Slew at SS fell from 185 pins (worst 0.496 ns, run full-d2b98da) to 71
(worst 0.469 ns at ``u_ingress0.rx_data_q[169]/SI``), and from 12 to 14 at
TT. The slew stage found 54 violations on its global route and inserted 82
buffers; the routed wires still load more than that estimate. Setup at SS
now misses by 18.7 ps on 10 endpoints, all from ``cfg_request`` into the
group table's write strobes, the path that was worst at +7.6 ps in run
full-d2b98da: behind the port's hold delay cell (103 ps) the port now drives
its 59 loads through three fanout buffers in series (``load_slew6612`` to
``load_slew6614``, 130 ps). Hold is met in both modes at every corner
(+5.2 ps at worst); clock slew 43.5 ps, IR drop 0.44%, DRC, LVS and
gate-level simulation pass.

Run top-r9, routed and extracted on run port-r2's views, sign-off's slack,
electrical and clocks groups (``signoff run signoff/mru_top.toml --only
slack,electrical,clocks``; the clocks group had not finished when this was
written, so no clock figure of this run is recorded): setup at SS misses by 57.1 ps on 121 endpoints
(-3.236 ns in all), hold is met in both modes at every corner (top-r6: -23 ps
at FF into the descriptor stores), and 55 pins exceed the slew limit at SS
(worst 0.485 ns; top-r6: 8). The worst paths now run from a head weight of
input 0 across the strip into the grant arbiters (c0 and c2)::

    head_weight[5] (input 0) QN 89 ps -> BUFx6f driving 46 fF 51 ps
      -> NOR2x2 at 189 ps input slew, 281 ps -> ten more levels -> class0_grants[2]
    launch clock 467.5 ps, capture 454.2 ps after pessimism removal

The estimate before routing (-12.4 / -85.0 ps) missed the routed result by
45 ps worst and 3.2 ns in total, as top-r6 had missed by 49 ps; the 60 ps
margin did not cover it, because the repair on global-route parasitics does
not see the long nets that the router makes of the arbiter's inputs. Three
attempts at the top's setup are now recorded (the repair with margins of
top-r6, the RTL change of top-r8, the flow changes of top-r9); the remaining
cause is the strip crossing from the inputs' head registers into the
arbiters, which a registered copy of the head state cannot take out, since
the arbiters use the head state in the cycle after it is loaded. The miss
stays in ``signoff/pending`` with these figures.

The ECO stage in the chain (runs eco-patch1, port-r4, top-r10, port-r5, port-r6)
---------------------------------------------------------------------------------

The last misses of runs port-r3 and top-r9 are the kind that an ECO on the
routed database is for: the routed wires load more than the global route's
estimate showed, so slew and setup come out worse at sign-off than at the
stage that repaired them. The ECO rounds (``flow/common/eco.tcl``) had stood
outside the chain since their first run on port-r1 (port-eco1) did not
route. Their first extraction now reads what sign-off reads: on port-r3's
routed database the func round's extraction gave setup -18.7 ps on 10
endpoints and 71 electrical violations, and on top-r9's -57.1 ps on 121
endpoints and 55, the figures of the two sign-off runs.

Run eco-patch1 ran the rounds (func SS: ports, electrical and setup repair;
shift FF: hold; func FF: hold, then the new ``patch`` action, which routes
the changed nets in detail into the routed database) on copies of both
routed databases. The patch routing counted 546,943 violations at 70% of its
first sweep in the partition and 2,084,551 at 90% at the top, and both runs
were stopped. Cause: each round extracted in its own session, and the
extraction drops the router's patches (the short metal pieces that meet the
minimum-area rule) from the database that the round then saved; the final
stage had met the same effect and writes its database before it extracts.
Fix: the extraction runs in a child OpenROAD session that reads the round's
input database, so the round saves wires with their patches.

Run top-r10 then ran the same rounds on top-r9's routed database (port-r2's
views): 126 cells in the func SS round (setup from -57.1 ps to +11.1 ps on
the round's timing, where its new nets have no wires), 107 in the shift
round, 7 in the func FF round, and the patch routing ended with 0
violations in 45 minutes at 7 threads. Sign-off of the result
(``signoff run signoff/mru_top.toml``, all groups)::

    SIGNOFF FAIL mru_top (not signed off): 24 passed; failed: ir, slack, clocks;
      open: electrical, levels, record

Setup at SS is met (+9.8 ps; -57.1 ps in top-r9), hold is met in both modes
at every corner, and slack, IR and clocks fail only on their pending rows,
which nothing fails under any more. DRC, LVS, routing, gate-level simulation
and mutants pass. Slew: 20 pins over the limit at SS (worst 0.493 ns), every
one behind a buffer that the func round inserted; extracted, its net
``net17878`` (nine loads, 86 um of half-perimeter) carries 47 fF and
7.3 kOhm, where the placement estimate gave those pins 0.14 ns: the patch
routing detoured the new nets through the routed neighbourhood. A fourth
round therefore repairs slew at SS on the patched wires and routes its
changes again (``7_6_eco``); on top-r10 it changed 10 cells, its extraction
found the same 20 violations that sign-off had, its patch routing ended with
0 violations, and the top was signed off again as run top-r10b (below).

The project's scripts (``make timing``) on top-r10b's database, with
port-r2's partition database, netlist and parasitics: 135,274 placed cell
instances in all levels, chip skew at SS 66.7 ps in clk_core and 34.3 ps in clk_cell
(164.0 and 160.6 ps in top-r6), the top's own clk_core skew 42.7 ps, chip
insertion 513.1 / 539.1 ps, crossing arrivals 17.1 / 20.3 ps at SS, SLVT
0.5%, utilization 53.59% of the core, 1.6 points from the 52% target (2.1
in top-r6), flat func SS setup +10.7 ps and hold +15.8 ps. Two new misses: the top's clk_cfg
insertion is 473.1 ps against 420 (413.0 ps in top-r6), because the cfg
divider's clock gate now takes its clock from a leaf of the top's clk_core
tree, which hangs after the three-buffer partition trunk (gate output at
385.7 ps, then two levels of clk_cfg tree); and flat func FF hold misses by
2.3 ps on 8 endpoints inside the partitions, whose netlist here is port-r2's,
while the boundary paths hold +6.0 ps (a block's hold reads a few ps worse
flat than alone; port-r6's ECO repairs the partition to a 15 ps margin).
The clk_cfg insertion needs the divider clocked from the trunk ahead of the
top's tree, a change of the top's clock tree that has not been run.

Run port-r4 ran the rounds with the extraction apart on port-r3's routed
database. The func SS round changed 176 cells (130 new buffers, 39 x1 scan
flops resized, a few gates); the shift round then saw 213 hold misses
(-16.8 ps) and added 975 cells; the patch routing counted 42,425 violations
after its first sweep and still 8,596 after the fifth (about 2 hours at 7
threads), and the run was stopped. Two causes were found in the rounds'
timing:

- A resized register moves its clock pin, and the round removes the wires
  of every net of a changed cell, its clock leaf too. Registers and clock
  gates now keep their masters in the rounds (``set_dont_use`` on the
  sequential cells); a slow net behind a register is buffered instead. With
  that alone (run port-r5) the shift round still saw 177 misses (-19.1 ps)
  and added 890 cells.
- The shift round timed the first round's new nets with no wire at all.
  The worst of the 177 paths runs from ``u_egress1.staging[3][102]`` QN
  straight to the next flop's SI with 0.00 ps of wire, launched at 79.5 ps
  and captured at 118.5 ps on another leaf. The child session now also
  writes a placement estimate of every net, and the round reads the
  estimate first and the extraction over it (the second read replaces each
  extracted net, so that the unchanged database still times as sign-off
  does, +5.16 ps in shift at FF). On the first round's output the shift
  hold then reads +7.5 ps with no miss, against -19.1 ps on 177 endpoints.

Run port-r6 ran the rounds of commit 1a34158 on port-r3's routed database:
the func SS round changed 185 cells (setup from -18.7 to +16.7 ps; 34
electrical violations left on nets without wires), the shift round 120 (to
the 15 ps hold margin), the func FF round 6. Its patch routing counted
38,289 violations after the router's first pass, then 11,599, 8,869, 7,140
and 6,514 after the fifth, about 90 minutes at 8 threads beside other runs,
and the run was stopped; port-r4's, with four times the changes, had gone
42,425, 14,676, 11,487, 9,500 and 8,596. The partition's own detailed
routing went 15,910, 4,941, 4,701, 567 and 131 and ended clean, and the
top's patch routings ended clean in 45 and about 30 minutes. The number of
changed cells does not set the partition's count: the router meets its
violations all over the partition, whose floorplan starts at 65% of its
core and which is denser than the top's strip, and clears them far more
slowly than in a first routing. The cause
has not been found. The rounds therefore stay in the top's chain only, and
the partition's final stage reads its routed database as before.

Run port-r7 tried the partition's setup miss before routing instead: the
slew stage repaired setup at SS on its global-route parasitics after the
electrical repair (96 buffers, 231 cells resized, 5 cloned). ``cfg_request``
into ``u_group_table.wstrb_q[2]`` read -29.0 ps in the func estimate before
and -29.1 ps after (``stage_func_setup.tcl`` on both 7_1_slew databases):
the repair works to the flow constraints, whose 2,491 violating endpoints
(scan paths that no sign-off mode times so) took its effort. The change was
not kept.

The partition's setup and slew misses thus have four recorded attempts
(the repair with margins of full-d2b98da, scan-flop sizing and the SS slew
stage of port-r3, the ECO rounds of port-r4 and port-r6, the slew stage's
setup repair of port-r7) and stay in ``signoff/pending`` with port-r3's
figures.

Run port-r8 ran the ECO rounds of commit 1178289 on the routed partition of
the release run (whose detailed routing repeated port-r3's pass for pass)
with a new last action, ``reroute``: the func FF round removed every wire
and routed every net in detail again along the guides that the database
keeps. The routed database keeps the guides that the detailed router saved
(``-save_guide_updates``): 214,821 of them, against the 265,605 that the
global route gave the partition's own detailed routing, and an incremental
global route in a new session starts from those. The router found 30,534
violations after its first pass, then 13,799 and 12,399 (the partition's
own routing: 15,910, 4,941 and 4,701, then 567), and the run was stopped in
its fourth pass, after about 80 minutes at 10 threads beside the release
run, to leave memory for the release run's detailed routing of the top.
The saved guides follow the old routes, so the router has little room
round the new cells; whether the same holds the patch routings back was
not shown.

Run port-r9 took the other last action, ``route``, on the same rounds
(port-r8's shift round): every wire removed, the partition routed globally
from scratch with the settings of its own global-route stage (0 overflow,
57.5% of capacity used against 55.7% in its first routing, 293,871 um
against 284,532 um of global-route wire) and in detail in 13 passes
(16,234, 5,050, 4,940, 517 ... 0; 84 minutes at 6 threads beside the
release run), then the final stage and the GDS. Sign-off of that database
(from the experiment's checkout, the ``signoff`` command unchanged) is OPEN
on slew alone: setup +17.3 ps at SS (the release run's partition: -18.7 ps
on 10 endpoints), hold +6.4 ps at worst in every mode and corner, DRC, LVS,
IR and every other group pass; the pending setup row then has nothing
under it. Slew is over the limit on 94 pins at SS (worst 0.414 ns at
``u_egress1.staging[0][179]`` SI) and 3 at TT, against 71 and 14 before:
the round repaired slew on the old routes, and the new routes load other
nets. A fourth round (func SS, electrical repair on the extracted new
routes, then the patch routing of what it changed) was started on it as
run port-r9b.

Run full-ce8cae4 is the ``make signoff`` of a clean checkout (``git
clone``, an empty build folder), begun at 12edf79 at 14 threads. The session
that began it ended while the partition's sign-off and the top's global
placement ran; the next session ran the same command again in the same
checkout after pulling three commits: f3bc34e (documents), a282807 (the
top's clock tree stage: the clk_cfg gate on the tree's root net) and
ce8cae4 (the flat timing report's detail), while the top was still at
global placement. Every stage that was not run again was reported up to
date by its content stamp at ce8cae4 (its command and the content of every
input unchanged), so the run stands for a clean run of ce8cae4 at 14
threads; the partition's sign-off ran again in full. The partition's
stages repeated port-r3 pass for pass. The top's detailed routing took
7,895 s (93 violations after the sixth pass, then 58, 52, 43, 2 and 0 in
the slow passes that followed, round y = 88 to 96 um above the middle of
the row of partitions), the four ECO rounds 228, 189, 2,197 and 1,956 s.

- ``mru_port``: SIGNOFF OPEN, 25 groups pass; open on slack (setup -18.7 ps
  on 10 endpoints) and electrical (slew 71 pins at SS, 14 at TT), as
  port-r3, and on record. ``signoff run --record`` then wrote the
  partition's figures to runs/signoff.csv, and its pending record row is
  removed.
- ``mru_top``: SIGNOFF FAIL. Setup misses by 281.8 ps on 14 endpoints at SS
  and slew by up to 1.572 ns on 77 pins, with one pin over capacitance. The
  first ECO round had brought setup from -23.6 ps (5 endpoints) to +14.4 ps;
  the func FF round's patch routing (752 nets, clean) then took
  ``net17977``, a net of the first round with its two pins 66 um apart in
  the strip, round the partitions along the die's south edge (its global
  route runs on M2 at y = 3 to 5 um), which gives it 75.8 fF and 662 ps; the
  fourth round read setup -326.0 ps on 44 endpoints and 109 electrical
  misses before its electrical repair, and it repairs no setup. In top-r10
  the patch routings detoured nets by tens of fF, not hundreds of um; here
  the strip was congested where the router had been slow, and the
  ``clk_cfg`` gate's clock wire (133 um, on the root net's double-spaced
  rule) now crosses the strip. The other 26 groups pass, DRC, LVS, IR,
  hold (+8.8 ps worst), clocks, bench, coverage and mutants among them;
  ``levels`` and ``record`` are open. Power reads 177.5 mW against 120.8 mW
  in top-r10b; the cause has not been examined.
- Project checks: ``clk_cfg`` insertion 430.8 ps against 420 (473.1 ps in
  top-r10b): the gate on the root net took 42.3 ps off, but its wire loads
  the root buffer (79.9 ps against 46 to 52 ps), which delays the top's
  whole ``clk_core`` tree by about 22 ps (insertion 511.4 ps, bridge
  registers 505.3 ps against 520, crossings 67.5 and 76.5 ps). Chip skew
  62.3 / 44.6 ps, chip insertion 535.7 / 573.5 ps, partition insertion
  219.5 / 257.4 ps, SLVT 0.3%, 137,401 placed cell instances, utilization
  54.22%, 2.2 points from 52% (the partition grew with scan-flop sizing and
  the SS slew stage). Flat timing: func SS setup -281.8 ps (the top's miss);
  func FF hold +5.2 ps, so the 2.3 ps miss of top-r10 with port-r2's
  partition is gone; shift passes at SS and FF.

The project checks ran twice on the finished databases, once beside the
top's sign-off and once as the last step of ``make signoff``, with the same
verdicts: ``timing`` fails (clk_cfg insertion, utilization, flat func SS
setup) and the seven others pass. ``make signoff`` ended with ``signoff:
mru_port exit 0, mru_top exit 2, project checks exit 2``.

Release 1.0 is not declared from this run: the top's setup and electrical
misses are new, and no attempt at them has been made.

Run port-r9b added the fourth round to port-r9 (func SS, electrical repair
on the extracted new routes, then the patch routing of what it changed):
94 electrical misses before it, 49 on its own timing after (the nets it
made carry no wire parasitics until routed); the patch routing of 511 nets
went 8,606, 1,436, 922 ... 19, 0, clean, where port-r6's of a similar change
had gone 38,289 and 6,514 after five passes: on a database routed from a
fresh global route the patch routing converges. Sign-off of its final
database: setup met at SS, slew 17 pins over at SS (worst 0.364 ns at the
``scan_out`` gates' B pins) and 2 at TT, and a new hold miss of 4.6 ps at
FF on 2 endpoints in func and shift (``u_egress0.staging[2][178]`` into
``tx_data[114]``), which no round after the fourth repairs. Each full
routing or patch routing leaves fewer misses than the one before (slew
71, 94, 17 pins); the chain that these runs point to is the rounds with a
fresh routing of every net in the func FF round, then a round of
electrical and hold repair with the patch routing, repeated while it
changes anything. It has not been run as the partition's chain.

The top's ECO nets round the strip (run top-grt1)
-------------------------------------------------

Run top-grt1 repeated the top's first ECO round (func SS: port buffers,
electrical and setup repair) on full-ce8cae4's routed database in an
experiment's checkout, and measured each net's global route against its
pins' bounding box (a net counts as detoured when its guides reach more
than 15 um outside that box). The round changes 190 nets and strips the
wires of 113. On the routed database before the round 155 nets are
detoured, the worst by 36.6 um (``egr_source[23]``), all of them nets of
the first global route. After the round 206 are: 57 of the round's own
changed nets, 30 of them by 50 to 107 um (``net17977`` by 106.6 um, the net
whose detour along the die's south edge gave full-ce8cae4's setup miss).
The same round with a variation each, on the same database:

.. list-table::
   :header-rows: 1

   * - incremental global route
     - nets over 15 um outside their pins' box
     - worst of the round's nets
   * - as in the chain (full-ce8cae4)
     - 206
     - 106.6 um
   * - layer adjustment 0.18, as the stage's first global route
     - 206
     - 106.6 um
   * - ``-allow_congestion`` at its end
     - 206
     - 106.6 um
   * - ``-infinite_cap`` at its end
     - 206
     - 106.6 um
   * - every routed wire removed before it (a probe, not a usable database)
     - 155
     - none over 15 um
   * - ``-infinite_cap`` at its start
     - 155
     - 25.6 um (6 nets over 15 um)

The incremental router counts the routed wires of the other nets as used
capacity; over the strip, whose upper layers the routing fills, it finds
room for a new net only on M2 and M3 in the gaps between the partitions and
along the die's south edge. With ``-infinite_cap`` given when the
incremental route starts, the round's nets follow their pins' box as the
first global route's do, and the detailed router has to fit them in.
Commit 726af1e gives it in every round (``flow/common/eco.tcl``); setup and
the round's other figures are unchanged (+14.4 ps after the round, on the
placement estimate of the changed nets).

Run port-r9c added two rounds to port-r9b in the experiment's checkout: a
func FF hold round (the 2 endpoints at -4.6 ps repaired, +15.0 ps on the
round's timing, 65 cells) and a func SS electrical round (32 slew misses
found, 21 buffers in 31 nets, 14 misses left on the round's timing) with
the patch routing of 177 nets (1,873, 358, 241, 46, 18, 1, 1 ... 0
violations, clean). Sign-off of its final database: setup +17.0 ps at SS,
hold +4.3 ps at worst in every mode and corner, DRC, LVS, IR and every
group but electrical pass; slew is over on 14 pins at SS and 2 at TT, the
worst 0.366 ns at ``scan_out_gate_3/B``. Those pins are the loads of one
net: the port buffer of ``scan_mode`` (a BUFx3 at x = 38 um, y = 76 um)
drives seven pins spread over the partition, the four ``scan_out`` gates
among them at y = 3 to 73 um. Both sign-off modes hold ``scan_mode`` at a
constant, and the electrical repair, which works from the timing graph,
leaves that net alone in every round. The verdict there was FAIL only
because the experiment's checkout still carries the pending setup row, under
which nothing fails any more. What the partition's chain still needs: the
``scan_mode`` net buffered or its driver sized by its wire and loads (for
example with the port buffers), then the rounds of port-r9 to port-r9c.

The clk_cfg gate on a buffer of its own (run top-clkcfg2)
----------------------------------------------------------

The third attempt at the ``clk_cfg`` insertion: the cfg gate's clock pin
taken off the root net ``clknet_0_core_clk`` and put on a BUFx16f of its
own, fed from the trunk net that feeds the root buffer and placed 2 um
below it, with the root net's double-spaced rule. At the tree stage, on
the placement estimate, it reads the same as the chain's tree
(``clk_cfg`` 223.3 against 220.9 ps, ``clk_core`` 278.3 against 278.6 ps):
the estimate does not see the routed wire that loads the root buffer, so
the trial was made on routed wires instead, as an ECO on full-ce8cae4's
routed database before its rounds (experiment checkout; the buffer, the
reconnection and the patch routing of the 3 changed nets, clean), then the
final stage and the project's clock script.

Routed, the root net falls from 25.4 to 16.8 fF and the gate's new net is
21.1 fF, but the patch routing routes the trunk net again (it gained the new
buffer's pin), and its resistance rose by a third (8,782 against 6,520 ohm
summed over its segments): ``clk_cfg`` insertion 471.9 ps (430.8 in
full-ce8cae4), the top's ``clk_core`` 515.9 ps (511.4), the bridge's
registers 509.9 ps, and through the partitions' pins the chip's
``clk_core`` insertion 608.0 ps and skew 128.4 ps, both over their limits.
The trial therefore does not separate the gate's own buffer from the
rerouted trunk, and is worse as made; a change of the clock tree has to be
made in the tree stage and routed with the tree, in a full run of the top,
which has not been made. The miss stands with three attempts.

Run full-726af1e
----------------

Run full-726af1e is full-ce8cae4's checkout and build folder brought to
commit 726af1e (the ECO rounds' global route with ``-infinite_cap``) and
``make signoff`` run again at 14 threads. Every stage up to the top's
detailed routing, and the partition's whole chain, was up to date by its
content stamp; the partition's sign-off ran again (SIGNOFF OPEN, the same
26 groups passing), and the top's four ECO rounds, final stage, GDS and
sign-off ran anew. So the run stands for a clean run of 726af1e.

The first round repaired as in full-ce8cae4 (190 nets changed, setup +14.4
ps on its own timing); the shift round changed 564 nets. The func FF
round's patch routing of 752 nets now runs the round's nets straight through
the strip, and the router took 17 passes (4,712, 1,294, 977, 499, 363, 314,
286, 250, 209, 155, 95, 40, 33, 25, 18, 18, 0) where it had taken 5 with the
detours: every violation after the fifth pass lay in one window at x = 180
to 200 um, y = 85 to 96 um, between the third partition's north edge and the
memories above it, where the top's own detailed routing had been slow too.
The fourth round then read setup +17.1 ps at SS and no electrical miss on
the extracted patched wires (full-ce8cae4: -326.0 ps on 44 endpoints and
109 electrical misses); its electrical repair, working to the 20% margins,
still buffered 53 nets (11 buffers, 21 nets changed), and their patch
routing went 690, 245, 172, 59, 50, 49, 49, 49 in the same window, about
ten minutes a pass on one thread. The run was stopped there.

Run top-r11 took full-726af1e's database after the func FF round (its
``7_5_eco.odb``) through the final stage and the GDS in the experiment's
checkout, with the commands of the chain, and ran ``signoff run`` on it and
the project's timing scripts with the release run's partition:

- ``signoff``: SIGNOFF FAIL only because nothing fails under the pending
  rows for the top's setup and electrical misses any more (``remove the
  row``); every other group passes but ``levels`` (the partition has no
  signed-off run of its own) and ``record``. Setup +17.1 ps at SS (timed
  endpoints 33,806), hold +7.5 ps at worst in both modes and every corner,
  no slew or capacitance miss, DRC and LVS pass.
- Project scripts: flat timing passes in both modes at SS and FF (func SS
  setup +17.1 ps, func FF hold +5.2 ps, shift FF hold +7.5 ps); chip skew
  63.5 / 44.6 ps, chip insertion 534.3 / 572.2 ps, crossings 68.1 / 77.0
  ps, bridge registers 503.8 ps; ``clk_cfg`` insertion 428.8 ps against 420
  and utilization 54.22% stay the two misses; 137,396 placed cell
  instances.

Commit 0153951 therefore ends the top's chain at the func FF round: the
final stage reads ``7_5_eco``, and the fourth round stands apart (``make
mru_top-eco``). The pending rows for the top's setup, electrical misses and
flat timing are removed. ``make signoff`` was started again in the same
checkout at 0153951 (run full-0153951): every stage up to ``7_5_eco`` was
up to date by its content stamp, and the final stage and the GDS ran the
same commands on the same database as top-r11 (the same GDS size to the
byte). The partition's sign-off: SIGNOFF OPEN, 26 groups pass, open on its
pending slack and electrical rows. The top's: ``SIGNOFF OPEN mru_top (not
signed off): 28 passed; open: levels, record``, setup +17.1 ps, hold +7.5
ps, power 177.44 mW (the partitions at their own run's figure). Its project
checks were still running when this record was written.

Power: full-ce8cae4's 177.5 mW against top-r10b's 120.8 mW is the
partitions counted with their own run's 14.15 mW each: sign-off counts a
partition with its own run when that run is on record (``each mru_port
counts with the 14.15 mW of its own run``), and otherwise with what its
Liberty states. Macro power rose by 56.6 mW (4 x 14.15); the top's internal,
switching and leakage power did not change (79.4, 7.5 and 2.1 mW against
79.3, 7.3 and 2.1 mW). Top-r11, signed off without the partition's report
beside it, reads 120.85 mW the same way.

Run port-r10 ran the partition's chain as the next run is to have it, from
the release run's routed partition in an experiment's checkout: the first
three rounds as before, the func FF round with every net routed again from a
fresh global route (0 overflow, 57.55% of capacity, as in port-r9: the
``-infinite_cap`` of the rounds' incremental route does not reach it;
detailed routing clean), an electrical round at SS with patch routing (119
misses before, 194 nets changed, patch routing clean in 13 passes), a hold
round at FF (one endpoint at -3.4 ps repaired) and a second electrical
round with patch routing (4 misses before; 101 nets routed, clean), with
the modes' constant ports released for each electrical repair. Sign-off of
its final database: setup +12.7 ps at SS, hold +14.9 ps at worst, DRC, LVS
and every other group pass; slew is over on 4 pins at SS (worst 0.338 ns at
``u_egress0.staging[1][17]`` SI), none at TT. The ``scan_mode`` net's
misses are gone. The four pins that remain are scan inputs, which the last
round found and did not repair; the FAIL verdict there comes only from the
experiment's pending setup row, with nothing under it, and its record row.
