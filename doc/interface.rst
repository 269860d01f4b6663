Interface
=========

This manual gives what is seen at the pins and registers of ``mru_top`` and of
its partition ``mru_port``. Timing in core cycles counts rising edges of
``clk_core``. A slot is one cell clock, the four core cycles c0 to c3 that
start at a rising edge of ``clk_cell``.

Cell format
-----------

A cell is 256 bits. Bit 0 is the first bit of the link layer's bit order, and
beat b of a cell is bits ``64*b+63`` to ``64*b``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - at ingress
     - at egress
   * - 9:0
     - group
     - selects the group-table entry
     - unchanged
   * - 10
     - class
     - must equal the class of ``rx_valid``, or the cell is dropped
     - unchanged
   * - 13:11
     - output link
     - ignored
     - the link that carries the copy
   * - 16:14
     - input link
     - ignored
     - the link on which the cell arrived
   * - 223:17
     - payload
     - carried
     - unchanged
   * - 255:224
     - CRC-32
     - checked
     - regenerated

The CRC-32 is the IEEE 802.3 code (polynomial 0x04C11DB7, bit-reflected, start
value 0xFFFFFFFF, final inversion) over the 28 bytes of bits 223:0, byte k
being bits ``8*k+7`` to ``8*k``. It equals zlib's ``crc32`` of those bytes, and is stored with its least
significant bit in bit 224.

Top level
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - description
   * - ``clk_core``
     - in
     - north
     - 800 MHz core clock from the fabric-core PLL
   * - ``core_rst_n``
     - in
     - west
     - core reset, asynchronous assertion, active low
   * - ``cfg_rst_n``
     - in
     - west
     - AXI4-Lite ARESETn, asynchronous, active low
   * - ``cell_rst_n``
     - in
     - west
     - link reset, asynchronous, active low, shared with the link layer
   * - ``div_rst_n``
     - in
     - west
     - divider reset, synchronous to ``clk_core``, active low
   * - ``cell_phase[3:0]``
     - out
     - south
     - bit p is high in the core cycle before each ``clk_cell`` rising edge of partition p
   * - ``cfg_phase``
     - out
     - west
     - high in the core cycle before each ``clk_cfg`` rising edge

Both phase outputs come from ``clk_core`` registers. A neighbour that samples
``cell_phase[p]`` high at a ``clk_core`` edge knows that this edge is a
``clk_cell`` edge of partition p, and likewise for ``cfg_phase``. They stay low
while the dividers are held in reset and while ``scan_mode`` is high.

Links
~~~~~

Each link n (0 to 7) has the following ports, on the south edge above
partition n/2, in the order below and in the link layer's bit order. All are
on ``clk_cell``: driven just after a ``clk_cell`` edge and sampled at the
next.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``linkN_rx_data[255:0]``
     - in
     - cell from the link layer
   * - ``linkN_rx_valid[1:0]``
     - in
     - one-hot class of the cell in ``rx_data``; both low means no cell
   * - ``linkN_rx_credit[1:0]``
     - out
     - one rx credit of class c returned while bit c is high, one per cell clock
   * - ``linkN_tx_data[255:0]``
     - out
     - copy to the link layer
   * - ``linkN_tx_valid``
     - out
     - ``tx_data`` holds a copy in this cell clock
   * - ``linkN_tx_credit``
     - in
     - one tx credit given to the MRU in each cell clock in which it is high

Flow control. The link layer holds 16 rx credits per class after a cell
reset and spends one for each cell it sends in that class. The MRU returns a
credit when the cell's slot in the cell bank is freed, or when the cell is
dropped. A cell with both ``rx_valid`` bits high is dropped and counted as a
class error, or as a CRC error when its CRC is wrong too, and no credit is
returned for it because none was spent.

The MRU starts with no tx credit after a cell reset. Each cell clock with
``tx_credit`` high adds one, up to 15 outstanding; the link layer must not
give more. A copy is sent only against a credit.

Order. Copies of cells from one input and one class leave each output in the
order in which the cells arrived. Copies of a multicast cell can leave
different outputs in different cell clocks.

AXI4-Lite
~~~~~~~~~

The slave has a 12-bit address and 32-bit data, on ``clk_cfg``, on the west
edge: ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``.

The slave holds at most one write (address and data) and one read, and
executes one operation at a time (see Simultaneous requests). Address and
data of a write may come in either order. A new write address or data is
taken only after the previous write response has been accepted, and a new
read address only after the previous read data. The registers are 32-bit
words, so address bits 1:0 are not decoded and an address that is not a
multiple of 4 reaches the word that holds it. ``prot`` is ignored. The ready
outputs are registers on ``clk_cfg``. From the first ``clk_cfg`` edge after
``cfg_rst_n`` or ``core_rst_n`` falls they are low until the reset has
ended, so that no
transfer is accepted while the logic behind the port is in reset. A transfer
taken at that first edge, which the slave cannot yet refuse, is held and
completed after a core reset; after ``cfg_rst_n`` it is abandoned, as the
master is reset by the same ARESETn.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``scan_clk``
     - in
     - 100 MHz shift clock, used while ``scan_mode`` is high
   * - ``scan_mode``
     - in
     - selects ``scan_clk`` for every flop, holds the dividers in reset and the reset synchronizers inactive
   * - ``scan_en``
     - in
     - shift enable
   * - ``scan_in[21:0]``
     - in
     - chain inputs: 0 to 15 the partitions' (4p to 4p+3 for partition p), 16 to 21 the top's
   * - ``scan_out[21:0]``
     - out
     - chain outputs, in the same order, low while ``scan_mode`` is low

``scan_mode`` changes only while both clocks are stopped.

Registers
---------

Addresses are byte addresses. An access to a word not listed gets SLVERR, a
read of it returns 0 and a write does nothing. Writes to a read-only register
are ignored with OKAY. Bits that the table does not name read 0, and writes
to them are ignored. Byte strobes are honoured on every register and on the
group table.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D525503
     - identification: [31:8] product 0x4D5255, [7:0] revision 0x03
   * - 0x004
     - ``SLOT``
     - RO
     - 0
     - [11:0] the current slot number, which counts cell clocks modulo 4,096
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - which error counters are not 0; see below
   * - 0x010
     - ``AGE_SHIFT``
     - RW
     - 0x00000404
     - [3:0] age shift of class 0, [11:8] of class 1; a value above 8 is stored as 8
   * - 0x014
     - ``ECC_INJECT``
     - RW
     - 0
     - [2:0] input, [8:3] bit position (0 to 45), [9] also invert the next bit up (position + 1, modulo 46), [31] armed; see below
   * - 0x018
     - ``GT_SELECT``
     - RW
     - 0x0000000F
     - [3:0] partitions whose group table a write updates, [5:4] partition whose table a read returns
   * - 0x020 + 4n
     - ``LINK_ERRORS[n]``
     - RO, write clears
     - 0
     - link n: [15:0] CRC errors, [23:16] class errors, [31:24] cells dropped because the class queue was full; each field saturates
   * - 0x040
     - ``ECC_COUNT``
     - RO, write clears
     - 0
     - [15:0] descriptors corrected, [31:16] descriptors found uncorrectable; each field saturates
   * - 0x800 to 0xBFC
     - ``GROUP_TABLE[w]``
     - RW
     - none
     - word w = address[9:2] holds groups 4w to 4w+3, byte k the fanout of group 4w+k, bit j for output link j

The counters and ``SLOT`` are cleared by the core reset. ``AGE_SHIFT``,
``ECC_INJECT`` and ``GT_SELECT`` are cleared by ``cfg_rst_n``. The group
table is a memory and keeps its contents through every reset.

This manual describes release 1.3. Release 1.2 reads ``ID`` revision 0x02,
and release 1.1 reads revision 0x01 and answers SLVERR at 0x008.

Error status. ``STATUS`` shows which counters to read. It holds no state of its
own: each bit is the OR of every bit of the counters that it names, so it
reads 1 while any field of them is not 0, including a saturated field, and 0
again once a clear leaves all of them at 0. It follows the counters through
the resets, so it reads 0 after a core reset and is kept through the others.

.. list-table::
   :header-rows: 1

   * - bits
     - value
   * - n (0 to 7)
     - 1 while any field of ``LINK_ERRORS[n]`` is not 0
   * - 8
     - 1 while either field of ``ECC_COUNT`` is not 0
   * - 31:9
     - 0

Descriptor error injection. While ``ECC_INJECT`` is armed, the next
descriptor written for the selected input is stored with the selected bit (and
with [9] also the next) inverted, and the armed bit then clears. A single
inverted bit is corrected and counted once in ``ECC_COUNT[15:0]``; the cell
leaves as usual. Two inverted bits are counted in ``ECC_COUNT[31:16]``, and
the cell is dropped: its slot is freed and its class credit is returned, and
it sends no copy. A cell that is dropped on arrival writes no descriptor and
leaves the setting armed. To arm ``ECC_INJECT`` again, a master first reads
[31] back as 0, since a new arming written just before the previous one is
used is lost with it (see Simultaneous requests).

Group-table access. Each partition's table is a single-port memory that is
read for link 0 in c0, for link 1 in c1, and for configuration in c2
(a read, and for a write the old word) and c3 (the write, merged under the
byte strobes). A write updates the tables of the partitions that
``GT_SELECT[3:0]`` names, and a read returns the table of the partition that
``GT_SELECT[5:4]`` names. The write response is sent after the memory write,
so every cell that reaches a ``rx_valid`` port after the response has been
accepted uses the new fanout.

Cells
-----

The table gives the outcome of each kind of arriving cell.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - counted in
     - credit
   * - good CRC, class agrees, fanout not 0, queue not full
     - stored, one copy to each output in the fanout
     - none
     - when the cell is dequeued, at the end of the slot of its last copy's grant
   * - CRC error
     - dropped
     - ``LINK_ERRORS[n][15:0]``
     - at once
   * - header class differs from ``rx_valid``, or both valid bits set
     - dropped
     - ``LINK_ERRORS[n][23:16]``
     - at once, in the class of ``rx_valid`` (none if both bits were set)
   * - fanout 0
     - dropped
     - none
     - at once
   * - class queue full (the link layer sent without a credit)
     - dropped, no stored cell is touched
     - ``LINK_ERRORS[n][31:24]``
     - none
   * - descriptor uncorrectable when read
     - dropped before any copy
     - ``ECC_COUNT[31:16]``
     - at once

A CRC error takes precedence over a class error, also for a cell with both
valid bits, which returns no credit. A multicast cell is stored once and
copied to each output in its fanout.

Simultaneous requests
---------------------

The table gives the outcome wherever two requests can meet on one register,
memory word, counter or credit, and the module that decides it. Core edges
are rising edges of ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 28 57 15

   * - requests
     - outcome
     - module
   * - an AXI write and an AXI read waiting together, to any registers or to the same one
     - The write is executed first. The read follows without waiting for the write response to be accepted, so a read of the register just written returns its value after the write, and a read of a group-table word returns the written word when ``GT_SELECT[5:4]`` names a partition that the write updated. A write is waiting once both its address and its data are held. Otherwise operations are executed in the order in which they start waiting.
     - ``mru_axi_slave``
   * - a read of ``SLOT``, ``ECC_INJECT`` or a counter while its value changes
     - The read returns the value in the core cycle in which the bridge executes it.
     - ``mru_cfg_bridge``
   * - a ``STATUS`` read and a counter event in the same core cycle
     - ``STATUS`` is formed from the counters in the core cycle in which the bridge executes the read, so it agrees with a read of the counters in that cycle. An event that the counter adds at the core edge that ends this cycle is not seen and shows in the next read. Between two clears, a counter that reads not 0 before a ``STATUS`` read therefore has its bit set in that read, and a counter whose bit reads 1 reads not 0 after it. ``STATUS`` and the counters are separate operations, so the counters can have grown by the time that they are read.
     - ``mru_cfg_bridge``
   * - a write clear of ``LINK_ERRORS[n]`` or ``ECC_COUNT`` and a ``STATUS`` read
     - The bridge executes one operation at a time, so they never meet in one core cycle, and waiting together the clear is executed first. A ``STATUS`` read executed after the clear sees the cleared bytes and every event counted in or after the cycle of the clear, so a bit can read 1 straight after a clear of all of its fields.
     - ``mru_axi_slave``, ``mru_cfg_bridge``
   * - a write clear of ``LINK_ERRORS[n]`` or ``ECC_COUNT`` and an event for a field with a strobed byte in the same core cycle
     - Only the strobed bytes are cleared, and the events of that cycle are then added to the field, so no event is lost or counted twice.
     - ``mru_cfg_bridge``
   * - corrected or uncorrectable descriptors of several inputs in one core cycle
     - All are added to ``ECC_COUNT``, up to eight at once, and each field saturates at 0xFFFF.
     - ``mru_cfg_bridge``
   * - an ``ECC_INJECT`` write and a descriptor written for the selected input
     - The inputs see the register one core cycle late, so a descriptor written at the first core edge after the register write, or earlier, takes the previous setting. A descriptor that takes an armed setting clears [31] at the core edge after its own write. A write that sets [31] at that edge stands, and the next descriptor of the selected input is injected too. An arming written at the edge of the descriptor write, or at the edge before it, is cleared with the previous one and is offered to the inputs for at most one core cycle.
     - ``mru_cfg_bridge``, ``mru_input``
   * - one arming and the descriptors of several cells
     - The setting is offered to one input, which writes at most one descriptor per slot, so exactly one descriptor takes it.
     - ``mru_cfg_bridge``
   * - a configuration access and the lookups of one group table
     - They never meet, since the single port serves link 0 in c0, link 1 in c1 and configuration in c2 and c3. A cell looked up in the slot of the write, or earlier, uses the old fanout, and a cell looked up in a later slot the new one. A cell in flight during the write can therefore use either.
     - ``mru_group_table``
   * - a group-table write to several partitions
     - All named partitions write in the same core cycle, and the response follows. The partitions are those that ``GT_SELECT`` names when the slave raises its request for the operation, which is after the last ``GT_SELECT`` write has been executed; the bridge keeps that value for the operation, whatever a configuration reset does to ``GT_SELECT`` afterwards. A write that a configuration reset abandons gets no response and lands in all of them, or in none if the bridge had not yet issued it.
     - ``mru_cfg_bridge``
   * - a data-path reset (core, divider or cell flush) during a group-table access
     - A divider reset or a cell flush does not cut an access that the bridge has issued: the partitions keep it and execute it in their next c2 and c3 once the slot phase runs, and the response follows. An access not yet issued waits until the data-path reset has ended. A core reset clears the access and the bridge, which then executes the whole operation again. After an access that a configuration reset has abandoned, the next operation waits until every partition that the access reached has executed it.
     - ``mru_cfg_bridge``
   * - an ``AGE_SHIFT`` write and the scheduler's weights
     - A slot that begins four or more core cycles after the ``clk_cfg`` edge that raises ``s_axi_bvalid`` weighs every head with the new shift. A slot that begins two core cycles after that edge uses it only for heads loaded at its start, and earlier slots use the old shift.
     - ``mru_axi_slave``, ``mru_input``
   * - class credits freed by dequeues and credits of dropped cells, for one link and class in one cell clock
     - All are added to the owed count. ``rx_credit`` returns one per class per cell clock, and the rest follow in the next cell clocks. Credits carry no identity, so their order is free.
     - ``mru_input``, ``mru_rx_credit``
   * - a cell that arrives in the cell clock in which a credit of its class is returned
     - Both count, and the outstanding count of the class is unchanged.
     - ``mru_rx_credit``
   * - ``tx_credit`` high in the cell clock in which a copy leaves
     - The tx credit count is unchanged. A credit given while the count is 15 and no copy leaves is not counted.
     - ``mru_egress``
   * - a staging credit returned and one spent for one output in the same core cycle
     - Both apply, and the scheduler's count is unchanged.
     - ``mru_scheduler``
   * - beat 0 of a copy reaching a full staging in the core cycle in which the first copy leaves
     - The copy takes the freed entry.
     - ``mru_egress``
   * - grants from several outputs to one head in one slot
     - An input that accepts the head's class accepts all of them. The cell is read from the bank once, and each granted output's crossbar multiplexer takes the same beats.
     - ``mru_scheduler``, ``mru_crossbar``
   * - grants for both classes of one input in one slot
     - One class is accepted, by the rule in the Specification (Scheduler), and the grants for the other class are declined.
     - ``mru_sched_accept``
   * - a commit and a dequeue in one class queue
     - Both apply. Whether the queue is full is decided at the cell's beat 0, from every commit so far and every dequeue up to the end of the previous slot.
     - ``mru_input``
   * - a cell-bank slot freed at the end of a slot and a cell written into it in the next slot
     - Each beat is read two core cycles before it is overwritten, so the copies of the freed cell are intact. A link layer that keeps to its credits never reaches this case.
     - ``mru_input``
   * - descriptor-store reads and writes
     - Fetches read in c0 and c1 and the walker in c2, while a commit writes in c1. A commit writes a free entry, a fetch reads a stored one and the walker marks only stored entries, so no entry is read and written, or marked and written, in one cycle.
     - ``mru_input``

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``core_rst_n``
     - 8 core cycles
     - ingress and egress pipelines, cell-bank queues, scheduler, crossbar, counters, ``SLOT``, the core side of the AXI bridge
     - credit state on ``clk_cell``, dividers, AXI registers, group tables
   * - ``cfg_rst_n``
     - 4 ``clk_cfg`` cycles
     - AXI slave and the registers on ``clk_cfg``
     - all else
   * - ``cell_rst_n``
     - 4 ``clk_cell`` cycles
     - rx and tx registers, rx and tx credit state, and the whole data path as for a core reset
     - dividers, AXI registers, counters, group tables
   * - ``div_rst_n``
     - 8 core cycles
     - divider counters, which stop ``clk_cell`` and ``clk_cfg``, and the data path as for a core reset
     - credit state on ``clk_cell``, AXI registers, counters, group tables

After a core reset or a divider reset alone, each link gets back every rx
credit that it has spent and not had returned, because the cells that held
them are gone. The credits return one per class per cell clock once the
reset has ended. A cell that arrives while the reset is in force is not
accepted, and its credit is returned in the same way. After a core reset
the MRU accepts cells captured from the fourth ``clk_cell`` edge after
``core_rst_n`` rises, because the reset passes the synchronizer and two
registered stages before it leaves the partition's data path. After a
divider reset it accepts the cell sent in the cell clock that starts at the
first ``clk_cell`` edge.

After a cell reset the link layer starts again with 16 credits per class.
The MRU accepts cells sent from the fourth cell clock after ``cell_rst_n``
rises, and tx credits from the third. Because the link layer synchronizes
the reset on its own, it must send its first cell no earlier than the fifth
cell clock and give its first tx credit no earlier than the fourth, which
leaves one cell clock for the two synchronizers to differ.

While the dividers are in reset, ``clk_cell`` and ``clk_cfg`` have no edges
and the phase outputs stay low. The neighbours must follow the phase outputs,
and the AXI interconnect and the link layer therefore make no transfer in
that time. If core edge a is the first to sample ``div_rst_n`` high, the
first ``clk_cfg`` edge is a+3 and the first ``clk_cell`` edge a+5, the same
in all four partitions, and the phase outputs mark them.

Partition ``mru_port``
----------------------

The partition serves links 2p and 2p+1 as its local links 0 and 1. Its south
edge carries ``link0_*``, ``link1_*`` and ``cell_phase``, which the top wires
straight to its own pins. Every north pin is on ``clk_core`` and is registered
inside the partition, and the top registers its side too. L is the local
link, 0 or 1.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``
     - in
     - core clock (``scan_clk`` in the scan modes)
   * - ``core_rst``
     - in
     - registered core reset, active high
   * - ``div_rst``
     - in
     - divider reset from the top's pipeline, active high
   * - ``cell_rst_n``
     - in
     - the raw ``cell_rst_n``, synchronized here on ``clk_cell``
   * - ``port_index[1:0]``
     - in
     - the partition's number p, tied at the top; static
   * - ``cell_phase``
     - out
     - high in the core cycle that ends with a ``clk_cell`` rising edge, ``cell_phase[p]`` at the top
   * - ``linkL_rx_data[255:0]``, ``linkL_rx_valid[1:0]``, ``linkL_tx_credit``
     - in
     - link L, on ``clk_cell``, as ``linkN_*`` at the top for N = 2p + L
   * - ``linkL_rx_credit[1:0]``, ``linkL_tx_data[255:0]``, ``linkL_tx_valid``
     - out
     - link L, on ``clk_cell``, as at the top
   * - ``cell_flush``
     - out
     - high while this partition's cell reset is in force
   * - ``datapath_flush``
     - in
     - high while any partition's ``cell_flush`` is high; holds the data path in reset
   * - ``ingL_valid``
     - out
     - a beat of an arriving cell is on ``ingL_beat``
   * - ``ingL_first``
     - out
     - the beat is beat 0; beats 1 to 3 follow in the next three cycles
   * - ``ingL_class``
     - out
     - class of the cell, with every beat
   * - ``ingL_beat[63:0]``
     - out
     - the beat
   * - ``ingL_keep``
     - out
     - with beat 3: 1 commits the cell, 0 drops it
   * - ``ingL_fanout[7:0]``
     - out
     - with beat 3: the cell's fanout
   * - ``ingL_group[9:0]``
     - out
     - with beat 3: the cell's group
   * - ``ingL_free[1:0]``
     - in
     - one rx credit of class c to return to link L for each cycle with bit c high
   * - ``egrL_valid``
     - in
     - a beat of a copy for output L is on ``egrL_beat``
   * - ``egrL_first``
     - in
     - the beat is beat 0; beats 1 to 3 follow in the next three cycles
   * - ``egrL_source[2:0]``
     - in
     - with every beat: the input link of the copy
   * - ``egrL_beat[63:0]``
     - in
     - the beat
   * - ``egrL_credit``
     - out
     - one staging credit returned to the scheduler for output L
   * - ``cfg_request``
     - in
     - one-cycle pulse: a group-table access
   * - ``cfg_write``
     - in
     - with ``cfg_request``: 1 for a write
   * - ``cfg_address[7:0]``
     - in
     - with ``cfg_request``: the word
   * - ``cfg_wdata[31:0]``
     - in
     - with ``cfg_request``: write data
   * - ``cfg_wstrb[3:0]``
     - in
     - with ``cfg_request``: byte strobes
   * - ``cfg_done``
     - out
     - one-cycle pulse when the access has finished
   * - ``cfg_rdata[31:0]``
     - out
     - with ``cfg_done``: the word as it was before the access
   * - ``evt_crc[1:0]``
     - out
     - one-cycle pulse per CRC error of local link L
   * - ``evt_class[1:0]``
     - out
     - one-cycle pulse per class error of local link L
   * - ``scan_mode``, ``scan_en``
     - in
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the partition's four chains
