Bangka-CBR releases
===================

Release 1.1
-----------

Release 1.1 of ``cbr_slice`` is release 1.0 with a functional ECO of its
directory and register block, made on release 1.0's routed database after
the layout was frozen (record r24). Every directory word that a lookup
corrects is now written back before any later lookup of its set can read it,
so ``CE_COUNT`` counts each single-bit error once, and ``ERR_INJECT`` gains
two bit positions, so that an injected error can take any bit of the stored
word, also as the second bit of a double error. The Bangka-CBR specification
(Directory, Errors) and interface (the SEC-DED paragraph and ``ERR_INJECT``)
describe release 1.1. The change passed a design review (Bangka-CBR design
review, E1 to E9).

The RTL and tests of release 1.1 are ``eco/release_1_1.patch``, which make
applies to a copy in ``build/eco1/src``; ``rtl/`` and ``tb/`` stay release
1.0's, so make rebuilds release 1.0 unchanged. ``flow/eco_functional.tcl``
copies the synthesized ECO logic into release 1.0's routed database, places
and routes only the new cells and changed nets, and writes the database,
DEF, GDS, netlist and SPEF into ``build/eco1``. No macro, pin, grid shape or
outline changes, and no cell of release 1.0 moves or changes size.

The release is the commit that adds this section. Its sign-off configuration
``signoff/cbr_slice_eco1.toml`` includes the locked limits, points the design
and the bench at the patched copy, and holds release 1.0's layout frozen
(``[frozen]``, with the new flip-flops as the clock tree's only changes) with
goals on the ECO's size.

Sign-off
~~~~~~~~

The whole sign-off of the release 1.1 configuration ran with ``--record`` on
a clean clone of commit 5166308 (record r25) and gave SIGNOFF FAIL: 26 checks
passed, ``clocks`` failed, and ``equiv`` and ``goals`` are open. ``clocks``
finds a clock slew of 73.9 ps at TT, against 60, at 15 of the 716 flip-flops
that the ECO added, whose leaf wires run to flops that legalization placed
away from their leaf; it is listed as open, and the fix is to take each new
flop onto a leaf near it. ``equiv`` leaves four bits of a tracker counter
undecided, which the own proof decides (a ``tool:`` row), and ``goals`` holds
the throughput goal, open as in release 1.0. ``frozen`` passes: no cell of
release 1.0 moved, was resized or removed, the pins, pin order, outline and
M8 and M9 are unchanged, and the clock tree changed only by the new sinks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r25)
     - release 1.0 (r21)
   * - worst setup slack at SS, worst hold slack at FF
     - +15.3 ps, +8.1 ps
     - +30.3 ps, +4.1 ps
   * - static IR drop, VDD and VSS (limit 3%)
     - 2.65%, 2.68%
     - 2.65%, 2.68%
   * - power at the workload, SS
     - 322.9 mW
     - 321.9 mW
   * - synthesized cells, placed cells, cell area
     - 106,275, 142,503, 19,985 um2
     - 103,947, 133,109, 18,970 um2
   * - cells added, resized, moved, removed; nets rerouted
     - 9,394, 0, 0, 0; 25,725
     -
   * - clock insertion and skew at SS (own measurement)
     - 371.5 ps, 52.7 ps
     - 369.5 ps, 53.6 ps
   * - hold buffers, SLVT share (own measurement)
     - 5.19%, 27.11%
     - 4.09%, 27.36%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (r22)
   * - coverage, lines and branches
     - 99.8%, 99.2%
     - 99.7%, 98.9%

The mutants that survive are 25 and 101 of the tracker, the single-entry
mutants of record r23 (25 is the fix of the tracker fault at one entry; 101
holds ``way_valid`` of entry 24 at 0 in its allocation branch, and a copy
mutated that way by hand is caught by four runs, so why the sign-off's copy
survives was not found), and 105, which removes the check that no pass is at
E4 from the start of a write-back pass in bank 5. No run holds two pending sets
of one bank at that moment, so 105 needs a directed test of back-to-back
passes, which is open.

Equivalence
~~~~~~~~~~~

The own proofs ran on the ECO's layout: release 1.1's synthesis is
EQUIVALENT to its RTL (41 s), and the ECO's routed netlist is EQUIVALENT to
that synthesis register by register (48 s). A direct proof of the routed
netlist against the RTL, without the synthesis' record of its stages, found
no relation between the registers and ended inconclusive, so the ECO's
netlist is proved against the RTL through its synthesis. The sign-off's
``equiv`` and ``rtl`` checks judge the same pairs.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - figure
     - cause
   * - throughput goal ``bench_snoop_interval``
     - 8.03 cycles against 4.0
     - as in release 1.0: 32 tracker entries
   * - tracker fault, ``+test=second_writeback``
     - fails on releases 1.0 and 1.1
     - a request waiting behind a writeback is sent to A before a second
       writeback of its line (record r23); the tracker is unchanged by the ECO
   * - ``CE_COUNT`` of two banks in one cycle
     - one count for two write-backs
     - the register takes one event a cycle (design review E1)
   * - cell count
     - 106,275 synthesized cells against about 80,000
     - as in release 1.0, with the write-back and injection passes
   * - scan of the ECO's flip-flops
     - 716 flip-flops in no chain
     - the ECO leaves release 1.0's chains as they are
   * - bench time
     - 1.8% more cycles than release 1.0's bench, itself about 89 s against
       the 40 s asked
     - the double errors that put every bit position first
   * - hand-off views
     - release 1.0's
     - ``make views`` builds from release 1.0's layout; the ECO's database,
       GDS, netlist and SPEF are in ``build/eco1``, with release 1.0's pins

Release 1.0
-----------

Release 1.0 of ``cbr_slice`` is the commit that added this document, 7cbc534. It holds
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
~~~~~~~~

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
~~~~~~~~~~~~~~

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

Equivalence
~~~~~~~~~~~

The sign-off's ``rtl`` check of records r21 and r22 proved all outputs, all
clocks and resets and 3,464 of the 3,568 macro inputs, and left 316 of 61,697
compare points to 64 random runs of 20,000 cycles, which found no difference:
the next states of the 170 syndrome and 32 parity registers of the banks'
E3 stage (``s2_syndrome_n``, ``s2_parity_n``), of 10 bits of the tracker's
occupancy counters (``used_count``, ``request_count``), and the 104 check and
parity bits of the banks' write data at the macros (``wd_in`` 57, 58, 59 and
63 of every way, for example bank 7's way 3). Each of these is an exclusive-OR
tree over up to 64 bits, or a counter, which synthesis rebuilt with full
adders and another grouping, and the check's proof did not decide them within
its time. The project's own proof
(``make equivalence``) runs with the synthesis' record of its stages and
decides every point, and it runs in CI.

Open items
~~~~~~~~~~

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
