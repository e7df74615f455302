r27: release 1.1 with the ECO's electrical limits checked
=========================================================

The whole sign-off of record r26 failed ``electrical`` on one pin that the
ECO's last repair round left over its slew limit. This run makes the ECO's
repair rounds go on while any pin is over its slew or capacitance limit,
makes the stage fail when one is left, and signs release 1.1 off again.

Cause
-----

Input A2 of ``eco1_bank3__0899_`` (an AO32x1 of bank 3's pass logic) is
driven by a BUFx2 that ``repair_design`` inserted in an earlier round, about
120 um from its load. After the third round's route the wire ran 225 um, and
the pin saw 409.6 ps at SS in the ECO's timer against the limit of 320 ps
(391 ps at sign-off). The rounds of ``flow/eco_functional.tcl`` stopped as
soon as setup and hold were met, and the report of electrical violators
(``final_drv.rpt``) was written but read by nothing.

Change
------

``flow/drv_check.tcl`` counts the pins over their maximum slew or
capacitance in the timer's loaded parasitics. The ECO's repair rounds now go
on while that count is above zero (up to six rounds), and after the final
extraction, with the scan ports free as in the final report, the stage writes
``final_drv_limits.rpt`` and fails if any pin is left. Run on the database of
record r26 (commit a2e0861) with its parasitics, the check fails::

    eco: 1 pins over their maximum slew or capacitance
    Error: eco: 1 pins over their maximum slew or capacitance, see drvfail_limits.rpt
    eco1_bank3__0899_/A2                  320.00  409.59  -89.59 (VIOLATED)

The ECO
-------

The ECO ran in a copy of the working tree that held the files of commit
ebb790d, from release 1.0's stages of the empty-build clone of record r26
(whose inputs have the same content), and took a fourth round. A clean clone
of ebb790d was then given a copy of that build folder; ``make all`` found
every stage up to date by the content of its inputs, and the whole sign-off
below ran there. A second clean clone of ebb790d with an empty ``build``,
given an empty home folder, ran ``.ci/run`` and passed in 61 minutes, beside
the sign-off; its ECO wrote a DEF and netlist byte for byte those of the
sign-off's build.

.. list-table::
   :header-rows: 1

   * - step (layout timer, 8 threads)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - pins over slew or capacitance
     - buffers inserted
   * - after the first route, 5,290 cells added
     - -1053.8
     - -233,997
     - +7.8
     - 1,922
     -
   * - round 1
     - -118.6
     - -39,722
     - +10.7
     - 0
     - 357 for slew, 2,731 for hold
   * - round 2
     - -16.6
     - -1,062
     - +10.9
     - 0
     - 8 for slew, 519 for hold
   * - round 3 (record r26's last)
     - +6.0
     - 0
     - +10.9
     - 1
     - 7 for slew, 434 for setup, 119 for hold
   * - round 4, final
     - +5.4
     - 0
     - +10.9
     - 0
     - 2 for slew, 59 for hold

The ECO added 9,515 cells and resized and moved none. The route check reads
0 router violations, 0 unrouted nets, 0 edges short of tracks and 78 edges
over the adjusted capacity by 79 tracks. The 215 joined clock leaves read
32.9 ps at most at SS, and no pin is over its slew or capacitance limit.

Own checks (``make check-route-eco1 measure-eco1 equivalence-eco1
scan-shift-eco1 gate-four-state-eco1 views-eco1``, all passed; excerpt)::

    route_check: passed
    clock clk, func, final.def: 19827 flops, insertion 371.7 ps, skew 53.2 ps (arrivals 318.5 to 371.7 ps at SS)
    cells 142635, area 20000.9 um2; hold buffers 12864, 1028.2 um2, 5.14% of the area (limit 7%); SLVT 38962 cells, 27.32% (limit 28%)
    equivalence synth: eqcheck exit 0 after 36 s
    equivalence synth: pass
    equivalence layout: eqcheck exit 0 after 24 s
    equivalence layout: pass
    SCAN SHIFT PASS
    GATE FOUR-STATE PASS
    check_abstract: abstract and timing models agree with the layout
    check_gds: GDS agrees with the layout
    check_netlist: netlist agrees with the layout
    compare_sdc: 3592 constraints of build/eco1/views/check/func_written.sdc read back unchanged
    compare_sdc: 3592 constraints of build/eco1/views/check/shift_written.sdc read back unchanged

Sign-off
--------

``signoff run signoff/cbr_slice_eco1.toml --record -j 4`` ran on the clean
clone of commit ebb790d and took 2 hours 16 minutes, for part of that time
beside the CI trial above::

    PASS  frozen       10 of 10 items passed, 560 s
    OPEN  equiv        5 of 6 items passed, 3471 s
    PASS  bench        16 of 16 items passed, 4171 s
    PASS  electrical   13 of 13 items passed, 4552 s
    PASS  slack        36 of 36 items passed, 4561 s
    PASS  mutants      2 of 2 items passed, 8154 s
    PASS  clocks       16 of 16 items passed, 7288 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN cbr_slice-eco1 (not signed off): 27 passed; open: equiv, goals; not applicable: antenna, rebuilt, levels, faults, record

``electrical`` passes at every corner and mode. ``clocks`` passes with a
clock slew of 26.3 ps at TT, a skew of 52.9 ps and a port skew of 20.2 ps
at SS. ``frozen`` passes with 9,526 cells added, none resized, moved or
removed, and 26,662 nets rerouted. Setup slack is +20.8 ps at SS and hold
+10.9 ps at FF. The static drop is 2.65% VDD, 2.68% VSS, the power 322.9 mW,
coverage 99.8% and 99.2% of lines and branches, and the mutant check caught
29 of 30, 19 of 20 in control (survivors 25 and 101 of the tracker, see the
release notes). The bench's runs took 104 s. ``equiv`` again leaves
four next states of ``u_tracker.request_count`` undecided (the ``tool:``
row), and ``goals`` holds the throughput goal. The run recorded its figures
in ``runs/signoff.csv`` under ``cbr_slice-eco1``.
