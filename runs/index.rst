Runs
====

Each row is one run of the flow or of the sign-off command on the full-size
design, with the commit that it ran on. Slacks are at the slow corner in
``func`` with scan flip-flops, clock gates, 5% OCV and the locked uncertainty,
as the stage's own report gives them, or as the sign-off gives them for a
sign-off row. A record below a row explains what the run decided. r09 ran
the netlist of r06 with the routing flow of its commit. ``signoff.csv`` holds
the main figures of the last whole sign-off run, written by the sign-off
command's ``--record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - r01
     - 2ea3611
     - synthesis
     - -253 (estimate)
     -
     -
     -
     -
     - 185,729
     - 23,535
     - r01_first_synthesis.rst
   * - r02
     - 2ea3611
     - detailed placement
     - -364.1
     - -1,386,672
     - not timed
     - not routed
     - not routed
     - 214,888
     - 27,921
     - r02_first_placement.rst
   * - r03
     - 32b1526
     - detailed routing
     - -290.8
     - -1,259,993
     - -17.1
     - 0
     - 1,509
     - not recorded
     - 28,760
     - r03_first_route.rst
   * - r06
     - 9d61a06
     - detailed placement
     - -104.6
     - -88,935
     - not timed
     - not routed
     - not routed
     - 104,240 synthesized
     - 41,309 with macros
     - r06_placement_16_entries.rst
   * - r07
     - 03e0dd0
     - detailed placement
     - -27.5
     - -323
     - not timed
     - not routed
     - not routed
     - 100,965 synthesized
     - 41,178 with macros
     - r07_placement_pipeline.rst
   * - r09
     - cf93cce
     - detailed routing
     - -129.5
     - -136,097
     - +0.5
     - 0 edges short of tracks
     - 0
     - 123,563 placed
     - 17,062
     - r09_route.rst
   * - r10
     - b3f13b7
     - whole sign-off
     - +11.7
     - 0
     - +4.8
     - 0 edges short of tracks
     - 0 router, 552 deck markers
     - 120,164 placed
     - 17,159
     - r10_first_signoff.rst
   * - r11
     - b25230a
     - GDS, sign-off drc
     - +26.7
     - 0
     - +7.3
     - 0 edges short of tracks
     - 0 router, 0 deck markers of M4.S.2 and M7.W.2
     - not recorded
     - 42,141 with macros
     - r11_drc.rst
   * - r12
     - f369d06
     - whole sign-off, recorded
     - +49.6
     - 0
     - +1.4
     - 0 edges short of tracks
     - 0
     - 122,981 placed
     - 17,343
     - r12_signoff_record.rst
   * - r13
     - cb4a262
     - whole sign-off, M5 straps over the macros (reverted)
     - +37.7
     - 0
     - +3.6
     - 0 edges short of tracks
     - 0
     - 122,110 placed
     - 17,321
     - r13_macro_straps.rst
   * - r14
     - a9918ab
     - GDS, sign-off drc and ir
     - +29.5
     - 0
     - +7.1
     - 0 edges short of tracks
     - 0
     - not recorded
     - 42,356 with macros
     - r14_macro_stacks.rst
   * - r18
     - 084436e
     - whole sign-off at 32 entries, recorded
     - +30.1
     - 0
     - +7.2
     - 0 edges short of tracks
     - 0
     - 133,602 placed
     - 18,891
     - r18_layout_32_entries.rst
   * - r20
     - 086bee9
     - routed with clock gate clones and the ECO stage
     - +30.0 (ECO stage)
     - 0
     - +7.0
     - 0 edges short of tracks
     - 0
     - 133,109 placed
     - 18,970
     - r20_clock_gates_and_eco.rst
   * - r21
     - 086bee9
     - whole sign-off with gate clones and the ECO stage, recorded
     - +30.3
     - 0
     - +4.1
     - 0 edges short of tracks
     - 0
     - 133,109 placed
     - 18,970
     - r21_signoff_clones_and_eco.rst
   * - r22
     - 7cbc534
     - release bars on a clean clone, layout of r21
     - +30.3
     - 0
     - +4.1
     - 0 edges short of tracks
     - 0
     - 133,109 placed
     - 18,970
     - r22_release.rst
   * - r24
     - ee8376f
     - functional ECO of release 1.1 on r21's routed database, clean clone
     - +1.1
     - 0
     - +10.2
     - 0 edges short of tracks
     - 0
     - +9,383 added, 0 moved or resized
     - 45,025 (all cells)
     - r24_functional_eco.rst
   * - r25
     - 5166308
     - whole sign-off of release 1.1's configuration, recorded
     - +15.3
     - 0
     - +8.1
     - 0 edges short of tracks
     - 0
     - 142,503 placed
     - 19,985
     - r25_release_1_1_signoff.rst
   * - r26
     - a2e0861
     - functional ECO with the new flip-flops on near clock leaves, clean clone from an empty build; whole sign-off of release 1.1's configuration, recorded (FAIL: electrical, one pin)
     - +21.6
     - 0
     - +10.9
     - 0 edges short of tracks
     - 0
     - 142,574 placed
     - 19,996
     - r26_release_1_1_clock_leaves.rst
   * - r27
     - ebb790d
     - functional ECO with its electrical limits checked; whole sign-off of release 1.1's configuration, recorded
     - +20.8
     - 0
     - +10.9
     - 0 edges short of tracks
     - 0
     - 142,635 placed
     - 20,001
     - r27_release_1_1_electrical.rst
   * - r28
     - 656ee1a
     - new layout of release 1.2 (tracker fixes, threshold recovery); whole sign-off, recorded: SIGNOFF FAIL on ir and the die-area goal
     - +30.6
     - 0
     - +8.2
     - 4,093 edges over adjusted capacity
     - 0
     - 143,340 placed
     - 20,182
     - r28_release_1_2.rst
   * - r29
     - 4c0d414
     - release 1.2 at the frozen outline with rail-end blockages; layout, timing and power checks of the sign-off (``--only``)
     - +31.4
     - 0
     - +3.7
     - 4,359 edges over adjusted capacity
     - 0
     - 142,598 placed
     - 20,111
     - r28_release_1_2.rst
   * - r30
     - 86fac56
     - new layout of release 1.3 (three tracker fixes, notch margin); whole sign-off, recorded: SIGNOFF FAIL on gatesim (idle-entry hang) and four unfinished timing audits
     - +1.5
     - 0
     - +4.9
     - 4,641 edges over adjusted capacity
     - 0
     - 150,144 placed
     - 20,636
     - r30_release_1_3.rst
   * - r31
     - ff98bad
     - release 1.3's layout (idle entries out of the release vector, ECO hold margin); own checks, and slack, electrical and an unfinished gatesim of the sign-off (``--only``)
     - +12.4
     - 0
     - +6.9
     - 5,146 edges over adjusted capacity
     - 0
     - 149,801 placed
     - 20,705
     - r30_release_1_3.rst
   * - r32
     - 9bb16b8
     - release 1.3's layout with wide clock gate groups split again (insertion 368.7 ps); whole sign-off, recorded: SIGNOFF OPEN on the throughput goal alone
     - +23.6
     - 0
     - +5.8
     - 5,204 edges over adjusted capacity
     - 0
     - 148,247 placed
     - 20,596
     - r32_release_1_3_clock.rst
   * - r33
     - d5662d3
     - release 1.4's layout (snoops of one line in order, completion held for every earlier snoop); whole sign-off, recorded: SIGNOFF OPEN on the throughput goal alone
     - +4.3
     - 0
     - +9.4
     - 5,703 edges over adjusted capacity
     - 0
     - 155,714 placed
     - 21,746
     - r33_release_1_4.rst

Runs of the bench and of sizing are recorded in r04_tracker_size.rst,
r05_bench_and_mutants.rst, r08_bench_review_cases.rst,
r15_reset_and_mutant_tests.rst, r16_tracker_tests.rst,
r17_area_and_entries.rst, r19_tracker_attempts.rst and
r23_release_1_1_tests.rst. Slacks of r24 are the ECO's own timer's, as the
flow's rows are; release 1.0's layout reads +28.4 ps and +7.0 ps there. Rows r25 to r33 give
the sign-off's slacks, and the cell counts of r27 to r33 are the own measurement's.
