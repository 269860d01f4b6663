First full pass
===============

The first pass takes both levels from the stitched placement through the
clock tree, routing, extraction and GDS, writes the partition's views from
its final database, and runs ``signoff run`` on each level. Figures are the
flow's own reports unless a line names sign-off.

Partition, run port-r1
----------------------

Run on the flow of commit 57a2a2b with 8 threads; sign-off of the result in
commit 70539aa.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 26 s
     - one tree for clk_core through the divider's gate; the group table's clock pin hung on the register leaf 4.7 um from it
   * - setup and hold repair at SS
     - 44 s
     - 881 hold buffers
   * - hold repair at FF alone
     - 42 s
     - 1,632 hold buffers
   * - global route
     - 552 s
     - no overflow at a layer adjustment of 0.18 (two edges over at 0.25, with M6 16% used)
   * - detailed route
     - 2,848 s
     - 0 violations after the last iteration (13,759 after the first)
   * - final, GDS, three views
     - 58 s, 14 s, 3 x 40 s
     - SS setup -26 ps on flow SDC paths from the scan ports; hold clean at SS

Attempts that decided something:

- With the slow and fast libraries in one session, hold repair inserted
  4,231 buffers and stopped at its buffer limit. The fast corner's paths into
  ``clk_cell`` registers carried the slow corner's latency up to the
  divider's gate (45 ps against 22 ps at the port), so the repair chased
  misses that no single-corner analysis has. Hold is now repaired at SS and
  then at FF, each in a session of its own.
- With the delay cells HB1xp67 to HB4xp67 allowed during hold repair, the
  partition took 2,513 hold buffers in place of 4,586, and 22,810 cells in
  place of 24,883. The delay cells' slow output edges are the cause of the
  372 slew misses at SI pins below.
- The router's first pass at the platform's 0.25 adjustment ended with two
  overflowing edges on M3 and M5 while M6 stood 16% used; 0.18, the router's
  own proposal, routed with none.

Sign-off of port-r1 (``signoff run signoff/mru_port.toml``, both modes, SS,
TT and FF):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, grid, size, structure, design, macros, lvs, parasitics, corners, equiv, crossings, routing, exceptions, clocks, constrained, sdc, rtl, drc
     - pass (drc on 36 of 64 windows, 0 violations; lvs by tracing, the kit has no LVS deck)
   * - bench, coverage, gatesim, power, ir
     - pass in a second run after the top's memories were named in the partition's configuration (power 14.1 mW)
   * - mutants
     - fail: 20 of 30 caught (bar 26)
   * - slack
     - fail: setup -30 ps in func at SS (one scan-port path); hold in shift, -17 ps at FF on 286 link inputs
   * - electrical
     - fail: 372 SI pins over the 0.32 ns slew limit at SS; 9 ports with no buffer
   * - record
     - fail: no row in runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - placed cells, cell area
     - 22,978, 3,674.8 um2
   * - utilization of the core (cells, taps, macro)
     - 74.4%
   * - clock arrival at SS, clk_core / clk_cell registers (mean)
     - 204 ps / 251 ps
   * - clock skew, clock slew
     - 69 ps, 41 ps
   * - worst setup, func: SS / TT / FF
     - -30 / +72 / +129 ps
   * - worst hold, func: SS / TT / FF
     - +21 / +11 / +2 ps
   * - worst hold, shift: SS / TT / FF
     - -2 / -9 / -17 ps
   * - wire length, vias
     - 228,958 um, 297,634
   * - router violations, DRC violations
     - 0, 0

The picture ``mru_port_final.png`` is the routed partition's GDS, M2 to M6,
drawn by ``flow/common/gds_image.py`` (run port-r1).

Top, runs top-r1 to top-r4
--------------------------

Both runs build the top on the routed partition's views (run port-r1), with
8 threads.

The tree builder first put the four partitions' clock pins and the
``clk_cfg`` gate on a macro tree of its own and delayed that tree with 25
buffers, so the partitions' pins arrived at 726 ps at SS against 366 ps at
the top's registers; hold repair then inserted 15,634 buffers in the SS
session alone and was stopped. The top's tree stage now takes those pins off
the tree: each partition's pin gets a BUFx12f beside it fed from the net
below the register tree's root buffer, and the gate joins the second level
of the register tree nearest to it. With the repaired tree (run top-r1) the
partitions' pins arrive at 218 to 245 ps, the top's registers at 315 ps
(insertion) with 73 ps of skew, ``clk_cfg`` at 244 ps, the bridge registers
by 252 ps, and crossing arrivals between clk_core and clk_cfg differ by 8 ps
at SS; adding the partitions' own trees, clk_core's skew over both levels is
114 ps at SS, over the 100 ps (project script on the tree database).

Global route did not converge on either outline. A diagnostic run of three
iterations that allows congestion gave:

.. list-table::
   :header-rows: 1

   * - run
     - core
     - overflowing edges (M2, M3, M4, M5, M6, M7)
     - where
   * - top-r1
     - 319.2 x 133.1 um
     - 20,219 (7,609, 1,515, 7,179, 335, 3,452, 129)
     - x 120 to 200 um over the strip and partitions 1 and 2, heaviest in and beside the scheduler region
   * - top-r2
     - 335.2 x 139.6 um
     - 3,870 (617, 56, 1,931, 66, 1,167, 33)
     - along the west (x 140 to 156 um) and east (x 184 to 192 um) sides of the scheduler region

The first outline was drawn at 52% from the synthesized areas; with the tree
and repair the levels measured 58.3% of it (project script), so the second
outline counts every level's cells with the partition's measured growth of
12.6%. The remaining overflow lies on the horizontal layers where the
scheduler region, 28.9 um wide between the memory groups of inputs 3 and 4,
meets the strip's horizontal traffic: the memories block the lower layers
beside it. A region reaching over those two memory groups as well could not
be legalized: detailed placement stopped with DPL-0036 on repair buffers
beside it (run top-r3). The scheduler now has no region and the
timing-driven placer places it (run top-r4, commit 5dfe4de): the worst
functional setup slack at placement rose from +5.5 to +53 ps, and global
route converged with no overflowing edge (M2 31.8%, M3 38.5%, M4 29.3%, M5
23.0%, M6 27.1%, M7 4.0% used) in 1,811 s. After repair on its parasitics
the top holds 44,432 cells in 6,004 um2 and meets hold at SS in the flow;
92 setup endpoints miss at SS in the flow SDC, the worst five from
``scan_en`` and ``scan_in`` into the partitions, which sign-off's modes hold
by case analysis or time at the scan clock. Detailed routing, GDS and the
top's sign-off run were not started in this pass.

Release run of commit 4cf440a (port-r1 again, top-r5)
-----------------------------------------------------

``make signoff`` on a fresh clone of commit 4cf440a with an empty build
folder, 8 threads a tool, beside other runs on the same 15 cores. It built
the partition to GDS and views, ran its sign-off, built the top to GDS, ran
its sign-off and then the project checks.

- Partition: the same figures as port-r1 (``record`` passes: every main
  figure within 2% of runs/signoff.csv). Verdict OPEN: 26 checks pass; slack
  and electrical open, as listed in signoff/pending. Detailed route 3,073 s.
- Top (run top-r5): detailed route 4,770 s with 0 router violations; 146,098
  placed instances with fillers and decaps, 44,432 cells and 6,004 um2
  without them. Verdict FAIL: 19 checks pass; rtl, structure, crossings, ir,
  drc, lvs, slack, clocks, electrical and record fail, levels is open (the
  partition is OPEN). Each is listed with its figure in signoff/pending.
  The worst: the top's GDS differs from its database in 80,318 cell
  placements and the deck finds front-end violations around (193, 88) um,
  so lvs traced nothing; func setup -72.8 ps at SS on 95 endpoints
  (scheduler grants into the inputs' head registers); func hold -28 ps at FF
  into the descriptor-store memories; shift hold down to -51 ps on the
  ``s_axi`` inputs; static drop 1.52% (VDD) and 1.77% (VSS) against 1.5%;
  64 registers whose next state the rtl check finds different from the RTL.
  None of these causes has been analysed yet.
- Project checks: ``timing`` fails (partition insertion 238.7 / 290.2 ps
  against 220; chip skew 148.1 ps clk_core and 155.1 ps clk_cell against
  100; utilization 54.0% of the second outline, 2.0 points from 52%; flat
  timing func SS setup -72.8 ps, func SS hold -6.4 ps, func and shift FF hold
  -28.0 ps). ``netsim-four-state-netlist`` fails on ``scan_out`` as before.
  ``timing-negative``, ``netsim-flush-port``, ``netsim-flush-top`` (22
  chains on the routed top), ``netsim-divider``, ``netsim-four-state`` and
  ``netsim-negative`` pass. ``make signoff`` ended with
  ``signoff: mru_port exit 0, mru_top exit 2, project checks exit 2`` and a
  failing status, as it must while the top fails.

The picture ``mru_top_final.png`` is the routed top's GDS, M2 to M7.

First ECO attempt on the partition (port-eco1)
----------------------------------------------

The ECO stage (``flow/common/eco.tcl``, targets ``mru_port-eco-setup``,
``-eco-shift`` and ``-eco``) was run on port-r1's routed database in the
working build. Findings, each of which shaped the script:

- Timing on extracted wires, with the constraints read after the
  parasitics, equals sign-off before any edit: func setup -30.38 ps at SS
  (sign-off -30.382), func hold +20.6 ps at SS. The global route's estimate
  had read +92 ps for the same path.
- In the shift mode the kit's clock gate passes no edge in OpenSTA (its arcs
  are conditioned on ``ENA`` and ``SE``), so the ``clk_cell`` registers were
  untimed and the link-input misses invisible until the round read a
  run-time copy of the sequential libraries without that condition. Then
  shift FF hold read -31.2 ps on 299 endpoints.
- Round 1 (func, SS) inserted 10 port buffers, 69 slew buffers on 66 nets
  and swapped one cell for the scan-port path. Round 2 (shift, FF) inserted
  655 delay cells at a 15 ps margin, round 3 (func, FF) 868 more: most of
  the func FF misses that round 3 saw lay on chain hops whose wires the
  earlier rounds had removed, so it repaired more than the routed design
  needs.
- Routing: a detailed route of the routed database with only the 79 changed
  nets stripped stopped with DRT-1231 on a kept scan-enable pin; with the
  wires of 16,669 changed and neighbouring nets stripped it ended its first
  sweep with 274,511 violations and 408 broken nets; a fresh global route of
  the whole changed database overflowed on 404 edges (M3 138, M5 266) with
  25% more wire than port-r1. The likely cause, not yet measured, is that
  the 1,605 new cells were legalized with every other cell locked and
  landed far from their nets.

The ECO targets therefore stand outside the chain to ``final``; the
partition's sign-off misses stay as listed.
