Release 1.1
===========

Release 1.1 of Araucaria-MRU is built from commit 77008cd. It carries
release 1.0 (commit e77ea2f, runs/release_1.0.rst) forward by one stage: the
top's chain now ends with ``trunk-layers`` (flow/mru_top/trunk_layers.tcl),
which routes the clock trunk's seven nets again with the clock layer range
M6-M7 on the patched database of the func FF round (runs/closure.rst, "The
top's clk_cfg insertion: the trunk's layers"). The run is release 1.0's
checkout and build folder (run full-531c6c9) brought to 77008cd: every
other stage of both levels was up to date by its content stamps, so the
databases are what 77008cd's committed files build. The new stage, the
top's final stage and GDS ran again; the partition's databases are those of
release 1.0.

What was run on 2026-12-26 in that checkout at commit 77008cd:

1. ``make signoff``: the stages ``7_7_trunk_layers`` (patch routing 277,
   38, 23, 6, 2, 2, 0 violations over its passes), ``8_final`` and
   ``8_gds`` of the top, ``signoff run`` on ``mru_port`` and on ``mru_top``
   (both modes, SS, TT and FF), then ``make project-checks``.
2. ``signoff run --release`` on each level, on the same databases.
3. ``make handoff``: 28 files in build/handoff, listed with their mode and
   corner in build/handoff/MANIFEST (``from commit 77008cd``).

Verdicts
--------

``make signoff``::

    SIGNOFF PASS mru_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: mru_port exit 0, mru_top exit 0, project checks exit 0

``signoff run --release`` (runs/mru_port_release_1.1.txt, runs/mru_top_release_1.1.txt)::

    SIGNOFF PASS mru_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every group gave the same verdict in the plain run and in the release run.

``make project-checks``::

    PASS timing
    PASS timing-negative
    PASS netsim-flush-port
    PASS netsim-flush-top
    PASS netsim-divider
    PASS netsim-four-state
    PASS netsim-four-state-netlist
    PASS netsim-negative

signoff/pending is empty: the ``clk_cfg`` insertion, release 1.0's one
miss, passes (411.4 ps against 420), and its row is removed.

Figures
-------

The partition's figures are those of release 1.0 (runs/release_1.0.rst),
measured again in this run. The top's, from ``signoff run`` (both modes,
SS, TT and FF) and the project checks, with release 1.0's beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, func SS / TT / FF
     - +20.1 / +309.2 / +386.3 ps
     - +20.0 / +309.9 / +387.0 ps
   * - hold slack, func SS / TT / FF
     - +31.0 / +17.4 / +9.5 ps
     - +24.3 / +17.4 / +6.5 ps
   * - hold slack, shift SS / TT / FF
     - +26.0 / +17.4 / +9.5 ps
     - +24.2 / +17.4 / +5.0 ps
   * - slew, SS / TT / FF
     - 0.300 / 0.278 / 0.273 ns, 0 pins over
     - the same
   * - clock slew at register pins, TT
     - 30.1 ps
     - 30.1 ps
   * - IR drop, VDD / VSS
     - 0.65% / 0.73%
     - the same
   * - wire length
     - 516,103 um
     - 516,195 um
   * - power, workload
     - 177.46 mW
     - 177.46 mW
   * - DRC markers in rules not judged
     - 71,770
     - 71,787
   * - ``clk_cfg`` insertion (limit 420 ps)
     - 425.3 ps (miss)
     - 411.4 ps
   * - top ``clk_core`` insertion / skew
     - 504.7 / 41.8 ps
     - 495.9 / 40.7 ps
   * - bridge ``clk_core`` registers (limit 520 ps)
     - 496.3 ps
     - 488.4 ps
   * - crossing arrival difference, SS / FF (limit 100 ps)
     - 75.1 / 49.0 ps
     - 80.2 / 53.4 ps
   * - partitions' clock pins, SS
     - 306.7 to 310.8 ps
     - 289.0 to 299.1 ps
   * - chip skew ``clk_core`` / ``clk_cell``, SS (limit 100 ps)
     - 66.1 / 38.4 ps
     - 62.1 / 44.4 ps
   * - chip insertion ``clk_core`` / ``clk_cell``, SS (limits 600 / 700 ps)
     - 529.0 / 569.3 ps
     - 517.2 / 557.5 ps
   * - flat timing: func SS setup / hold, func FF hold, shift SS hold
     - +20.1 / +26.9, +9.5, +19.3 ps
     - +20.0 / +19.5, +4.7, +15.2 ps

Bench, coverage, mutants, die and cell areas, SLVT share (0.4%),
utilization (53.28%) and the scan, divider and four-state runs are as in
release 1.0: the new stage changes only the wires of seven clock nets.

Time taken
----------

The top's new stage took 1,851 s (its patch routing 21.5 min), its final
stage 122 s. ``make signoff`` ran them beside the partition's sign-off, then
the top's sign-off (2,780 s, beside the top's ``--release`` run) and the
project checks. The partition's ``--release`` run ran beside the new stage.
The stages of release 1.0 that did not run again are listed with their
times in runs/release_1.0.rst.

What failed or went unchecked
-----------------------------

- Failed: nothing. Every group of both levels passes and every project
  check passes.
- Not applicable, as ``signoff`` states: ``frozen`` (the configuration
  freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
  (no rebuilt view is listed), ``faults`` (no fault is listed). At the
  partition, also ``levels`` and ``goals``.
- Left out or only estimated, as the sign-off notes state
  (runs/mru_top_release_1.1.txt, runs/mru_port_release_1.1.txt):

  - The memories have typical-only timing views (paths through them are
    estimates) and no layout (black boxes in DRC and LVS). Their power
    and IR are what Liberty states.
  - The kit has no LVS deck. The GDS's metal and vias were traced to the
    cells' pins, and no device was extracted. The top traces the
    partitions to their pins only.
  - The DRC deck ran on a sample of windows: 105 of 525 at the top, 36 of
    64 at the partition (the same windows as in release 1.0). Markers in rules that stock blocks also break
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
- Listed weakness: the trunk stage runs after the ECO rounds' hold repair,
  which timed the trunk on its earlier wires; the top's worst hold slack
  fell from +9.5 ps to +5.0 ps (shift mode, FF) with the faster trunk.
- Listed weakness: the shift constraints give the link outputs 10 fF where
  the func constraints give them 3 fF. The partition meets the stricter
  figure. Moving the load into the environment file waits for a run from
  synthesis of both levels.
