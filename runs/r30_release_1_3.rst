r30: release 1.3, three tracker fixes in a new layout
=====================================================

Release 1.2 showed three faults at its ports: a snoop that waited while a
request settled its line was still open when A's completion granted the
agent, a request hung when a WbReq of its line was taken in the cycle its
lookup was issued, and the reply-order fix had lengthened the entry
lifetime from 257 to 261 cycles. The grant fix adds a write port to every
entry's blocker field and the lifetime fix changes how every entry is freed,
so release 1.3 is a new layout from the source by the flow.

Causes and fixes
----------------

* A snoop that meets a request still settling its line waits for it and is
  released by the request's read toward A, which left no mark on the
  request. ``snoop_open`` covered only a snoop that passed the request, so
  A's completion in ``ST_WAIT_A`` moved the request to ``ST_GRANT`` while
  the released snoop was open. The read now records the released snoop as
  the request's blocker, and the request holds the completion in
  ``ST_GRANT_HOLD`` until that snoop has left and no snoop reply is queued.
* The grant of ``ACT_LOOKUP`` took ``wb_seen`` from the registered
  writeback hold and overrode the set of the same edge from a writeback
  that linked in that cycle. The entry was left with its hold set and
  ``wb_seen`` clear, so the owner's SnpRspIWb set ``iwb``, which only a
  further writeback clears. The lookup grant now keeps ``wb_seen`` set for a
  writeback that links in the same cycle.
* Release 1.2 kept a snoop's entry in ``ST_REPLY_OUT`` until its reply had
  left port A, and then freed it through the free arbiter. The reply waits
  behind data flits of other replies at the link, so entries lived 261
  cycles (8.16 cycles per bridged snoop at 32 entries). A ready snoop now
  leaves on its last answer, as in release 1.1, and its reply is read from
  the freed entry in the next cycle. The order that release 1.2 kept with
  the entry is kept by the queued replies: every entry of the A reply queue
  is visible with its address, a request leaves ``ST_WAIT`` and a passed or
  released request is granted only while no snoop reply is in the read
  stage or the queue, an arriving request whose line matches a queued reply
  waits in ``ST_WAIT``, and a snoop whose line matches one gives no miss
  reply around it. A first attempt that freed the entry when its reply left
  port A, without the arbiter, measured 8.09 cycles, and one that freed it
  when the reply was read measured 8.12, so only the free on the last
  answer meets the stated 257 cycles.

Tests
-----

Each fault has a phase of the testbench that fails on release 1.2's RTL
(commit 5f96537). The lines below come from one bench built from release
1.2's ``rtl/`` and the tests of this record's commit, each phase run
alone::

    settling_snoop    BENCH FAIL port B: GrantData for line 0000004e2410 to agent 15 before the reply to A's snoop of the line left port A
    writeback_lookup  BENCH FAIL writeback lookup, WbReq 3 cycles after the CompAck: request of agent 7 for line 000000a2847b did not complete
    entry_lifetime    BENCH FAIL entry_lifetime: tracker entry 0 reused after 261 cycles, above the lifetime of 257, snoop interval 8.156 cycles against 257 / 32 = 8.031

``settling_snoop`` sends A's SnpInv 0 to 15 cycles after the request's own
SnpInv has reached the other sharers, over 16 rounds, with A completing the
request at once, and fails a round whose snoop did not meet the request
while it settled. ``writeback_lookup`` sweeps the owner's WbReq from 0 to 10
cycles after its CompAck; on release 1.2 the request hangs at 3 to 5
cycles. From the pins it cannot tell that the same-cycle case was hit on the
fixed RTL. ``entry_lifetime`` sends single-agent SnpShared to lines that
every agent keeps, with B answering 250 cycles after launch, and checks that
every entry is reused within 257 cycles and the interval is within 257 / N;
it prints ``FIGURE entry_lifetime``. On release 1.3 all twelve runs pass, and
the sustained interval is 8.03 cycles at 32 entries.

Layouts
-------

.. list-table:: Route check of each layout (layout timer, 8 threads)
   :header-rows: 1

   * - layout
     - setup WNS (ps)
     - hold (ps)
     - edges over adjusted capacity
     - notch check
   * - release 1.3's source (0bd1b4a)
     - +23.0
     - +7.2
     - 5,378
     - failed (one net along the edge)
   * - notch blocked 0.1 um wider while routing (86fac56), signed off below
     - +11.0
     - +7.8
     - 4,641
     - passed
   * - idle entries left out of the release vector (73c2e88)
     - +8.4
     - -4.0
     - not read
     - not run
   * - ECO stage's hold repair with a 10 ps margin (ff98bad), the release
     - +8.2
     - +6.5
     - 5,146
     - passed

Synthesis gives 114,771 cells (20,516 registers), about 4,200 more than
release 1.2. Every layout had 0 router violations and 0 unrouted nets, and
the ECO stage's threshold recovery ended both at an SLVT share of 27.30%.
The own layout check of the first layout failed::

    FAIL: signal net net47714 has M4 wire in the notch at (102.90 268.67)
    FAIL: signal net net47714 has M3 wire in the notch at (98.50 268.69)
    layout_rules: 7 failures

The net, a test-enable branch of the tracker's clock gates, runs on M2 to
M4 along the notch's south edge at y = 268.67 um, 80 nm outside it. The
router keeps a wire only its layer's spacing from the notch obstruction,
which is inside the 0.1 um that the check allows for the widest signal
wire, so no wire of the block may run along the edge. The route stage now
adds an obstruction 0.1 um wider than the notch on M2 to M7 before the
global route, and the routed database carries it, so the views' read-back
now requires on each signal layer the notch and that margin (release 1.2's
database fails it). On the second layout the check passes. Own checks on
that layout (excerpt)::

    clock clk, func, final.def: 19867 flops, insertion 372.6 ps, skew 36.2 ps (arrivals 336.4 to 372.6 ps at SS)
    cells 150144, area 20636.0 um2; hold buffers 10727, 874.9 um2, 4.24% of the area (limit 7%); SLVT 40988 cells, 27.30% (limit 28%)
    layout_rules: passed
    equivalence synth: pass
    equivalence layout: pass
    SCAN SHIFT PASS
    GATE FOUR-STATE PASS
    check_abstract: abstract and timing models agree with the layout
    check_gds: GDS agrees with the layout
    check_netlist: netlist agrees with the layout
    compare_sdc: 3592 constraints of build/views/check/func_written.sdc read back unchanged

The setup slack of the layout timer fell from +23.0 to +11.0 ps with the
wider obstruction, and the insertion delay is 372.6 ps against 380 ps.

Whole sign-off of 86fac56
-------------------------

``signoff run signoff/cbr_slice.toml --record -j 4`` ran on a clean clone
of commit 86fac56 with a copy of the build folder (``make final`` found
every stage up to date) and took 3 hours 12 minutes::

    PASS  equiv        6 of 6 items passed, 780 s
    PASS  bench        16 of 16 items passed, 3331 s
    PASS  electrical   13 of 13 items passed, 4444 s
    PASS  slack        36 of 36 items passed, 4454 s
    PASS  rtl          7 of 7 items passed, 6733 s
    PASS  coverage     3 of 3 items passed, 7454 s
    PASS  power        4 of 4 items passed, 7711 s
    PASS  ir           2 of 2 items passed, 8658 s
    FAIL  gatesim      7 of 24 items passed, 9163 s
    PASS  routing      6 of 6 items passed, 10193 s
    ERROR sdc          0 of 1 items passed, 10714 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/cbr_slice/timing/func/SS/audit.log
    PASS  drc          3 of 3 items passed, 11065 s
    PASS  mutants      2 of 2 items passed, 11528 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL cbr_slice (not signed off): 22 passed; failed: gatesim, clocks, sdc, constrained, exceptions; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +1.5 ps at SS, on the input path from ``b_rx_flit[44]``,
and hold +4.9 ps at FF, on a scan input. The static drop is 1.92% on VDD
and 2.31% on VSS. Power is 324.3 mW, coverage 99.7% and 99.0% of lines and
branches, and the mutant check caught 28 of 30 and 17 of 20 in control.
The bench's runs took 126 s. The run recorded its figures in
``runs/signoff.csv``.

The four timing audits (``clocks``, ``sdc``, ``constrained``,
``exceptions``) share one OpenROAD run at SS, which had not finished after
the sign-off's patience of 60 minutes, so they report an error and are not
judged. A CI trial, the flow and two bench builds loaded the machine at the
same time. The same audits of the early checks pass in CI on the placed
layout in 5 minutes, and record r28's whole sign-off of release 1.2 passed
them. The clock slew, skew and port skew of this layout are therefore not
read from the sign-off.

``gatesim`` failed: 17 of its 24 runs hung with random power-up state
(``+verilator+rand+reset+2`` with seeds 1 to 3), on the synthesized and on
the routed netlist alike, while every run with all flip-flops powered up
at 1 passed::

    fail synth/test=latency: fails from seed3: BENCH FAIL no progress while transactions are open, after: [cycle 20352] ERROR no progress while transactions are open

In each, a request that had gone to A was never granted. The vector that
marks the snoop released by a request's read toward A took ``block_valid``
and ``block`` from every entry, and neither is reset in an idle entry, so
with random power-up values an idle entry could name the request's index.
The request then recorded that entry as its blocker and waited in
``ST_GRANT_HOLD`` for it to free, which an idle entry never does. The RTL
bench powers its flip-flops up at 0 except in three runs, so it missed the
case; the release 1.3 RTL with random power-up state fails the same way in
the RTL bench (``+test=latency +verilator+rand+reset+2 +verilator+seed+3``,
``BENCH FAIL no progress while transactions are open``). Commit 73c2e88
leaves idle entries out of the vector, and the same run passes on it. The
bench's fanout run now starts from a random power-up state as well
(``+verilator+rand+reset+2``, seed 1); it fails on the RTL of 86fac56 and
passes on that of 73c2e88. The
equivalence checks passed, since they let a register without reset power
up in whatever state serves.

Mutants 5 and 26 survived this run's bench. Mutant 5 inverts address bit
33 of the A reply queue's slot 2 as the match sees it, so a request could
pass a queued reply of its line. The phase ``queued_reply`` of
``test=crossing`` catches it: eight rounds put a reply into each of the
four slots with bit 33 clear and set, and a copy with the mutant fails::

    BENCH FAIL port A: RdOwn for line 020000ea7562 before the reply to A's snoop that it waits for

Mutant 26 clears ``wb_seen`` where a request links behind a live writeback.
Every such request waits and takes ``wb_seen`` again when its lookup is
issued, before any answer can read it, so the mutant is equivalent by that
reasoning, not by proof. Mutants 101, 106 and 108 are those of record r28.

Release layout
--------------

The flow ran again on commit 73c2e88. Its ECO stage repaired hold to +3.1
ps by its own extraction, and the final stage's extraction then read -4.0
ps on the input path from ``a_rx_flit[8]``, which the route check fails.
The ECO stage now repairs hold whenever the worst end is under the route
stage's margin of 10 ps, with that margin (commit ff98bad). It added or
resized 4,310 cells, and the final stage reads +8.2 ps of setup and +6.5 ps
of hold. This is release 1.3's layout. Own checks on it (excerpt)::

    route_check: passed
    clock clk, func, final.def: 19867 flops, insertion 393.3 ps, skew 40.0 ps (arrivals 353.3 to 393.3 ps at SS)
    FAIL: clk insertion 393.3 ps is over 380 ps
    cells 149801, area 20704.8 um2; hold buffers 13439, 1092.2 um2, 5.28% of the area (limit 7%); SLVT 39993 cells, 26.70% (limit 28%)
    layout_rules: passed
    gds_rules: passed
    equivalence synth: pass
    equivalence layout: pass
    SCAN SHIFT PASS
    GATE FOUR-STATE PASS

The clock insertion is 393.3 ps against the specification's 380 ps, 13 ps
over. The clock tree stage gives 423.3 ps before routing, against 411.2 ps
on the layout of 86fac56, which routed to 372.6 ps. The tree's cause was
not looked into, and the miss is listed.

The sign-off's checks that the fix and the new layout can change most ran
alone on a clean clone of ff98bad with a copy of the build folder
(``signoff run signoff/cbr_slice.toml --only
lock,design,gatesim,slack,electrical,corners,parasitics --out
build/signoff/partial -j 3``, not recorded)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  electrical   13 of 13 items passed, 3078 s
    PASS  parasitics   3 of 3 items passed, 3082 s
    PASS  slack        36 of 36 items passed, 3085 s
    PASS  corners      11 of 11 items passed, 3085 s

Setup slack is +12.4 ps at SS and hold +6.9 ps at FF (worst slack of the
sign-off's reports). ``gatesim`` had not finished when this record was
written, at the end of the session, so it is not judged. Of its runs that
had ended, 41 passed and 0 failed, among them the workload and latency
runs with random power-up seeds 1 to 3 on both netlists, which hung on
86fac56.

A clean clone of 86fac56 passed ``.ci/run`` with an empty HOME in 57.5
minutes and rebuilt the synthesized netlist and the final DEF bit for bit.
A CI trial of the final commit's tests and flow was started on a clean
clone with an empty HOME; its result is not part of this record.
