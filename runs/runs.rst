Runs
====

Each row is one run that decided something. Timing is setup at SS (0.63 V,
100 C) with 5% OCV, ideal clocks and placement parasitics, as the flow's
stage report gives it; no clock tree, routing or hold repair has been run
yet, so hold, overflow and DRC have no figure. SRAM timing rests on
typical-only views with a 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS / TNS (ps)
     - worst slack clk_core (ps)
     - hold
     - overflow
     - DRC
     - cells (placed, no taps)
     - cell area (um2)
   * - port-d3
     - 7770778
     - mru_port
     - placement, chains stitched
     - 0 / 0
     - +104
     - not run
     - not run
     - not run
     - 16,707
     - 2,877
   * - port-d4
     - 079ae8e
     - mru_port
     - placement, chains stitched
     - 0 / 0
     - +127
     - not run
     - not run
     - not run
     - 19,368
     - 3,269
   * - top-place-standin
     - cde17d6
     - mru_top
     - placement, on a stand-in partition outline (71.3 x 72.4 um, no Liberty)
     - 0 / 0
     - +3
     - not run
     - not run
     - not run
     - 45,526
     - 5,690
   * - top-place
     - 2e593e3
     - mru_top
     - placement, on the placed depth-4 partition's LEF and SS Liberty
     - 0 / 0
     - +4.5
     - not run
     - not run
     - not run
     - 44,953
     - 5,639

Records
-------

- sizing.rst: the first synthesis and placement, and the choice of
  ``EGRESS_DEPTH`` (runs port-d3, port-d4, top-place-standin, top-place).
- top_place.rst: the top's placement on the partition's views.
- verification.rst: the bench and mutant runs, the faults the bench found,
  and the checks seen to fail on bad inputs.

Pictures: mru_port_place.png (run port-d4), mru_top_place.png (run
top-place).
