r28: release 1.2, nine tracker and link fixes in a new layout
=============================================================

Release 1.1 broke nine rules of the interface and specification at its ports
(ordering of requests behind snoops, the second writeback of a recalled
owner, a timed-out snoop's place in the chain, the entries kept for snoops,
grants while a snoop is open, writebacks before CompAck, B's writeback
credits while disabled, and late answers after a timeout). The fixes change
every tracker entry, which is beyond a functional ECO of the size of release
1.1's, so release 1.2 is a new layout from the source by the flow, with
release 1.1's patch folded into ``rtl/`` and ``tb/``.

Tests
-----

Each defect has a phase of the testbench that fails on release 1.1's RTL
(commit 37c267e, the folded patch) and passes on release 1.2. The lines
below come from one bench built from release 1.1's ``rtl/`` and the tests
of this record's commit, each phase run alone::

    reply_first         BENCH FAIL port A: RdOwn for line 000000dac763 before the reply to A's snoop that it waits for
    second_writeback    BENCH FAIL A completes a request: A's memory of line 0000009c4149 is stale (24ca0ad2da0a1a59..., last written d2846ec4d3a10bea...)
    chain_order         BENCH FAIL port A: RdShared of agent 15 for line 000000e10315 overtook the earlier request of agent 9
    snoop_room          BENCH FAIL snoop room: SnpInv of line 00000044c1e0 found no tracker entry in 400 cycles, with requests at their limit
    grant_order         BENCH FAIL port B: GrantData for line 00000047e230 to agent 8 before it answered its snoop of the line
    writeback_order     BENCH FAIL writeback order: WbReq for line 0000004b02d0 reached A before the CompAck of agent 2's request
    disabled_writeback  BENCH FAIL disabled_writeback: SnpInv of line 000000429410 open and OCCUPANCY 00010001 3670 cycles after enable fell, ...
    late_shared         BENCH FAIL late_shared: reply SnpRspS with timeout for line 00000041f3e0, whose only agent answered late, ...
    late_upgrade        BENCH FAIL port A: Upgrade for line 00000042e462 from agent 5, which no longer holds it, is not sent as RdOwn

The phases run in CI as the last phases of ``test=fanout`` (second
writeback), ``test=crossing`` (defects 1 and 3), ``test=credits`` (4, 5 and
6) and ``test=timeout`` (7, 8 and 9). On release 1.2 all twelve runs pass,
and the runs took 97 s under the sign-off's bench check. The registers run's
check that no credit comes back while the slice is disabled no longer covers
B's SNP, whose writeback credits now return. The sustained snoop interval at
32 entries moves from 8.03 to 8.16 cycles, because an entry now lives until
its reply has left port A (261 / N).

The variant of defect 1 in which the request waits in B's REQ receive queue
while the snoop passes it has a phase of its own, ``reply_first_queued``,
after ``reply_first`` in ``test=crossing``. It fills the request share with
requests that A holds, lets A return single RSP credits, and fails on
release 1.1 with::

    reply_first_queued  BENCH FAIL port A: RdOwn for line 000000e42692 before the reply to A's snoop that it waits for

The check of ``reply_first`` that the snoop's reply waited for its credit
read A's snoop table with a key that may be missing, which adds the key, so
an early reply would have ended the run on the watchdog instead; it now
tests for the key first. That check guards the phase's set-up and was not
seen failing, since no design under test sends a reply without a credit.

Layouts
-------

.. list-table:: Route check of each layout (layout timer, 8 threads)
   :header-rows: 1

   * - layout
     - die (um)
     - setup WNS (ps)
     - hold (ps)
     - edges over adjusted capacity
     - SLVT share
   * - release 1.1's source (37c267e)
     - 228.96 x 298.08
     - +29.3
     - +8.0
     - 5,975
     - not measured
   * - release 1.2's source (db185e9)
     - 228.96 x 298.08
     - +26.0
     - +9.2
     - 4,093
     - 28.12%, over the 28% budget
   * - with threshold recovery (656ee1a), signed off below
     - 228.96 x 298.08
     - +26.7
     - +9.2
     - 4,093
     - 27.22%
   * - frozen outline and rail-end blockages (4c0d414)
     - 226.80 x 293.76
     - +32.1
     - +7.9
     - 4,359
     - 27.30%

Synthesis gives 110,614 cells (19,935 registers), about 4,300 more than
release 1.1, and the flow from synthesis to the GDS took 10.6 and 22.5
minutes at 8 threads. Every layout had 0 router violations and 0 unrouted
nets. The first layout of the fixed tracker met timing but came out at
40,304 SLVT cells of 143,340, 28.12%, which the own cell-mix check failed.
Synthesis and repair choose SLVT freely, and the share had stayed under the
budget by only 0.6 points in release 1.0. The ECO stage now swaps the SLVT
data cells with at least 100 ps of setup slack, most slack first, to their
LVT twins until the share is 27.3%, before its repair. The twins have the
same pins, so the wires stay. It swapped 1,294 of 10,860 candidates, and the
layout ends at 39,018 SLVT cells, 27.22%.

Whole sign-off of 656ee1a
-------------------------

``signoff run signoff/cbr_slice.toml --record -j 4`` ran on a clean clone
of commit 656ee1a with a copy of the build folder (``make final`` found
every stage up to date) and took 2 hours 38 minutes::

    PASS  equiv        6 of 6 items passed, 4619 s
    PASS  rtl          7 of 7 items passed, 5484 s
    PASS  electrical   13 of 13 items passed, 5848 s
    PASS  slack        36 of 36 items passed, 5859 s
    PASS  gatesim      24 of 24 items passed, 6633 s
    PASS  drc          3 of 3 items passed, 8398 s
    PASS  clocks       16 of 16 items passed, 9129 s
    PASS  mutants      2 of 2 items passed, 9138 s
    FAIL  ir           1 of 2 items passed, 9206 s
            fail drop/VSS: 5.1202 % (at most 3), 32.3 mV at clk_branch_63 (226.422, 208.98)
    FAIL  goals        1 of 3 items passed, 0 s
            fail die_area_um2: 68248 (at most 66625)
            fail bench_snoop_interval: 8.16 (at most 4) [open: ...]
    SIGNOFF FAIL cbr_slice (not signed off): 26 passed; failed: ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +30.6 ps at SS and hold +8.2 ps at FF, the clock slew 24.2 ps
at TT, the skew 37.0 ps and the port skew 17.3 ps. The static drop is 1.76%
on VDD. Power is 324.1 mW, coverage 99.8% and 99.0% of lines and branches,
and the mutant check caught 30 of 30 and 16 of 20 in control (survivors 98,
101, 106 and 108 of the tracker). The bench's runs took 99 s. ``equiv``
passes, so the undecided counter of release 1.1 is gone. The run recorded
its figures in ``runs/signoff.csv``.

Two checks failed on the layout, and both have one cause each:

* ``die_area_um2``: the floorplan stage still derived the outline from the
  synthesized area, and the larger tracker grew the die to 228.96 x 298.08
  um, past the frozen outline of 226.80 x 293.76 um that the locked limits
  hold. The stage now keeps the frozen core of 222.48 x 289.44 um and only
  prints what the area would give.
* ``ir``: all 92 points over 3% lie on the VSS rail at y = 208.98 um between
  x = 210 and 227 um, the row below bank 3's way 1, whose macro reaches the
  core's east edge. The stacks of that rail under the macro's edge are
  removed for the spacing of the macro strap's vias, so its last 18.8 um
  were fed from one channel stack, and a clock branch buffer and four clock
  gates placed there drew 32.3 mV. The grid stage now blocks the rows of any
  rail that runs on more than 8 um past its last stack, from 4 um past the
  stack to the rail's end. On the frozen outline two such VSS rail ends
  exist and are blocked.

Mutant 98 survived this run's bench and is caught since by the phase
``late_pair`` of ``test=timeout``, which makes a snoop with two missing
agents take a late answer from 7 cycles before to 20 cycles after its reply
leaves port A and reads ``OCCUPANCY`` while an answer is still owed. On a copy
with the mutant it fails::

    BENCH FAIL register 034 (late_pair: OCCUPANCY with an answer still owed, the first answer -1 cycles from the reply) reads 00000016, expected 00000017 under mask 0000007f

Mutants 101 and 108 hold ``ack_left`` of entries 29 and 0 at ``ack_wait``,
ignoring a CompAck in the same cycle. The same CompAck clears ``ack_wait``
at that edge, so the entry goes to ``ST_QUARANTINE`` with nothing owed,
which behaves as ``ST_DONE`` does, and at the free arbiter's decision the
CompAck frees the entry through the answer port anyway. A phase,
``late_compack``, sweeps the late CompAck across both decisions; it passes
on both mutants with the real design's cycle count, so they are taken as
equivalent by that reasoning, not by proof. Mutant 106 holds ``way_valid``
of entry 24 in the branch that keeps it while the entry is not allocated,
as release 1.1's mutant 101 did, and is unobservable by the same reasoning.
The CI trial of 1cfbed2, whose bench holds both phases, caught 30 of 30 and
17 of 20 in control.

Final layout
------------

The flow ran again from the floorplan on commit 4c0d414 (17.6 minutes at 8
threads). The ECO stage swapped 474 cells to LVT. The route check reads 0
router violations, 0 unrouted nets, 0 edges short of tracks and 4,359 edges
over the adjusted capacity, with +32.1 ps of setup and +7.9 ps of hold in
the layout timer. Own checks on this layout (excerpt)::

    clock clk, func, final.def: 19861 flops, insertion 355.3 ps, skew 35.7 ps (arrivals 319.6 to 355.3 ps at SS)
    cells 142598, area 20111.0 um2; hold buffers 9025, 744.5 um2, 3.70% of the area (limit 7%); SLVT 38929 cells, 27.30% (limit 28%)
    layout_rules: passed
    equivalence synth: pass
    equivalence layout: pass
    SCAN SHIFT PASS
    GATE FOUR-STATE PASS
    check_abstract: abstract and timing models agree with the layout
    check_gds: GDS agrees with the layout
    check_netlist: netlist agrees with the layout
    compare_sdc: 3592 constraints of build/views/check/func_written.sdc read back unchanged
    compare_sdc: 3592 constraints of build/views/check/shift_written.sdc read back unchanged

A whole sign-off takes over 2.5 hours, so the sign-off's layout, timing and
power checks ran alone on a clean clone of 4c0d414 with a copy of the build
folder, as record r29 (``signoff run signoff/cbr_slice.toml --only
lock,size,structure,design,bench,placement,grid,routing,macros,ir,drc,lvs,power,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings,goals
--out build/signoff/partial -j 6``, not recorded)::

    PASS  placement    4 of 4 items passed, 237 s
    PASS  grid         7 of 7 items passed, 1248 s
    PASS  bench        16 of 16 items passed, 1324 s
    PASS  lvs          7 of 7 items passed, 1464 s
    PASS  macros       11 of 11 items passed, 1917 s
    PASS  electrical   13 of 13 items passed, 2001 s
    PASS  slack        36 of 36 items passed, 2005 s
    PASS  corners      11 of 11 items passed, 2005 s
    PASS  power        4 of 4 items passed, 2052 s
    PASS  ir           2 of 2 items passed, 2373 s
    PASS  drc          3 of 3 items passed, 2587 s

Seventeen checks passed (lock, size, design, structure, placement,
crossings, grid, bench, lvs, macros, electrical, parasitics, slack, corners,
power, ir and drc). The static drop is 2.40% on VDD and 2.37% on VSS, at
leaf buffers of the macro clock branches, with the rows at the two rail ends
free of cells. The worst slacks in the slack check's reports are +31.4 ps of
setup at SS and +3.7 ps of hold at FF (+7.2 ps at TT, +13.0 ps at SS). The
timing audits of ``clocks``, ``sdc``, ``constrained`` and ``exceptions``,
and the ``routing`` and ``goals`` checks, had not finished after 75 minutes
and the run was stopped at the end of the session, so they were not judged
on this layout and no report was written. The power check passed, but its
figure was not read, since the report is written only at the end of a run.

Not run on the final layout: the sign-off's ``equiv``, ``rtl``, ``gatesim``,
``coverage`` and ``mutants``. The RTL and tests are unchanged since the CI
trial of 1cfbed2, which passed ``coverage`` and ``mutants``, and the own
equivalence proofs, scan shift and four-state run passed on the final
netlist. The whole sign-off of the final layout is left for the next run.

CI
--

A clean clone of db185e9 with an empty build folder and an empty home ran
``.ci/run`` and passed in 59 minutes, and a clean clone of 1cfbed2 (the
final RTL and tests, with the flow of 656ee1a) passed in 64 minutes. The
commits after 1cfbed2 change the floorplan, the power grid stage and the
documents.
