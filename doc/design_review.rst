Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding below gives
the failing case, its severity, the fix now in the specification and the
test or run that covers it. Rows R1 to R9 come from that review. Rows C1 to
C6 come from a second reading of the plan against the requirements, and rows
D1 to D4 from the implementation of the specification. Rows E1 to E6 come
from a review of one RTL change of the closure pass (commit 482409b: the
slot-phase counters beside the scheduler and in each input, and the
scheduler's registered class preference), made by a reviewer who had no
part in the change, from the specification and the RTL. Rows G1 to G5 come
from a review of the plan for release 1.2, a change made as an ECO on
release 1.1's routed databases. Rows H1 to H5 come from two reviews of the
configuration bridge's change in release 1.3, each by a reviewer who had no
part in it, from the specification, the RTL and simulations of the whole
top. The result of each covering test is in the runs table
(runs/runs.rst), for rows G1 to G5 in the release 1.2 record
(runs/release_1.2.rst), and for rows H1 to H5 in the release 1.3 record
(runs/release_1.3.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A staging credit spent at grant is freed only after landing, departure and a registered return, so it is reused four slots later and an output carries at most EGRESS_DEPTH / 4 copies per cell clock (750 per mille at depth 3).
     - serious
     - Egress returns a staging credit as soon as the copy is certain to leave within two ``clk_cell`` edges, which brings the loop L to 3 slots (Egress in the specification); ``EGRESS_DEPTH`` is at least L.
     - bench run ``test=workload`` (``link_rate_permille``); staging-overflow assertion in the egress, exercised by ``test=backpressure``; model scenario ``credit-loop``
   * - R2
     - Output 0 grants head P of input 0, input 0 accepts class 1, and in the second iteration output 0 grants P again, so R of input 1 waits and output 0 idles.
     - serious
     - In the second iteration an unmatched output grants only heads of unmatched inputs and, for a matched input, the head of its chosen class.
     - bench run ``test=r2``; model scenario ``r2``
   * - R3
     - With full queues and no class credit at the link, a core reset alone empties the queues without a drop, so no credit ever returns.
     - serious
     - Each partition keeps the outstanding rx credits per class on ``clk_cell``, outside the core reset, and returns all of them after the reset.
     - bench run ``test=reset_core``; model scenario ``resets``
   * - R4
     - With the divider-reset pipeline on the scan chains, chain data left after shift can release one divider two core cycles late.
     - serious
     - Divider counters, the slot-phase counter and the divider-reset pipeline stay off the chains, with ``scan_mode`` forced into the pipeline's first stage.
     - ``make netsim-divider``: the stitched top with the four partitions' netlists, 22 chains, seven divider resets and six shifts with random chain contents, all five dividers released on the specified edges and, since commit 482409b, every slot-phase counter of the top in step with ``u_slot_phase`` (passes on the placed levels; its negative test puts the pin stage on a chain and fails); scan swap exclusion list in the flow
   * - R5
     - The stock tree builder balances gated branches coarsely, which can break the 100 ps crossing-arrival limit; in shift, OpenSTA passes no clock through a gate whose test enable is 1, so the flow repairs no hold on hops into gated branches.
     - serious
     - Crossing arrivals are measured after every tree build and gated branches are balanced by hand where they miss; the flow SDC leaves ``scan_en`` and ``scan_mode`` free; chains are stitched by clock branch with lockup latches.
     - ``make timing-clocks`` after every tree: the routed partition's clk_core and clk_cell registers arrive within 74 ps of each other at SS and 47 ps at FF, so no branch needed balancing by hand; sign-off in shift mode on the routed partition (run port-r1) finds 286 hold misses at FF on the link inputs, whose shift budgets count from the scan clock's earlier mean arrival (then listed in signoff/pending; closed since: both levels meet shift hold at SS, TT and FF in run full-531c6c9)
   * - R6
     - With an age shift of 9 and an output withheld for 4,200 slots, a head's 12-bit age wraps to weight 0 and younger cells overtake it.
     - moderate
     - The age shift is at most 8 (``AGE_SHIFT`` stores larger values as 8), and a walker marks entries older than 2,048 slots as aged, with weight 7.
     - bench run ``test=age_wrap``; bench run ``test=axi`` (saturation); model scenario ``r6``
   * - R7
     - Setting the depth from the synthesized count overshoots 121,000 instances, because placement, tree and hold buffers add 5 to 10%.
     - moderate
     - The depth is set from the first synthesis scaled by the growth seen at the first placement, and never below L.
     - cell-count record of the first synthesis and placement in runs/
   * - R8
     - Because ``clk_cfg`` arrives by 420 ps and a crossing allows 100 ps, the AXI bridge's ``clk_core`` flops must arrive by 520 ps, and a long trunk leaves little for each partition's tree.
     - moderate
     - Every ``clk_core`` flop targets 420 to 520 ps; a partition's own insertion is held to 220 ps at SS.
     - ``make timing-clocks``: the routed partition's own insertion is 239 ps (clk_core) and 290 ps (clk_cell) at SS, over the 220 ps (run port-r1, listed as a miss); at the top's first tree the bridge registers arrive by 252 ps and clk_cfg by 244 ps
   * - R9
     - The keep-out leaves partition 3 only 44 to 52 um of strip for four SRAMs, two channels, the ``clk_core`` pin and the clock mux.
     - moderate
     - Partition 3's SRAM group is drawn on its own with channels of about 8 um, and a cell-free column beside the keep-out holds the pin and the mux.
     - the top's floorplan script and its checks of the keep-out and the configuration cells' position; committed floorplan picture (runs/mru_top_place.png); the floorplan check script holds the keep-out for the top but has not been run on it yet
   * - C1
     - The class comes only from the header and is used before the CRC verdict, so a flipped class bit writes over a live cell of the other class and returns a credit of the wrong class.
     - serious
     - The class is carried outside the cell as ``rx_valid[1:0]``, one bit per class, and sets the slot, queue and credit; a cell whose header class disagrees is dropped as a class error. A cell arriving into a full queue writes nothing.
     - bench run ``test=errors`` (class mismatch, both valid bits)
   * - C2
     - A cell reset alone restarts the link layer at 16 credits while the queues on ``clk_core`` keep their cells, so the link can overwrite stored cells and later receives credits it is not owed.
     - serious
     - A cell reset also holds the whole data path of both levels in reset (``cell_flush``), and the link layer sends its first cell no earlier than the fifth cell clock after ``cell_rst_n`` rises, after the flush has ended.
     - bench run ``test=reset_cell``
   * - C3
     - The neighbours cannot know the phase of the divided clocks, so a link layer whose cell edge is three core cycles off tears every cell while timing, which assumes aligned edges, signs off clean.
     - serious
     - ``cell_phase[3:0]`` and ``cfg_phase``, registered on ``clk_core``, mark the core edge of each divided edge; the bench's link and AXI models follow them.
     - bench run ``test=phase``; every bench run follows the phase outputs
   * - C4
     - A cell of a group with no member on these links is committed with residue 0, never requests, and blocks its class queue for good.
     - serious
     - A cell with fanout 0 is dropped at commit without an error count, and its class credit is returned.
     - bench run ``test=errors``
   * - C5
     - A core reset alone cancels a staged copy together with its reserved tx credit, so each such reset loses a credit and the output eventually stops.
     - serious
     - The tx credit count is kept on ``clk_cell`` outside the core reset and falls only when a copy enters the tx register; a core reset cancels reservations without consuming credits.
     - bench run ``test=reset_core``
   * - C6
     - With a minimum input delay of 0.0 ns from the clock at the pin, each of the 2,048 link data inputs would need 0.4 to 0.5 ns of hold delay.
     - none as stated
     - The port budgets count from the mean clock arrival at the port registers (the specification's port-budget rule), not from the pin, so the clock insertion does not enter the hold requirement. The remaining need is the spread of register arrivals around the mean.
     - run port-r1: in func mode the routed partition's hold holds at every corner (+2 ps at FF) after 2,513 hold buffers over the whole partition, most of them one HB4 delay cell on a link input against the spread of about 40 ps around the mean; in shift mode 286 link inputs missed by up to 17 ps at FF (then in signoff/pending; closed since: shift hold passes at every corner in run full-531c6c9)
   * - D1
     - The egress writes the global output link number into the header, but the four partitions are one master with no parameter, so none knows its own number.
     - serious
     - The partition has a static input ``port_index[1:0]``, tied to its number at the top.
     - bench run ``test=workload`` (header check on every copy)
   * - D2
     - A divider reset alone stops ``clk_cell``, so copies whose staging credits were returned on the promise of leaving within two cell edges stay in staging while new copies land.
     - serious
     - A divider reset also holds the data path of both levels in reset, as a core reset does, with the same credit return.
     - bench run ``test=reset_cfg_div``
   * - D3
     - The link layer and the MRU synchronize ``cell_rst_n`` separately, so a link that leaves reset one cell clock earlier can send into a partition still in reset and lose the credit.
     - moderate
     - The MRU accepts cells sent from the fourth cell clock after ``cell_rst_n`` rises, and the link layer must wait until the fifth (integration rule in the interface manual), which leaves one cell clock for the synchronizers to differ.
     - bench run ``test=reset_cell`` and ``test=reset_min``
   * - D4
     - The group-table SRAM has no byte mask, so a write with partial strobes would clear the other groups of the word.
     - moderate
     - A configuration write reads the word in c2 and writes it back merged under the strobes in c3.
     - bench run ``test=axi``
   * - E1
     - ``u_slot_phase`` now drives only the bridge's ``SLOT`` counter, and the bench reads ``SLOT`` with a tolerance of four cell clocks, so a fault that shifts that counter by one to three core cycles, or makes it count down, leaves every bench run passing (bench runs with the bridge's phase offset by 1 and by 2 both passed).
     - minor
     - None in the design: the counter is as specified. The mutants of that counter that stay alive are listed as survivors in the verification record until the bench observes the core cycle in which ``SLOT`` advances.
     - mutants run of the top (verification record, Slot-phase counters)
   * - E2
     - The netlist divider check probed only ``u_slot_phase``, so nothing showed that the nine counters that time the data path are in phase after a divider reset or a scan shift.
     - minor
     - The divider check probes every slot-phase counter of the top and compares each with ``u_slot_phase`` at every core edge it checks.
     - ``make netsim-divider``; negative test ``netsim-divider-phase-copy`` (bit 0 of input 3's counter held constant) must fail
   * - E3
     - The reset of the registered preference is never observed: the grant registers clear on the same edge, so nothing reads the preference before it reloads, and mutants of that reset are equivalent.
     - minor
     - None: the register clears with the data path, as the specification states, and any survivor of that reset is listed as equivalent.
     - mutants run of the top
   * - E4
     - The specification said that the assertions check "in every simulation" (the netlist simulations carry none), claimed without exception that the ends of c0 and c2 change no weight or class bit (a data-path reset does), and still named one slot-phase counter in the levels table.
     - minor
     - Corrected in the specification (Dividers, Scheduler, Levels).
     - this review
   * - E5
     - The two new assertions had been seen only to pass.
     - minor
     - Bench runs on two bad copies of the RTL: the preference loaded only in c2 fired the scheduler's assertion in all 12 runs, and input 3's counter without its divider reset fired the top's assertion in all 12 runs (verification record).
     - those two runs
   * - E6
     - The registered preference is right only while no accept output is used in c0 or c2; a later change that used one there would read a stale preference, and the assertion checks only c1 and c3.
     - none today
     - The comment at the register states the condition.
     - none
   * - G1
     - The patch was limited to the read-data registers. Word 2 (0x008) goes to no target in the AXI slave's decode, which answers SLVERR at once and never requests the bridge, so a ``STATUS`` read would still return SLVERR, and equivalence against the new netlist would fail on the response, valid, busy and request registers.
     - serious
     - The patch is the cones of every register whose next state differs between release 1.1's synthesized netlist and the new one, listed by comparing the two first (``eco/cone_patch.py``): 94 register inputs found by random patterns, the AXI slave's read data, responses, valid, busy, request and request fields, and the bridge's read data bits 0 to 8, and every other end that differs in structure and whose next state a SAT sweep does not prove equal (one, ``u_axi.s_axi_bresp[0]``, which random patterns alone missed in run eco-1.2).
     - the ECO configuration's ``equiv`` and ``rtl`` groups; the patched bench's ``axi`` run, which reads ``STATUS`` with OKAY and writes it with OKAY and no effect; ``make eco-patch-test``, whose first test fails with the proof's ends left out of the patch
   * - G2
     - With the new RTL in ``rtl/`` and ``[frozen]`` in the released configurations, the released bench fails (it expects SLVERR at 0x008), the base can only be built from history that a shallow checkout lacks, and release 1.1 can no longer be signed off.
     - serious
     - ``rtl/``, ``tb/`` and the released configurations stay; the RTL and bench changes are patches in ``eco/``, applied to a copy under ``build/eco/src``; each level has its own ECO configuration with the same locked limits.
     - CI runs the released bench and the patched bench (``bench``, ``eco-bench``); ``make signoff`` signs off the released and the ECO configurations
   * - G3
     - Spare flops with their clock pins tied low are unclocked registers to the timing checks, and the top's ``clock_tree`` keep counts every added flop, while only the partition listed its spares under ``except``.
     - serious
     - Each spare flop is clocked from the nearest ``clk_core`` leaf net; every spare at both levels is listed under ``except``.
     - the ECO configurations' ``constrained``, ``clocks`` and ``frozen`` groups at both levels
   * - G4
     - Running the existing ECO rounds again on the finished database repairs to margins on patched wires (the one earlier run of that stalled at 49 routing violations) and lets resized base cells move, which ``[frozen]`` placement forbids.
     - serious
     - One round after the patch: hold at FF in func and in shift, electrical and setup repair at SS on the patch's nets only with the base cells dont_touch, one patch routing with the DRT-1231 retry (``flow/eco/round.tcl``).
     - the frozen figures (cells moved 0) and the patch routing's violations by pass in the release 1.2 record
   * - G5
     - Release 1.1's sequential steps already take about seven hours, and the plan added all three ECO rounds and a second top sign-off in series, so a clean build of base and change cannot finish in one eight-hour session.
     - serious
     - A single short round; the partition's spare stages and sign-off run beside the top's ECO stages (``make signoff-change``); a clean build resumes by the stages' content stamps.
     - the stage times of the ECO stages in the release 1.2 record, and run signoff-1.2 (``make signoff`` in a clean checkout, the change stages built again from release 1.1's databases)
   * - H1
     - A first version cleared the bridge's ``pending`` on any data-path reset. A divider reset only holds the slot phase, so an issued access stays pending in the group table. With ``div_rst_n`` pulsed low for 8 core cycles and high for 1, a configuration reset abandoned a write, the slave's next read was issued in a gap, and the write's late answer was taken as the read's (``quick read of word 0x30 answered 11000021 expected 33000030``), or the read overwrote the pending write in one partition (``write landed in 1 of 2 named partitions``).
     - serious
     - The bridge keeps ``pending`` through data-path resets, since only the core reset, which also resets the bridge, clears an issued access in a partition. In idle it counts the answers still due and takes no new request until all have come. It no longer issues an access again after a data-path reset.
     - the second review's chopped divider-reset modes (768 and 255 cases a gap length, 0 failures); the bench's ``reset_cfg_div`` run and release 1.3's unit bench of the bridge, whose late-answer passes fail on a bridge that takes a request while answers are due (runs/verification.rst)
   * - H2
     - A first version used the asynchronously asserted ``cfg_sync_rst`` in the next-state logic of several flops. At an edge that the assertion meets, they can take different decisions: the state machine in idle with ``acknowledge`` left at 1, after which the slave never raises a request again until a core reset, or a write issued to some of its partitions only.
     - serious
     - The state machine ends an operation on the fall of the slave's request, a ``clk_cfg`` register timed into ``clk_core``, and does not read ``cfg_sync_rst``, which now reaches only ``ECC_INJECT`` and its offer, registers that it clears whole.
     - the second review's split-outcome mode (0 failures); the bench's ``reset_cfg_div`` run
   * - H3
     - A first version's documents said that the bridge issues an abandoned write again after a data-path reset, which it did not, and kept ``ID`` at 0x4D525502.
     - minor
     - The specification (Resets, Minimum lengths) and the interface manual (Registers, Simultaneous requests) describe the bridge as it is, and ``ID`` reads 0x4D525503.
     - the second review's reading of the documents against the RTL
   * - H4
     - The slave takes ``cfg_sync_rst_n`` as a synchronous reset on every register. Where its asynchronous assertion meets a ``clk_cfg`` edge, ``GT_SELECT`` can take the reset at that edge and ``request`` not, while the slave starts an operation there. If a divider reset then stops ``clk_cfg``, the request stays high, the bridge takes the operation with ``GT_SELECT`` at 0x0F and issues a write to every partition after the dividers restart (forced in simulation: 9 of 525 write cases, partitions 1 and 3 changed under ``GT_SELECT`` 0x25).
     - serious
     - The bridge keeps a copy of ``GT_SELECT`` on six ``clk_core`` registers without reset, loaded at every core edge while the slave's request is low and held while it is high, and takes an operation's partitions and read partition from the copy (release 1.3's RTL patch; Specification, Resets, Minimum lengths). The ECO's patch stage makes the six registers and clocks each from the nearest ``clk_core`` leaf (run eco-1.3c); they join no scan chain.
     - the second review's uneven-reset mode (the 9 failing cases, and the same timing without the split passing); the top bench's ``reset_split`` run, which forces the split on the RTL and fails on the bridge that reads the live ``GT_SELECT`` (``make unit-tests``)
   * - H5
     - A counter clear that the bridge takes at the ``clk_cfg`` edge at which the slave resets is executed one core edge later, with the request already low.
     - none
     - The clear lands within the reset that abandons it and never after, which the specification allows for an abandoned operation.
     - the second review's abandoned-clear cases (16 and 256 cases)
