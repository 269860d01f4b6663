Sizing from the first synthesis and placement
=============================================

The plan estimated 26,000 instances per partition and 17,000 at the top,
121,000 in all, with ``EGRESS_DEPTH`` of 3. The depth is the one sizing
parameter, and it may be set from 1 to 4 but never below the staging credit
loop L, which is 3 slots. It was set from the placed total of the first
netlist, as review R7 asks.

Counts
------

.. list-table::
   :header-rows: 1

   * - level
     - depth
     - synthesized cells
     - placed cells (no taps)
     - taps
     - run
   * - mru_port
     - 3
     - 17,057 (17,267 at the very first synthesis)
     - 16,707
     - 751
     - port-d3
   * - mru_port
     - 4
     - 19,795
     - 19,368
     - 841
     - port-d4
   * - mru_top, partitions as black boxes
     - 4
     - 34,409
     - 45,526
     - 4,185
     - top-place-standin
   * - mru_top, on the placed partition's views
     - 4
     - 34,409
     - 44,953
     - 4,215
     - top-place

Synthesis report of port-d4 (ORFS ``synth_stat.txt``)::

    19795 3.27E+03 cells
    Chip area for module '\mru_port': 3267.012560

Placement summary of port-d4::

    instances_cell 19368
    instances_macro 1
    instances_tap 841
    standard_cell_area_um2 3268.5

Growth from synthesis to placement was -2% in the partition (synthesis
buffers removed, repair buffers added) and +33% at the top, where every
switching port gets a buffer (4,144 link pins pass from the top's pins to the
partitions' pins) and the scheduler's inputs are repaired across the strip.

Choice
------

.. list-table::
   :header-rows: 1

   * - depth
     - placed total, four partitions and top (no taps)
     - against 121,000
   * - 3
     - 4 x 16,707 + 45,526 = 112,354
     - -8,646
   * - 4
     - 4 x 19,368 + 45,526 = 122,998
     - +1,998

The choice was made on run top-place-standin. The top placed again on the
real partition views (run top-place) gives 4 x 19,368 + 44,953 = 122,425.

``EGRESS_DEPTH`` is 4. The top's placed count was taken with depth-4
partitions; its own logic hardly depends on the depth (the scheduler's credit
counters are one bit wider). The partition is smaller than the plan's
estimate because the CRC trees map to balanced XOR networks and the staging
holds no logic beyond its registers; nothing was added to reach a size.

The clock tree and hold repair will add to both levels, which review R7
puts at 5 to 10%, so the routed total is expected to end above 121,000. That
growth has not been measured yet.
