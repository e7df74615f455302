r25: whole sign-off of release 1.1
==================================

``signoff run signoff/cbr_slice_eco1.toml --record -j 4`` ran on a clean
clone of commit 5166308, whose ``build`` held release 1.0's stages of record
r21 and the ECO of record r24, each up to date by the content of its inputs,
and took 2 hours 2 minutes. The configuration includes the locked limits, points the
design and the bench at the patched copy in ``build/eco1/src``, and holds
release 1.0's routed layout (``build/flow/final.def``) frozen::

    PASS  frozen       10 of 10 items passed, 533 s
    OPEN  equiv        5 of 6 items passed, 1451 s
    PASS  bench        16 of 16 items passed, 2662 s
    PASS  slack        36 of 36 items passed, 3764 s
    FAIL  clocks       14 of 16 items passed, 6607 s
            fail slew/func/TT: 73.916 ps (at most 60), u_dir.g_bank[3].u_bank.fix_set[1][5]$_DFFE_PP_/CLK; 15 of 19901 pins over
    PASS  mutants      2 of 2 items passed, 7281 s
    OPEN  goals        6 of 7 items passed, 0 s
    figures: synth_cells=1.0628e+05 cell_area_um2=19985 power_mw=322.9 setup_slack_ns=0.015266 hold_slack_ns=0.008102
    SIGNOFF FAIL cbr_slice-eco1 (not signed off): 26 passed; failed: clocks; open: equiv, goals; not applicable: antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF FAIL on one check. ``clocks`` finds 15 clock pins
over the slew limit of 60 ps at TT, every one a flip-flop that the ECO added,
the worst 73.9 ps. The ECO takes each new flop onto the leaf net of the
nearest register of its gate, four at most on a leaf, and the legalizer then
placed some of them up to 25 um from their seed, so their leaf wires grew
long. Release 1.0 met the limit. The fix, for the next run of the ECO, is to
join each new flop to the leaf whose buffer is nearest after legalization,
and to sign off again; the item stands in ``signoff/pending`` until then.

``equiv`` proves the ECO's netlist equal to release 1.1's synthesis at every
output, clock and reset, and leaves the next state of four bits of
``u_tracker.request_count`` undecided, a counter that the synthesis of release
1.1 rebuilt in another form than release 1.0's, which the ECO kept. An
undecided point fails ``equiv``. The own proof (``make equivalence-eco1``)
decides it: release 1.1's synthesis is EQUIVALENT to its RTL and the ECO's
netlist EQUIVALENT to that synthesis register by register, in 41 s and 48 s.
The item stands in ``signoff/pending`` as a ``tool:`` row. The sign-off's
``rtl`` check, which lets undecided points rest on random runs, passes.

``frozen`` passes with its goals: 9,394 cells added (at most 10,000), none
resized, moved or removed, and 25,725 nets rerouted (at most 30,000), the
ECO's own 13,975 nets and the neighbours that the router drew again. Setup
slack is +15.3 ps and hold +8.1 ps at FF, more than release 1.0's +4.1 ps.
The static drop (2.65% and 2.68%) and the power (322.9 mW) are those of
release 1.0 within 1 mW. The bench passed with its twelve runs in 93 s.
Mutants: 29 of 30 and 18 of 20 in control; the survivors are listed in the
release notes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r21)
     - release 1.1 (r25)
   * - setup, hold (ps)
     - +30.3, +4.1
     - +15.3, +8.1
   * - synthesized cells
     - 103,947
     - 106,275
   * - placed cells, cell area (um2)
     - 133,109, 18,970
     - 142,503, 19,985
   * - utilization
     - 68.3%
     - 69.9%
   * - power (mW), IR VDD and VSS
     - 321.9, 2.65%, 2.68%
     - 322.9, 2.65%, 2.68%
   * - clock slew at TT, worst
     - met
     - 73.9 ps at 15 new flops

The run recorded its figures in ``runs/signoff.csv`` under ``cbr_slice-eco1``
and left release 1.0's rows as they were.
