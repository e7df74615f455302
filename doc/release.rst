Bangka-CBR releases
===================

Release 1.4
-----------

Release 1.4 of ``cbr_slice`` is a new layout of the source by the flow,
commit d5662d3. Its RTL is release 1.3's with two changes to the tracker,
each of which puts right an order of the Bangka-CBR interface, Same line,
same resource, that release 1.3 breaks at its ports when A's home sends
more than one snoop of a line:

* a snoop records every entry of its line that blocks it, not only the
  lowest-numbered one, and starts only when all of them have released it,
  so the snoops of one line reply in the order in which they arrived, each
  from the directory as the earlier one left it;
* a request holds A's completion until the reply of the last snoop of its
  line that linked before its grant has left port A, and a completion that
  arrives while snoops wait in the SNP receive queue is held until those
  have been taken and linked. A request that holds its completion does not
  block snoops, since A's home sends none of its line after the completion.

The A receive queue reports to the tracker how many snoops it holds. The
Bangka-CBR interface (Same line, same resource) and specification
(Ordering, Tracker structure) describe release 1.4. Each change has phases
of the testbench in ``test=credits`` that fail on release 1.3 (record r33):
``snoop_pair`` for the order of the replies, and ``settling_pair`` and
``queued_snoop`` for the held completion. The figures that the interface
states are unchanged: one bridged snoop every 8.03 cycles at 32 entries, an
entry lifetime of 257 cycles, and a snoop with no copy on B on ``a_tx`` in
7 cycles.

The layout is the flow's, from synthesis to the GDS, at the outline, pins,
macro places and power grid of release 1.0, with the settings of release
1.3. Release 1.1's functional ECO stays outside the build and runs at
commit 88cf242.

Sign-off
~~~~~~~~

The whole sign-off of ``signoff/cbr_slice.toml`` ran with ``--record`` on a
clean clone of the release's commit d5662d3 (record r33, 2 h 39 min) and
gave SIGNOFF OPEN: all 27 checks that apply passed, among them the 24
gate-level runs and the four timing audits, and only ``goals`` stayed open,
on the throughput goal, which is on the pending list. The phase
``passed_request`` of ``test=credits`` (commit c9285a0) was added after the
run for mutant 14. The sign-off's bench, coverage and mutant checks pass on
that commit as well, with 29 of 30 mutants caught (record r33).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, d5662d3 (r33)
     - release 1.3, 9bb16b8 (r32)
   * - worst setup slack at SS, worst hold slack at FF
     - +4.3 ps, +9.4 ps
     - +23.6 ps, +5.8 ps
   * - worst clock slew at TT, port skew at SS (sign-off)
     - 23.6 ps, 14.6 ps
     - 39.8 ps, 11.3 ps
   * - static IR drop (limit 3%)
     - 1.94% VDD, 2.21% VSS
     - 2.19% VDD, 1.94% VSS
   * - power at the workload, SS
     - 326.9 mW
     - 323.6 mW
   * - synthesized cells, placed cells, cell area
     - 118,074, 155,714, 21,746 um2
     - 112,247, 148,247, 20,596 um2
   * - clock insertion and skew at SS (own measurement)
     - 344.0 ps, 40.3 ps
     - 368.7 ps, 42.1 ps
   * - hold buffers, SLVT share (own measurement)
     - 4.61%, 26.63%
     - 4.82%, 26.70%
   * - mutants caught, all and control
     - 28 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.75%, 99.14%
     - 99.7%, 99.0%
   * - bench runs under the sign-off
     - 90 s
     - 94 s
   * - cycles per bridged snoop at 32 entries
     - 8.03
     - 8.03

Synthesized cells are the sign-off's count; the synthesis report counts
118,114 on d5662d3. The worst setup path at SS is an input of port B into
its receive register, within its port budget.

The mutation draw changed with the RTL. Mutant 14 inverts the write enable
of entry 24's ``block`` register, so a request in that entry that a snoop
passes before it starts waits for a wrong entry. No phase had put a
request into entry 24 and passed it there; the phase ``passed_request`` does
so in each of entries 24 to 30 and fails on the mutant, which leaves the
request waiting for good. Mutant 92 starts a grant on any Grant header
from A whatever the entry's state; A sends Grant only for a request that
waits for it, so it is taken as equivalent by that reasoning. Mutants 102
and 109 are release 1.3's 101 and 108 (a CompAck from B in the cycle of the
entry's decision), mutant 107 is its 106 (``way_valid`` of entry 24 held
while the entry is not allocated), and mutant 26 is its 26, each equivalent
by the reasoning given there, which is not a proof.

Hand-off views
~~~~~~~~~~~~~~

``make views`` and ``make clock-report`` build the views and the macro clock
report from the routed database by the rules of release 1.0. On the
layout of d5662d3 every read-back check passed: the abstract (226.80 x
293.76 um, 1,195 pins, the notch open below M8) and the SS and FF timing
models (1,193 pins, 2,354 timing arc sets each) agree with the layout, the
GDS agrees with it, the netlist holds 1,193 ports, 40 macros and 673,449
instances, and each mode's 3,592 constraints read back unchanged. The
Bangka-CBR integration notes give the figures of the views and of the clock
report.

To rebuild the release from a clean checkout::

    make final          # synthesis, layout, ECO stage, GDS
    make measure clock-report equivalence scan-shift gate-four-state views
    signoff run signoff/cbr_slice.toml -j 4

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
     - 32 tracker entries; an entry lives 257 cycles, so the goal needs 65
   * - ``CE_COUNT`` of two banks in one cycle
     - one count for two write-backs
     - the register takes one event a cycle (design review E1)
   * - cell count
     - 118,114 synthesized cells against about 80,000
     - the tracker's entry cost (records r17 and r19), and the fixes
   * - locked planned size
     - 160,000 cells in the locked limits against 80,000
     - the limits file is locked and kept unchanged
   * - bench time
     - 90 s of runs under the sign-off (record r33), against the 40 s asked
     - the phases of the review cases, the mutant tests and the fixes
   * - mutant survivors 26, 92, 102, 107 and 109
     - 29 of 30 and 16 of 20 caught on c9285a0 (record r33)
     - equivalent by reasoning (see above), not proved


Release 1.3
-----------

Release 1.3 of ``cbr_slice`` is a new layout of the source by the flow,
commit 9bb16b8. Its RTL is release 1.2's with three changes to the tracker,
each of which puts right a fault that release 1.2 shows at its ports:

* a snoop that waited while a request settled its line, and that the
  request's read toward A released, is recorded as the request's blocker,
  so A's completion of the request is held until the snoop's reply has left
  port A and the agent answers the snoop before its grant;
* a WbReq of the line that links in the cycle in which a waiting request's
  lookup is issued counts as seen by that request, so the owner's
  SnpRspIWb no longer leaves the request waiting for a further writeback;
* a ready snoop leaves its entry on its last answer again, and what follows
  it on the line waits for its queued reply instead: while a snoop reply is
  being read or waits in the A reply queue, no request leaves its wait and
  no request that a snoop passed or released is granted, an arriving
  request whose line has a queued reply waits, and a later snoop of that
  line is answered through the queue. An entry again lives 257 cycles for a
  single-agent snoop, so 32 entries sustain one bridged snoop every 8.03
  cycles.

The Bangka-CBR interface (Same line, same resource, Timeouts and errors)
and specification (Ordering, Bridged snoop, Tracker lifetime and throughput)
describe release 1.3. Each change has a phase of the testbench that fails on
release 1.2 (record r30): ``settling_snoop`` in ``test=credits``,
``writeback_lookup`` in ``test=fanout`` and ``entry_lifetime`` in
``test=workload``. A fourth change leaves idle entries, whose state is not
reset, out of the first fix's release vector; the gate-level simulation of
the whole sign-off found it with random power-up state, and the fanout run
of the bench now starts from such a state as well. The phase
``queued_reply`` of ``test=crossing`` checks the order at each slot of the
A reply queue.

The layout is the flow's, from synthesis to the GDS, at the outline, pins,
macro places and power grid of release 1.0. The route stage now blocks the
notch 0.1 um wider on the signal layers, because the first layout of this
source had a wire along the notch's edge within the reach of the own layout
check, and the ECO stage repairs hold with a margin of 10 ps, because the
final stage's extraction read less hold slack than its own (record r30).
The clock tree stage splits again every clock gate group whose registers
spread over 120 um, because one such group of 40 registers had set the
insertion of the whole tree 13 ps over its budget (record r32). Release
1.1's functional ECO stays outside the build and runs at commit 88cf242. ``make signoff`` builds release 1.3 to the GDS,
runs the own measurements, the macro clock report at SS and FF, the
gate-level checks and the hand-off views, and then the whole sign-off of
``signoff/cbr_slice.toml``.

Sign-off
~~~~~~~~

The whole sign-off of ``signoff/cbr_slice.toml`` ran with ``--record`` on a
clean clone of the release's commit 9bb16b8 (record r32) and gave SIGNOFF
OPEN: all 27 checks that apply passed, among them the 24 gate-level runs
with and without random power-up state and the four timing audits, and only
``goals`` stayed open, on the throughput goal, which is on the pending list.
The first whole sign-off of release 1.3's source, on commit 86fac56
(record r30), had failed ``gatesim`` on a request that waited forever for an
idle entry whose state is not reset; commit 73c2e88 fixes it with one gate
term in every entry. Its timing audits had not finished on a loaded machine.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, 9bb16b8 (r32)
     - release 1.3's first layout, 86fac56 (r30)
   * - worst setup slack at SS, worst hold slack at FF
     - +23.6 ps, +5.8 ps
     - +1.5 ps, +4.9 ps
   * - worst clock slew at TT, port skew at SS (sign-off)
     - 39.8 ps, 11.3 ps
     - not judged (audit unfinished)
   * - static IR drop (limit 3%)
     - 2.19% VDD, 1.94% VSS
     - 1.92% VDD, 2.31% VSS
   * - power at the workload, SS
     - 323.6 mW
     - 324.3 mW
   * - synthesized cells, placed cells, cell area
     - 112,247, 148,247, 20,596 um2
     - 114,731, 150,144, 20,636 um2
   * - clock insertion and skew at SS (own measurement)
     - 368.7 ps, 42.1 ps
     - 372.6 ps, 36.2 ps
   * - hold buffers, SLVT share (own measurement)
     - 4.82%, 26.70%
     - 4.24%, 27.30%
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
   * - bench runs under the sign-off
     - 94 s
     - 126 s
   * - cycles per bridged snoop at 32 entries
     - 8.03
     - 8.03

Synthesized cells are the sign-off's count; the synthesis report counts
112,287 on 9bb16b8. The layout of ff98bad, the flow's layout of the same
source before the clock tree fix, routed the clock with 393.3 ps of
insertion against 380 ps and was not signed off as a whole (record r30).

Mutant 5 of record r30 (address bit 33 of the A reply queue's slot 2
inverted where arrivals are matched against queued replies) is caught by
the phase ``queued_reply`` of ``test=crossing``, and record r32's mutation
run caught it. Mutant 26 clears ``wb_seen`` where a request links
behind a live writeback; every such request waits and takes ``wb_seen``
again when its lookup is issued, so it is taken as equivalent by that
reasoning. Mutants 101, 106 and 108 are release 1.2's, equivalent by the
reasoning given there.

Hand-off views
~~~~~~~~~~~~~~

``make views`` and ``make clock-report`` build the views and the macro clock
report from the routed database by the rules of release 1.0. On the
layout of 9bb16b8 every read-back check passed: the abstract (226.80 x
293.76 um, 1,195 pins, the notch open below M8) and the SS and FF timing
models (1,193 pins, 2,354 timing arc sets each) agree with the layout, the
GDS agrees with it, the netlist holds 1,193 ports, 40 macros and 704,052
instances, and each mode's 3,592 constraints read back unchanged. The
Bangka-CBR integration notes give the figures of the views and of the clock
report.

To rebuild the release from a clean checkout::

    make final          # synthesis, layout, ECO stage, GDS
    make measure clock-report equivalence scan-shift gate-four-state views
    signoff run signoff/cbr_slice.toml -j 4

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
     - 32 tracker entries; an entry lives 257 cycles, so the goal needs 65
   * - ``CE_COUNT`` of two banks in one cycle
     - one count for two write-backs
     - the register takes one event a cycle (design review E1)
   * - cell count
     - 112,287 synthesized cells against about 80,000
     - the tracker's entry cost (records r17 and r19), and the fixes
   * - locked planned size
     - 160,000 cells in the locked limits against 80,000
     - the limits file is locked and kept unchanged
   * - bench time
     - 94 s of runs under the sign-off (record r32), against the 40 s asked
     - the phases of the review cases, the mutant tests and the fixes
   * - mutant survivors 26, 101, 106 and 108
     - 29 of 30 and 17 of 20 caught in record r32
     - equivalent by reasoning (see above), not proved


Release 1.2
-----------

Release 1.2 of ``cbr_slice`` is a new layout of the source by the flow. Its
RTL is release 1.1's (the directory's error correction and injection
positions, folded into ``rtl/`` from ``eco/release_1_1.patch``) with nine
changes to the tracker and the link control, each of which puts right an
order or a liveness rule of the Bangka-CBR interface that release 1.1 broke
at its ports:

* a snoop's entry, and the requests behind it, wait until its reply has left
  port A, not only until it has been queued;
* a recalled owner's second writeback holds the waiting request, because a
  writeback counts as seen only when it is live at the request's lookup;
* a snoop that has replied leaves the chain at once and hands its place to
  its predecessor, so passed snoops keep no entry of the eight kept for
  snoops, and a timed-out snoop freed by a late answer no longer lets later
  requests start beside earlier ones;
* A's completion of a request that a snoop passed is held until the snoop's
  reply has left port A, so the agent answers the snoop before its grant;
* a WbReq is taken only after the agent's own request for the line has sent
  CompAck to A;
* B's SNP credits, which carry only writebacks, come back while ``enable`` is
  0, so a snoop in flight that waits for a writeback finishes;
* a late answer sets neither S nor data in a timed-out reply, and a timed-out
  SnpShared removes its missing agents from the directory after its reply,
  so an Upgrade from such an agent goes to A as RdOwn.

The Bangka-CBR interface (Same line, same resource, Timeouts and errors,
Registers) and specification (Tracker lifetime and throughput, Ordering)
describe release 1.2. Each change has a phase of the testbench that fails on
release 1.1 (record r28). An entry now lives 261 cycles for a single-agent
snoop, so 32 entries sustain one bridged snoop every 8.16 cycles.

The layout is the flow's, from synthesis to the GDS, with the outline, pins,
macro places and power grid of release 1.0. The ECO stage now also returns
SLVT cells with ample setup slack to LVT, which keeps the SLVT share within
its budget, the floorplan keeps the outline frozen with release 1.0, and the
grid stage blocks the rows at rail ends that keep no supply stack (record
r28). Release 1.1's functional ECO (``eco/``,
``eco/release_1_1.mk``, ``flow/eco_functional.tcl``,
``signoff/cbr_slice_eco1.toml``) is no longer built; it runs at commit
88cf242. ``make signoff`` builds release 1.2 to the GDS, runs the own
measurements, the macro clock report at SS and FF, the gate-level checks and
the hand-off views, and then the whole sign-off of
``signoff/cbr_slice.toml``. CI runs the sign-off's lock, design, bench,
coverage and mutant checks on this RTL.

Sign-off
~~~~~~~~

The whole sign-off of ``signoff/cbr_slice.toml`` ran with ``--record`` on a
clean clone of commit 656ee1a (record r28) and gave SIGNOFF FAIL: 26 checks
passed, ``ir`` failed with a drop of 5.12% on the VSS rail at the end of one
row below bank 3, and ``goals`` failed on the die area (the floorplan stage
had grown the outline past the frozen one) and on the throughput goal. The
release's layout is that of commit 4c0d414, which keeps the frozen outline
and blocks the rows at rail ends that keep no supply stack. The sign-off's
layout, timing and power checks ran on it with ``--only`` (record r29):
lock, size, design, structure, placement, crossings, grid, bench, lvs, macros, electrical, parasitics, slack, corners, power, ir (2.40% VDD, 2.37% VSS) and drc passed, and clocks, sdc, constrained, exceptions, routing and goals had not finished when the run was stopped at the end of the session. The sign-off's ``equiv``, ``rtl``, ``gatesim``, ``coverage``
and ``mutants`` were not run on that layout; its RTL and tests passed
``coverage`` and ``mutants`` in the CI trial of commit 1cfbed2, and the own
equivalence proofs, scan shift and four-state run passed on its netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, final layout (r29)
     - release 1.2, first layout (r28)
     - release 1.1 (r27)
   * - worst setup slack at SS, worst hold slack at FF
     - +31.4 ps, +3.7 ps
     - +30.6 ps, +8.2 ps
     - +20.8 ps, +10.9 ps
   * - worst clock slew at TT, skew and port skew at SS (sign-off)
     - not judged (run stopped)
     - 24.2 ps, 37.0 ps, 17.3 ps
     - 26.3 ps, 52.9 ps, 20.2 ps
   * - static IR drop, worst net (limit 3%)
     - 2.40% VDD, 2.37% VSS
     - 5.12% (VSS), 1.76% VDD
     - 2.68% (VSS)
   * - power at the workload, SS
     - not read (run stopped)
     - 324.1 mW
     - 322.9 mW
   * - die
     - 226.80 x 293.76 um
     - 228.96 x 298.08 um
     - 226.80 x 293.76 um
   * - synthesized cells, placed cells, cell area
     - 110,614, 142,598, 20,111 um2
     - 110,614, 143,340, 20,182 um2
     - 106,275, 142,635, 20,001 um2
   * - clock insertion and skew at SS (own measurement)
     - 355.3 ps, 35.7 ps
     - 370.9 ps, 46.6 ps
     - 371.7 ps, 53.2 ps
   * - hold buffers, SLVT share (own measurement)
     - 3.70%, 27.30%
     - 3.82%, 27.22%
     - 5.14%, 27.32%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20 (CI trial of 1cfbed2)
     - 30 of 30, 16 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.8%, 99.0% (CI trial of 1cfbed2)
     - 99.8%, 99.0%
     - 99.8%, 99.2%

The sign-off's mutation draw changed with the RTL. Of its survivors in
record r28, mutant 98 (entry 22 taking an answer in the cycle of its reply
as its last) is caught since by the phase ``late_pair`` of ``test=timeout``.
Mutants 101 and 108 ignore a CompAck from B that comes in the cycle in which
the entry decides between ``ST_QUARANTINE`` and ``ST_DONE``; the same
CompAck clears ``ack_wait`` at that edge, so the entry waits for nothing and
behaves as in ``ST_DONE``, and the phase ``late_compack``, which sweeps the
CompAck across both decisions, runs cycle for cycle alike on the mutants and
the design. Mutant 106 holds ``way_valid`` of entry 24 in the branch that
keeps it while the entry is not allocated, as release 1.1's mutant 101 did.
These three are taken as equivalent by that reasoning, which is not a proof.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the views from the routed database into
``build/views`` by the rules of release 1.0 and reads each back against the
layout, and ``make clock-report`` writes the macro clock report at SS and at
FF; ``make signoff`` runs both. On the final layout every read-back check
passed: the abstract (226.80 x 293.76 um, 1,195 pins, the notch open below M8) and the SS and FF timing models (1,193 pins, 2,354 timing arc sets each) agree with the layout, the GDS agrees with it, the netlist holds 1,193 ports, 40 macros and 714,769 instances, and each mode's 3,592 constraints read back unchanged. The Bangka-CBR integration notes give the figures
of the views and of the clock report.

To rebuild the release from a clean checkout::

    make final          # synthesis, layout, ECO stage, GDS
    make measure clock-report equivalence scan-shift gate-four-state views
    signoff run signoff/cbr_slice.toml -j 4

Equivalence
~~~~~~~~~~~

The sign-off's ``equiv`` and ``rtl`` checks pass on the first layout (record
r28), so the ``tool:`` row of release 1.1 is closed. The own proofs ran on
the final layout: the synthesis is EQUIVALENT to the RTL (39 s) and the
routed netlist to the synthesis register by register (5 s).

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - figure
     - cause
   * - whole sign-off of the final layout
     - not run
     - the layout checks ran alone (record r29); the function checks ran in
       CI and in record r28 on the same RTL
   * - throughput goal ``bench_snoop_interval``
     - 8.16 cycles against 4.0
     - 32 tracker entries; an entry lives 261 cycles, so the goal needs 66
   * - ``CE_COUNT`` of two banks in one cycle
     - one count for two write-backs
     - the register takes one event a cycle (design review E1)
   * - cell count
     - 110,614 synthesized cells against about 80,000
     - the tracker's entry cost (records r17 and r19), and the fixes
   * - locked planned size
     - 160,000 cells in the locked limits against 80,000
     - the limits file is locked and kept unchanged
   * - bench time
     - 99 s (record r28) and 117 s (CI trial of 1cfbed2) of runs under the
       sign-off, against the 40 s asked
     - the phases of the review cases, the mutant tests and the fixes
   * - mutant survivors 101, 106 and 108
     - 17 of 20 caught in control
     - equivalent by reasoning (see above), not proved

Release 1.1
-----------

Release 1.1 of ``cbr_slice`` is release 1.0 with a functional ECO of its
directory and register block, made on release 1.0's routed database after
the layout was frozen (records r24, r26 and r27). Every directory word that a lookup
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

The release is the commit that records the sign-off of record r27 in this
section; its RTL patch, ECO script and configuration are those of commit
ebb790d, on which that sign-off ran. Its sign-off configuration
``signoff/cbr_slice_eco1.toml`` includes the locked limits, points the design
and the bench at the patched copy, and holds release 1.0's layout frozen
(``[frozen]``, with the new flip-flops as the clock tree's only changes) with
goals on the ECO's size.

Sign-off
~~~~~~~~

The whole sign-off of the release 1.1 configuration ran with ``--record`` on
a clean clone of commit ebb790d (record r27) and gave SIGNOFF OPEN:
27 checks passed, and ``equiv`` and ``goals`` are open. ``equiv`` leaves
four bits of a tracker counter undecided, which the own proof decides (a
``tool:`` row), and ``goals`` holds the throughput goal, open as in release
1.0. ``frozen`` passes: no cell of release 1.0 moved, was resized or removed,
the pins, pin order, outline and M8 and M9 are unchanged, and the clock tree
changed only by the new sinks. Two earlier runs of this configuration
failed, each on one check that the ECO then fixed: ``clocks`` in record r25
(73.9 ps of clock slew at TT at new flip-flops, fixed by joining each to a
near leaf with room, record r26), and ``electrical`` in record r26 (one pin
of the ECO's logic at 391 ps of slew at SS against 320, fixed by repair
rounds that go on until no pin is over its limit, record r27).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r27)
     - release 1.0 (r21)
   * - worst setup slack at SS, worst hold slack at FF
     - +20.8 ps, +10.9 ps
     - +30.3 ps, +4.1 ps
   * - worst clock slew at TT, skew and port skew at SS (sign-off)
     - 26.3 ps, 52.9 ps, 20.2 ps
     - within the limits
   * - static IR drop, VDD and VSS (limit 3%)
     - 2.65% VDD, 2.68% VSS
     - 2.65%, 2.68%
   * - power at the workload, SS
     - 322.9 mW
     - 321.9 mW
   * - synthesized cells, placed cells, cell area
     - 106,275, 142,635, 20,001 um2
     - 103,947, 133,109, 18,970 um2
   * - cells added, resized, moved, removed; nets rerouted
     - 9,526, 0, 0, 0; 26,662
     -
   * - clock insertion and skew at SS (own measurement)
     - 371.7 ps, 53.2 ps
     - 369.5 ps, 53.6 ps
   * - hold buffers, SLVT share (own measurement)
     - 5.14%, 27.32%
     - 4.09%, 27.36%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20 in control
     - 29 of 30, 18 of 20 (r22)
   * - coverage, lines and branches
     - 99.8% and 99.2%
     - 99.7%, 98.9%

The mutants that survive are 25 and 101 of the tracker, the single-entry
mutants of record r23. 25 is the fix of the tracker fault at one entry
(``+test=second_writeback``, listed below). The sign-off's 101 holds
``way_valid`` of entry 24 at 0 in its ``else if (allocated)`` branch. In the
synthesized netlist that branch's hold of the register is the path taken
while the entry is not allocated (the register keeps its value then and
takes the directory's result only while allocated), so the mutant clears a
stale ``way_valid`` between the entry's lifetimes, and allocation clears it
again. Every reader of ``way_valid`` is gated by ``live`` (which implies
``allocated``), by the entry's state or by an answer accepted for the entry,
so by that reasoning no output can see the mutant; this is reasoning from
the RTL and the netlist, not a proof. The copy mutated by hand in record r23
changed the branch that takes the result, which is why it was caught.
Mutant 105, which drops the check that no pass is at E4 from the start of a
write-back pass in bank 5, survived record r25 and is caught since record
r26 by a phase of ``test=errors`` that makes two sets of one bank wait for a
pass at once.

Hand-off views
~~~~~~~~~~~~~~

``make views-eco1`` builds release 1.1's hand-off views from the ECO's
routed database into ``build/eco1/views``, by the same rules as release
1.0's (each timing model and each mode's constraints written in a session of
their own, the timing models without the board driver), and reads each back
against the ECO's layout; ``make signoff`` builds them. On the layout of
record r27 every read-back check passed: the abstract (226.80 x 293.76 um,
1,195 pins, the notch open below M8) and the SS and FF timing models (1,193
pins, 2,354 timing arc sets each) agree with the layout, the GDS agrees with
it, the netlist holds 1,193 ports, 40 macros and 718,560 instances, and each
mode's 3,592 constraints read back unchanged. The port delays of ``clk``
refer to the clock pin of ``u_b_rx.g_queue[2].g_fifo.entry[1][1]`` in mode
``func`` and of ``u_wbbuf.replay_addr[34]`` in mode ``shift``, and those of
``clk_csr`` to ``u_csr.u_csr_reset.sync_stage1``, the registers that the
constraints chose in the ECO's layout; release 1.0's views name other
registers.

Equivalence
~~~~~~~~~~~

The own proofs ran on the ECO's layout of record r27: release 1.1's
synthesis is EQUIVALENT to its RTL (36 s), and the ECO's routed netlist is
EQUIVALENT to that synthesis register by register (24 s). A direct proof of
the routed netlist against the RTL, without the synthesis' record of its
stages, found no relation between the registers and ended inconclusive, so
the ECO's netlist is proved against the RTL through its synthesis. The
sign-off's ``equiv`` and ``rtl`` checks judge the same pairs. ``equiv``
leaves the next state of ``u_tracker.request_count[4:1]`` undecided: the ECO
kept release 1.0's gates for that counter, and release 1.1's synthesis
rebuilt it in another form. An undecided point fails ``equiv``, so the item
stands in ``signoff/pending`` as a ``tool:`` row, with the own proof, which
decides every point and runs in CI, in its place. The sign-off's ``rtl``
check passes and leaves 320 of 63,845 compare points to random runs, which found
no difference: the same kinds as in release 1.0 (exclusive-OR trees of the
syndromes, parity and check bits, among them the write data of bank 7's
way 3 at bits 58, 59 and 63, and the tracker's counters; see Release 1.0,
Equivalence), with the ECO's check bits of the pass writes added.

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
     - 90 s (record r26) and 104 s on a loaded machine (record r27) of runs
       under the sign-off, against the 40 s asked
     - the double errors that put every bit position first, and the phases
       of the review cases and mutant tests
   * - ``equiv`` of the sign-off
     - 4 of 19,901 next states undecided
     - ``tool:`` row; the own proof decides them (see Equivalence)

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
