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
     - period
     - setup / hold uncertainty
   * - ``clk_core``
     - both levels, func and flow
     - port ``clk_core``
     - 1250
     - 40 / 10
   * - ``clk_cell``
     - partition, func and flow
     - ``u_cell_divider/u_clock_gate/u_icg/GCLK``, ``-edges {1 2 9}`` of ``clk_core``
     - 5000
     - 150 / 10
   * - ``clk_cfg``
     - top, func and flow
     - ``u_cfg_divider/u_clock_gate/u_icg/GCLK``, ``-edges {1 2 5}`` of ``clk_core``
     - 2500
     - 75 / 10
   * - ``scan_clk``
     - partition, shift
     - port ``clk_core``
     - 10000
     - 40 / 10
   * - ``scan_clk``
     - top, shift
     - port ``scan_clk``
     - 10000
     - 40 / 10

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

Every budget counts from the mean clock arrival at the registers of its
clock. Minimum delays are 0.

Partition. The south links are budgeted 2000 ps outside on ``clk_cell``,
which leaves 5000 - 2000 - 150 = 2850 ps inside. The partition uses at most
35% of the core period between a north pin and its first or last register,
which is 437.5 ps, so every north pin and ``cell_phase`` gets 812.5 ps
outside and 1250 - 812.5 - 40 = 397.5 ps inside. In shift mode the same rule
at 10 ns gives 6500 ps outside for every port.

Top. A link port is constrained on ``clk_core`` in the cell-clock phase,
with a multicycle of 4 for setup and 3 for hold, so that its setup check
falls on the next ``clk_cell`` edge and its hold check on the launching edge.
The difference between the setup uncertainties of ``clk_cell`` and
``clk_core``, 150 - 40 = 110 ps, is added to the link delays, giving 2110 ps.
The inside then stays 5000 - 2110 - 40 = 2850 ps, as in the partition.

``cell_phase[3:0]`` comes straight from the partitions' ``cell_phase`` pins,
whose registers take up to 397.5 ps inside the partition. The top gives the
phase outputs 625 ps outside, so its own route and port buffer have
1250 - 625 - 40 - 397.5 = 187.5 ps, which is ample for a port placed on the
south edge over its partition. ``cfg_phase`` takes the same budget from a top
register beside the ``clk_cfg`` divider at the west end.

In shift mode the tester's side takes 40% of the 10 ns shift cycle at the top,
4000 ps each way, which leaves 5960 ps inside. That holds the partition's
3460 ps and up to 2500 ps of route at the top.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - mode
     - clock
     - input / output delay
   * - partition
     - ``link0_*``, ``link1_*``
     - func, flow
     - ``clk_cell``
     - 2000 / 2000
   * - partition
     - north pins, ``cell_phase``
     - func, flow
     - ``clk_core``
     - 812.5 / 812.5
   * - partition
     - ``scan_mode``, ``scan_en``
     - flow
     - ``clk_core``
     - 812.5
   * - partition
     - every port
     - shift
     - ``scan_clk``
     - 6500 / 6500
   * - top
     - ``link*``
     - func, flow
     - ``clk_core``, multicycle 4 / 3
     - 2110 / 2110
   * - top
     - ``s_axi_*``
     - func, flow
     - ``clk_cfg``
     - 1300 / 1300
   * - top
     - ``div_rst_n``
     - func, flow
     - ``clk_core``
     - 625
   * - top
     - ``cell_phase[3:0]``, ``cfg_phase``
     - func, flow
     - ``clk_core``
     - 625
   * - top
     - ``scan_in``, ``scan_out``
     - func, flow
     - ``clk_core``
     - 625 / 625
   * - top
     - ``scan_mode``, ``scan_en``
     - flow
     - ``clk_core``
     - 625
   * - top
     - every port
     - shift
     - ``scan_clk``
     - 4000 / 4000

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

Whether the link inputs meet hold without added delay is not known yet.
After clock tree synthesis, and again on the routed database, two figures
must be read with the reference pins in place: the hold slack at every link
input at FF (and at SS), and the number of hold buffers that repair inserts
on paths from link inputs.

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
partition's sign-off configuration must give them, in this order.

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

The top's configuration must add ``cell_phase*`` and ``cfg_phase`` in func
with output_ns [0.0, 0.625], ``scan_in*`` and ``scan_out*`` in func with
[0.0, 0.625] each way, and ``*`` in shift with [0.0, 4.0] each way. It also
needs a macro entry for ``mru_port`` with the partition's views, since
without a LEF master for the partitions the top's netlist cannot be read.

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

The trial configurations stand in for the levels' own sign-off
configurations, which did not exist yet. The top has been checked only on a
stand-in netlist. Slack has not been judged at any level, since no clock
tree has been built. The testbench's check behind the link multicycle was
read but not run here.
