r26: release 1.1 with the ECO's flip-flops on near clock leaves
=================================================================

Record r25 failed ``clocks``: 15 clock pins over the slew limit of 60 ps at
TT, every one a flip-flop that the ECO added, the worst 73.9 ps. This run
changes how the ECO clocks its new flip-flops, adds a directed test for the
sign-off's surviving mutant 105, writes release 1.1's hand-off views, and
signs release 1.1 off again.

Cause
-----

The first ECO joined each new flip-flop to the leaf net of the nearest
register under the same gate, four at most on a leaf. The placement puts the
pass and injection registers where their loads are, at the banks' macros, so
the nearest register could sit on a leaf whose buffer stood up to 95 um away.
The leaf's wire then ran from its buffer to the far flop, and every pin of
that leaf got slower. Measured on r24's database with the ECO's timer at SS,
9 of the 212 leaves that took new flip-flops were over 68 ps, the worst
89.6 ps (``clknet_leaf_3`` of bank 3's second gate copy), and their registers
of release 1.0 shared the slow edge (65.6 ps on ``s3_write_word_n`` of
bank 3). A first change that only took the leaf whose buffer is nearest, with
a limit on the leaf's slew in release 1.0's parasitics, still left flops up
to 96 um from their buffer (9 leaves over, 86.8 ps), because the leaves near
the macros had no room left.

Change
------

``flow/eco_functional.tcl`` now joins each new flip-flop to the leaf whose
buffer is nearest, among the leaves of its gate that have taken fewer than
four new sinks and whose slowest sink is under 58 ps at SS in release 1.0's
parasitics. A flip-flop more than 20 um from that buffer moves to the centre
of the leaf's registers and is legalized with every other cell locked, so its
data wires grow instead, which timing repair buffers. ``flow/clock_slew.tcl``
reports the slowest clock pin of every joined leaf after the first and the
last extraction, and the stage fails above 68 ps at SS (about 56 ps at TT,
by the ratio of TT to SS that r25's worst pin showed). The check fails on
r24's database (9 leaves over) and passes on this one.

ECO on a clean clone
--------------------

``make eco1`` first ran on a clean clone of commit 8d0519b whose ``build``
held only release 1.0's stages of record r21; it rebuilt the patched source,
its synthesis, the ECO logic and the ECO, in about 6 minutes at 8 threads,
and its DEF and netlist were byte for byte those of the same run in the
working tree. The figures below come from a second clean clone, of commit
a2e0861 with an empty ``build``, on which ``make all`` rebuilt release 1.0
and the ECO in 25 minutes at 8 threads and gave the same figures, and on
which the whole sign-off below ran.

.. list-table::
   :header-rows: 1

   * - step (layout timer, 8 threads)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - hold buffers
   * - release 1.0 in the same timer
     - +28.4
     - 0
     - +7.0
     -
   * - after the first route, 5,290 cells added
     - -1053.8
     - -233,997
     - +7.8
     -
   * - round 1
     - -118.6
     - -39,722
     - +10.7
     - 2,731
   * - round 2
     - -16.6
     - -1,062
     - +10.9
     - 519
   * - round 3, final
     - +6.0
     - 0
     - +10.9
     - 119

367 of the 716 new flip-flops moved beside their leaves; the farthest now
stands 19.5 um from its leaf buffer. The 215 joined leaves read 32.5 ps at
most at SS. The ECO added 9,454 cells, resized and moved none, and left no
router violation and no unrouted net. The route check reads 0 edges short of
tracks and 77 edges over the adjusted capacity by 78 tracks, as the global
route's report gives them.

Own checks on the ECO's layout (``make check-route-eco1 measure-eco1
equivalence-eco1 scan-shift-eco1 gate-four-state-eco1 views-eco1`` on the
clean clone of a2e0861, all passed; excerpt of the log):

::

    clock clk, func, final.def: 19827 flops, insertion 371.8 ps, skew 53.2 ps (arrivals 318.5 to 371.8 ps at SS)
    clock pin slew at most 32.9 ps, no limit in the constraints
    cells 142574, area 19996.5 um2; hold buffers 12805, 1023.9 um2, 5.12% of the area (limit 7%); SLVT 38960 cells, 27.33% (limit 28%)
    route_check: passed
    layout_rules: passed
    gds_rules: passed
    equivalence synth: eqcheck exit 0 after 39 s
    equivalence synth: pass
    equivalence layout: eqcheck exit 0 after 23 s
    equivalence layout: pass
    SCAN SHIFT PASS
    GATE FOUR-STATE PASS
    check_abstract: abstract and timing models agree with the layout
    check_gds: GDS agrees with the layout
    check_netlist: netlist agrees with the layout
    compare_sdc: 3592 constraints of build/eco1/views/check/func_written.sdc read back unchanged
    compare_sdc: 3592 constraints of build/eco1/views/check/shift_written.sdc read back unchanged

The first proof shows release 1.1's synthesis equivalent to its RTL, the
second the ECO's netlist equivalent to that synthesis register by register.
Scan shift ran through release 1.0's 16 chains. ``views-eco1`` wrote release
1.1's hand-off views into ``build/eco1/views``, each timing model and each
mode's constraints in a session of its own, and read each back against the
ECO's layout.

Test for mutant 105
-------------------

The sign-off's mutant 105 drops ``!fix_s2_valid`` from the start of a
write-back pass in bank 5, so a second pass may start while the first is at
s2 and read the macro in the cycle that the first writes it. No run had held
two pending sets of one bank at that moment. The write_back phase of
``test=errors`` now stores a faulty way 1 in two sets of bank 5 and sends
SnpInvs of their ways 0 back to back, so that both sets wait for a pass at
once (a probe in a copy of the RTL showed ``fix_pending`` at ``011`` with the
bank idle). A copy of release 1.1's RTL with the mutant in bank 5 fails the
run (``CE_COUNT after SnpInvs of two written-back ways reads 0000000a,
expected 00000009``); release 1.1's RTL passes all twelve runs (103 s
together on a loaded machine).

Sign-off
--------

``signoff run signoff/cbr_slice_eco1.toml --record -j 4`` ran on the clean
clone of commit a2e0861 and took 2 hours 16 minutes, with the own checks
above running beside it for part of that time::

    PASS  frozen       10 of 10 items passed, 549 s
    OPEN  equiv        5 of 6 items passed, 926 s
    PASS  bench        16 of 16 items passed, 2414 s
            note: the runs took 90 s in all; over 40 s makes gatesim and mutants slow
    FAIL  electrical   9 of 13 items passed, 5352 s
            fail slew/func/SS: 1 pins over; worst eco1_bank3__0899_/A2 0.3909 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst eco1_bank3__0899_/A2 0.3242 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 5359 s
    PASS  mutants      2 of 2 items passed, 7369 s
    PASS  clocks       16 of 16 items passed, 7915 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF FAIL cbr_slice-eco1 (not signed off): 26 passed; failed: electrical; open: equiv, goals; not applicable: antenna, rebuilt, levels, faults, record

``clocks`` now passes: the worst clock slew at TT is 25.6 ps (73.9 ps in
record r25), the skew 52.9 ps and the port skew 20.1 ps at SS. ``frozen``
passes with 9,465 cells added, none resized, moved or removed, and 25,747
nets rerouted. Setup slack is +21.6 ps at SS and hold +10.9 ps at FF. The
static drop is 2.65% on VDD and 2.68% on VSS, the power 322.9 mW. Coverage
is 99.8% of lines and 99.2% of branches. The mutant check caught 29 of 30
and 19 of 20 in control: mutant 105 is caught by the new test, and 25 and
101 of the tracker survive as in record r25.

The run failed ``electrical`` on one pin: input A2 of the ECO's
``eco1_bank3__0899_`` (an AO32x1 in bank 3's pass logic) sees 391 ps at SS
and 324 ps at TT against 320. It is driven by a BUFx2 that ``repair_design``
had inserted in an earlier round, 120 um away, and the last round's route
drew that wire 225 um long. The ECO's own timer saw it too (409.6 ps in
``final_drv.rpt``), but the repair rounds stopped on slack alone and nothing
read the report. Record r27 fixes that and signs off again. The run
recorded its figures in ``runs/signoff.csv``; record r27's run replaced them.
