Araucaria-MRU specification
===========================

The multicast replication unit (MRU) serves eight 51.2 Gb/s links of a
128-link fabric element, which holds 16 such units. Each link delivers one
256-bit cell per cell clock. The MRU checks the cell's CRC-32, looks up the
fanout of its multicast group, stores the cell once and sends one copy to each
output link in the fanout, with a rewritten header and a new CRC. Ports,
registers and the outcome of every kind of cell are given in the interface
manual (doc/interface.rst). The kit is ASAP7. Timing is signed off at SS
(0.63 V, 100 C) with 5% OCV, and hold also at FF.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - contents
   * - ``mru_top``
     - top
     - eight cell banks and descriptor stores, head registers, scheduler, crossbar, AXI4-Lite registers and bridge, clock mux, ``clk_cfg`` divider, reset synchronizers and the divider-reset pipeline, port buffers
   * - ``mru_port``
     - hardened partition, placed four times as ``u_port0`` to ``u_port3``
     - two links: ingress, group table, egress, ``clk_cell`` divider, cell-reset synchronizer

Link n is local link n % 2 of partition n / 2. All four partition instances
are in orientation R0, so every partition presents its link pins in one order.

The sizing parameter ``EGRESS_DEPTH`` (package ``mru_pkg``) is the egress
staging depth in cells per link. It is at least the staging credit loop L,
which is 3 slots (see Egress), and at most 4.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - level
     - address
   * - cell bank, one per input
     - ``fakeregfile_128x64`` (1R1W)
     - 8
     - top
     - {class, slot[3:0], beat[1:0]}
   * - descriptor store, one per input
     - ``fakeregfile_32x46`` (1R1W)
     - 8
     - top
     - {class, slot[3:0]}
   * - group table, one per partition
     - ``fakeram7_256x32`` (1RW)
     - 4
     - partition
     - group[9:2]

A descriptor holds residue (8), fanout (8), group (10), class (1), arrival
slot (12) and seven SECDED check bits, 46 bits in all. Each class queue owns
16 fixed slots, kept as a circular buffer, so one slot number addresses both
memories. The kit ships these macros with typical views only; they are timed
with a 10% derate, and every figure that rests on them is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``clk_core``
     - port ``clk_core``, through the clock mux
     - 1.25 ns
     - 40 / 10 ps
   * - ``clk_cfg``
     - divide-by-2 at the top
     - 2.5 ns
     - 75 / 10 ps
   * - ``clk_cell``
     - divide-by-4 in each partition
     - 5.0 ns
     - 150 / 10 ps
   * - ``scan_clk``
     - port ``scan_clk``, shift mode only
     - 10 ns
     - 40 / 10 ps

Each divider is a counter on ``clk_core`` that enables an integrated clock
gate. The divided clock is the gate's output: one core-clock high phase every
fourth (or second) core cycle, rising with a ``clk_core`` rising edge. The
divided flops therefore hang on the core clock tree one gate deeper.

Divider phase. The divider-reset pipeline gives each of the five counters,
and the top's slot-phase counter, its reset on the same core edge. A counter
in reset holds 0 with its gate closed. The gate passes a core edge when the
counter holds its last value (3, or 1 for ``clk_cfg``), so the first
``clk_cell`` edge comes on the fourth core edge after the reset falls and the
first ``clk_cfg`` edge on the second. Every ``clk_cell`` edge is then also a
``clk_cfg`` edge, in all five dividers. The phase outputs are registers that
are high while their counter holds its last value, in the core cycle before
each divided edge. The top's slot-phase counter is a copy of a partition's
counter that gives the top the core cycle c0 to c3 of each slot.

Modes. In the functional mode ``scan_mode`` and ``scan_en`` are 0. In
shift mode both are 1, the clock mux selects ``scan_clk``, every divider's
gate is held open through its test enable, the divider-reset pipeline holds
the counters in reset, and the reset synchronizers' outputs are forced
inactive.

Data path and pipeline
----------------------

The table traces one cell of input 0 that arrives at the rx port in cell
clock k and finds everything free. Times are core edges counted from the
rx capture edge T = 4(k+1).

.. list-table::
   :header-rows: 1

   * - core edge
     - level
     - step
   * - T
     - partition
     - rx register captures the cell and its class (``clk_cell``)
   * - T+1
     - partition
     - group table samples the address of link 0 (link 1 at T+2); CRC-32 check registered
   * - T+1 to T+4
     - partition
     - beats 0 to 3 registered at the north pins, with fanout, group and verdict on beat 3
   * - T+2 to T+5
     - top
     - beats registered at the top's input
   * - T+3 to T+6
     - top
     - beats written to the cell bank at {class, tail slot, beat}; descriptor written with beat 3; commit or drop
   * - T+8
     - top
     - head register valid, weights and requests ready for the next slot
   * - slot S = k+3
     - top
     - schedule: grant (c0), accept (c1), grant (c2), accept (c3)
   * - 4S+4 to 4S+7
     - top
     - bank read addresses for beats 0 to 3
   * - 4S+6 to 4S+9
     - top
     - read data registered beside the bank
   * - 4S+7 to 4S+10
     - top
     - crossbar output registers
   * - 4S+8 to 4S+11
     - partition
     - beats land in egress staging; header rewritten on beat 0, CRC regenerated beat by beat
   * - 4S+16
     - partition
     - tx register captures the copy (``clk_cell``)

The copy is at the tx port in cell clock k+7, so the uncontended latency is 7
cell clocks against the 9 allowed. The testbench measures it.

Scheduler
---------

A head cell (input i, class c) requests output j in a slot when its residue
bit j is set and output j holds a staging credit. Its weight is
``min(7, age >> AGE_SHIFT[c])``, where age is the current slot minus the
arrival slot modulo 4,096, or 7 if the cell is marked aged. A walker visits
one queue entry of each input per slot and marks an occupied entry aged once
its age is 2,048 or more; the mark clears when the slot is written again. The
age shift is at most 8, so an entry's weight reaches 7 before its age can
wrap.

Each slot runs two iterations of grant and accept, each phase in one core
cycle.

- Grant (c0). Each output picks, among the 16 requesting heads, the highest
  weight, and among equal weights the first at or after its round-robin
  pointer. The candidate number is 2i + c.
- Accept (c1). Each input that holds grants picks one class: the one whose
  head has the higher weight, or on equal weight the one its own round-robin
  bit names. It accepts every grant for that class.
- Grant (c2). Only unmatched outputs grant. Their candidates are the heads
  of unmatched inputs and, for a matched input, only the head of its chosen
  class.
- Accept (c3). An input that is unmatched picks a class as in c1; a matched
  input accepts every new grant for its chosen class.

An output's pointer moves to one past the accepted candidate after a first
iteration accept; an input's class bit moves past the accepted class likewise.
Each accepted grant clears that output's residue bit and spends one of its
staging credits. A head whose residue reaches zero is dequeued at the end of
the slot: the prefetched next descriptor becomes the head, its slot is freed
and one class credit returns towards the link.

Egress
------

Each output has ``EGRESS_DEPTH`` staging entries, used as a circular buffer.
A copy lands beat by beat; beat 0 gets the output and input link fields, and
the CRC is computed over the beats as they land and written into beat 3.

Tx credits. The count of tx credits is kept on ``clk_cell``. Staging
reserves a tx credit for each copy in order of arrival, as long as the count
exceeds the reservations. A copy leaves staging at a ``clk_cell`` edge when
it is complete, first in staging and reserved; the count then falls by one.
Reservations are core-domain state: a core reset cancels them and the count
keeps every credit.

Staging credit loop. The scheduler holds ``EGRESS_DEPTH`` credits per
output and spends one at each accepted grant. Egress returns a copy's credit
once the copy is certain to leave staging within the next two ``clk_cell``
edges: it holds a reservation and is first in staging, or second behind a
reserved first copy. Cycle by cycle, for a copy granted in slot S:

.. list-table::
   :header-rows: 1

   * - core edge
     - step
   * - 4S+4
     - accept registered, credit spent
   * - 4S+8
     - beat 0 lands; the copy is second in staging behind the copy of slot S-1
   * - 4S+9
     - credit return registered at the partition's north pin
   * - 4S+10
     - registered at the top
   * - 4S+11
     - added to the scheduler's count
   * - 4S+12
     - grant of slot S+3 can spend it
   * - 4S+16
     - the copy leaves staging

So L is 3 slots, and ``EGRESS_DEPTH`` of 3 carries one copy per output per
cell clock. A new copy spending the returned credit lands no earlier than
4S+20, after the old copy has left. An assertion in the egress shows that
staging never overflows.

Rx credits. Each partition counts, per link and class on ``clk_cell``, the
credits that the link layer has spent and not had back (the outstanding
count), and the credits owed to it. The top's ``ingL_free`` pulses add to the
owed count, and ``rx_credit`` returns one owed credit per class per cell
clock. While the core data path is in reset (core or divider reset) the owed
count follows the outstanding count, so that after the reset every credit
returns. A cell reset clears both counts.

Resets
------

Functional flops use synchronous resets, because the ASAP7 scan flops have
no asynchronous reset. Each asynchronous reset input has a two-flop
synchronizer with asynchronous assertion, in its wrapper.

- ``core_rst_n`` is synchronized at the top on ``clk_core`` and sent
  registered to the partitions as ``core_rst``.
- ``cfg_rst_n`` is synchronized at the top on ``clk_cfg``.
- ``cell_rst_n`` is synchronized in each partition on its ``clk_cell``. The
  partition's core data path is held in reset with it, and ``cell_flush``
  holds the top's data path in reset too.
- ``div_rst_n`` is registered at the top and passed through a pipeline of
  equal depth to the ``clk_cfg`` divider and to the four partitions.

The data path of each level is in reset while any of the core reset, the
divider reset or a cell flush is in force.

Scan
----

Every functional flop becomes an SDFH scan flop. Reset synchronizer flops,
divider counters, the slot-phase counter and the divider-reset pipeline stay
off the chains, with
``scan_mode`` forced into the pipeline's first stage. Chains are stitched by
clock branch, about 1,000 flops a chain, four in each partition and six at
the top.
