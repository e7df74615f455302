Bangka-CBR release 1.0
======================

Release 1.0 of ``cbr_slice`` is the commit that adds this document. It holds
the RTL frozen at commit 084436e (32 tracker entries) and the flow of commit
086bee9, whose layout was signed off with ``--record`` in record r21. The
release bars (``signoff run signoff/cbr_slice.toml --release``) were run on
the release commit from a clean clone (record r22) and gave SIGNOFF FAIL:
28 checks passed, and the goal ``bench_snoop_interval`` failed, because the
release bars count an open item as a failure.

The design is not signed off. The whole sign-off of record r21 leaves one
item open, the throughput goal, and the release bars, which allow no open
item, therefore fail on it.

Sign-off
--------

The whole sign-off of commit 086bee9 (record r21) took 2 hours 6 minutes
with four jobs and gave SIGNOFF OPEN: 27 checks passed, the goal
``bench_snoop_interval`` is open, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. Its main figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack at SS, worst hold slack at FF
     - +30.3 ps, +4.1 ps
   * - static IR drop, VDD and VSS (limit 3%)
     - 2.65%, 2.68%
   * - power at the workload, SS
     - 321.9 mW, 278.7 of it the macros' (estimate)
   * - synthesized cells, placed cells, cell area
     - 103,947, 133,109, 18,970 um2
   * - die
     - 226.80 x 293.76 um, 66,625 um2
   * - clock insertion and skew at SS (own measurement)
     - 369.5 ps, 53.6 ps
   * - hold buffers, SLVT share (own measurement)
     - 4.09%, 27.36%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20 (29 of 30 and 18 of 20 in the release run, whose
       bench holds the new tests)
   * - coverage, lines and branches
     - 99.7%, 98.9%

Hand-off views
--------------

``make views`` builds the views from the routed database into
``build/views`` and reads each one back against the layout, and
``make signoff`` builds them before the whole sign-off. The views are the
routed database (``cbr_slice.odb``), the GDS with the memories as outlines
(``cbr_slice.gds``), the abstract LEF with the PLL notch open below M8
(``cbr_slice.lef``), Liberty timing models at SS and FF
(``cbr_slice_slow.lib``, ``cbr_slice_fast.lib``), the routed netlist
(``cbr_slice.v``), its parasitics (``cbr_slice.spef``) and each mode's
resolved constraints (``cbr_slice_func.sdc``, ``cbr_slice_shift.sdc``). The
Bangka-CBR integration notes describe them, with the clock report of the
macro clock pins (``make clock-report``).

To rebuild the release from a clean checkout::

    make final          # synthesis, layout, ECO stage, GDS
    make measure clock-report equivalence scan-shift gate-four-state views
    signoff run signoff/cbr_slice.toml -j 4

A clean clone of 086bee9's successor d6b3942 rebuilt the synthesized netlist
and the final DEF bit for bit in 11 minutes at 8 threads.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - figure
     - cause
   * - throughput goal ``bench_snoop_interval``
     - 8.03 cycles against 4.0
     - ``TRACKER_ENTRIES`` is 32, and 64 entries take about 143,000
       synthesized cells (records r17 and r19), above the 105,000 that one
       sign-off run fits; 65 entries measured 3.95
   * - cell count
     - 103,947 synthesized cells against about 80,000
     - the tracker's entry cost (records r17 and r19); the specification's
       planned size is 105,000
   * - locked planned size
     - 160,000 cells in the locked limits against 80,000
     - the limits file is locked and kept unchanged
   * - bench time
     - about 86 s of runs against the 40 s the sign-off asks for
     - the runs that the review cases and the mutant tests added
   * - mutant survivors 27, 101 and 110
     - 29 of 30 and 18 of 20 caught
     - 27 and 101 are caught on copies mutated by hand but survive the
       sign-off's mutation, for a reason not found; 110 cannot change an
       output and was proved equivalent in record r21
   * - error correction test
     - one bit position of 64
     - the register port injects an error into data bit 0 only
