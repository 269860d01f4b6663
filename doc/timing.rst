Timing constraints
==================

Each level has one SDC file for each sign-off mode and one for the flow.
The files of a level source their shared parts from the same folder, and
every number in them is in ps and fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - file
     - read by
     - contents
   * - ``mru_port.func.sdc``, ``mru_top.func.sdc``
     - sign-off, functional mode
     - functional clocks, ``scan_mode`` and ``scan_en`` at 0, port budgets
   * - ``mru_port.shift.sdc``, ``mru_top.shift.sdc``
     - sign-off, shift mode
     - ``scan_clk``, ``scan_mode`` and ``scan_en`` at 1, every port on ``scan_clk``
   * - ``mru_port.flow.sdc``, ``mru_top.flow.sdc``
     - the flow, at every stage
     - functional clocks and budgets, ``scan_mode`` and ``scan_en`` free
   * - ``mru_port.views.sdc``
     - the partition's timing views
     - ``clk_core`` alone, no driving cells, scan controls free
   * - ``*.clocks.sdc``, ``*.environment.sdc``, ``*.ports.sdc``
     - sourced by the files above
     - functional clocks; drivers, loads and derates; functional port budgets

The flow reads a copy of its SDC file, so the flow files find the shared
parts through ``SDC_FILE`` when they are not beside the copy. Port delays are
set through ``at_mean_arrival`` of the sign-off command's ``sdc.tcl``, after
the clocks, the case analysis, the drivers, the loads and the derates. Before
the clock tree is built this gives ``-clock`` alone. Once the tree is built
it adds the register nearest the mean clock arrival as the reference pin, so
the flow must read its SDC file again after clock tree synthesis.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - level and mode
     - defined on
   * - ``clk_core``
     - both levels, func and flow
     - port ``clk_core``
   * - ``clk_cell``
     - partition, func and flow
     - ``u_cell_divider/u_clock_gate/u_icg/GCLK``, ``-edges {1 2 9}`` of ``clk_core``
   * - ``clk_cfg``
     - top, func and flow
     - ``u_cfg_divider/u_clock_gate/u_icg/GCLK``, ``-edges {1 2 5}`` of ``clk_core``
   * - ``scan_clk``
     - partition, shift
     - port ``clk_core``
   * - ``scan_clk``
     - top, shift
     - port ``scan_clk``

The files set the periods and uncertainties of the specification's clock table
(Clocks and modes), in ps.

The gate output is found by name in both spellings that synthesis can give
it (``/`` in a hierarchical netlist, ``.`` in a flattened one), and reading
the SDC stops with an error unless exactly one pin matches. A divided clock
therefore rises with a ``clk_core`` rising edge and stays high for one core
high phase. Every crossing between ``clk_core`` and a divided clock is timed
within one core period for setup and on a common edge for hold.

Paths from a divided clock into ``clk_core`` take the specification's 40 ps
for crossings. Paths from ``clk_core`` into ``clk_cell`` or
``clk_cfg`` take the capturing clock's own 150 ps or 75 ps, because the
specification's limits bind each clock's uncertainty to every path that the
clock captures. This is more margin than the 40 ps for crossings, never less.

At the top the partitions are timed by their Liberty views, so ``clk_cell``
does not exist there. In shift mode the clock gates are held open by their
test enable. A plain OpenSTA session then passes no rising edge through
``ICGx1_ASAP7_75t_R`` and lists the flops behind the gates as unconstrained.
The sign-off command times them, so the shift files define no clock on the
gate outputs.

Environment
-----------

Every input is driven by ``BUFx2_ASAP7_75t_R``, the clock ports included.
Every output carries 10 fF, and the link outputs carry 3 fF in the functional
mode and in the flow, where the link layer's receiver abuts. In shift mode
the link outputs take the general 10 fF, which is the specification's limit
for ports in that mode.

Cells and nets are derated by 0.95 early and 1.05 late. The macros with only
a typical view are derated by 0.90 early and 1.10 late on their lib cells:
``fakeram7_256x32`` in the partition, ``fakeregfile_128x64`` and
``fakeregfile_32x46`` at the top. Figures that rest on these macros are
estimates.

Port budgets
------------

The port budgets are derived, and the delays listed by level, port and mode,
in the specification (Sizes and margins, Port budgets). The ports files set
the functional budgets, and the shift files set their own.

Hold at the link inputs
-----------------------

A link input has a minimum input delay of 0 against the mean clock arrival
at the partition's link registers, not against the clock at the
``clk_core`` pin. The hold check at a link register compares the data
arrival, which is that mean arrival plus the delay from the pin to the
register, with the register's own clock arrival plus its hold time and the
10 ps of hold uncertainty. The insertion delay from the pin (about 700 ps
for ``clk_cell`` at SS) appears on both sides and cancels. What the path from
the pin must cover is the register's offset from the mean, which the
specification's skew limit of 100 ps bounds, plus the hold time and 10 ps.
The figure of 0.4 to 0.5 ns of added delay on each of the 2,048 rx data
inputs follows only if the minimum delay is counted from the clock at the
pin, which this form of constraint does not do. The reference register is
chosen at every corner, so the same holds at FF.

The constraint also states the outside contract: data from the neighbour
must not change earlier than the mean clock arrival at these registers. The
chip's clock distribution must make that true for the abutting link layer.

The link inputs do not meet hold without added delay. In run port-r1, the
first routed partition, hold repair inserted 2,513 hold buffers, most of
them one HB4 delay cell on a link input, and 286 link inputs still missed
by up to 17 ps at FF in shift mode. Release 1.1's routed partition holds
3,206 HB4 delay cells and meets hold at every link input in both modes at
SS, TT and FF (run full-531c6c9).

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - level and modes
     - exception
     - reason
   * - partition, all
     - ``set_max_delay -ignore_clock_latency 1750 -from cell_rst_n``, ``set_false_path -hold``
     - asynchronous, into the two-flop cell-reset synchronizer
   * - partition, all
     - ``set_max_delay -ignore_clock_latency 1250 -from port_index``, ``set_false_path -hold``
     - static, tied to the partition's number at the top
   * - top, all
     - ``set_max_delay -ignore_clock_latency 1210 -from core_rst_n``, ``set_false_path -hold``
     - asynchronous, into the two-flop core-reset synchronizer on ``clk_core``
   * - top, all
     - ``set_max_delay -ignore_clock_latency 2425 -from cfg_rst_n``, ``set_false_path -hold``
     - asynchronous, into the two-flop configuration-reset synchronizer on ``clk_cfg``
   * - top, all
     - ``set_max_delay -ignore_clock_latency 3100 -to u_port*/cell_rst_n``, ``set_false_path -hold``
     - asynchronous, straight to the partitions' synchronizers
   * - top, func and flow
     - ``set_multicycle_path 4 -setup``, ``3 -hold`` from the link inputs and to the link outputs
     - the partitions capture and launch link data only at ``clk_cell`` edges
   * - top, func
     - ``set_false_path -from scan_in``, ``-to scan_out``
     - ``scan_en`` is 0, so no flop takes ``scan_in`` and nothing samples ``scan_out``
   * - both, func and shift
     - ``set_case_analysis`` on ``scan_mode`` and ``scan_en``
     - selects the mode

An asynchronous reset enters a synchronizer whose first stage resolves the
release, so the path has no setup or hold relation to a clock. Its bound is
one period of the synchronizing clock less its setup uncertainty, from the
pin to the synchronizer, without clock latency, so the route adds at most one
cycle of that clock to the release latency. This gives 1250 - 40 = 1210 ps for ``core_rst_n``,
2500 - 75 = 2425 ps for ``cfg_rst_n`` and 5000 - 150 = 4850 ps for
``cell_rst_n``. The partition takes 35% of the ``clk_cell`` period, 1750 ps,
of the last, and the top has the remaining 3100 ps from its west pin to the
four partitions' ``cell_rst_n`` pins. At the top the bound names those pins
and no port, as the sign-off command asks for an asynchronous pin of a
hardened block. The release from the synchronizer's last stage into the
logic is an ordinary timed path on its clock. The assertion through the
synchronizer flops' asynchronous clear is not timed, since OpenSTA leaves
preset and clear arcs out by default.

``port_index`` is tied to a constant at the top and never changes. A full
false path would leave the input without a bound in every mode, which
sign-off does not accept, so it is bounded like an asynchronous input, to
one core period.

Every asynchronous or static input also has an input delay of 0 on the clock
of the registers that it enters. This delay gives the path a clock, so that OpenSTA
counts its endpoints as constrained; the bound replaces its setup check and
its hold check is removed. Sign-off treats these inputs as asynchronous,
because they carry a maximum delay. Its crossings check should list them as
follows.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - scheme
     - reason
   * - ``mru_port``
     - ``port_index``
     - static
     - tied to the partition's number at the top, never changes
   * - ``mru_port``
     - ``cell_rst_n``
     - reset
     - asynchronous link reset into the cell-reset synchronizer
   * - ``mru_top``
     - ``core_rst_n``, ``cfg_rst_n``
     - reset
     - asynchronous resets into their synchronizers

The link multicycle lies inside ``clk_core``, so it rests on the
testbench's check that every link output changes only at a ``clk_cell`` edge
that ``cell_phase`` marks. On the input side the partition's rx registers are
clocked by ``clk_cell`` alone, which the partition's own timing shows with
``clk_cell`` defined.

Scan in the flow
----------------

The flow files set no case analysis on ``scan_mode`` and ``scan_en``, so the
scan multiplexers and the clock gates' test enables stay live. Chain hops
and the paths into flops behind a clock gate are then timed on ``clk_core``
and the divided clocks, with the same edges and hold uncertainty as on
``scan_clk`` in shift mode, and the flow repairs them for hold. Both controls
get an input delay on ``clk_core``, so that every test-enable pin is a timed
endpoint. ``scan_clk`` is left out of the top's flow file, because behind the
clock mux it would reach every register together with ``clk_core``, and the
flow's own ``check_setup`` rejects a register with two clocks. The chains
hang on the same tree below the mux, so ``clk_core``'s hold checks stand for
the shift hops.

Timing views
------------

The partition's Liberty views for the top are written from
``mru_port.views.sdc``, in one session for each corner. ``write_timing_model``
adds a port's driving cell to every arc, so this file sets ``timing_views``
to 1 and the environment file then sets no driving cell. It also writes no
arc for a clock created on an inner pin. With ``clk_cell`` defined, the link
pins get no arcs at all; the views file therefore defines ``clk_core``
alone, which reaches the ``clk_cell`` flops through the divider's gate, so
that every link pin has setup and hold arcs against the ``clk_core`` pin, as
the top's multicycle form needs. ``scan_mode`` and ``scan_en`` stay free, so
that the views keep their scan arcs for both modes at the top. The views
must be written from the database after scan stitching.

Sign-off configuration
----------------------

The partition's ports have no budgets in the locked limits, so the
partition's sign-off configuration gives them, in this order.

.. list-table::
   :header-rows: 1

   * - name
     - modes
     - input_ns
     - output_ns
     - driver, load_ff
   * - ``link*``
     - func
     - [0.0, 2.0]
     - [0.0, 2.0]
     - load 3.0
   * - ``*``
     - func
     - [0.0, 0.8125]
     - [0.0, 0.8125]
     -
   * - ``*``
     - shift
     - [0.0, 6.5]
     - [0.0, 6.5]
     -
   * - ``*``
     -
     -
     -
     - ``BUFx2_ASAP7_75t_R``, 10.0

The top's configuration adds ``cell_phase*`` and ``cfg_phase`` in func with
output_ns [0.0, 0.625], ``scan_in*`` and ``scan_out*`` in func with
[0.0, 0.625] each way, and ``*`` in shift with [0.0, 4.0] each way. It also
has a macro entry for ``mru_port``, which must name the partition's views,
since without a LEF master for the partitions the top's netlist cannot be
read.

Checks run
----------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``signoff run --early``, func and shift
     - ``mru_port`` synthesized netlist, in a trial configuration with the entries above
     - PARTIAL, with sdc, constrained and exceptions passed
   * - ``signoff run --early``, func and shift
     - ``mru_top`` stand-in netlist with stand-in partition views, in a trial configuration with the entries above
     - PARTIAL, with sdc, constrained and exceptions passed
   * - OpenSTA ``check_setup``, func and flow
     - ``mru_port`` synthesized netlist, SS
     - clean, apart from the asynchronous input without a delay
   * - OpenROAD ``check_setup`` as the flow runs it
     - ``mru_port`` database after the scan flop swap, flow file
     - clean
   * - query of the gate output
     - a netlist without a divider
     - stops with an error, as it should

The trial configurations stood in for the levels' own sign-off
configurations, which were written later with the same port entries. These
early checks ran before any clock tree was built, on the top's stand-in
netlist, and judged no slack. The levels' own configurations now judge
slack on the routed databases (release 1.1, run full-531c6c9). The
testbench's check behind the link multicycle (``check_output_timing``) runs
in every bench run while the bench judges outputs, outside the cycles just
after an asynchronous reset falls.

Project timing scripts
----------------------

``scripts/timing`` measures what sign-off does not: the specification's
insertion and skew per clock, the clock arrivals of crossing pairs, the SLVT
share, utilization over all levels and timing of the flat hierarchy. Each
script prints a PASS or FAIL line per figure with its limit, writes a report
under ``build/timing`` and exits non-zero on a miss, a missing input, an
unparsed line or a warning while the SDC or SPEF is read. ``make timing``
runs all of them on the final databases and SPEF, ``make timing-negative``
runs each on an input it must fail.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - figures and limits
   * - ``timing-clocks``
     - ``clocks.tcl``, one level, mode and corner a session
     - insertion from the clock's source at SS: clk_core 600 ps, 520 ps at the clk_core registers that meet clk_cfg, clk_cell 700 ps, clk_cfg 420 ps, a partition's own 220 ps (clk_core) and 320 ps (clk_cell); skew 100 ps, 80 ps in clk_cfg; clock arrival difference of every clk_core to clk_cell or clk_cfg register pair, 100 ps at SS and FF; clock-path slew where an SDC limits it
   * - ``timing-cells``
     - ``cells.tcl``, both final databases
     - SLVT share of all instances (top plus four partitions), at most 28%; all levels' standard cells and the 20 memories over the top's core, 52% within two points
   * - ``timing-flat``
     - ``flat.tcl`` in OpenSTA, one mode and corner a session
     - worst setup and hold slack and violation count of the top's and the four partitions' final netlists with each level's SPEF, func and shift, SS and FF, and the worst paths across a partition's boundary

The top's figures add each partition's own arrival to the top's arrival at
the partition's clock pin; the flat run is the reference for them. The flat
run reads only the top's SDC, so ``clk_cell`` registers run on ``clk_core``
through their gates: paths into them get 40 ps of setup uncertainty rather
than 150, and paths among them are held to one core period. In a flat
netlist OpenSTA drops the top's bounds on the partitions' ``cell_rst_n``
pins, which are hierarchical there, so ``flat.sdc`` replaces them with the
whole route's bound of 4,850 ps and the script accepts exactly those eight
warnings. The crossing pairs come from the netlist's structure, scan inputs
included, so some are paths that case analysis blocks in a mode. The set of
clk_core registers that meet clk_cfg holds 125 registers, each input's
``age_shift`` registers among them, so the 520 ps limit reaches beyond the
AXI bridge.

The partitions' timing models were written with the partition's own 5%
derates in their arcs, and the top's derates apply to those arcs again, so
paths through a partition's pins are timed about 5% pessimistic at the top.
Sign-off requires at least 5% on every cell, so the top does not lift the
derate on the models; a run with the derate at 1.0 on them failed sign-off's
``sdc`` check.
