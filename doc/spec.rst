Araucaria-MRU specification
===========================

The multicast replication unit (MRU) serves eight 51.2 Gb/s links of a
128-link fabric element, which holds 16 such units. Each link delivers one
256-bit cell per cell clock. The MRU checks the cell's CRC-32, looks up the
fanout of its multicast group, stores the cell once and sends one copy to each
output link in the fanout, with a rewritten header and a new CRC. Ports,
registers, the cell format and the outcome of every kind of cell are given in
the Interface manual. The SDC files are described in the Timing constraints
chapter. The kit is ASAP7, and timing is signed off at SS (0.63 V, 100 C) with
5% OCV, and hold also at FF.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - contents
   * - ``mru_top``
     - top
     - eight cell banks and descriptor stores with their head registers, scheduler, crossbar, AXI4-Lite slave and configuration bridge, clock mux, ``clk_cfg`` divider, slot-phase counters, reset synchronizers, divider-reset pipeline, link port buffers
   * - ``mru_port``
     - hardened partition, placed four times as ``u_port0`` to ``u_port3``
     - two links: ingress, rx credits, group table, egress, ``clk_cell`` divider, cell-reset synchronizer

Link n is local link n % 2 of partition n / 2. All four partition instances
stand in orientation R0, so that every partition presents its link pins in
one order. The partition learns its number from the static input
``port_index``.

The sizing parameter ``EGRESS_DEPTH`` (package ``mru_pkg``) is the egress
staging depth in copies per output. It must be at least the staging credit
loop L of 3 slots and at most 4. It is 4 (see Sizes and margins).

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - level
     - address
     - accesses per slot
   * - cell bank, one per input
     - ``fakeregfile_128x64`` (1R1W), 8.36 x 33.6 um
     - 8
     - top
     - {class, slot[3:0], beat[1:0]}
     - four writes of an arriving cell, four reads of a granted cell
   * - descriptor store, one per input
     - ``fakeregfile_32x46`` (1R1W), 6.08 x 16.8 um
     - 8
     - top
     - {class, slot[3:0]}
     - one write (commit), reads in c0 and c1 (prefetch) and c2 (walker)
   * - group table, one per partition
     - ``fakeram7_256x32`` (1RW), 8.36 x 42.0 um
     - 4
     - partition
     - group[9:2]
     - link 0 in c0, link 1 in c1, configuration read in c2 and write in c3

Each class queue owns 16 fixed slots used as a circular buffer, so one slot
number addresses both memories of an input. The descriptor is 46 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - residue: outputs still owed a copy
   * - 15:8
     - fanout as looked up
   * - 25:16
     - group
   * - 26
     - class
   * - 38:27
     - arrival slot
   * - 44:39
     - Hamming check bits
   * - 45
     - overall parity

The kit ships these macros with typical views only. They are timed with a
10% derate, and every figure that rests on them is an estimate. The kit's
simulation models of the two register files have the wrong ports, so the
project's own models in ``rtl/models`` stand in for them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - insertion from the pin
     - skew
   * - ``clk_core``
     - port ``clk_core``, through the clock mux
     - 1.25 ns
     - 40 / 10 ps
     - 600 ps
     - 100 ps
   * - ``clk_cfg``
     - divide-by-2 at the top
     - 2.5 ns
     - 75 / 10 ps
     - 420 ps
     - 80 ps
   * - ``clk_cell``
     - divide-by-4 in each partition
     - 5.0 ns
     - 150 / 10 ps
     - 700 ps
     - 100 ps
   * - ``scan_clk``
     - port ``scan_clk``, shift mode only
     - 10 ns
     - 40 / 10 ps
     -
     -

Every path between ``clk_core`` and a divided clock is timed, with 40 ps of
setup uncertainty, and the clock arrivals at the launch and capture flops of
each such crossing must lie within 100 ps of each other at SS and at FF.

Dividers
~~~~~~~~

Each divider (``mru_clock_divider``) is a counter on ``clk_core`` with a phase
register, and the phase register enables an integrated clock gate. The
divided clock is the gate output, so it rises with a ``clk_core`` rising edge
and stays high for one core high phase, and the divided flops hang on the
core tree one gate deeper.

A divider in reset holds its counter at 0 and its phase register low. Out of
reset the counter counts up by one at every core edge, and the phase register
is high in the core cycle in which the counter holds its last value (3, or 1
for ``clk_cfg``). The gate passes the core edge that ends that cycle. Counting
the first core edge at which the divider reset is low as the first, the first
``clk_cell`` edge is therefore the fourth core edge and the first ``clk_cfg``
edge the second. Every ``clk_cell`` edge is also a ``clk_cfg`` edge, in all
five dividers.

The phase registers drive the phase outputs: ``cell_phase`` of each partition
(``cell_phase[3:0]`` at the top) and ``cfg_phase``. Each is high in the core
cycle before a divided edge and low while its divider is in reset.

A partition's own counter is its slot phase: the core cycles c0 to c3 of a
slot are the cycles in which it holds 0 to 3, and c0 follows a ``clk_cell``
edge. The top counts the same phase on ten counters of its own
(``mru_slot_phase``), all on the same divider reset, which give the top its
c0 to c3: ``u_slot_phase`` for the configuration bridge,
``u_scheduler_phase`` beside the scheduler and ``gen_input[i].u_phase`` in
each input, so that each phase decode stays beside its registers. All ten
leave the divider reset on the same edge and count alike. An assertion at
the top checks this in every RTL simulation (the netlist simulations carry
no assertions).

Divider-reset pipeline
~~~~~~~~~~~~~~~~~~~~~~

``div_rst_n`` is a synchronous input on ``clk_core``. It passes two registers
at the top (``mru_div_reset_pipeline``): the pin stage, which also takes
``scan_mode``, and the stage ``divider_rst``. One ``divider_rst`` register
drives every counter: the four partitions' ``div_rst`` pins, which go straight
to the ``clk_cell`` counters without a register in the partition, the
``clk_cfg`` counter and the ten slot-phase counters. All fifteen counters therefore
leave reset on the same core edge, two core edges after the first edge that
samples ``div_rst_n`` high. If edge a is the first to sample it high,
``divider_rst`` falls after a+1, the counters first count at a+2, and the
first ``clk_cfg`` and ``clk_cell`` edges are a+3 and a+5. The data paths take
the divider reset one register later at the top and two registers later in a
partition (see Resets).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - name
     - ``scan_mode``, ``scan_en``
     - clocks
   * - functional
     - ``func``
     - 0, 0
     - ``clk_core``, ``clk_cfg``, ``clk_cell``
   * - scan shift
     - ``shift``
     - 1, 1
     - ``scan_clk`` on every flop

In shift mode the clock mux selects ``scan_clk``, every divider's gate is held
open through its test enable, the divider-reset pipeline holds all counters in
reset, and the reset synchronizers' outputs are forced inactive. ``scan_mode``
changes only while both clocks are stopped. When it falls, the pin stage
releases the counters in phase, as after ``div_rst_n``.

Floorplan and clocking
----------------------

The top is a rectangle of about 2.4:1 at 52% utilization, which counts the
standard cells of both levels after the scan swap and all 20 macros over the
top's core area. Its floorplan stage computes the outline from the
synthesized areas of both levels.

The four partitions stand in a row on the south edge, in R0, above a band of
rows 4.32 um tall for the link port buffers. The channels between them are
6 um, and at most 12 um. The partition is 74.304 um wide (172 times the
0.432 um step of the sites and the M5 tracks), so that four partitions and
three channels fit the width, and its height follows from its cell area at
65% (Implementation flow, Partition floorplan). Link pins stand on the south
edge of the top directly below the partition pins that they feed, on the same
layer and track.

The strip above the partitions holds the top's logic and its 16 memories. The
memories stand on the north edge in groups of four, one group over each
partition: the bank and store of input 2p face each other across a logic
channel, and so do those of input 2p+1. The channels are 10 um wide over
partitions 0 to 2 and 8 um over partition 3. Groups 0 to 2 stand centred over
their partition. The scheduler is placed between the groups over partitions 1
and 2, and the AXI slave, the ``clk_cfg`` divider and the configuration reset
synchronizer at the west end, beside the west pins (AXI4-Lite, resets,
``cfg_phase``, scan).

A keep-out of 30 x 30 um in the northeast corner of the core is reserved for
the fabric-core PLL. It blocks placement and every routing and cut layer up to
the die edges. West of it a clock column 3 um wide holds the ``clk_core`` pin
on the north edge and the clock mux, and group 3 ends at that column.

The ``clk_core`` trunk runs from the mux along the boundary between the strip
and the partitions and branches with equal delay to each partition's clock
pin, in the middle of its north edge, and to the top's taps. Because
``clk_cfg`` may arrive as late as 420 ps and a crossing allows 100 ps between
launch and capture, the ``clk_core`` flops of the configuration bridge must
arrive by 520 ps, and with the 100 ps skew every ``clk_core`` flop of both
levels targets the window of 420 to 520 ps from the pin.

.. list-table::
   :header-rows: 1

   * - segment
     - insertion budget at SS
   * - partition, from its clock pin to its ``clk_core`` flops
     - 220 ps
   * - partition, from its clock pin to its ``clk_cell`` flops
     - 320 ps
   * - top, from the ``clk_core`` pin to each partition's clock pin and to the top's flops
     - about 300 ps
   * - every ``clk_core`` flop, from the pin
     - 420 to 520 ps

The ``clk_cell`` flops have a share of their own. The specification gives
``clk_cell`` 700 ps from the pin, 100 ps more than ``clk_core``, and a
``clk_cell`` flop meets only the ``clk_core`` flops of its own partition,
whose arrivals the crossing limit of 100 ps ties it to, not the bridge's. So
the ``clk_cell`` flops may trail the ``clk_core`` window by up to 100 ps, and a
partition's own ``clk_cell`` insertion is held to 220 + 100 = 320 ps. The
first plan held both clocks to 220 ps; the partition's divider gate, which
must stand on the clock root, alone costs about 30 ps beyond the
``clk_core`` tree (256.0 against 218.9 ps in run full-d2b98da). The crossing
arrivals and the insertion of both clocks over both levels stay measured
against their own limits.

The tree builder balances gated branches only coarsely, so the crossing
arrivals are measured after every tree build, and a gated branch that misses
is balanced by buffers inserted on its loads. On release 1.1's routed
databases the crossing arrivals differ by 61.2 / 39.4 ps in the partition
and 80.2 / 53.4 ps at the top, at SS / FF (run full-531c6c9).

Data path and pipeline
----------------------

The table follows one cell of input 0 that is at the rx port in cell clock k
and meets no other traffic. Core edge 4n is the ``clk_cell`` edge that starts
cell clock n, and slot n is cell clock n. The schedule slot is S = k + 3.

.. list-table::
   :header-rows: 1

   * - cell clock
     - core edge
     - level
     - step
   * - k
     -
     - link
     - cell on ``rx_data``, its class on ``rx_valid``
   * - k+1
     - 4k+4
     - partition
     - Rx register captures the cell and ``rx_valid`` (``clk_cell``).
   * - k+1
     - 4k+5
     - partition
     - Group table samples link 0's address (link 1's at 4k+6). CRC syndrome registered, and beat 0 at the north pins.
   * - k+1
     - 4k+6
     - partition
     - Fanout registered (link 1's at 4k+7). CRC verdict registered. Beat 1 at the pins.
   * - k+1
     - 4k+7
     - partition
     - Beat 2 at the pins.
   * - k+1
     - 4k+8
     - partition
     - Beat 3 at the pins with fanout, group and keep. The rx credit of a dropped cell registered at ``rx_credit``.
   * - k+1, k+2
     - 4k+6 to 4k+9
     - top
     - Beats 0 to 3 registered at the input.
   * - k+1, k+2
     - 4k+7 to 4k+10
     - top
     - Beats written to the cell bank at {class, tail slot, beat}. The queue-full check is made on beat 0.
   * - k+2
     - 4k+10
     - top
     - Descriptor written with beat 3 and arrival slot ``SLOT``, or the cell dropped. The descriptor also bypasses the store into the next register.
   * - k+2
     - 4k+12
     - top
     - Head register loaded at the end of the slot, with its weight for slot S.
   * - S
     - 4S+1
     - top
     - First-iteration grants registered (c0).
   * - S
     - 4S+2
     - top
     - First accept (c1). Pointers, class bits and second-iteration candidates registered.
   * - S
     - 4S+3
     - top
     - Second-iteration grants registered (c2).
   * - S
     - 4S+4
     - top
     - Second accept (c3). Residue, dequeue, spent staging credit, copy tags, first bank read address and class credit registered.
   * - S+1
     - 4S+4 to 4S+7
     - top
     - Bank read addresses of beats 0 to 3.
   * - S+1, S+2
     - 4S+6 to 4S+9
     - top
     - Read data registered beside the bank.
   * - S+1, S+2
     - 4S+7 to 4S+10
     - top
     - Crossbar output registers.
   * - S+2
     - 4S+8 to 4S+11
     - partition
     - Egress pin registers.
   * - S+2, S+3
     - 4S+9 to 4S+12
     - partition
     - Beats written to staging, with the header rewritten in beat 0 and the CRC in beat 3 at 4S+12. Tx reservation and staging credit at 4S+9.
   * - S+4
     - 4S+16
     - partition
     - Tx register captures the copy (``clk_cell``).

The copy is at the tx port in cell clock S + 4 = k + 7, so the uncontended
latency is 7 cell clocks against the 9 allowed. The testbench measures it
(``latency_cell_clocks``) and found 7 in its sustained workload run.

The copy cannot leave at 4S+12 because its beat 3 is written at that edge,
and a copy that is first in staging and still filling is not complete. A
copy behind another leaves at the first ``clk_cell`` edge at which it is
first, complete and reserved.

Cell bank and queues
~~~~~~~~~~~~~~~~~~~~

Each input writes an arriving cell's beats at the tail slot of its class
queue. Whether the queue is full is decided once, on beat 0, from the count
that includes every commit so far and every dequeue up to the end of the
previous slot. A cell that finds the queue full writes no beat, so no stored
cell is touched. It is dropped with beat 3. When it would otherwise have been
kept (good CRC, class agreeing, fanout not 0), it is counted in
``LINK_ERRORS[n][31:24]`` and returns no rx credit. A cell with another fault
is counted and credited for that fault as usual.

The descriptor is written with beat 3 when the cell is kept. Its arrival slot
is the value of ``SLOT`` in the cycle of that write (c1 of slot k+2). Each
input keeps its own copy of the slot counter, cleared by the same core reset
and advanced at the end of the same c3 as ``SLOT``, so the two always agree.

Each class has a head register and a next register. The next descriptor is
fetched from the store in c0 or c1 and decoded two cycles later. When every
entry of the queue is already in the head register (its count is 0, or 1 with
a valid head) and the next register is empty with no fetch in flight, a
committed descriptor goes straight into the next register as well as into the
store. At the end of each slot a free head takes the next descriptor.

Descriptor errors. Every descriptor read from the store is decoded with
SECDED. A single-bit error is corrected and counted in ``ECC_COUNT[15:0]``. An
uncorrectable descriptor is counted in ``ECC_COUNT[31:16]`` and dropped when it
would become the head: its slot is freed and its class credit returned, and
the cell sends no copy. Each descriptor is counted once, when it is fetched,
or at commit when it bypasses the store. A bypassed descriptor is not
fetched, so an error injected into it is counted at commit as the decoder
would find it, and a double error marks it dropped in the same way. The
walker's reads use the corrected word and count nothing.

Scheduler
---------

The head of class c of input i is candidate 2i + c. It requests output j in a
slot when it is valid, its residue bit j is set and output j holds at least
one staging credit after the end of the previous slot. Its weight is
``min(7, age >> AGE_SHIFT[c])``, or 7 if the entry is marked aged, where age
is the slot being scheduled minus the arrival slot, modulo 4,096. A new head
therefore has age 1 in its first slot. Weights for the coming slot are
computed in c2 from the head, or in c3 from the next descriptor when it
becomes the head.

Each slot runs two iterations of grant and accept, each phase in one core
cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - phase
     - rule
   * - c0
     - grant
     - Each output with a staging credit picks, among its requesting candidates, the highest weight, and among equal weights the first candidate at or after its round-robin pointer, wrapping from 15 to 0.
   * - c1
     - accept
     - Each input holding grants picks one class. When grants are held for one class only, that class is taken. When both classes hold grants, the higher head weight wins and equal weights go to the class that the input's class bit names. The input accepts every grant for that class.
   * - c2
     - grant
     - Only outputs without an accepted grant grant again. Their candidates are the heads of unmatched inputs and, for a matched input, only the head of its chosen class.
   * - c3
     - accept
     - An input matched in c1 accepts every new grant, all of which are for its chosen class. An unmatched input picks a class as in c1.

Only first-iteration accepts move state. An output whose c1 grant was
accepted sets its pointer to one past the accepted candidate, and an input
matched in c1 sets its class bit to the other class. Accepts made first in c3
move neither. A data-path reset sets every output's pointer to candidate 0
and every input's class bit to class 0.

Each input's class preference (the weight compare and its class bit) is held
in a register of the scheduler that is loaded on every core edge. Accepts are
made only in c1 and c3. The edges that open those cycles (the ends of c0 and
c2) change neither a head weight (loaded at the end of c3) nor a class bit
(loaded at the end of c1), except where a data-path reset acts; that reset
clears the register on the same edge, to the preference of cleared weights
and class bits. So the register holds the preference of the present weights
and class bit wherever an accept is made. An assertion in the scheduler
checks this in every RTL simulation. The scheduler and each input count the
slot phase on their own slot-phase counters (see Dividers).

At the end of c3 each accepted grant clears that output's residue bit and
spends one of its staging credits. A head whose residue reaches zero is
dequeued: its slot is freed, the next descriptor becomes the head, and one
class credit is sent towards the link. An accepted input reads the granted
cell from its bank in the next slot.

Aged entries. The 12-bit age wraps after 4,096 slots. A walker reads one
descriptor of each input per slot, in c2, and marks an entry aged when it is
occupied and its age is 2,048 slots or more. The walker has its own 5-bit
entry counter, cleared by every data-path reset and advanced after each
visit, so it visits {class, slot} entries 0 to 31 in turn and every entry once
in 32 slots. It is not tied to ``SLOT``. The mark clears when the entry is
written again. ``AGE_SHIFT`` is at most 8, so a waiting head reaches weight 7
by age 1,792, and the walker marks it by age 2,080, long before the age
wraps.

Egress
------

Each output has ``EGRESS_DEPTH`` staging entries of four beats, used as a
circular buffer. A copy lands beat by beat. Beat 0 gets the output link
(2p + local link) in bits 13:11 and the input link in bits 16:14, and the CRC
is computed over the beats as they are written and stored in bits 255:224.

A copy leaves at a ``clk_cell`` edge when it is first in staging, complete and
reserved. The tx register takes it, and ``tx_valid`` is high for that cell
clock.

Tx credits
~~~~~~~~~~

The tx credit count of each output is kept on ``clk_cell``, outside the core
data path, and is cleared only by a cell reset. A cell clock with
``tx_credit`` high adds one, up to 15, and a departure takes one. Staging
reserves the count for its copies in order of arrival, one reservation in any
core cycle while the count exceeds the reservations. Reservations are state of
the core data path, so a data-path reset cancels them and the count keeps
every credit.

A tx credit given in cell clock t is counted at the edge that ends t, can be
reserved in the next core cycle, and can carry a copy that leaves at the
following ``clk_cell`` edge, so the copy is at the tx port in cell clock t+2 at
the earliest.

Staging credit loop
~~~~~~~~~~~~~~~~~~~

The scheduler holds ``EGRESS_DEPTH`` credits per output. Every granted copy
lands in staging, so a link layer that withholds tx credit can never make
staging overflow. Egress returns a copy's credit as soon as the copy is
certain to leave within the next two ``clk_cell`` edges: when it holds a
reservation and is first in staging, or second behind a reserved first copy.
At most two copies have their credits returned ahead of their departure. For
a copy granted in slot S at line rate, the copy of slot S-1 is still first in
staging when it lands.

.. list-table::
   :header-rows: 1

   * - core edge
     - step
   * - 4S+4
     - accept registered, credit spent
   * - 4S+8
     - beat 0 at the egress pin register
   * - 4S+9
     - Beat 0 written and reservation made. Credit return registered at the partition's ``egrL_credit`` pin.
   * - 4S+10
     - credit registered at the top
   * - 4S+11
     - credit added to the scheduler's count
   * - 4S+12
     - the grant of slot S+3 can spend it
   * - 4S+12
     - the copy of slot S-1 leaves
   * - 4S+16
     - the copy of slot S leaves
   * - 4S+20
     - a copy of slot S+3 reaches the egress pin register at the earliest

So L is 3 slots, and three staging entries carry one copy per output per cell
clock. The top samples its credit register at the end of c3 to enable the
next slot's grants, so a return registered at the pin by 4S+10 still makes
slot S+3. The copy granted against the returned credit lands after the old
copy has left.

A return that becomes certain later is sent as soon as it does. A tx credit
counted at ``clk_cell`` edge E is reserved in the next core cycle, and the
copy's credit is registered at the pin at E+1, reaches the count at E+3 and
can be spent by the grant of the slot that starts at E+4. A departure at edge
E moves the next reserved copy up to second place, and its credit is
registered at E+1 likewise. An assertion in the egress checks that no copy
lands in a full staging, and another in the scheduler that a count never
falls below 0 or rises above ``EGRESS_DEPTH``.

Rx credits
----------

Each partition keeps, per link and class on ``clk_cell``, the outstanding
count (credits that the link layer has spent and not had back) and the owed
count (credits due to be returned). Both are 5 bits, cleared only by a cell
reset. Every cell captured with a one-hot ``rx_valid`` outside a cell reset
adds one to the outstanding count, also one sent without a credit, and every
credit returned on ``rx_credit`` takes one. A class can have at most 31 cells
outstanding, so a link layer that has sent 15 cells of a class beyond its
credits must not send another cell of that class before a credit of that
class is returned. ``rx_credit`` returns at most one owed credit per class
per cell clock.

.. list-table::
   :header-rows: 1

   * - cause
     - credit at the ``rx_credit`` port, for a cell at the rx port in cell clock k
   * - CRC error, class error, fanout 0
     - cell clock k+2, the cell clock after the drop is known in c3 of k+1
   * - cell dequeued at the end of slot S (last copy granted, or uncorrectable descriptor)
     - cell clock S+2: the top registers the class credit at 4S+4 and the partition adds it to the owed count by the ``clk_cell`` edge 4S+8
   * - full queue
     - none
   * - both ``rx_valid`` bits set
     - none, since no credit was spent and the cell is not counted

Credits queue in the owed count and leave one per class per cell clock, in
the order of the table's timing. A class can therefore receive a credit later
than the table gives when other credits of that class are waiting.

While the partition's data path is in reset (core reset, divider reset or
cell flush), and until the first ``clk_cell`` edge after that reset ends, the
owed count follows the outstanding count. Cells captured in that time still
add to the outstanding count, and every outstanding credit is returned once
the reset has ended, since the cells that held them are gone. A cell that a
full queue dropped keeps its count, so its credit comes back after the next
core or divider reset.

Resets
------

Functional flops use synchronous resets, because the ASAP7 scan flops have no
asynchronous reset. Each asynchronous reset input has a two-flop synchronizer
(``mru_reset_sync``), asserted asynchronously and released at the second edge
of its clock after the input rises. In shift mode its output is forced
inactive.

The data path of a level is reset by a register that takes the OR of the core
reset, the divider reset and the cell flush.

.. list-table::
   :header-rows: 1

   * - level
     - register
     - stages after its source
   * - top
     - ``rst``
     - one after the core-reset synchronizer, after ``divider_rst`` and after any partition's ``cell_flush``
   * - top
     - ``core_rst_q`` (to ``SLOT``, counters, bridge, input slot counters, partitions' ``core_rst``)
     - one after the core-reset synchronizer
   * - partition
     - ``cell_flush``
     - one after the cell-reset synchronizer
   * - partition
     - ``rst``
     - two after ``core_rst`` (three after the top's synchronizer), two after ``div_rst``, one after ``cell_flush``, two after the top's ``datapath_flush`` (the OR of all four ``cell_flush`` outputs, registered at the top)

``datapath_flush`` holds every partition's data path until the last of the
four cell-reset synchronizers has released, so that both levels leave a cell
reset together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - alone it clears
     - it keeps
   * - ``core_rst_n``
     - 8 core cycles
     - both data paths (ingress and egress pipelines, queues, heads, scheduler, crossbar, tx reservations), ``SLOT`` and the input slot counters, the error counters, the configuration bridge and its injection offer, the group tables' configuration access
     - rx and tx credit counts, dividers, AXI slave and its registers, group-table contents
   * - ``cfg_rst_n``
     - 4 ``clk_cfg`` cycles
     - AXI slave, ``AGE_SHIFT``, ``GT_SELECT``, ``ECC_INJECT`` and its offer to the inputs
     - all else
   * - ``cell_rst_n``
     - 4 ``clk_cell`` cycles
     - rx and tx registers, rx and tx credit counts, and both data paths through the cell flush
     - ``SLOT``, counters, dividers, AXI registers, group-table contents
   * - ``div_rst_n``
     - 8 core cycles
     - divider counters and phase registers, which stop ``clk_cell`` and ``clk_cfg``, the slot phase, and both data paths
     - ``SLOT``, counters, credit counts, AXI registers, group-table contents

``SLOT`` and the input slot counters are cleared by the core reset only. A
divider reset holds the slot phase at 0, so ``SLOT`` stops and keeps its
value, and during a cell flush it keeps counting.

Minimum lengths
~~~~~~~~~~~~~~~

Every register that a reset clears takes it in one edge of its clock, and no
register needs more. The minimum lengths cover the deepest registered path
of each reset and the handshakes that it cuts.

- ``core_rst_n``. The synchronizer is asserted at once and releases at the
  second core edge after the input rises, so its output is high at ten core
  edges or more. The deepest path is three registers, to a partition's
  ``rst``, so every level is reset within three edges and held for ten.
  Eight core cycles contain two ``clk_cell`` edges and four ``clk_cfg`` edges in
  any phase, so the AXI ready registers, which follow the synchronizer output
  directly, are low for at least four ``clk_cfg`` edges. The bridge's
  acknowledge is cleared while the slave keeps its request, so an operation
  in flight is executed again after the reset. The rx credit logic keeps the
  owed count equal to the outstanding count to the first ``clk_cell`` edge
  after the reset.
- ``cfg_rst_n``. The synchronizer on ``clk_cfg`` holds the AXI slave for at
  least six ``clk_cfg`` edges, which is twelve core edges, and the slave needs
  four more ``clk_cfg`` edges to take a transfer and raise a new request. The
  bridge's state machine is not reset by it. The bridge ends its operation
  in any state once it sees the slave's request low, without an acknowledge,
  so an abandoned operation never answers a later request. The slave takes
  the reset as a synchronous reset whose assertion is not timed against
  ``clk_cfg``, so ``GT_SELECT`` can take it one ``clk_cfg`` edge before the
  request does, and a divider reset can then stop ``clk_cfg`` with the
  request still high. The bridge therefore keeps a copy of ``GT_SELECT`` on
  ``clk_core`` registers without reset, loaded at every core edge while the
  request is low and held while it is high, so that the copy holds
  ``GT_SELECT`` as it stood before the request rose. The bridge takes the
  partitions that the copy names when it takes the operation, and issues a
  group-table access at least two core edges later,
  so the partitions of an access that it issues after the reset has begun
  were fixed before it. An access that has been issued is kept by the
  partitions until it is executed, and the bridge takes the next request
  only once every partition that it issued to has answered. An abandoned
  write therefore lands in every partition that ``GT_SELECT`` named when the
  slave raised its request, or in none. The dividers must be running, since the
  synchronizer releases only on ``clk_cfg`` edges.
- ``cell_rst_n``. The synchronizer on each partition's ``clk_cell`` holds the
  rx and tx registers and the credit counts for at least six ``clk_cell``
  edges. The flush reaches every data path within four core registers
  (``cell_flush``, the top's OR, ``datapath_flush`` and ``rst``), well within
  one cell clock. The link layer resets its own credits on the same pin.
- ``div_rst_n``. The input is sampled on ``clk_core``, so ``divider_rst`` is
  high for exactly as many core edges as ``div_rst_n`` is low, and the counters
  clear in one edge. Eight core cycles hold the data path of each level in
  reset for eight edges and stop both divided clocks for at least one of
  their periods, which the neighbours see as low phase outputs.

Acceptance after a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A partition masks the rx register (the hold) while its data path is in reset
and up to and including the first ``clk_cell`` edge after that reset ends,
because ``clk_cell`` has no edges during a divider reset and the rx register
may hold an old cell. A cell captured under the hold is not accepted or
checked, is counted in no error field, and its credit is returned. The table
assumes that each synchronizer takes the release at the first edge of its
clock after the input rises, and C1 is the first ``clk_cell`` edge after the
rise. A synchronizer that resolves the release one edge later delays every
entry by one edge of its clock, and after a cell reset the partition whose
synchronizer releases last sets the time for all.

.. list-table::
   :header-rows: 1

   * - after
     - first cell accepted
     - tx credits
     - AXI
   * - ``core_rst_n``
     - captured at the second ``clk_cell`` edge after the partition's ``rst`` falls: C3 when the first core edge after the rise is not a ``clk_cell`` edge, C4 when it is
     - counted throughout
     - ready from the first ``clk_cfg`` edge after the synchronizer releases
   * - ``cell_rst_n``
     - captured at C5, that is, sent in the fourth cell clock after the rise (C4 to C5)
     - counted from C3
     - not affected
   * - ``div_rst_n``
     - sent in the cell clock that starts at the first ``clk_cell`` edge after the restart, captured at the second
     - counted from the first ``clk_cell`` edge
     - ``clk_cfg`` stops and restarts with the same state
   * - ``cfg_rst_n``
     - not affected
     - not affected
     - ready from the first ``clk_cfg`` edge after the synchronizer releases

AXI4-Lite transfers. A core reset lowers the ready outputs from the first
``clk_cfg`` edge after ``core_rst_n`` falls. A transfer taken at that edge is
held and completed after the reset. A transfer taken at the first
``clk_cfg`` edge after ``div_rst_n`` falls completes after the dividers
restart, and a group-table access that the bridge has issued is executed
once the slot phase runs again. A configuration reset clears the slave's channel state at once, so a
transfer in flight is abandoned, as AXI4-Lite requires of both sides under
``ARESETn``.

Registers
---------

The register map is in the Interface manual. The following rules complete it.

- ``SLOT`` counts the end of every c3 while the core reset is low.
- A write to ``LINK_ERRORS[n]`` or ``ECC_COUNT`` clears the bytes selected by
  its strobes and no others, whatever the data, so a 16-bit field is cleared
  whole only when both of its strobes are set. An event in the cycle of the
  clear is counted after it.
- ``ECC_INJECT`` positions 46 to 63 invert no bit. The armed bit is still used
  up by the next descriptor written for the selected input, and nothing is
  counted. With [9] set, position 45 pairs with position 0.
- ``STATUS`` (release 1.2) is a core-side word. The AXI slave sends word 2 to
  the bridge, and the bridge's read multiplexer forms it as the OR of the
  counter registers, so it adds no register and no crossing. A write to it
  passes through the bridge and changes no register.
- The ``ID`` revision bits [7:0] come from tie cells (``mru_tie_pair``), a
  TIEHI and a TIELO for each bit, both kept, so that a later revision needs a
  metal change only.

Scan
----

Every functional flop becomes an SDFH scan flop. The following stay off the
chains.

.. list-table::
   :header-rows: 1

   * - registers
     - reason
   * - reset synchronizer flops
     - asynchronous flops, which have no scan twin in the kit
   * - divider counters and phase registers, the slot-phase counters
     - chain data left there would start a divided clock, or the top's c0 to c3, out of phase
   * - both stages of the divider-reset pipeline
     - Chain data left in a stage would release one divider early. ``scan_mode`` in the pin stage holds every counter in reset through shift and releases all on one edge.

Chains are stitched after placement by clock branch, so that a hop between a
core flop and a gated flop is rare and takes a lockup latch. A partition has
four chains on two branches (``clk_core`` and ``clk_cell``). The top has six
chains on its own flops, on ``clk_core`` and ``clk_cfg``, stitched by the
same method after its global placement. The partitions' chains are
``scan_in[4p+3:4p]`` at the top and the top's are ``scan_in[21:16]``, so the
top's netlist carries 22 chains. On release 1.1's routed netlists the
project's scan flush passes all 22 (20,374 flops, of which 3,744 in each
partition; run full-531c6c9). Clock gates take ``scan_mode`` on their test
enable. Spare flops (Release 1.2) join no chain.

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - ``EGRESS_DEPTH``
     - synthesized
     - placed, with taps
     - run
   * - ``mru_port``
     - 3
     - 17,267
     -
     - first synthesis of the full RTL
   * - ``mru_port``
     - 3
     - 17,057
     - 16,707 + 751 taps
     - first placement at depth 3
   * - ``mru_port``
     - 4
     - 19,795
     - 19,368 + 841 taps
     - first placement at depth 4
   * - ``mru_top``
     -
     - 34,409, the partitions as black boxes
     - not placed
     - first synthesis of the top

Placement removes the synthesis buffers and adds repair buffers and the scan
enable tree, and both partition runs placed about 2% fewer cells than they
synthesized. The plan was 26,000 instances per partition and 17,000 at the
top, 121,000 in all.

.. list-table::
   :header-rows: 1

   * - ``EGRESS_DEPTH``
     - four placed partitions with taps
     - with the synthesized top
     - against 121,000
   * - 3
     - 69,832
     - 104,241
     - 14% under
   * - 4
     - 80,836
     - 115,245
     - 5% under

The depth is set from the first synthesis scaled by the growth seen at the
first placement, to bring the total nearest 121,000, and never below L.
Depth 4, the largest accepted, brings it nearest. The routed levels of
release 1.1, with the top's placement growth, taps, clock trees and repair
buffers, hold 139,064 cell instances (run full-531c6c9).

Staging and the credit loops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An output carries min(1, ``EGRESS_DEPTH`` / L') copies per cell clock when its
credits return after L' slots. With L = 3, depth 3 gives one copy per cell
clock and depth 4 keeps that rate when a return is late by one slot, as when a
copy's tx credit arrives one cell clock after it lands.

The rx credit loop is 6 cell clocks for a cell that is granted in its first
slot: sent in k, dequeued at the end of k+3, credit at the port in k+5, spent
again by the link layer in k+6. The 16 credits of a class therefore sustain one
cell per cell clock while a cell waits up to 10 further slots in its queue.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers of its clock,
and minimum delays are 0.

Partition. The south links are budgeted 2000 ps outside on ``clk_cell``,
which leaves 5000 - 2000 - 150 = 2850 ps inside. The partition uses at most
35% of the core period between a north pin and its first or last register,
which is 437.5 ps, so every north pin and ``cell_phase`` gets 812.5 ps
outside and 1250 - 812.5 - 40 = 397.5 ps inside. In shift mode the same rule
at 10 ns gives 6500 ps outside for every port.

Top. A link port is constrained on ``clk_core`` in the cell-clock phase, with
a multicycle of 4 for setup and 3 for hold, so that its setup check falls on
the next ``clk_cell`` edge and its hold check on the launching edge. The
difference between the setup uncertainties of ``clk_cell`` and ``clk_core``,
150 - 40 = 110 ps, is added to the link delays, giving 2110 ps, and the inside
stays 5000 - 2110 - 40 = 2850 ps, as in the partition.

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
     - input / output delay (ps)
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

Outline
~~~~~~~

The partition outline is 74.304 um wide, and its core height is the standard
cell area at synthesis, with the growth of every flop to its scan twin and
the group table, over 0.65 and the 72.576 um core width, rounded up to whole
rows. The first placement at depth 3 drew 74.304 x 69.390 um from 2,584 um2 of
cells and 235 um2 of scan growth (Implementation flow, Results of the
partition). At depth 4 the height grows with the cell area by the same rule.

The top's core is the area of the four partitions, the top's cells with their
scan growth and the 16 memories (8 x 280.9 + 8 x 102.1 = 3,064 um2) over
0.52, at 2.4:1, on the site and track grid. The floorplan stage stops if the
width leaves no room for four partitions and three channels.

At RTL freeze the outline was set from measured rather than synthesized
areas. The routed partition held 3,674.8 um2 of cells (run port-r1) and the
top 6,036.9 um2 after its tree and hold repair (run top-r1), which with the
20 memories (3,064.3 um2 at the top and 4 x 351.1 um2 of group tables) gives
25,205 um2. At 52% that asks for a core of about
48,500 um2, and at 2.4:1 with the die margins for a die of about 49,500 um2,
which the specification sets as the goal for the top's die area. The second
outline, 335.232 x 139.590 um of core in a die of 337.392 x 141.750 um
(47,825 um2), meets it, and so does the third, drawn with a repair growth of
1.165 after the levels filled 54.22% of the second's core: 339.552 x 141.480
um of core in a die of 341.712 x 143.640 um (49,084 um2).

Static IR drop
~~~~~~~~~~~~~~

The specification allows 2.5% of static drop on each rail in total. The
drops of a partition and of the top add, so the total is shared out: 1.7% at
the top, from its bumps to the partitions' supply pins and its own cells, and
0.8% inside a partition, from its pins to its cells. The split was 1.5% and
1.0% until RTL freeze.

Reference model
---------------

``model/mru_model.py`` is a cycle model of the MRU that steps one cell clock of
the eight links at a time, with a link-layer model and a scoreboard in
``model/link_layer.py``.

.. list-table::
   :header-rows: 1

   * - covered
     - left out
   * - ingress outcomes (CRC error, class error, fanout 0, full queue), except the uncorrectable descriptor
     - core cycles inside a slot
   * - class queues and rx credits, with the outstanding and owed counts
     - the AXI slave and most registers
   * - heads with residue and weight, the aged mark and the walker
     - descriptor ECC and error injection
   * - both grant and accept iterations with pointers and class bits
     - the timing of group-table writes
   * - staging credits and the loop, tx credit reservations, the header rewrite
     - clocks, dividers and scan, and resets shorter than a cell clock

.. code-block:: sh

   python3 model/mru_model.py --scenario NAME
   python3 -m pytest -q tests/model

Release 1.2's model is this one with the ECO's patch applied, and ``make
eco-model-test`` applies it under ``build/eco/src`` and runs its tests. It adds
``ID`` and ``STATUS``, and leaves ``STATUS`` bit 8 at 0 since it has no
descriptor ECC.

NAME is one of ``line-rate``, ``credit-loop``, ``r2``, ``r6``, ``resets`` and
``fanout-zero``. The model differs from the RTL in three points. It checks a
full queue at commit, after the dequeue of the slot in which beat 0 arrives,
and it does not count a cell sent beyond 16 outstanding credits. Both arise
only when a link layer sends without a credit. Its walker visits entry
``SLOT`` mod 32, which changes only the slot in which an entry is visited.
