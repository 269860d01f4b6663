Verification runs
=================

Bench
-----

The top-level bench was written from the specification and the interface
manual without reading the RTL's internals. Its twelve runs, from
``signoff run signoff/mru_top.toml --only bench`` at commit 7438d6d, all pass
(16 of 16 items, 52 s with the Verilator build, 1.6 s of simulation)::

    PASS  bench        16 of 16 items passed, 52 s
    figures: bench_link_rate_permille=1000 bench_latency_cell_clocks=7 bench_cycles=9493

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - 2,000 cell clocks of conflict-free line-rate traffic; ``link_rate_permille`` 1000, ``latency_cell_clocks`` 7
   * - multicast
     - random fanouts, hot outputs, random tx credit, age-shift changes
   * - errors
     - CRC and class errors, both valid bits, fanout 0, single and double descriptor errors, an uncorrectable descriptor behind a waiting head, every class queue full at once
   * - backpressure
     - withheld tx credit on some and then all outputs (staging-overflow assertion in the egress)
   * - r2
     - review R2's pattern, weight contests at every output, the accept's class choice at every input
   * - age_wrap
     - review R6: an output withheld for 4,200 slots at age shift 8
   * - reset_core
     - review R3 with full queues, tx credits kept through a core reset, a cell and a read right after the reset
   * - reset_cell
     - cell reset with nearly full queues, first cell at the earliest cell clock allowed
   * - reset_cfg_div
     - configuration reset during AXI traffic, divider reset during cell traffic
   * - reset_min
     - every reset at its minimum length, alone and together, from a random start, in each core cycle of a slot and each AXI phase
   * - axi
     - registers, strobes, error responses, both write orders, held responses, group-table collisions
   * - phase
     - divider phase after six divider resets, one uncontended cell per link

Later checks, added with the interface manual's table of simultaneous
requests (``--only lock,design,bench`` at four threads: 16 of 16 items, 62 s,
3.5 s of simulation, ``bench_cycles`` 12362):

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - errors
     - each link's error counters cleared at every core cycle of a slot while CRC errors, class errors and full-queue drops stream in, and ``ECC_COUNT`` cleared in one-cycle steps around the count of a bypassed and of a stored descriptor; a second ``ECC_INJECT`` arming in one-cycle steps around the use of the first, for the same input and retargeted to another (steps 6 to 12 take it early, 13 and 14 lose it, 15 to 23 keep it); single errors at every bit of a stored descriptor and 16 double errors, read back by the walker
   * - axi
     - accesses at address offsets 1 to 3 on every register kind, which answer OKAY on the word that holds the address
   * - r2
     - the slot in which a new ``AGE_SHIFT`` takes effect, swept over 20 core-cycle steps around the write

A bench copy that cleared the counting byte failed (``LINK_ERRORS[0]
returned 0000008c, expected 00000089``), one that took stored double errors
as single errors failed, and one that held ``AGE_SHIFT`` at 8 failed. The
bench cannot show from the ports that a clear fell in the very cycle of an
event, and it does not test the new shift on heads loaded at the start of the
slot two core cycles after the write, nor an arming lost to a retarget that
another input takes in its offer.

Release 1.3's bench (eco/bench.patch) adds to ``reset_cfg_div`` the tests of
the bridge at a configuration reset, 259 cases with no cell traffic:

.. list-table::
   :header-rows: 1

   * - group
     - cases
     - checks
   * - ``cfg_rst_n`` alone
     - 75
     - falling 0 to 24 core cycles after a table write to some partitions started waiting, at both alignments to ``clk_cell``, with full and partial strobes; the partitions that the write did not name keep their word, and the named ones hold the old word in all or the new in all
   * - within a cell reset
     - 66
     - ``cell_rst_n`` falls during a table write or read and ``cfg_rst_n`` inside it; the next operation, a table write, a table read or a register read offered as the slave's ready outputs rise, is answered with its own result
   * - chopped divider reset
     - 17
     - ``div_rst_n`` in 8-cycle pulses with one-cycle gaps holds an issued access in the partitions while ``cfg_rst_n`` abandons it and the slave takes its next operation in the gaps; that operation's result, a read queued right behind its write, and the abandoned write in all or none
   * - a second reset
     - 9
     - a second ``cfg_rst_n`` abandons the operation taken next, among them at the edge at which the bridge takes it
   * - with ``div_rst_n`` or ``core_rst_n``
     - 64
     - every order and overlap that the minimum lengths allow, four offsets each
   * - register writes
     - 28
     - an abandoned ``LINK_ERRORS`` clear (the counts read uncleared or cleared under the strobes, nothing else) and ``ECC_INJECT`` write (reads 0 and injects nothing)

The checks of the AXI ready outputs during a configuration reset now start
at the second ``clk_cfg`` edge with ``cfg_rst_n`` low, as the interface
manual gives, rather than three core cycles after the fall, which was wrong
once ``clk_cfg`` stops. Results and the tests' failures on release 1.2's
bridge are in runs/release_1.3.rst.

Every run also checks that link outputs change only after ``clk_cell`` edges
and AXI outputs only after ``clk_cfg`` edges, which is the assertion behind
the top's multicycle constraints on the link pins.

Faults the bench found
----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - fix
   * - three runs failed at 1 ns from a random start
     - RTL assertions judged state before reset had acted
     - the assertions are armed by the first reset (commit c30cb73)
   * - an AXI transfer accepted one or two core cycles after ``core_rst_n`` fell
     - the ready outputs are ``clk_cfg`` registers, and no register can react before the first edge
     - the interface manual now states that a transfer taken at that first edge completes after the reset; later edges accept nothing (commit c30cb73)
   * - a cell sent in the first cell clock after ``core_rst_n`` rose was refused
     - the reset passes a synchronizer and two registered stages
     - the interface manual states acceptance from the fourth ``clk_cell`` edge, and the bench sends exactly then (commit 375b1b5)

Mutants
-------

``signoff run signoff/mru_top.toml --only mutants`` (8 minutes at six
threads):

.. list-table::
   :header-rows: 1

   * - commit
     - whole draw
     - control logic
   * - 375b1b5
     - 22 of 30 (needs 26)
     - passed
   * - 7438d6d
     - 29 of 30
     - 17 of 20 (needs 14)

The eight survivors of the first run each got a directed check (weights at
every output, class choice, full queues on every input, an uncorrectable
descriptor behind a waiting head); two more showed only in scan mode and are
set aside now that the configuration holds ``scan_mode`` at 0 for functional
comparisons. Four survivors remain, none reachable through the ports:

- ``mru_secded_decode`` syndrome range: only three or more inverted bits reach
  it, and ``ECC_INJECT`` inverts one or two.
- ``mru_group_table`` write-data capture one cycle late: the bridge holds the
  data until its next access, which comes later than the memory write.
- ``mru_input`` walker mark on an uncorrectable entry: the entry is dropped
  before it can become a head, and the next write clears the mark.
- ``mru_egress`` idle beat counter: beat 0 of every copy resets it.

With the later bench checks the default draw gives the same figures (29 of
30, 17 of 20, the same four survivors, 557 s at four threads); the stored
descriptor errors do not catch the decoder's survivor, which needs an odd
number of three or more inverted bits. A second draw (``--seed 2``) gives 27
of 30 and 17 of 20. Its survivors have no better test yet and stand open:
``mru_input`` head-arrival reset bit, ``mru_egress`` ``first_q``, the
``mru_reset_sync`` second stage without reset, ``mru_axi_slave``
``aw_full_next``, ``mru_secded_decode`` ``odd`` (again three or more bits)
and the ``mru_cfg_bridge`` capture condition of ``operation_word``.

Slot-phase counters and registered class preference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 482409b gives the scheduler and each input a slot-phase counter of
their own and registers each input's class preference in the scheduler
(Specification, Dividers and Scheduler; review rows E1 to E6). On that
commit:

- bench (``make bench``): 16 of 16 items pass, link rate 1000 per mille,
  latency 7 cell clocks, as before;
- mutants (``make mutants``, default draw, 695 s at four threads): 29 of 30
  and 17 of 20, the same four survivors as above; the draw holds no mutant
  of a slot-phase counter or of the preference register;
- four-state run of the RTL (``netsim-four-state``): pass, 34 control
  outputs known in 366 cycles;
- both new assertions were seen to fail on bad copies of the RTL: the
  preference loaded only in c2 fired the scheduler's assertion in all 12
  bench runs, and input 3's counter without its divider reset fired the
  top's assertion in all 12 (at 7 ns, 29 ns in ``reset_min``); the bench
  runs with the bridge's counter offset by one and by two core cycles both
  passed, which is review row E1;
- divider phase on netlists (``netsim-divider``), which now also compares
  every slot-phase counter with ``u_slot_phase``: on the top's synthesis
  netlist of run top-r8 with run port-r2's partition netlists, 16 chains,
  pass (five dividers in phase and 9 counters in step after 7 divider
  resets and 6 shifts); its negative test ``netsim-divider-phase-copy``
  (bit 0 of input 3's counter held at 0) fails with 260 errors, the first
  ``slot-phase counter 3 holds 0, u_slot_phase 1``.

Not run on this commit: coverage's own figures beyond its pass in the
mutants step, a second mutant draw, and gate-level simulation, which the
next sign-off run makes.

Survivors and unit tests
~~~~~~~~~~~~~~~~~~~~~~~~

Three draws were run on commit c07d1d3, each with ``--only mutants`` at four
threads:

.. list-table::
   :header-rows: 1

   * - configuration and draw
     - whole draw
     - control logic
     - time
   * - ``mru_top``, default
     - 29 of 30
     - 17 of 20
     - 465 s
   * - ``mru_top``, ``--seed 2``
     - 27 of 30
     - 17 of 20
     - 500 s
   * - ``mru_port``, default
     - 29 of 30
     - 20 of 20
     - 73 s

Each of the eleven survivors is answered below, by a unit bench in
tests/units where the top's ports do not show the change, or by an argument
where no input can. A unit bench is not a bench of the top, so the draws
still list every survivor.

``make unit-tests`` (scripts/units/units.tcl, run by CI) runs the six unit
benches on the released RTL. Then, for each patch in tests/units/mutants, it
copies rtl/ under build/units, applies the patch and requires the bench that
the patch names to fail. Each patch says in its first line that it is a
deliberate test mutant, and makes the draw's change in the module, where the
draw made it in one instance. The decoder's bench runs on Verilator and the others
on Icarus; the group table uses the run-time copy of the kit's memory model
that the netlist simulations use. A bench without ``UNIT PASS``, a patch that
does not apply, a build error or a mutant that passes fails the target. It
took 36 to 42 s in three runs, of which the three Verilator builds took 8 to
10 s each. With two more
patches, one that changes only a comment and one that no longer applies, it
failed (``FAIL zz_comment_only: mru_reset_sync_tb passes on the mutant``,
``UNIT TESTS FAIL: 2 failed``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - survivor
     - draw
     - answer, and the first failing line of the bench on the mutant
   * - ``mru_secded_decode``: ``corrected`` with its syndrome range held true
     - top, default
     - ``mru_secded_decode_tb``, patch ``secded_corrected_any_syndrome``: ``flips 000200000003 (syndrome 46, 3 inverted): corrected 1 uncorrectable 1 ..., expected 0 1``
   * - ``mru_group_table``: write data loaded in every cycle without a request
     - top, default
     - ``mru_group_table_tb``, ``group_table_wdata_capture``: ``lookup of word 3 returned 5a6ebab4, expected 0531340a``
   * - ``mru_input``: walker check held true
     - top, default
     - ``mru_input_tb``, ``input_walk_check_always``: ``class 1 head of arrival 2253 (age 1, shift 8) has weight 7, expected 0``
   * - ``mru_egress``: bit 1 of ``next_beat`` held at 1 on edges without an allocation
     - top, default
     - equivalent, argument A
   * - ``mru_input``: bit 0 of class 1's ``head_arrival`` held at 1 outside reset
     - top, seed 2
     - ``mru_input_tb``, ``input_head_arrival_bit``: ``class 1 head of arrival 56 (age 2, shift 0) has weight 1, expected 2``
   * - ``mru_egress``: ``write_index`` taken from ``next_beat`` for beat 0 too
     - top, seed 2
     - equivalent, argument B
   * - ``mru_reset_sync``: second stage without its reset
     - top, seed 2
     - ``mru_reset_sync_tb``, ``reset_sync_second_stage``: ``output x with the input low at the start``, then ``output 1 0.1 ns after the input fell``
   * - ``mru_axi_slave``: ``s_axi_awready`` without ``aw_full_next``
     - top, seed 2
     - ``mru_axi_slave_tb``, ``axi_slave_awready``: ``write address taken while a write is held``
   * - ``mru_secded_decode``: ``odd`` held false in the second term of ``uncorrectable``
     - top, seed 2
     - ``mru_secded_decode_tb``, ``secded_uncorrectable_even_only``: ``flips 000200000003 (syndrome 46, 3 inverted): corrected 0 uncorrectable 0 ..., expected 0 1``
   * - ``mru_cfg_bridge``: capture condition of ``operation_word`` inverted
     - top, seed 2
     - ``mru_cfg_bridge_tb``, ``cfg_bridge_operation_word``: ``partition 0 saw write word 91 ..., expected write word 164``
   * - ``mru_group_table``: ``write_q`` never loaded
     - partition
     - ``mru_group_table_tb``, ``group_table_write_held_low`` and ``group_table_write_held_high`` (the register keeps its start value, which the draw leaves random): ``lookup of word 3 returned xxxxxxxx`` and ``lookup of word 104 returned a9623f7b, expected bde7c57b``

.. list-table::
   :header-rows: 1

   * - unit bench
     - checks
   * - ``mru_secded_decode_tb``
     - Encoder words are codewords. Flags and data against the extended Hamming rule (data at the positions from 3 to 45 that are not powers of two, check bit k at 2\ :sup:`k`, overall parity at 0) for every pattern of one to three inverted bits on four words, every pattern of four on one word and 20,000 random patterns of five or more, 248,233 words; every syndrome is reached with either parity.
   * - ``mru_group_table_tb``
     - Every word written, then 600 random accesses with partial strobes, each write read back. Request fields are valid only in the request cycle, and reads carry random strobes and data. Lookups in c0 and c1 are checked in the next cycle, each access is done within six cycles and for one cycle, and an access cut by the reset in the cycle after its request writes nothing.
   * - ``mru_input_tb``
     - Head validity and weight in every slot against ``min(7, age >> AGE_SHIFT)``: new heads at shift 0 over nine slots, arrival slots even and odd in both classes; two young cells of class 1 at shift 8 while the walker passes 32 entries whose stored arrivals are 2,048 slots old and no longer queued; a head held 4,200 slots, past the age's wrap.
   * - ``mru_reset_sync_tb``
     - Output low at once when the input falls, at nine offsets in the clock period and with the clock stopped; release at the second edge; shift mode holds it high.
   * - ``mru_axi_slave_tb``
     - Reset values, ``AGE_SHIFT`` and ``GT_SELECT`` under strobes, the clamp at 8, SLVERR words, the bridge's words through a bridge model, a master that offers its next write address while a write is held, a write and a read that start waiting together, no ready in either reset.
   * - ``mru_cfg_bridge_tb``
     - Group-table writes to the partitions that ``GT_SELECT[3:0]`` names and reads from the one that ``GT_SELECT[5:4]`` names, the access repeated after a data-path reset with the same word and strobes (in half the cases the slave is reset meanwhile and starts its next operation), and a core reset that executes the operation again.

Argument A (``u_port0.u_egress0.next_beat``). The mutant changes ``next_beat``
only on an edge with neither an allocation nor a beat of the copy being
filled: there 0 becomes 2 and 1 becomes 3. Through a copy it still counts 1,
2, 3 and ends at 2 instead of 0. An idle value is never used, because with
``filling`` low a write needs beat 0, whose index is 0 by ``first_q``, and the
running CRC restarts at beat 0. A gap inside a copy does not occur. An input
reads an accepted cell as four beats in four consecutive core cycles, and the
crossbar holds its select for those four beats, so each copy reaches an
egress back to back. A data-path reset that cuts a copy at the top also
resets every partition's data path within two core edges, because each source
of the top's ``rst`` is a source of the partitions' ``rst``, and each of these
resets lasts longer than that. ``filling`` is then low, and no beat can come
before a new cell has passed ingress, since the reset emptied the queues.

Argument B (``u_port2.u_egress1.write_index``). ``next_beat`` is 0 whenever
``filling`` is low: a reset clears both, an allocation sets ``filling`` with
``next_beat`` at 1, and beat 3 clears ``filling`` as ``next_beat`` wraps to 0.
By the delivery in argument A, beat 0 reaches the pin registers only while
``filling`` is low, which the egress assertion "beat 0 before the previous
copy is complete" also checks in every run. The index of every beat 0 is
therefore 0 with or without ``first_q``, and the CRC start is the same.

Reach from the ports. The group-table survivors are not visible at the top,
since the bridge holds the request fields until its next access and every
read carries zero strobes. Both decoder survivors need three or more
inverted bits, and ``ECC_INJECT`` inverts at most two. The bridge's survivor
shows only when a configuration reset meets a data-path reset during a
group-table access, in release 1.1's bridge, which release 1.3 replaces
(runs/release_1.3.rst). The other four are visible at the ports, and the
top bench does not show them:

- ``mru_reset_sync``: port 3's ``tx_valid`` can stay high for one cell clock
  after the first ``clk_cell`` edge in a cell reset. A bench copy (not kept)
  that fails on ``tx_valid`` or ``rx_credit`` after that edge passed all
  twelve runs on the released RTL and failed ``reset_cell`` and
  ``reset_min`` on the mutant (``link7: tx_valid 1, rx_credit 00 after a
  clk_cell edge with cell_rst_n low``).
- ``mru_axi_slave``: the bench never offers a write address while a write is
  held. A bench copy (not kept) that offers the next queued write's address
  once the current one is taken, and fails on a second address handshake
  before the response, passed all twelve runs on the released RTL and failed
  ``axi`` on the mutant (``a write address was taken while a write is
  held``).
- ``mru_input`` walker check: the draw holds the whole condition true, not
  only its uncorrectable term, so fetch and idle cycles judge the entry at
  the fetch address against the last word read. A young queued entry is then
  marked aged when an entry 2,048 slots old was read last. The earlier
  reading in this record, an uncorrectable entry only, was incomplete.
- ``mru_input`` head arrival: the weight of input 5's class-1 heads is one
  lower for even arrival slots while the age is small. Both ``mru_input``
  survivors change weights that the scheduler compares, so a weight contest
  could show them at the top; the bench's contests do not.

Release 1.3's unit bench of the bridge. The released unit bench runs on
release 1.1's bridge, and its even passes expect the acknowledge that
release 1.1's fault gives (runs/release_1.3.rst). Release 1.3's version of
it (eco/bench.patch), which ``make unit-tests`` runs on the change's
sources, models the group table as it is (an issued access kept through
data-path resets) and checks every operation for one acknowledge, given only
once a write has landed in every named partition. It drops the request in
each state of the bridge before a table write or read, changes
``GT_SELECT`` after the take, holds an abandoned access with a divider reset
while the next operation comes, and resets the core in each step of an
operation (668 operations). To reach the bridge's states it raises the next
request 1 to 3 cycles after a drop and during a divider reset, which the
real slave cannot, and pulses ``cfg_rst`` shorter than its minimum, which
the bridge uses only for error injection.

Checks seen to fail on a bad input
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - message
   * - release 1.3 bench (eco/bench.patch), ``reset_cfg_div``
     - release 1.2's bridge, with the ``ID`` revision at 03
     - ``BENCH FAIL cfg_rst_n alone 4 core cycles after a group-table write started waiting (alignment 0, strobe 1111, GT_SELECT 02): partition 0, which the write did not name, reads 24e5ae92, expected a63597a2``; the other groups one at a time in runs/release_1.3.rst
   * - release 1.3 unit bench of the bridge (``make unit-tests``, change's sources)
     - release 1.2's bridge; and release 1.3's with each of five edits: a request taken while answers are due, no exit on a fallen request in ``STATE_WAIT`` or in ``STATE_EXECUTE``, issuing with the live ``GT_SELECT``, the access issued again after a data-path reset
     - ``668 operations, 1185 errors`` (first ``divider reset after the issue, table write: partition 0 saw the access 2 times, expected 1``); the edits 118, 565, 50, 89 and 109 errors (for the live ``GT_SELECT``: ``GT_SELECT changed after the take of a table write: partition 0 saw the access 0 times, expected 1``)
   * - top bench ``reset_split`` with ``MRU_TB_RESET_SPLIT`` (``make unit-tests``, change's sources)
     - the bridge forming an operation's partitions from the live ``GT_SELECT`` (tests/units/split/live_select.patch)
     - ``partition 0, which the write did not name, reads a5fffffd, expected 5a000002``
   * - release 1.3 bench, ``reset_cfg_div``
     - release 1.3's bridge taking a request before every issued partition has answered; without the exit from ``STATE_WAIT`` on a fallen request
     - ``partition 1 reads 0f1e2d3c, expected 8696b5b4 as in partition 0, since the write lands in all of its partitions or none``; ``read of 934 ... returned 31d2e0f1, expected 1b2a3948``
   * - release 1.2 bench (eco/release_1.2/bench.patch)
     - the patched bench on the released RTL
     - ``BENCH FAIL read of 008 (STATUS) answered 10, expected 00`` (errors run) and ``read of 000 (ID) returned 4d525501, expected 4d525502`` (axi run); 9 of the 12 runs fail
   * - release 1.2 bench
     - copies of the patched bridge with ``STATUS`` bit 8 dropped, with sticky bits, sampled every 64 slots, and set 16 core cycles late
     - ``STATUS reads 000000ff, and the counters read just before it give 000001ff``; ``... give 000000f7``; ``STATUS reads 00000000, and the counters read just before it give 00000024``; ``STATUS reads 00000000 after LINK_ERRORS[0] read 00010000``
   * - patch finder's proof (``make eco-patch-test``)
     - a copy of ``eco/cone_patch.py`` that leaves the ends not proved equal out of the patch
     - ``test_rare_difference_is_copied`` fails (``y`` is not among the changed ends); the other two tests pass
   * - scan flush (scripts/sim/netlist_chains.tcl), spare flops
     - the partition's ECO database with ``spare_1_flop1/SE`` moved onto ``scan_en``
     - ``spare flop spare_1_flop1 has its SE on no tie-low``
   * - unit tests (``make unit-tests``)
     - a test mutant that changes only a comment, and one that no longer applies
     - ``FAIL zz_comment_only: mru_reset_sync_tb passes on the mutant``, ``UNIT TESTS FAIL: 2 failed``
   * - floorplan check (scripts/check_floorplan.tcl)
     - a copy of the placed partition with two link pins swapped
     - ``FAIL pin_order: link0_rx_data[4] (1.068) not east of link0_rx_data[3] (1.548)``
   * - floorplan check
     - a settings copy routing to M7
     - ``FAIL routing_layers: settings route up to M7``
   * - flow stage checks
     - a constraint naming a port that does not exist
     - ``port 'no_such_port' not found``
   * - flow stage checks
     - the group-table macro moved out of the core
     - the stage stops on the illegal macro
   * - flow stage checks
     - a tap's VDD disconnected
     - ``PHY_EDGE_ROW_0_Right_0/VDD is unconnected``
   * - flow stage checks, real
     - the partition SDC before ``port_index`` and ``datapath_flush`` had budgets
     - global placement stopped on unconstrained endpoints
   * - reference-model tests
     - model copies without the R2 rule, without the walker, and with the credit returned only for the first copy in staging
     - one, one and three failing tests
   * - bench
     - bench copies that do not rewrite the output-link field, use a wrong group-table lane, or allow one credit too few
     - the workload run fails with a matching message

The broken copies were made in build/ and are not committed.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 37174fe, with an empty HOME, passed
in 10 minutes of wall time (41 minutes of CPU): model tests 29 passed; bench
16 of 16 items; mutants 96.7% of the whole draw and 85% of control logic;
the partition through placement with its floorplan check (10 passed, 0
failed) on the global-placement and the placed database; ``--early`` PARTIAL
with lock, placement, exceptions, constrained and sdc passing on the placed
partition (9,047 timed endpoints) and exceptions, constrained and sdc
passing on the top's synthesized netlist. The early run on the top notes that
the partition has no Liberty yet, so paths into and out of it were not
judged there.

The same script on a fresh clone of commit 6d052d4 passed again in 12
minutes (``ci: 7 passed, 0 failed``), with mutants still passing both
draws.

``.ci/run`` on a fresh clone of commit 39302ef (the slot-phase RTL change,
the flow's scan-flop sizing and SS slew stage), with an empty HOME, printed
``ci: 8 of 8 steps passed``.

First full pass
---------------

Coverage, as ``signoff run --only coverage`` measures it over the twelve
runs, was 99.6% of lines and 98.2% of branches before this pass and is 99.8%
and 99.4% after it (commit 6151e7a); CI now runs it. The bench's AXI model
cleared whole counters on any write, where the specification clears only the
strobed bytes; it now follows the specification, and the runs ``axi``,
``errors`` and the three reset runs check byte clears, the class count's
saturation and group-table accesses met by each reset.

The partition's own sign-off draws its mutants in ``rtl/port`` and runs the
top's workload run on them. The first draw caught 20 of 30. The workload run
now checks, after its measured window, the credits of dropped cells, stored
tx credits, partial-strobe group-table writes to alternating partitions, and
a divider reset in full traffic; each check was seen to fail on its mutants,
and the draw now catches 29 of 30 and 20 of 20. The survivor, a group-table
write register held at its reset value, cannot reach an output because a
read carries zero strobes. The top's draw stays at 29 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan flush (``netsim-flush-port``)
     - routed partition netlist, 4 chains
     - pass: 888, 888, 886 and 1,082 flops, pattern and complement out after the chain length
   * - scan flush (``netsim-flush-top``)
     - placed and stitched top with four placed partitions
     - pass: 22 chains, 20,352 flops
   * - divider phase (``netsim-divider``)
     - the same netlists
     - pass: seven divider resets and six shifts with random chain contents, ``clk_cfg`` released at a+3 and every ``clk_cell`` at a+5
   * - four-state (``netsim-four-state``)
     - top RTL in Icarus
     - pass: 34 control outputs known in 366 cycles after reset
   * - four-state on netlists (``netsim-four-state-netlist``)
     - top synthesis netlist with the partitions' netlists
     - fail: ``scan_out`` is unknown in func mode, since each chain ends on a flop without reset where the RTL ties the port low
   * - gate-level simulation (sign-off ``gatesim``)
     - partition synthesis and final netlists, four starts each
     - pass

Negative tests, each seen to fail on its bad input: a cut chain and a flop
without its scan enable (scan flush), the divider-reset pin stage put on a
chain (divider phase: 2,429 errors), ``s_axi_bvalid`` without its reset
(four-state), and for the timing scripts a database without a tree, an
insertion limit of 20 ps, a crossing limit of 1 ps, a clock-path slew limit
of 5 ps, an SLVT limit of 0.1%, a utilization target of 40% and a missing
SPEF.

Weaknesses found and not closed: release 1.1's bridge reissues a
group-table access after a data-path reset, which no port shows, since the
table's access survives that reset (release 1.3's bridge no longer does);
the bench never runs scan mode, since no run may toggle
``scan_clk``; the netlist four-state run drives a fixed pattern on idle data
inputs, because the gates resolve no reconvergent unknown; the simulations
have no delays.

``.ci/run`` on a fresh clone of commit d6bd404, with an empty HOME, passed in
12 minutes of wall time (47 minutes of CPU), ``ci: 10 passed, 0 failed``:
coverage and mutants of the top, the partition through placement with its
floorplan check, the scan flush of the placed partition, the RTL four-state
run and the early runs of both levels. The first rehearsal, of commit
482d873, failed the top's early run on the derate override described in
the timing manual.

``.ci/run`` on fresh clones with an empty HOME, of commit 274dbf6 (14
minutes of wall time) and of commit 12edf79 (14.5 minutes), each ended
``ci: 8 of 8 steps passed``; CI now runs the flow's stages at 8 threads
(``FLOW_THREADS=8``), where ``make signoff`` runs them at 14. The same
rehearsal of commit 950c5ba took 11.6 minutes and ended ``ci: 8 of 8 steps
passed``.
The rehearsal of commit 2dea129 (a fresh clone, an empty HOME, beside the
release checkout's project checks) took about 12 minutes and ended ``ci: 8
of 8 steps passed``.
The rehearsal of commit 9e2e21d (a fresh clone, an empty HOME, beside the
release checkout's top stages and an experiment's detailed routing) took
15.7 minutes and ended ``ci: 8 of 8 steps passed``.

Release 1.2's bench
-------------------

The change's bench is ``eco/bench.patch`` on the released bench
(Interface manual, Registers, for what it checks). On the patched sources
(``make eco-sources``) ``signoff run signoff/mru_top_eco.toml --only
lock,design,bench`` passes 16 of 16 items (12 runs, 2.4 s of simulation in
all), coverage passes (99.8% of lines, 99.4% of branches) and mutants
passes (29 of 30, 17 of 20, the same four survivors as the released draw).
The draw holds no mutant of the new logic. The patched model's tests pass
(36, ``make eco-model-test``). The released bench, with the two checks of
Survivors and unit tests, passes on the released RTL (16 of 16), and the
released model's tests pass (29).

The two new checks of the released bench are: after a partition's first
``clk_cell`` edge in a cell reset, its links' ``tx_valid`` and rx credits
are 0 (the reset synchronizer's survivor of the second draw), and no write
address is taken while a write is held, with a master that offers its next
write's address as soon as the current one is taken (the slave's
``aw_full_next`` survivor). On scratch copies of the RTL with those
mutants, the first fails ``reset_cell`` and ``reset_min`` and the second
fails ``axi``.

The ``.ci/run`` rehearsal of commit 6a2b7ea (a fresh clone, an empty HOME,
beside the release checkout's ECO stages) ended ``ci: 13 of 13 steps
passed``.

