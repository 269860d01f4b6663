Integration manual
==================

The MRU reaches chip integration as one hard block, ``mru_top``. It holds
four placed instances (``u_port0`` to ``u_port3``) of the hardened partition
``mru_port``, each with one group-table SRAM, and 16 register-file macros of
its own. The link layer abuts the south edge, the AXI4-Lite interconnect,
the resets and scan come in on the west edge, and ``clk_core`` enters on the
north edge beside the fabric-core PLL. The behaviour at the pins and
registers is specified in the Interface manual and the cycle-level reset
rules in the Specification (Resets).

This manual describes release 1.3, a change made on release 1.1's
databases (Release 1.3 below), signed off at both levels in run eco-1.3c.
Release 1.1 (commit 77008cd, run full-531c6c9) was signed off at both
levels, and its figures below are those of release 1.3's base; releases
1.1 and 1.2 are superseded, since both keep a fault of the configuration
bridge, and are not offered for integration. Every measured figure below
names the run that produced it; "run full-531c6c9" means release 1.1's
databases and "run eco-1.2" release 1.2's. A view or figure that has not
been built or measured is stated as such.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - layers
     - supply pins
     - contents
   * - ``mru_top``
     - 341.712 x 143.640 um (core 339.552 x 141.480 um, 1.08 um margins)
     - M1 to M7, signal routing M2 to M7, clock M4 to M7
     - ``VDD``, ``VSS`` on M7
     - four partitions, 16 memories, scheduler, crossbar, AXI4-Lite slave, clock mux, ``clk_cfg`` divider, reset synchronizers
   * - ``mru_port``
     - 74.304 x 77.220 um
     - M1 to M6, signal routing M2 to M6, clock M4 to M6
     - ``VDD``, ``VSS`` on M6
     - two links, group table, ``clk_cell`` divider, cell-reset synchronizer

Clocks
------

The chip supplies one clock, ``clk_core`` at 800 MHz. Its pin stands on the
north die edge at x = 309.132 um, on M5, in a cell-free column 3 um wide
west of the PLL keep-out. The clock mux (``mru_clock_mux``) sits at the
north end of that column beside the pin. It is one ``AO22x2_ASAP7_75t_R``
cell on the clock path with an inverter on its select, and it passes
``scan_clk`` while ``scan_mode`` is high and ``clk_core`` otherwise.
``scan_clk`` enters on the west edge and crosses the die to the mux. The mux
has no glitch protection, so ``scan_mode`` must change only while both
clocks are stopped. Every flop of both levels is clocked from the mux
output.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - targets at SS
     - measured at SS
   * - ``clk_core``
     - pin ``clk_core``, through the mux
     - 1.25 ns
     - 40 / 10 ps
     - insertion 600 ps from the pin, every flop within 420 to 520 ps, skew 100 ps, a partition's own insertion 220 ps
     - top's registers 495.9 ps with 40.7 ps of skew, partition's own 218.2 ps, over both levels 517.2 ps with 62.1 ps of skew (run full-531c6c9)
   * - ``clk_cfg``
     - divide-by-2 at the top (``u_cfg_divider``)
     - 2.5 ns
     - 75 / 10 ps
     - insertion 420 ps, skew 80 ps
     - 411.4 ps, skew 8.5 ps; the bridge's clk_core registers by 488.4 ps (run full-531c6c9)
   * - ``clk_cell``
     - divide-by-4 in each partition (``u_cell_divider``)
     - 5.0 ns
     - 150 / 10 ps
     - insertion 700 ps, skew 100 ps, a partition's own insertion 320 ps
     - partition's own 258.5 ps, over both levels 557.5 ps with 44.4 ps of skew (run full-531c6c9)
   * - ``scan_clk``
     - pin ``scan_clk``, through the mux, shift mode only
     - 10 ns
     - 40 / 10 ps
     - none
     - not measured

Every insertion and skew target is met; ``clk_cfg`` has 8.6 ps to spare,
since the top's last stage routes the clock trunk on M6 and M7. Clock arrivals between the launch and capture flops of every
crossing between ``clk_core`` and a divided clock must differ by at most
100 ps at SS and FF. They differ by up to 61.2 ps at SS and 39.4 ps at FF
in the partition, and by up to 80.2 ps and 53.4 ps between ``clk_core`` and
``clk_cfg`` at the top (run full-531c6c9).

Dividers
~~~~~~~~

Each divider (``mru_clock_divider``) is a counter on ``clk_core`` whose phase
register enables an integrated clock gate (``ICGx1_ASAP7_75t_R``). The divided
clock is the gate output. It rises with a ``clk_core`` rising edge and stays
high for one core high phase, once every two core cycles for ``clk_cfg`` and
once every four for ``clk_cell``. All five dividers, and the top's
slot-phase counters, are released by one divider-reset register at the top,
so the four partitions' ``clk_cell`` edges coincide and every ``clk_cell``
edge is also a ``clk_cfg`` edge. If core edge a is the first to sample
``div_rst_n`` high, the first ``clk_cfg`` edge is a+3 and the first
``clk_cell`` edge a+5. A netlist simulation of the placed levels shows this
after seven divider resets and six scan shifts (Verification runs, First
full pass). The counters have no reset other than ``div_rst_n`` and
``scan_mode``.

Phase outputs
~~~~~~~~~~~~~

Nothing else at the boundary shows the phase of the divided clocks, so a
neighbour that works at the cell rate or the AXI rate takes its edges from
the phase outputs. Each is the divider's own phase register, the same
register that enables its clock gate.

.. list-table::
   :header-rows: 1

   * - output
     - edge
     - high in the core cycle that ends with
   * - ``cell_phase[p]``
     - south, after the link pins of partition p
     - a ``clk_cell`` rising edge of partition p
   * - ``cfg_phase``
     - west
     - a ``clk_cfg`` rising edge

A neighbour that samples ``cell_phase[p]`` high at a ``clk_core`` rising edge
therefore knows that this edge is a ``clk_cell`` edge, and likewise for
``cfg_phase``. Both outputs are low while ``div_rst_n`` holds the dividers in
reset and while ``scan_mode`` is high. Their output budget is 625 ps.

Resets
------

Functional flops take synchronous resets, because the kit's scan flops have
no asynchronous reset. ``clk_core`` must therefore run while any reset is
applied. ``core_rst_n``, ``cfg_rst_n`` and ``cell_rst_n`` are asynchronous
inputs, each with a two-flop synchronizer (``mru_reset_sync``) that asserts
at once and releases at the second edge of its clock. ``div_rst_n`` is sampled on
``clk_core``. While ``scan_mode`` is high the synchronizer outputs are forced
inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized on
     - minimum low time
     - alone it clears
     - it keeps
   * - ``core_rst_n``
     - ``clk_core``
     - 8 core cycles (10 ns)
     - both data paths, ``SLOT``, the error counters, the configuration bridge and its injection offer, and it holds the AXI ready outputs low
     - rx and tx credit counts, dividers, AXI slave and its registers, group tables
   * - ``cfg_rst_n``
     - ``clk_cfg``
     - 4 ``clk_cfg`` cycles (10 ns), with the dividers running
     - AXI slave, ``AGE_SHIFT``, ``GT_SELECT`` and ``ECC_INJECT``, and it abandons a transfer in flight
     - everything else
   * - ``cell_rst_n``
     - each partition's ``clk_cell``
     - 4 ``clk_cell`` cycles (20 ns), with the dividers running
     - rx and tx registers, rx and tx credit counts, and both data paths of every level through the cell flush
     - ``SLOT``, counters, dividers, AXI registers, group tables
   * - ``div_rst_n``
     - sampled on ``clk_core``
     - 8 core cycles (10 ns)
     - divider counters, which stop ``clk_cell`` and ``clk_cfg``, and both data paths
     - ``SLOT``, counters, credit counts, AXI registers, group tables

After a core or divider reset alone, each link gets back every rx credit that
it has spent and not had returned, one per class per cell clock, because the
cells that held them are gone. Cells captured from the fourth ``clk_cell``
edge after ``core_rst_n`` rises are accepted. After ``div_rst_n`` the MRU
accepts the cell sent in the cell clock that begins at the first
``clk_cell`` edge.

Link layer after a cell reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cell_rst_n`` is shared with the link layer, which resets its own credits on
the same pin and synchronizes it with its own flops. Cell clocks are counted
here from the first ``clk_cell`` edge after ``cell_rst_n`` rises, which
begins the first. When the reset ends, the link layer holds 16 rx credits per
class and the MRU holds no tx credit.

.. list-table::
   :header-rows: 1

   * - transfer
     - the MRU takes it from
     - the link layer starts no earlier than
   * - first cell (``rx_valid``)
     - the fourth cell clock
     - the fifth cell clock
   * - first tx credit (``tx_credit``)
     - the third cell clock
     - the fourth cell clock

The cell clock between the two columns lets the two synchronizers resolve
the release on different edges.

Power-up
~~~~~~~~

The dividers have no reset other than ``div_rst_n``, and the configuration
and cell synchronizers release only on edges of the divided clocks, so the
dividers are released first. The testbench starts the block in this order,
which the chip should follow:

1. ``clk_core`` running, ``scan_mode`` and ``scan_en`` low, all four resets low.
2. ``div_rst_n`` high after at least 8 core cycles.
3. ``core_rst_n``, ``cfg_rst_n`` and ``cell_rst_n`` high once the divided
   clocks have run for their minimum lengths (the testbench waits four cell
   clocks).

The group tables are SRAM without a reset. They must be written before the
first cell whose group they serve.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of its
clock, and every minimum delay is 0. In the block's own sign-off each input
is driven by ``BUFx2_ASAP7_75t_R`` and each output carries 10 fF, except the
link outputs, which carry 3 fF in the functional mode where the link layer
abuts. The derivation of every figure is in the Specification (Sizes and
margins, Port budgets).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock in the functional SDC
     - input / output delay (ps)
     - shift mode (ps, on ``scan_clk``)
   * - ``linkN_rx_data``, ``linkN_rx_valid``, ``linkN_tx_credit``
     - south
     - ``clk_core``, multicycle 4 setup and 3 hold
     - 2,110 in
     - 4,000 in
   * - ``linkN_tx_data``, ``linkN_tx_valid``, ``linkN_rx_credit``
     - south
     - ``clk_core``, multicycle 4 setup and 3 hold
     - 2,110 out
     - 4,000 out
   * - ``cell_phase[3:0]``
     - south
     - ``clk_core``
     - 625 out
     - 4,000 out
   * - ``s_axi_*``
     - west
     - ``clk_cfg``
     - 1,300 in, 1,300 out
     - 4,000 in and out
   * - ``div_rst_n``
     - west
     - ``clk_core``
     - 625 in
     - 4,000 in
   * - ``cfg_phase``
     - west
     - ``clk_core``
     - 625 out
     - 4,000 out
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - west
     - ``clk_core``, false path in the functional mode
     - 625 in, 625 out
     - 4,000 in and out
   * - ``scan_mode``, ``scan_en``
     - west
     - case analysis 0
     -
     - case analysis 1
   * - ``core_rst_n``, ``cfg_rst_n``, ``cell_rst_n``
     - west
     - asynchronous, see below
     -
     - as in the functional mode
   * - ``clk_core``
     - north
     - clock
     -
     -
   * - ``scan_clk``
     - west
     - not defined
     -
     - clock

The specification's link budget is 2.0 ns each way on ``clk_cell``. At the
top a partition is an abstract without its internal ``clk_cell``, so the link
ports are timed on ``clk_core`` in the cell-clock phase, and the 110 ps by
which ``clk_cell``'s setup uncertainty exceeds ``clk_core``'s are added to the
delays. The link layer keeps its 2.0 ns either way.

An asynchronous reset is bounded from its pin to its synchronizer without
clock latency, and it has no hold check.

.. list-table::
   :header-rows: 1

   * - input
     - bound
   * - ``core_rst_n``
     - 1,210 ps to the core-reset synchronizer
   * - ``cfg_rst_n``
     - 2,425 ps to the configuration-reset synchronizer
   * - ``cell_rst_n``
     - 3,100 ps from the west pin to the four partitions' pins, then 1,750 ps inside each partition

South neighbour
~~~~~~~~~~~~~~~

The link layer of links 2p and 2p+1 abuts the south die edge below partition
p. The 1,037 pins below partition p stand on the die edge, each directly
below the partition pin that it feeds, on the same layer (M5) and track, so
the top's link wiring runs straight up through the 4.32 um band of port
buffers. The pins run west to east in the link layer's bit order, every bus
from bit 0 up.

.. list-table::
   :header-rows: 1

   * - order under partition p
     - pins
   * - 1 to 518
     - ``linkN_rx_data``, ``linkN_rx_valid``, ``linkN_rx_credit``, ``linkN_tx_data``, ``linkN_tx_valid``, ``linkN_tx_credit`` for N = 2p
   * - 519 to 1,036
     - the same for N = 2p+1
   * - 1,037
     - ``cell_phase[p]``

The partitions stand in orientation R0, so all four present their pins in
one order. Link data is launched just after a ``clk_cell`` edge that
``cell_phase`` marks and sampled at the next. Data from the neighbour must
not change earlier than the mean clock arrival at the partition's link
registers, since the minimum input delay counts from there. At SS that mean
arrival is 219.1 ps after the partition's clock pin, over its 1,082
``clk_cell`` port registers (121.9 ps at FF), and the four clock pins
arrive 289.0 to 299.1 ps after the ``clk_core`` pin (run full-531c6c9).
The routed partition meets hold at every input in both modes at every
corner (+14.6 ps at worst, at FF, run full-531c6c9).

West pins
~~~~~~~~~

The 164 west pins stand on M4 at a pitch of 0.336 um over the strip, north to
south in this order of groups: ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``,
``s_axi_ar*``, ``s_axi_r*``, ``cfg_phase``, ``cfg_rst_n``, ``core_rst_n``,
``div_rst_n``, ``cell_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,
``scan_in``, ``scan_out``. Within a group the names stand in dictionary order
and every bus runs from bit 0.

Scan
----

Every functional flop is an ``SDFH`` scan flop. The reset synchronizer flops,
the divider counters and phase registers, the slot-phase counters and the
divider-reset pipeline stay off the chains, because chain data left in them
would start a divided clock out of phase. Chains are stitched after placement
by clock branch, and none needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - level
     - chains
   * - 4p to 4p+3
     - partition p
     - three on ``clk_core`` (888, 888 and 886 flops) and one on ``clk_cell`` (1,082), run full-531c6c9
   * - 16 to 21
     - top
     - five on ``clk_core`` of 1,046 or 1,047 flops and one on ``clk_cfg`` of 164

The 22 chains hold 20,374 flops. A scan flush simulation passes every chain
of the routed top and of the routed partition (run full-531c6c9).

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - effect
   * - functional (``func``)
     - 0
     - 0
     - ``clk_core`` through the mux, dividers running, flops take their functional inputs, ``scan_out`` low
   * - shift (``shift``)
     - 1
     - 1
     - see below

``scan_mode`` selects ``scan_clk`` in the clock mux, holds every divider's
clock gate open through its test enable, so that the ``clk_cell`` and
``clk_cfg`` flops receive ``scan_clk``, holds the divider counters and the
slot phase in reset through the first stage of the divider-reset pipeline,
forces the reset synchronizers' outputs inactive, and opens the gate in
front of each ``scan_out`` pin. ``scan_en`` is the shift enable of every scan
flop and does nothing else. Only these two modes are constrained and signed
off, and a capture mode (``scan_mode`` high, ``scan_en`` low) is not.

The SDFH cell gives the inverted bit on QN, which feeds the next SI, so a
chain inverts its data at every flop. Each ``scan_out`` is driven by an AND
of the chain's last flop with ``scan_mode``, so it is low in the functional
mode, as the RTL ties it. The four-state run of the routed netlists shows
every ``scan_out`` known in the functional mode after reset (run
full-531c6c9).

When ``scan_mode`` falls, the pin stage of the divider-reset pipeline
releases all dividers on one edge, as after ``div_rst_n``. The other flops keep shifted data, so functional operation
starts again only after ``core_rst_n``, ``cfg_rst_n`` and ``cell_rst_n``, the
last together with the link layer. Both levels meet hold in shift mode at
SS, TT and FF (run full-531c6c9).

Supplies
--------

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - straps (width / spacing / pitch, um)
     - joins
   * - ``mru_top``
     - ``VDD``, ``VSS`` on M7 straps over the whole die, to its boundary
     - 0.544 / 2.156 / 5.4
     - the partitions' M6 pins directly, and the memories' M4 bars through M5 and M6 straps
   * - ``mru_port``
     - ``VDD``, ``VSS`` on M6 straps
     - 0.288 / 0.096 / 5.4
     - M5 straps, M1 and M2 rails, and the group table's M4 bars through M5 straps at 2.16 um pitch

The specification allows 2.5% of static IR drop on each rail. The drops of
the two levels add, so the limit is shared out as 1.7% at the top, from its
supply pins to the partitions' pins and its own cells, and 0.8% in a
partition, from its pins to its cells (Specification, Static IR drop).

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``mru_top``
     - 1.7%
     - 0.65% on VDD, 0.73% on VSS
     - full-531c6c9
   * - ``mru_port``
     - 0.8%
     - 0.42% on VDD, 0.43% on VSS
     - full-531c6c9

The analysis takes the memories at the
specification's fixed powers (3.0 mW per ``fakeregfile_128x64``, 1.0 mW per
``fakeregfile_32x46``, 1.5 mW per ``fakeram7_256x32``), not from a power
model, so both figures are estimates.

PLL keep-out
------------

A keep-out of 30 x 30 um at the northeast corner of the core is reserved for
the fabric-core PLL. It runs from (310.632, 112.560) um out to the die corner
(341.712, 143.640) um. It holds no rows or cells, and an obstruction covers
it on every routing and cut layer. The column 3 um wide west of it holds no
rows except a pocket at its north end, where the clock mux cells stand
(``u_clock_mux.u_mux`` at (309.366, 142.290) um) with filler cells beside
them. The memory group over partition 3 ends at that column. The floorplan
check holds the keep-out for the top; it passed on run full-531c6c9's
placement.

Outline
-------

The four partitions stand in a row in orientation R0 at y = 5.4 um, above a
band of rows 4.32 um tall that holds the link port buffers. The channels
between them are 6 um, and the ends 12.17 um. The strip above them, 59.94 um
tall, holds the top's logic and its 16 memories, in four groups on the north
edge that start at x = 26.112, 106.464, 186.384 and 262.752 um. These are the
figures that the floorplan stage reports for release 1.0's outline (run
full-531c6c9).

The outline is a rectangle of about 2.4:1 at 52% utilization, which counts
the standard cells and taps of every level and all 20 memories over the
top's core. At RTL freeze it was derived from measured areas.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - four partitions' cells, 4 x 3,674.8
     - 14,699.2
     - partition sign-off, run port-r1 (routed)
   * - top's cells
     - 6,036.9
     - run top-r1, after its clock tree and hold repair
   * - 8 cell banks and 8 descriptor stores, 8 x 280.9 + 8 x 102.1
     - 3,064.3
     - macro sizes (Specification, Memories)
   * - 4 group tables, 4 x 351.1
     - 1,404.5
     - macro size
   * - all levels
     - 25,204.9
     -
   * - core at 52%
     - 48,471
     - 341.1 x 142.1 um at 2.4:1
   * - die, 1.08 um margin on every side
     - 49,519
     - 343.2 x 144.3 um

The top's limits hold the die to at most 49,500 um2, which is this figure
less 19 um2 (0.04%). The floorplan stage draws the outline from the
synthesized areas grown by a repair growth of 1.165 (25,009 um2), for a
core of 48,040 um2 and a die of 49,084 um2 inside the goal. The routed
levels fill 53.28% of that core against the 52%, inside the 2-point band
(run full-531c6c9). With the earlier growth of 1.13 (a die of 47,978 um2)
they filled 54.22% (run full-ce8cae4).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``, which is not
committed, with a ``MANIFEST`` that gives each file's view, mode and corner
(Implementation flow, Hand-off views). ASAP7 extraction has one rule set
(the platform's ``rcx_patterns.rules``), so the SPEF files of one level at
SS, TT and FF are equal.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - corners and modes
     - state
   * - GDS with the partitions merged
     - top
     - all
     - The kit has no GDS for its memories, so their cells stay empty in every GDS. With every flavour's cell LEF in the merge, the GDS matches the database, and DRC and LVS pass (run full-531c6c9).
   * - netlist
     - top
     - all
     - without fillers, decaps and taps, with the partitions as ``mru_port`` instances
   * - SPEF
     - both
     - SS, TT, FF
     - one extraction, written once for each corner
   * - SDC
     - top
     - func, shift
     - the sign-off constraints with the files that they source
   * - abstract LEF
     - both
     - all
     - from the final database
   * - Liberty timing models
     - top: func and shift; partition: the functional view
     - SS, TT, FF
     - one corner a session, from constraints without driving cells; the top's shift model leaves ``scan_mode`` free
   * - pin order
     - both
     - all
     - ``flow/mru_port/pin_order.txt`` and ``flow/mru_top/pin_order.txt``, which the floorplan stages read and the floorplan check holds the placed pins to

``make handoff`` wrote release 1.3's views from run eco-1.3c's databases
(commit 14c9ca3, 28 files and their MANIFEST).

The SDC files are the block's sign-off constraints. They source the shared
clock, environment and port files beside them and the sign-off command's
``sdc.tcl`` (``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` counts each
port delay from the register nearest the mean clock arrival once the tree is
built. A chip-level tool therefore reads them on the routed netlist with
propagated clocks and with that procedure loaded. The driving cells and
loads in them stand for the block's own sign-off. The partition's Liberty
views carry the partition's own 5% derates in their arcs, and the top's
derates apply to them again (Timing constraints, Project timing scripts).

Release 1.3
-----------

Release 1.3 is release 1.1 with two functional changes at the top, made as
an ECO on release 1.1's routed databases (Implementation flow, Release
1.3), and spare cells at both levels. Ports, pins, pin order, outline,
supplies and the clock structure are release 1.1's, and no cell of release
1.1 moves. The configuration bridge ends an operation that ``cfg_rst_n``
abandons without an acknowledge and writes only the partitions that
``GT_SELECT`` named when the slave raised its request (Specification,
Resets).
Release 1.2 had the same change without the bridge's and was signed off
under the same ECO configurations (runs eco-1.2 and eco-1.2c,
runs/release_1.2.rst). The bridge takes an operation's partitions from a
copy of ``GT_SELECT`` on six new ``clk_core`` registers
(``u_bridge.request_select``), which join no scan chain. The figures below
are those of release 1.3's layout, run eco-1.3c (runs/release_1.3.rst).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.3
   * - ``ID`` (0x000)
     - 0x4D525501
     - 0x4D525503; the revision bits [7:0] come from a kept tie-high and tie-low pair for each bit (``u_axi.gen_revision[n].u_tie``), so that the next revision needs metal only
   * - ``STATUS`` (0x008)
     - unmapped, SLVERR
     - read-only: bit n (0 to 7) is 1 while any field of ``LINK_ERRORS[n]`` is not 0, bit 8 while either field of ``ECC_COUNT`` is not 0; a write is ignored with OKAY (Interface manual, Registers)
   * - spare cells, top
     - none
     - 245 cells in 21 clusters, 14 of them with a flop, every logic cell within 35.7 um of one (eco/spares_mru_top.txt, release 1.3's patch stage in run eco-1.3c; the spares go into the sites that the patch leaves free)
   * - spare cells, partition
     - none
     - 120 cells in 10 clusters, every logic cell within 21.2 um of one (eco/spares_mru_port.txt; runs eco-1.2, full-1.3b and eco-1.3c placed the same spares)

A cluster holds two NAND2x1, two NOR2x1, two INVx2, an AO22x1, an XOR2x1, a
BUFx2, an SDFHx1, a TIEHIx1 and a TIELOx1, all LVT. Gate inputs are on the
cluster's tie-low and outputs are open; the gates and ties are dont_touch in
the database, and a change that uses them must clear that first. Each spare
flop is clocked from the nearest ``clk_core`` leaf, has its data, scan and
scan-enable inputs on the tie-low and joins no scan chain. The seven
clusters of the top along the south band of port buffers have no flop,
because no ``clk_core`` register stands within 20 um of them.

``make handoff`` writes release 1.3's views to ``build/handoff``, with the
same files as release 1.1 and a ``MANIFEST`` that names the release.
The partition's views change only by the spare cells (its timing models by
the spare flops' clock pins), and the top's timing models by the patch.

Estimates
---------

The kit gives the three memories (``fakeram7_256x32``, ``fakeregfile_128x64``,
``fakeregfile_32x46``) a typical Liberty view only. Timing at SS and FF uses
that view with a 10% derate (0.90 early, 1.10 late). The following figures
therefore rest on typical-only views and are estimates:

- every setup and hold slack of a path that starts or ends at a memory pin,
  at any corner
- the clock arrivals at the memories' clock pins
- the static IR drops and the power figures, which take the memories at the
  specification's fixed powers

The memories have no layout in the GDS, so DRC and LVS of either level say
nothing about them.
