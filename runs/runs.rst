Runs
====

Each row is one run that decided something. Up to placement, timing is
setup at SS (0.63 V, 100 C) with 5% OCV, ideal clocks and placement
parasitics, as the flow's stage report gives it. From the first pass on, a
routed run's figures are sign-off's (both modes, SS, TT and FF, extracted
parasitics) and an unrouted run's are the flow's at the stage reached. SRAM
timing rests on typical-only views with a 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS / TNS (ps)
     - worst slack clk_core (ps)
     - hold
     - overflow
     - DRC
     - cells (placed, no taps)
     - cell area (um2)
   * - port-d3
     - 7770778
     - mru_port
     - placement, chains stitched
     - 0 / 0
     - +104
     - not run
     - not run
     - not run
     - 16,707
     - 2,877
   * - port-d4
     - 079ae8e
     - mru_port
     - placement, chains stitched
     - 0 / 0
     - +127
     - not run
     - not run
     - not run
     - 19,368
     - 3,269
   * - top-place-standin
     - cde17d6
     - mru_top
     - placement, on a stand-in partition outline (71.3 x 72.4 um, no Liberty)
     - 0 / 0
     - +3
     - not run
     - not run
     - not run
     - 45,526
     - 5,690
   * - top-place
     - 2e593e3
     - mru_top
     - placement, on the placed depth-4 partition's LEF and SS Liberty
     - 0 / 0
     - +4.5
     - not run
     - not run
     - not run
     - 44,953
     - 5,639
   * - port-r1
     - 57a2a2b (flow), 6151e7a (bench)
     - mru_port
     - routed, GDS, views, sign-off OPEN
     - -30 / -30, func SS (sign-off)
     - +129 at FF, -30 at SS (one scan-port path)
     - func +2 at FF; shift -17 at FF (286 endpoints)
     - 0 at a 0.18 adjustment
     - 0 router, 0 deck (36 of 64 windows)
     - 22,978
     - 3,675
   * - top-r1
     - 70539aa
     - mru_top
     - clock tree and hold repair; global route stopped
     - -10 (scan ports into the partitions)
     - +3.6 at placement
     - met in the flow at SS and FF (4,296 hold buffers)
     - 20,219 after three iterations (diagnostic run)
     - not run
     - 45,050
     - 6,037
   * - top-r2
     - 6151e7a
     - mru_top
     - outline from 52% of the measured area; clock tree and hold repair; global route stopped after 20 of 50 iterations
     - -145 (scan_en into the partitions)
     - +5.5 at placement
     - met in the flow at SS and FF (3,823 hold buffers)
     - 3,870 after three iterations (diagnostic run)
     - not run
     - 44,434
     - 5,988
   * - top-r4
     - 5dfe4de
     - mru_top
     - second outline, scheduler without a region; clock tree, hold repair, global route with no overflow
     - -134 / 92 endpoints at SS, all of the worst five from scan_en and scan_in into the partitions (flow SDC)
     - +53 functional at placement
     - met in the flow at SS and FF (3,719 hold buffers)
     - 0
     - not run (detailed routing not started)
     - 44,432
     - 6,004
   * - release-4cf440a (port-r1 again, top-r5)
     - 4cf440a
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, sign-off of both, project checks
     - partition -30 at SS (as port-r1); top -101 / 100 endpoints at SS in the flow SDC, -72.8 / 95 at sign-off
     - partition as port-r1; top -72.8 func SS at sign-off
     - partition as port-r1; top func FF -28 ps (50 endpoints), shift FF -40 ps (421) at sign-off
     - 0
     - 0 router violations at both levels; top deck: GDS cells differ from the database, front-end violations
     - 22,978 and 44,432
     - 3,674.8 and 6,004
   * - port-eco1
     - working tree after 4cf440a
     - mru_port
     - ECO rounds on port-r1's routed database (func SS, shift FF, func FF); the final full reroute stopped
     - before the rounds -30.4 at SS, as sign-off; after round 1 +51 (changed nets without wires)
     - n/a
     - shift FF before -31.2 ps (299 endpoints): 655 delay cells; func FF before -14.9 ps (238): 868 more
     - 404 (M3 138, M5 266) on a fresh global route of the changed database
     - not routed
     - 24,583 (1,605 new or resized)
     - not measured
   * - top-r5-gds
     - 71fe29b (GDS stage)
     - mru_top
     - top-r5's database streamed again with every flavour's LEF; sign-off's drc and lvs alone
     - as top-r5
     - as top-r5
     - as top-r5
     - as top-r5
     - 0 cells away from their place (80,318 before); deck: no rule beyond a stock block's; LVS 6 of 7, two n-wells without a tap
     - as top-r5
     - as top-r5
   * - rtl-packed
     - 8973f89
     - mru_top
     - synthesis of the RTL with packed bridge counters, linked at the floorplan; sign-off's rtl check alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (rtl: 7 of 7 items, 157 of 23,381 points on random runs)
     - 34,231 at the floorplan
     - not measured
   * - port-r2
     - 5550219 (flow), 9d56a79 (bench, configuration)
     - mru_port
     - routed, GDS, views; sign-off: 25 checks pass, slack, electrical and record open
     - +11.3 at SS (sign-off)
     - +11.3 at SS, +203 at FF
     - func and shift -2.7 at FF (2 endpoints), +12.6 at SS
     - 0 at a 0.18 adjustment, M3 80.0%
     - 0 router, 0 deck
     - 23,176
     - 3,694
   * - port-r2-hold
     - 4509dfe (stage script)
     - mru_port
     - the stage after global route on port-r2's global route: fresh global route, FF hold repair, port buffers
     - n/a
     - FF setup +94.9 (flow)
     - FF +14.4 (flow), 393 endpoints inside the margin before
     - not reported
     - not routed
     - 23,690 with 3 port buffers
     - 3,771
   * - top-clk1
     - working tree before 9d56a79
     - mru_top
     - the release's placed top through the tree and repair stages with the trunk and memory buffers
     - -13.8 at 6_2 (flow)
     - n/a
     - met in the flow (476 hold buffers at SS, 2,708 at FF)
     - not run
     - not run
     - 43,735 at 6_3
     - 5,916
   * - top-r6
     - 3534963
     - mru_top
     - on port-r1's views: routed, GDS; sign-off (see closure.rst)
     - -35.4 / 24 endpoints at SS (sign-off)
     - -35.4 at SS
     - func and shift -23.0 at FF (9 endpoints)
     - 0
     - 0 router violations
     - 45,304 after global route
     - 6,071
   * - top-r7
     - 9d56a79
     - mru_top
     - on port-r2's views, new clock structure: tree, shift-mode hold, global route, FF hold after global route; detailed routing not finished in this pass
     - -165 at global route, all from scan_en and scan_in into the partitions (flow SDC)
     - not measured
     - FF +9.7 at global route (flow), 370 hold buffers there
     - 0, M3 38.5%
     - not routed
     - 42,849 after the FF hold stage
     - 5,844
   * - full-d2b98da
     - d2b98da
     - mru_port
     - ``make signoff`` on a clean checkout: routed, signed off (FAIL on slew, and on two pending rows that nothing fails under)
     - setup +7.6 / 0 at SS (sign-off)
     - +7.6
     - +12.1 func FF, +3.5 shift FF
     - 0
     - 0 router violations, 0 deck violations, LVS pass
     - 23,690 (sign-off's placed cells)
     - 3,747
   * - full-d2b98da
     - d2b98da
     - mru_top
     - the same run: through the FF hold stage after global route; detailed routing killed for memory after 2,230 s
     - func SS setup -39.0 / -677.2 in the estimate of ``make mru_top-func-setup``
     - -39.0 (estimate)
     - FF +9.6 (flow)
     - 0
     - not routed
     - 43,677 after the FF hold stage
     - 5,950
   * - top-r8
     - 482409b
     - mru_top
     - the RTL of the slot-phase counters and registered class preference on d2b98da's flow and port-r2's views, through the FF hold stage after global route; its detailed routing was stopped for the partition's run port-r3
     - func SS setup -9.3 / -9.3 in the estimate of ``make mru_top-func-setup`` (top-r7: -104.0 / -3,209.7)
     - -9.3 (estimate)
     - FF +10.0 (flow)
     - 0
     - not routed
     - 42,458 after the FF hold stage
     - 5,796
   * - top-r9
     - 482409b with two flow changes of 939718c: scan-flop sizing and the 60 ps margin (not the SS slew stage)
     - mru_top
     - as top-r8, then detailed routing and extraction (10,616 s at 4 threads); sign-off's slack and electrical groups on port-r2's views (its clocks group had not finished when recorded)
     - func SS setup -57.1 / -3,236 at SS (sign-off, 121 endpoints); -12.4 / -85.0 in the estimate before routing
     - -57.1
     - met in both modes at every corner (sign-off)
     - 0
     - 0 router violations
     - 42,408 after the FF hold stage
     - 5,797
   * - port-r3
     - 939718c
     - mru_port
     - routed and signed off (8,008 s of detailed routing at 4 threads)
     - setup -18.7 / -80.9 at SS (sign-off, 10 endpoints, ``cfg_request`` into the group table's write strobes)
     - -18.7
     - met in both modes at every corner (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 23,658 (sign-off's placed cells)
     - 3,762
   * - eco-patch1
     - 1d62caa's ECO rounds before the extraction was moved to a session of its own
     - both
     - ECO rounds on copies of port-r3's and top-r9's routed databases; the patch routing stopped in its first sweep
     - before the rounds as port-r3 and top-r9 (the rounds' extraction equals sign-off)
     - n/a
     - n/a
     - n/a
     - 546,943 (partition, 70% of the first sweep) and 2,084,551 (top, 90%): the extraction had dropped the router's patches
     - n/a
     - n/a
   * - top-r10
     - the ECO rounds with the extraction apart, before the placement estimates and the kept registers (flow of 1a34158 otherwise), on top-r9's routed database and port-r2's views
     - mru_top
     - four ECO rounds (func SS, shift FF, func FF with patch routing, func SS slew with patch routing), final, GDS, full sign-off twice (after the third round, and as top-r10b after the fourth); project scripts after the third
     - setup met at SS (+9.8 ps at sign-off; top-r9 -57.1)
     - +9.8
     - met in both modes at every corner (sign-off)
     - 0
     - 0 router violations after each patch routing (45 and about 30 minutes at 7 threads); DRC and LVS pass
     - 42,458 plus 250 changed by the rounds
     - 5,684 (sign-off)
   * - port-r4
     - the ECO rounds with the extraction apart, registers resizable
     - mru_port
     - ECO rounds on port-r3's routed database; patch routing stopped after its fifth pass at 8,596 violations
     - setup +16.7 after the func SS round (round's timing)
     - n/a
     - shift FF -16.8 ps on 213 endpoints after the first round, 975 delay cells added
     - n/a
     - not routed
     - 23,658 plus 1,208 changed
     - n/a
   * - port-r5
     - as port-r4, registers keep their masters
     - mru_port
     - ECO rounds to the shift round; stopped to probe the shift round's timing
     - setup +16.7 after the func SS round
     - n/a
     - shift FF -19.1 ps on 177 endpoints, all behind nets without wires; +7.5 ps with placement estimates for them (probe)
     - n/a
     - not routed
     - 23,658 plus 1,075 changed
     - n/a
   * - port-r6
     - 1a34158's ECO rounds on port-r3's routed database
     - mru_port
     - func SS, shift FF and func FF rounds; patch routing stopped after its fifth pass
     - setup +16.7 after the func SS round (round's timing)
     - n/a
     - shift FF +7.5 before the shift round (placement estimates for nets without wires)
     - n/a
     - 38,289 after the first pass, 6,514 after the fifth; not routed
     - 23,658 plus 311 changed
     - n/a
   * - port-r7
     - 4496737 with a setup repair in the slew stage (not kept)
     - mru_port
     - the slew stage on port-r3's FF hold stage; func setup estimate of both slew-stage databases
     - func SS estimate -29.1 / -178.4 (port-r3's stage: -29.0 / -172.2)
     - -29.1 (estimate)
     - SS +29.1 (flow)
     - n/a
     - not routed
     - 23,759
     - 3,801
   * - top-clkcfg1
     - 1a34158 with the cfg clock gate on the register tree's root net in place of its second level
     - mru_top
     - clock tree stage on top-r9's placement; project clock script on the tree database (placement estimates): clk_cfg insertion 220.6 ps against 269.3 ps with the gate on the second level (same estimate), crossing arrivals 53.4 / 56.2 ps against 2.8 / 5.7 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - port-r8
     - 1178289's ECO rounds with ``reroute`` last, on the release run's routed partition
     - mru_port
     - func SS, shift FF and func FF rounds; every net routed in detail again along the kept guides; stopped in the fourth pass
     - setup +16.7 after the func SS round (round's timing)
     - n/a
     - FF +15.0 after the func FF round (round's timing)
     - n/a
     - 30,534 after the first pass, 12,399 after the third; not routed
     - 23,658 plus 311 changed
     - n/a
   * - port-r9
     - 1178289's ECO rounds with ``route`` in the func FF round, on port-r8's shift round
     - mru_port
     - every wire removed, fresh global route (0 overflow, 57.5% of capacity), detailed routing in 13 passes (16,234 after the first, 84 minutes at 6 threads beside other runs), final stage, GDS; sign-off OPEN on slew only
     - func SS setup +17.3 (sign-off; the release run's partition: -18.7 on 10 endpoints)
     - +17.3
     - +6.4 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations; deck and LVS pass; slew 94 pins over at SS, worst 0.414 ns (release run: 71, 0.469 ns)
     - 23,658 plus 311 changed
     - 3,788
   * - port-r9b
     - 1178289's rounds: a fourth round (func SS, electrical repair, patch routing) on port-r9
     - mru_port
     - 226 nets changed, patch routing of 511 nets clean in about 80 minutes beside other runs; final stage, GDS, sign-off
     - func SS setup met (sign-off)
     - met
     - FF -4.6 ps on 2 endpoints in func and shift (miss; no hold round after the fourth)
     - 0
     - 0 router violations; slew 17 pins over at SS, worst 0.364 ns at scan_out_gate_3/B
     - 23,658 plus 421 changed
     - n/a
   * - full-ce8cae4
     - ce8cae4 (``make signoff`` of a clean checkout, begun at 12edf79 and resumed; runs/closure.rst)
     - mru_port
     - GDS and views; sign-off OPEN (slack, electrical; record written)
     - func SS setup -18.7 on 10 endpoints (sign-off), as port-r3
     - -18.7
     - +5.2 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations; deck and LVS pass; slew 71 pins over at SS
     - 23,658
     - 3,762
   * - full-ce8cae4
     - ce8cae4, as above
     - mru_top
     - GDS after four ECO rounds; sign-off FAIL (setup, electrical)
     - func SS setup -281.8 on 14 endpoints (sign-off; +14.4 after the first ECO round)
     - -281.8
     - see runs/closure.rst
     - 0
     - 0 router violations; slew 77 pins over at SS, worst 1.572 ns
     - 42,769
     - 5,840 with taps
   * - top-grt1
     - 3684135 with variations of the ECO rounds' incremental global route
     - mru_top
     - the first ECO round (func SS) six times on full-ce8cae4's routed database; global route of the changed nets measured against their pins' box (runs/closure.rst)
     - setup +14.4 after the round (round's timing, each variation)
     - n/a
     - n/a
     - 206 nets over 15 um outside their pins' box (155 before the round); 155 with ``-infinite_cap`` at the start
     - not routed
     - 42,481 plus 96 changed
     - n/a
   * - top-clkcfg2
     - 3684135 with the clk_cfg gate on a clock buffer of its own
     - mru_top
     - tree stage on the release run's placement (estimate); then the same change as an ECO on full-ce8cae4's routed database, patch routing of 3 nets (clean), final stage, project clock script
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations; clk_cfg insertion 471.9 ps (430.8 before), chip clk_core skew 128.4 ps: worse, with the trunk net routed again
     - n/a
     - n/a
   * - port-r9c
     - 1178289's rounds: a func FF hold round and a func SS electrical round with patch routing on port-r9b
     - mru_port
     - 65 hold cells, 21 buffers, patch routing of 177 nets clean; final stage, GDS, sign-off (OPEN on electrical; FAIL only from the experiment's stale pending setup row)
     - func SS setup +17.0 (sign-off)
     - +17.0
     - +4.3 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations; deck and LVS pass; slew 14 pins over at SS (worst 0.366 ns, the scan_mode port buffer's net) and 2 at TT
     - 23,658 plus 509 changed
     - 3,804
   * - full-726af1e
     - 726af1e (full-ce8cae4's clean checkout and build, brought to 726af1e; runs/closure.rst)
     - mru_top
     - the four ECO rounds again; the fourth round's patch routing stalled at 49 violations and was stopped
     - setup +17.1 before the fourth round (round's timing; full-ce8cae4: -326.0)
     - +17.1
     - n/a
     - n/a
     - func FF round's patch routing clean in 17 passes; fourth round's not routed
     - 42,481 plus 379 changed
     - n/a
   * - top-r11
     - 726af1e's chain to the func FF round (full-726af1e's database), final stage and GDS in an experiment's checkout
     - mru_top
     - sign-off: every group passes but levels and record (and the two pending rows with nothing under them); project timing scripts
     - func SS setup +17.1 (sign-off)
     - +17.1
     - +7.5 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations; deck and LVS pass; slew 0 pins over
     - 42,764
     - 5,840 with taps
   * - port-r10
     - 726af1e with the next run's partition chain (fresh routing in the func FF round, two electrical rounds and a hold round after it, constant ports released for the electrical repair), on the release run's routed partition
     - mru_port
     - six rounds, two patch routings clean; final stage, GDS, sign-off (OPEN on electrical; FAIL only from the experiment's stale pending setup row and record)
     - func SS setup +12.7 (sign-off)
     - +12.7
     - +14.9 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations; deck and LVS pass; slew 4 pins over at SS (worst 0.338 ns), 0 at TT
     - 23,658 plus 393 changed
     - 3,793
   * - full-0153951
     - 0153951 (the same checkout and build as full-726af1e, the chain ending at the func FF round)
     - mru_top
     - final stage, GDS, sign-off of both levels; top SIGNOFF OPEN (levels, record); project checks stopped by the end of the working session inside the timing check, after its clock part (clk_cfg 428.8 ps), cells part (54.22%) and flat func SS and FF (pass)
     - func SS setup +17.1 (sign-off)
     - +17.1
     - +7.5 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations; deck and LVS pass; slew 0 pins over
     - 42,764
     - 5,840 with taps
   * - port-r10c
     - fce1910's last electrical round on port-r10's 7_7_eco (experiment checkout)
     - mru_port
     - ECO round with patch routing, final stage, GDS; sign-off stopped at the netlist (a name starting with a digit)
     - func SS setup +12.6 (round's own timing)
     - +12.6
     - n/a
     - n/a
     - 0 router violations; 0 electrical misses on the round's timing (4 before)
     - n/a
     - n/a
   * - port-r10d
     - port-r10c with the buffer renamed as cd83ea4 names it
     - mru_port
     - final stage, GDS, sign-off: every group passes but slack and electrical (nothing under their pending rows) and record
     - func SS setup +12.7 (sign-off)
     - +12.7
     - +14.9 worst, every mode and corner (sign-off)
     - 0
     - deck and LVS pass; slew 0 pins over at SS, TT and FF
     - n/a
     - 3,793
   * - top-clkcfg3
     - fce1910 with the clk_cfg gate on a BUFx6f of its own on the trunk (experiment checkout)
     - mru_top
     - tree stage to global route on top-r11's placement; project clock script on global-route parasitics
     - func SS setup -134.3 (estimate; -127.4 for the chain's own database)
     - n/a
     - n/a
     - 0
     - not routed; clk_cfg 470.3 ps against 449.8 ps for the chain's database on the same estimate: worse
     - n/a
     - n/a
   * - top-trunk1
     - 0153951's routed top (top-r11) with trunk buffers resized or trunk resistance halved in its extracted parasitics; then 6b60fcd's tree stage to global route on top-r11's placement
     - mru_top
     - project clock script on extracted wires: clk_cfg 433.5 / 436.3 / 442.9 ps with larger buffers, 398.5 ps with the trunk's resistance halved (428.8 as routed); tree stage to global route with the trunk rule
     - func SS setup -159.5 at global route (estimate)
     - n/a
     - n/a
     - 0
     - detailed routing stopped at 28 to 41 violations after 18 passes, every one of the last report's 31 on the rule's nets (24 rect-only at vias on M4/M5, 7 spacings to supply shapes on M4): rule taken out (0f855e6)
     - n/a
     - n/a
   * - full-61e60e5
     - cd83ea4's partition chain, run by ``make mru_port-views`` and found up to date by ``make signoff`` at 61e60e5 (full-ce8cae4's checkout and build brought forward)
     - mru_port
     - ECO rounds 7_3 to 7_8, final stage, GDS, views, sign-off: every group passes but record and the stale pending slack row; slew over on 1 pin in shift at SS (``link0_tx_data[46]``, an x1 inverter driving the shift mode's 10 fF, 0.332 ns)
     - func SS setup +15.7 (sign-off)
     - +15.7
     - +14.6 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations in every patch; deck and LVS pass
     - n/a
     - 3,802
   * - full-531c6c9
     - 531c6c9 in the same checkout and build: the chain ends with an electrical round in shift at SS (7_9_eco)
     - mru_port
     - 7_9_eco (1 miss repaired, 4 nets patch-routed clean), final stage, GDS, views, sign-off: every group passes but record and the two stale pending rows (nothing fails under them); with the rows removed, signoff run --record: SIGNOFF PASS, 27 groups
     - func SS setup +15.3 (sign-off)
     - +15.3
     - +14.6 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations; deck and LVS pass; slew 0 pins over at SS, TT and FF
     - n/a
     - 3,802
   * - full-531c6c9 (top)
     - 8f88420's top flow in the same checkout and build: outline growth 1.165, trunk at the default rule, fresh-session patch routing after DRT-1231
     - mru_top
     - tree to detailed routing (0 violations in 53 min), ECO rounds 7_3 to 7_5 (the func FF round in a second session after DRT-1231, 0 violations), final, GDS, sign-off: SIGNOFF OPEN, 29 passed, open only on record; --record wrote the row and failed only on the stale record pending row
     - func SS setup +20.1 (sign-off)
     - +20.1
     - +9.5 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations; deck and LVS pass; slew 0 pins over
     - 139,064 cell instances, all levels (script)
     - 5,685.2 (top's own cells, sign-off)
   * - top-eco75
     - f4a20bb's round by hand on full-531c6c9's top shift-round database, with an experiment script that removes in_beat[38]'s SI net's wires before the first routing, as 8f88420's second session does (experiment build)
     - mru_top
     - func FF round (7 hold buffers) with in_beat[38]'s SI net unrouted before the first routing: no DRT-1231; stopped after 7 passes to leave memory to the release run
     - n/a
     - n/a
     - FF hold +10.0 (round's own estimate)
     - n/a
     - 5,065 / 1,551 / 686 / 241 / 116 / 108 / 75 router violations over the first 7 passes (the same-session retry of full-531c6c9: stalled at 1,154)
     - n/a
     - n/a

   * - release-1.0
     - e77ea2f in run full-531c6c9's checkout and build (every stage up to date by its content stamps)
     - both
     - make signoff: SIGNOFF PASS mru_port (28 groups) and SIGNOFF PASS mru_top (30 groups); project checks fail only on the top's clk_cfg insertion (425.3 ps, pending); signoff run --release: PASS on both levels; make handoff: 28 files (runs/release_1.0.rst)
     - func SS setup +15.3 (mru_port), +20.1 (mru_top) (sign-off)
     - +15.3 / +20.1
     - +14.6 / +9.5 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations; deck and LVS pass on both levels
     - 139,064 cell instances, all levels (script)
     - 3,801.8 / 5,685.2 (own cells, sign-off)

   * - top-clklayer1
     - experiment build on full-531c6c9's top 7_5_eco and partition (the script became flow/mru_top/trunk_layers.tcl, commit 77008cd)
     - mru_top
     - the trunk's seven nets unrouted, full global route with the clock range M6-M7, patch routing (0 violations after 7 passes), final stage; project clock and flat timing scripts: clk_cfg 411.4 ps (425.3 before), every clock figure inside its limit
     - flat func SS setup +20.0 (script)
     - +20.0
     - flat +4.7 at FF (script)
     - 0
     - 0 router violations; no sign-off run
     - n/a
     - n/a

   * - release-1.1
     - 77008cd in run full-531c6c9's checkout and build (every other stage up to date by its content stamps)
     - both
     - top stage 7_7_trunk_layers (patch routing 0 violations), final, GDS; make signoff: SIGNOFF PASS mru_port (28 groups) and mru_top (30 groups), project checks exit 0; signoff run --release: PASS on both levels; make handoff (runs/release_1.1.rst)
     - func SS setup +15.3 (mru_port), +20.0 (mru_top) (sign-off)
     - +15.3 / +20.0
     - +14.6 / +5.0 worst, every mode and corner (sign-off)
     - 0
     - 0 router violations; deck and LVS pass on both levels
     - 139,064 cell instances, all levels (script)
     - 3,801.8 / 5,685.2 (own cells, sign-off)
   * - eco-1.2a
     - 02cc0e4 to b869942 in run full-531c6c9's checkout and build (release 1.1 up to date by its stamps)
     - both
     - release 1.2's change stages; partition: spares, patch routing 0 violations, SIGNOFF PASS mru_port-eco (29 groups, 30 with --release); top: patch, hold rounds, repair round, patch routing stopped at 54 violations after 13 passes (runs/release_1.2.rst)
     - partition +15.2 (sign-off); top +23.0 before routing (flow)
     - +15.2 / +23.0
     - partition +14.6 (sign-off); top +10.0 at FF before routing (flow)
     - 0
     - partition 0; top 54 router violations, stopped
     - partition 120 spares; top 557 patch cells, 414 removed, 245 spares
     - n/a
   * - eco-1.2
     - 6a2b7ea in the same checkout and build (spare clusters off the most crowded cells)
     - both
     - the change stages again; partition: patch routing 0 violations, SIGNOFF PASS mru_port-eco (29 groups, 30 with --release), frozen cells moved 0; top: patch routing 0 violations after 14 passes, final, GDS; its sign-off fails equiv on u_axi.s_axi_bresp[0], 20 groups pass, 9 had not ended when recorded (runs/release_1.2.rst)
     - partition +15.4 (sign-off); top +19.0 flat (script)
     - +15.4 / +19.0
     - partition +14.6 (sign-off); top +8.9 flat, worst of both modes (script)
     - 0
     - 0 router violations on both levels; top LVS passes, DRC not ended
     - partition 120 spares; top 557 patch cells, 414 removed, 245 spares
     - n/a
   * - eco-1.2b
     - 15853be to b88447d in the same checkout and build (the patch finder proves or copies every end that differs in structure)
     - top
     - the top's change stages again from the patch (558 cells); patch routing held at 85 violations after passes 8 and 9, stopped in pass 10 (runs/release_1.2.rst)
     - +23.0 before routing (flow)
     - +23.0
     - +10.0 at FF before routing (flow)
     - 0
     - 85 router violations, stopped
     - top 558 patch cells, 438 removed, 245 spares
     - n/a
   * - eco-1.2c
     - 3e92587 (the repair rounds legalize with one free site beside each moving and patch cell), 61f480d for sign-off; own build folder build/mru_top_eco_w
     - top
     - the top's change stages again; patch routing 0 violations after 14 passes; final, GDS; SIGNOFF PASS mru_top-eco (30 groups), 31 groups with --release; frozen: moved 0, resized 0, removed 438, added 928; every project check passes (runs/release_1.2.rst)
     - +17.9 (sign-off)
     - +17.9
     - +9.2 at FF (sign-off)
     - 0
     - 0 router violations; deck and LVS pass
     - top 558 patch cells, 438 removed, 245 spares
     - n/a
   * - clean-1.2
     - 43f4e07, then 0a65ff5, each a fresh clone with an empty build folder (build/ under /var/cache/araucaria-mru-clean)
     - both
     - make signoff, releases 1.1 and 1.2; the first try ended with the session during synthesis; the second, from an empty folder again, was stopped after the partition's global-route stages (7_1_slew) to give the machine to run signoff-1.2; not ended
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-1.2a
     - 0a65ff5, a clean checkout in release 1.1's build folder (every stage of release 1.1 up to date by its stamps), the ECO build folders empty
     - both
     - make signoff: the change stages from synthesis; the top's repair stage was killed for want of memory in its detailed routing, with a top sign-off and the partition's change routing beside it (runs/release_1.2.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-1.2
     - ae20b0b (the top's sign-off and checks wait for the top's change stages), the same checkout and build, resuming signoff-1.2a's stages by their stamps
     - both
     - make signoff ended `release 1.1 exit 0, release 1.2 exit 0` in 3 h 49 min: SIGNOFF PASS mru_port (28), mru_top (30), mru_port-eco (30), mru_top-eco (31), both sets of project checks 8 of 8; the ECO databases byte for byte those of eco-1.2c and eco-1.2; then make handoff-change, 28 files (runs/release_1.2.rst)
     - partition +15.4, top +17.9 (sign-off)
     - +15.4 / +17.9
     - partition +14.6, top +9.2 at FF (sign-off)
     - 0
     - 0 router violations; deck and LVS pass
     - top 558 patch cells, 438 removed, 245 spares; partition 120 spares
     - n/a
   * - full-1.3
     - release 1.1's stage inputs (those of ef715b6, unchanged through 8ac4cf9), the working checkout, an empty build folder; release 1.3's patches from 3143408 on
     - both
     - the partition's chain to its views in 4 h 0 min, its change stages, sign-off of both of its configurations (SIGNOFF PASS mru_port-eco, 30 groups; SIGNOFF PASS mru_port, 28 groups; every figure equal to release 1.2's and 1.1's); the top's change synthesis; the top's chain to detailed routing, not ended (runs/release_1.3.rst)
     - partition +15.4 (sign-off)
     - +15.4
     - partition +14.6 at FF (sign-off)
     - n/a
     - partition 0 router violations; deck and LVS pass
     - partition 120 spares; top patch of 578 cells from the finder
     - n/a
   * - full-1.3b
     - 74cc52f (make signoff), an empty build folder; flow/eco/round.tcl of the next commit from the top's hold rounds on
     - both
     - the partition as in full-1.3 (both sign-offs pass, every figure equal); the top's chain to GDS and its release 1.1 sign-off (SIGNOFF PASS mru_top, 30 groups, every figure equal to release 1.1's); the top's patch stage and hold rounds; the repair round stopped on RSZ-3006 (a base load held dont_touch), passed once such loads were left free (patch routing of 1,419 nets, 0 violations), and the change's final stage ran; in the next session the top's ECO sign-off failed electrical (3 slew pins over), the slew round of commit 3de51a1 added 3 buffers (6 nets routed, 0 violations), and the sign-off of release 1.3's first patch passed (SIGNOFF PASS mru_top-eco, 31 groups; runs/mru_top_eco_1.3.txt, runs/release_1.3.rst)
     - partition +15.4, top +20.0 (release 1.1, sign-off); top ECO +16.7
     - +15.4 / +20.0; top ECO +16.7
     - partition +14.6, top +5.0 at FF (release 1.1, sign-off); top ECO +9.2
     - top ECO 0.302 ns at SS, 0 pins over
     - 0 router violations at both levels' release 1.1 stages; deck and LVS pass
     - top 578 patch cells, 455 removed, 257 spares in 22 clusters; partition 120 spares
     - n/a
   * - eco-1.3c
     - 26d82f0, 2918b8e, 72e5e72, a2d4e66, 6eb74e0; sign-offs, project checks and hand-off of the fifth layout at 14c9ca3 (the change's stages on full-1.3b's build folder)
     - top (change), partition (change stages rebuilt)
     - the change's synthesis with the copy of ``GT_SELECT`` (6 new registers) and patch stage (637 cells added, 506 removed); first layout: top ECO sign-off FAIL (electrical: ``s_axi_bready`` without a port buffer; goals: cells added 1,033 against 1,000; levels and record: the partition's rebuilt GDS not yet judged), project checks 8 of 8 pass; partition ECO sign-off on its rebuilt databases PASS, every figure equal; second layout: the repair round stopped on RSZ-3006 at ``read_port[1]``; third layout (72e5e72): repair round 54 buffers, patch routing 0 violations, top ECO sign-off FAIL on slew at SS (0.400 ns at ``read_port[0]``'s patch gates); fourth (a2d4e66, BUFx16f in the slew round): FAIL on slew at FF (0.326 ns); fifth (6eb74e0, the slew round's buffer moved halfway to its 31 loads): SIGNOFF PASS mru_top-eco, 31 groups, and mru_port-eco, 30 groups, each the same with ``--release``; project checks 8 of 8; make handoff, 28 files; the fifth layout is release 1.3 (runs/release_1.3.rst)
     - fifth layout: top ECO +21.0 at SS (sign-off)
     - fifth layout: flat func SS +21.0
     - fifth layout: +8.6 at FF, both modes (sign-off)
     - n/a
     - fifth layout: 0 router violations; deck and LVS pass; slew 0 pins over (worst 0.3188 ns at SS)
     - 637 patch cells with 6 registers, 506 removed, 245 spares in 21 clusters; fifth layout 986 added
     - fifth layout: 5,737.8 (top, sign-off)

Records
-------

- sizing.rst: the first synthesis and placement, and the choice of
  ``EGRESS_DEPTH`` (runs port-d3, port-d4, top-place-standin, top-place).
- top_place.rst: the top's placement on the partition's views.
- verification.rst: the bench and mutant runs, the faults the bench found,
  and the checks seen to fail on bad inputs.
- first_pass.rst: the clock trees, routing, GDS and sign-off of the first
  full pass (runs port-r1, top-r1 to top-r5, the release run of 4cf440a, and
  the first ECO attempt port-eco1).
- closure.rst: the misses of the first pass taken class by class (runs
  top-r5-gds, rtl-packed and the closure runs that follow, up to
  full-d2b98da, top-r8, top-r9 and port-r3).
- release_1.0.rst: release 1.0 (commit e77ea2f, run full-531c6c9), its
  verdicts, figures, time taken and what failed or went unchecked; the
  output of each level's ``signoff run --release`` is in
  mru_port_release_1.0.txt and mru_top_release_1.0.txt.
- release_1.1.rst: release 1.1 (commit 77008cd, the same run with the
  top's trunk stage), in the same form, with mru_port_release_1.1.txt and
  mru_top_release_1.1.txt.
- release_1.2.rst: release 1.2 (runs eco-1.2a, eco-1.2, eco-1.2b and eco-1.2c),
  the ECO on release 1.1's databases, with release_1.2_patch.txt (the
  changed registers and the patch's cells), mru_port_eco_release_1.2.txt and
  mru_top_eco_release_1.2.txt.
- release_1.3.rst: release 1.3, the configuration bridge's change on top of
  release 1.2's as one ECO on release 1.1's databases: the fault, the mend,
  its two reviews, the bench's tests and run full-1.3.

Pictures: mru_port_place.png (run port-d4), mru_top_place.png (run
top-r4), mru_top_final.png (run full-531c6c9, release 1.1, the routed GDS) and
mru_port_final.png (run full-531c6c9, the routed GDS of the signed-off
partition).
