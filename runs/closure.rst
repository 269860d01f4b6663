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
