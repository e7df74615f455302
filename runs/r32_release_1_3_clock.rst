r32: release 1.3's layout with the clock insertion within budget
================================================================

Release 1.3's layout of record r30 (commit ff98bad) routed its clock with
393.3 ps of insertion at SS against the specification's 380 ps, and its
whole sign-off was not run. This record finds the cause in the clock tree
stage, makes the layout again with the stage's fix (commit 9bb16b8), and
runs the whole sign-off on it. The RTL, the constraints and the outline are
those of ff98bad.

Cause
-----

The clock tree stage hangs every clock gate and every ungated leaf cluster
on one of eight taps, builds a leaf tree behind each, and then pads every
faster leaf tree up to the slowest one, so the slowest leaf tree sets the
insertion of the whole block. A gate with more than 60 registers is cloned
and its registers are shared among the clones by location, but a smaller
group was left whole however far its registers lay apart. The stage's log
of ff98bad::

    clock: leaf tree of u_dir.g_bank\[4\].u_bank.u_poison_gate.u_gate, 40 registers, 348.5 ps
    clock: leaf tree of u_dir.g_bank\[0\].u_bank.u_gate.u_gate_clone7, 61 registers, 326.5 ps
    clock: leaf tree of u_tracker.g_entry\[11\].u_record_gate.u_gate, 31 registers, 312.7 ps

The 40 poison registers of bank 4 had been placed over 143.6 x 82.6 um
(226.3 um of half-perimeter), against 14 to 23 um for those of banks 0, 2
and 3, and their one weak gate took a tree 22 ps slower than any other.
Of the 526 groups after cloning, five spread over more than 120 um: that
group, the poison group of bank 5 (152.0 um), and three clone groups of the
gates of banks 0 and 4 (133.9 to 158.4 um), among them the second slowest
tree.

Fix
---

The stage now splits again, by the same location clustering, every group
whose registers spread over ``clock_gate_span`` (120 um of half-perimeter),
until each part fits. On the same placement (``place.odb`` is bit for bit
that of ff98bad) it gave 158 clones in place of 150, from five split
groups, and the slowest leaf tree is 317.8 ps::

    clock: 158 gate clones, 5 groups split for their spread
    clock: leaf tree of u_tracker.g_entry\[11\].u_record_gate.u_gate, 31 registers, 317.8 ps
    clock: leaf tree of u_tracker.g_entry\[14\].u_record_gate.u_gate, 31 registers, 310.1 ps

The flow from the floorplan to the GDS took 33 minutes at 8 threads. Own
checks of the routed layout (excerpt)::

    route_check: passed
    global route: 0 edges short of tracks; 5204 edges over the adjusted capacity by 5885 tracks
    clock clk, func, cts.def: 19867 flops, insertion 395.4 ps, skew 52.1 ps (arrivals 343.3 to 395.4 ps at SS)
    clock clk, func, final.def: 19867 flops, insertion 368.7 ps, skew 42.1 ps (arrivals 326.5 to 368.7 ps at SS)
    clock pin slew at most 47.8 ps, no limit in the constraints
    cells 148247, area 20596.0 um2; hold buffers 12187, 993.5 um2, 4.82% of the area (limit 7%); SLVT 39587 cells, 26.70% (limit 28%)
    layout_rules: passed
    gds_rules: passed
    equivalence synth: pass
    equivalence layout: pass
    SCAN SHIFT PASS
    GATE FOUR-STATE PASS
    check_abstract: abstract and timing models agree with the layout
    netlist: 1193 ports, 40 macros, 704052 instances
    compare_sdc: 3592 constraints of build/views/check/func_written.sdc read back unchanged

.. list-table:: Layouts of release 1.3 (layout timer, 8 threads)
   :header-rows: 1

   * - layout
     - setup WNS (ps)
     - hold (ps)
     - insertion, skew at SS (ps)
     - hold buffers, SLVT
     - cells, area
   * - ff98bad (record r30)
     - +8.2
     - +6.5
     - 393.3, 40.0
     - 5.28%, 26.70%
     - 149,801, 20,705 um2
   * - 9bb16b8, the release
     - +13.3
     - +12.3
     - 368.7, 42.1
     - 4.82%, 26.70%
     - 148,247, 20,596 um2

The route ended with 0 violations and 0 unrouted nets. The detailed route
took 24 minutes, against 10 on ff98bad: over its later iterations the count
of violations stayed between 6 and 118 before it reached 0. The
ECO stage added or resized 4,342 cells. In the macro clock report the
least hold slack of a macro path is 26.4 ps at FF (A-to-B line buffer) and
the least setup slack 46.4 ps at SS (banks 0 and 1), against 25.2 and 31.3
ps on ff98bad. The views' own timing runs, without the driving cell, read
hold +17.4 ps at SS and +6.0 ps at FF.

Layout equivalence
------------------

The own equivalence proof of the layout netlist against synthesis first
ended undecided on this layout::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner, such as a copy or a cloned clock gate

It listed all 158 clones as unpaired. In a copy of the netlist with
clones 9 and 10 of bank 4's gate driven from that gate, the same proof
passed, and with either alone it did not. Both clones take their enable
from a cone that timing repair had rebuilt into another form (cells named
``remap*``), while the gate and its other clones take the original cone.
The proof's setting that paired each clone with its gate is replaced by
one that reads every clock gate as the enable of its flip-flops (commit
c55df20, described in tools/README.rst), so that the enable through each
clone, rebuilt or not, is compared with synthesis. The layout then passes
in 6 s. ``make check-faults`` passes with the new setting: the fault of two
clones' enables swapped, which had ended undecided, now ends
``NOT-EQUIVALENT (exit 1)``, and the changed gate in the layout netlist is
named as the suspect. The same target's fault in the synthesized netlist
also ends ``NOT-EQUIVALENT (exit 1)``, but on this synthesis names no
suspect, so that fault now counts as caught by its verdict.

Whole sign-off of 9bb16b8
-------------------------

``signoff run signoff/cbr_slice.toml --record -j 4`` ran on a clean clone
of commit 9bb16b8 with a copy of its synthesized netlist, final DEF and GDS,
and took 2 hours 24 minutes. A CI trial ran beside it for its first hour;
nothing else ran during the timing audits::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  crossings    6 of 6 items passed, 1989 s
    PASS  equiv        6 of 6 items passed, 2678 s
    PASS  lvs          7 of 7 items passed, 3163 s
    PASS  grid         7 of 7 items passed, 3288 s
    PASS  bench        16 of 16 items passed, 3912 s
    PASS  power        4 of 4 items passed, 4929 s
    PASS  electrical   13 of 13 items passed, 4939 s
    PASS  parasitics   3 of 3 items passed, 4941 s
    PASS  slack        36 of 36 items passed, 4944 s
    PASS  corners      11 of 11 items passed, 4944 s
    PASS  coverage     3 of 3 items passed, 5374 s
    PASS  ir           2 of 2 items passed, 5640 s
    PASS  macros       11 of 11 items passed, 5853 s
    PASS  rtl          7 of 7 items passed, 6331 s
    PASS  gatesim      24 of 24 items passed, 6483 s
    PASS  exceptions   3 of 3 items passed, 7683 s
    PASS  constrained  19 of 19 items passed, 7683 s
    PASS  clocks       16 of 16 items passed, 7683 s
    PASS  sdc          21 of 21 items passed, 7684 s
    PASS  drc          3 of 3 items passed, 7913 s
    PASS  routing      6 of 6 items passed, 8234 s
    PASS  mutants      2 of 2 items passed, 8612 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN cbr_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN: every check passed except the throughput goal,
8.03 cycles per bridged snoop against 4.0, which is on the pending list.
The figures of the run::

    setup slack +23.6 ps at SS, hold slack +5.8 ps at FF (func and shift)
    clock slew at most 39.8 ps at TT (limit 60), clock skew 47.6 ps, port skew 11.3 ps at SS (limit 40)
    static drop 2.19% on VDD, 1.94% on VSS (limit 3%)
    power 323.6 mW at the workload (macros 278.7, clock 15.6, sequential 14.5, combinational 14.7)
    synthesized cells 112,247 (19,941 registers), placed cells 148,247, cell area 20,596 um2, utilization 70.9%
    mutants 29 of 30 and 17 of 20 in control; coverage 99.7% of lines and 99.0% of branches
    bench runs 94 s (the sign-off asks for 40 s)

The synthesized netlist is that of ff98bad: 112,287 cells by the synthesis
report's own count, 19,941 of them registers (release 1.3's first layout,
86fac56, had 114,771 before the idle-entry fix of 73c2e88).

All 24 gate-level runs pass, among them those with random power-up state
that hung on 86fac56 (record r30). The four timing audits, which had not
finished on the loaded machine of record r30, pass. The survivors of the
mutation run are 26 (all), which record r30 takes as equivalent by
reasoning, and 101, 106 and 108 (control), those of record r28; mutant 5 of
record r30 is caught. The run recorded its figures in ``runs/signoff.csv``.

CI trial
--------

A clean clone of commit c55df20 (this layout's flow and the layout
equivalence setting) passed ``.ci/run`` with an empty HOME in 62 minutes,
beside the sign-off, and rebuilt the synthesized netlist and the final DEF
bit for bit.
