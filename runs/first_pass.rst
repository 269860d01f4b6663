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
