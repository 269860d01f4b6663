Release 1.0
===========

Release 1.0 of Araucaria-MRU is built from commit e77ea2f. It is run
full-531c6c9: a ``make signoff`` in the clean checkout and build folder
made for run full-ce8cae4 (empty at that run's start on 2026-12-25),
brought forward commit by commit and resumed by the stages' content
stamps. Every stage of both levels is up to date at e77ea2f, so the
databases are what e77ea2f's committed files build. The partition's chain
last changed at 531c6c9 and the top's flow at 8f88420. Later commits change
only docs, records and pending rows.

What was run on 2026-12-26 in that checkout at commit e77ea2f:

1. ``make signoff``: every stage of both levels up to date, ``signoff run``
   on ``mru_port`` and on ``mru_top`` (both modes, SS, TT and FF), then
   ``make project-checks``. Log ends
   ``signoff: mru_port exit 0, mru_top exit 0, project checks exit 2``.
2. ``signoff run --release`` on each level, on the same databases.
3. ``make handoff``: 28 files in build/handoff, listed with their mode and
   corner in build/handoff/MANIFEST (``from commit e77ea2f``).

Verdicts
--------

``make signoff``::

    SIGNOFF PASS mru_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` (runs/mru_port_release_1.0.txt, runs/mru_top_release_1.0.txt)::

    SIGNOFF PASS mru_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every group gave the same verdict in the plain run and in the release run.

``make project-checks``::

    FAIL timing (build/checks/timing.log)
    PASS timing-negative
    PASS netsim-flush-port
    PASS netsim-flush-top
    PASS netsim-divider
    PASS netsim-four-state
    PASS netsim-four-state-netlist
    PASS netsim-negative

The timing check fails on one item, whose derived line
``FAIL clocks_func_SS: exit 1`` has the same cause. 54 items pass::

    FAIL mru_top.insertion_clk_cfg_SS 425.3 ps, limit <= 420 ps

That miss is the one row in signoff/pending. It has four recorded attempts
(runs/closure.rst, "The top's clk_cfg insertion: the trunk's wires"), and
the closure allows a miss to stand once it has three.

Figures
-------

From ``signoff run`` (both levels, both modes, SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - figure
     - mru_port
     - mru_top
   * - setup slack, func SS
     - +15.3 ps
     - +20.1 ps
   * - hold slack, worst over modes and corners
     - +14.6 ps
     - +9.5 ps
   * - timed endpoints
     - 16,535
     - 33,806
   * - die area
     - 5,737.8 um2
     - 49,084 um2 (limit 49,500)
   * - cell area (own cells)
     - 3,801.8 um2
     - 5,685.2 um2
   * - wire length
     - 242,670 um
     - 516,100 um
   * - power, workload
     - 14.17 mW
     - 177.46 mW (each partition at its own 14.17 mW)
   * - bench
     - link rate 1000 per mille, latency 7 cell clocks
     - the same
   * - mutants caught, whole draw / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 17 of 20
   * - line / branch coverage
     - 100% / 100%
     - 99.8% / 99.4%

From the project checks (build/checks/timing.log, the netsim logs):

- chip skew at SS: clk_core 66.1 ps, clk_cell 38.4 ps (limit 100). Chip
  insertion: 529.0 / 569.3 ps (limits 600 / 700).
- the top's own clk_core: 504.7 ps insertion, 41.8 ps skew. clk_cfg: 425.3
  ps insertion (the miss above), 8.5 ps skew. Bridge registers: 496.3 ps
  against 520.
- crossing arrival difference: top 74.9 / 75.1 ps at SS, 49.0 ps at FF.
  Partition 55.3 / 61.2 ps at SS, 34.1 / 39.4 ps at FF (limit 100).
- the partition's own insertion: 218.2 ps clk_core, 258.5 ps clk_cell. Its
  skew: 26.7 / 34.3 ps.
- SLVT: 0.4% of instances (550 of 139,064).
- utilization of the top's core, all levels: 53.28% (target 52%, band 2
  points).
- flat timing across both levels: func SS setup +20.1 ps and hold +26.9
  ps, func FF hold +9.5 ps, shift SS hold +19.3 ps.
- scan flush of the routed netlists: partition 4 chains (3,744 flops), top
  22 chains (20,374 flops). Divider phase: 7 divider resets and 6 scan
  shifts. Four-state after reset: pass on the RTL and on the netlists (34
  control outputs and 2 data buses known over 366 core cycles).
  ``timing-negative`` and ``netsim-negative``: each check failed on its bad
  input, as it must.

Time taken
----------

The run was resumed over three working sessions as the flow changed
(2026-12-25 06:00 to 2026-12-26 09:36, UTC). It therefore has no single
wall-clock figure. The stages' logs give these steps (14 threads a tool):

- Partition: detailed routing 48.5 min. The ECO rounds' patch routing took
  36.3, 26.7, 50.5 and 10.5 min.
- Top: synthesis 2.0 min. Floorplan to detailed placement about 20 min.
  Detailed routing 51.1 min (0 violations). The ECO rounds took about 3
  min (func SS setup) and about 3 min (shift FF hold). The func FF round
  took about 90 min over two sessions, the second after DRT-1231 with 60.4
  min of patch routing. Final stage and GDS took about 2 min.
- Sign-off, in ``make signoff``: partition 852 s, top 2,205 s. Project
  checks about 15 min. ``--release``: partition 734 s, top 2,176 s.
  ``make handoff``: under a minute, since every view was up to date.

What failed or went unchecked
-----------------------------

- Failed: the top's clk_cfg insertion, 425.3 ps against 420 (above; the
  pending row).
- Not applicable, as ``signoff`` states: ``frozen`` (the configuration
  freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
  (no rebuilt view is listed), ``faults`` (no fault is listed). At the
  partition, also ``levels`` and ``goals``.
- Left out or only estimated, as the sign-off notes state
  (runs/mru_top_release_1.0.txt, runs/mru_port_release_1.0.txt):

  - The memories have typical-only timing views (paths through them are
    estimates) and no layout (black boxes in DRC and LVS). Their power
    and IR are what Liberty states.
  - The kit has no LVS deck. The GDS's metal and vias were traced to the
    cells' pins, and no device was extracted. The top traces the
    partitions to their pins only.
  - The DRC deck ran on a sample of windows: 105 of 525 at the top, 36 of
    64 at the partition. Markers in rules that stock blocks also break
    were not judged.
  - One RC rule set serves both the slow and the fast corner.
  - Equivalence and the RTL check compare with ``scan_en`` and
    ``scan_mode`` at 0, and do not compare ``scan_out``. At the top, 165 of
    23,486 compare points rest on 20,000 random cycles; at the partition,
    140 of 12,031.
  - The crossings check did not search shift mode. It checks structure
    only: Gray coding, pulse widths and data stability are left to the
    bench. ``cell_rst_n`` and ``scan_in`` (top) and ``port_index``
    (partition) are listed with their reasons, not verified.
  - No bench run toggles ``scan_clk``. The project's scan flush and divider
    runs on the netlists cover shifting.
  - Power leaves out glitch power, since activity comes from a run without
    cell delays.
  - The link multicycles (constraints/mru_top.ports.sdc) rest on the
    testbench's assertion that link outputs change only at clk_cell edges,
    not on a proof.
  - Mutant survivors: four at the top, one at the partition. They are
    listed in runs/verification.rst, with no better test yet.
- Listed weakness: the shift constraints give the link outputs 10 fF where
  the func constraints give them 3 fF. The partition meets the stricter
  figure. Moving the load into the environment file waits for a run from
  synthesis of both levels.
